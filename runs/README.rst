Runs
====

Each row is a run that decided something. Slack is at SS with OCV and
uncertainty, in the mode named. Placement slack is with ideal clocks. Every
SRAM figure rests on the typical-only SRAM view and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - place_free (record: place_fences)
     - working tree before 62ddaeb, no fences
     - placement
     - func +92
     - 0
     - not run
     - not run
     - not run
     - not kept
   * - place_fenced_banks (record: place_fences)
     - working tree before 62ddaeb, whole banks fenced
     - placement
     - func -253
     - not kept
     - not run
     - not run
     - not run
     - not kept
   * - place_d12 (record: place_fences, sizing)
     - 62ddaeb
     - placement
     - func +73.5, shift +682.8
     - 0, 0
     - not run
     - not run
     - not run
     - cells 6,155, SRAMs 27,096, core 61,226
   * - place_d14 (record: sizing)
     - 6607558 with QUEUE_DEPTH 14 (= bec51ed)
     - placement
     - func +55.5, shift +643.6
     - 0, 0
     - not run
     - not run
     - not run
     - core 61,226
   * - place_d16 (record: sizing)
     - 6607558 with QUEUE_DEPTH 16
     - placement
     - func -138.6, shift +613.9
     - not kept
     - not run
     - not run
     - not run
     - core 61,226
