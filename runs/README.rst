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
   * - pin_access turned (record: pin_access)
     - tree at d08c877, netlist of depth 12
     - detailed route of SRAM pin nets
     - not timed
     - not timed
     - not timed
     - 0
     - 1,600 markers, 736 M4 shorts, 0 of 736 pins with access
     - die 858.6 by 71.55 um
   * - pin_access upright (record: pin_access)
     - tree at d08c877, placed depth 12
     - detailed route of SRAM pin nets
     - not timed
     - not timed
     - not timed
     - 1,416 tracks over the 25%-adjusted capacity, 1,329 on M6
     - 0 on SRAM pin nets, 736 of 736 pins with access
     - core 61,226
   * - trial_final_d12 (back end, working tree of 571b9f5)
     - placement of depth 12
     - final, GDS, views
     - 0 in all four scenes; sign-off slack +64.4
     - 0
     - +8.4 (sign-off)
     - 1,232 tracks over the 0.25-adjusted capacity, no overflow error
     - 19,981 router markers, all on supply nets
     - 40,080 cells, 54% of the core
