Release 1.1 ECO trials
======================

The read-clear ordering of release 1.1 went into the routed release 1.0
database by ``make eco`` (flow/eco1.tcl) in seven trial runs on the working
tree, each from the same release 1.0 database (final DEF of 1b25767, byte
for byte that of the release 1.0 run). Slack is the flow's own, at SS with
OCV and uncertainty, after detailed routing and extraction. The figures are
from build/eco/flow/logs/9_eco.out and 9_eco.scenes.rpt of each run.

.. list-table::
   :header-rows: 1

   * - run
     - patch
     - new flops
     - cells added
     - release 1.0 cells resized / moved
     - router violations
     - setup WNS (ps)
     - hold WNS (ps)
   * - 1
     - every queue stopped while a read-clear is held, hub FIFO scanned for
       records of its bank
     - 123
     - 1,412
     - 19 / 16
     - 0
     - -193.5
     - 0
   * - 2
     - every queue stopped, ``earlier`` count, output read-clear of any bank
     - 155
     - 1,917
     - 22 / 70
     - 0
     - -35.2
     - 0
   * - 3
     - as 2, with ``waiting`` flops, release 1.0 cells held
     - 187
     - 2,209
     - 0 / 44
     - 0
     - -20.0
     - 0
   * - 4
     - as 3, empty nets mapped into the last gate of the patch
     - 187
     - 2,279
     - 0 / 73
     - 0
     - met
     - 0
   * - 5
     - as 4, release 1.0 cells fixed through repair and routing
     - 187
     - 2,217
     - 0 / 0
     - 0
     - met
     - 0
   * - 6
     - as 5, response queue slots tapped in synthesis order
     - 187
     - 2,223
     - 0 / 0
     - 0
     - met
     - 0
   * - 7
     - as 6, read-clear bit of an empty response queue gated
     - 187
     - 2,349
     - 0 / 0
     - 0
     - met (+27.3 worst on clk)
     - 0

Run 1 missed setup by 193.5 ps from ``u_response.resp_credit[4]`` through
the bank decode of the output register, the hold, the OR of the holds and
the oldest-first select to ``resp_data[0]``: the hold took about 450 ps
ahead of a select that release 1.0 closed with about 250 ps to spare. The
patch of run 2 keeps a registered count of the records ahead of each bank's
oldest outstanding read-clear (``earlier``) and holds a read-clear while the
output register holds any read-clear (design review, finding 29). Both
patches stop every response queue while a read-clear is held (finding 28). Its worst path then moved to the
spill side: the round robin read the slot count of ``ahead`` through a
4-to-1 multiplexer and a compare. Run 3 reads a flop of its own for the
non-zero bit (``waiting``), and run 4 maps the patch with the queues' empty
nets as its latest inputs, which puts them into the last gate.

The release 1.0 cells that runs 2 to 4 moved were shifted by one to five
sites during timing repair, although every untouched cell and net was held
(dont_touch). Run 5 fixes every release 1.0 cell from the first placement of
the patch to the end of detailed routing, and no release 1.0 cell moved.

Run 5's database failed sign-off's ``equiv``: 93 registers of the response
unit (``count``, ``read_ptr``, ``resp_credit``, ``resp_data``, ``resp_valid``)
differed from the synthesis of the patched RTL. Synthesis lays the four
slots of a response queue out from the top bits down, so the patch read the
read-clear bit of slot 3 where slot 0 stood. Run 6 taps them in that order.

Run 6 on sign-off (``--only logic`` of ``marimba_stc_eco1``, build of
a09a644):

=====================  ======================================================
check                  result
=====================  ======================================================
equiv                  PASS, 6 of 6, 8,668 registers
rtl                    PASS, 6 of 6
frozen                 PASS, 5 of 5: 2,223 cells added, 0 removed, 0 resized,
                       0 moved, 2,655 nets rerouted
structure, crossings   PASS, 7 of 7 and 9 of 9
=====================  ======================================================

The fill was lifted for the placement of the patch and put back in its old
places except where a new cell stands, 9,800 fill cells in run 6. Sign-off's
``frozen`` check does not count fill. The goals of ``marimba_stc_eco1``,
2,450 cells added and 2,920 nets rerouted, are run 6's figures plus 10%.

Run 7 carries the fix of design review finding 30, which the Murphi run
``order_stale_head`` found after run 6: an empty response queue's head slot
still holds an old read-clear, whose hold stopped every response while a
record of its bank waited. Its full sign-off on the working tree (build of
3a171e4) passed every check that had ended at the time of writing: slack 36
of 36 (func SS setup +37.9 ps, FF hold +8.4 ps), ir (VDD 2.44%, VSS 1.90%),
equiv, rtl, frozen, routing, lvs, clocks, gatesim and mutants. The release
1.1 run (runs/release_1_1.rst) is the run of record.

