Marimba-STC design review
=========================

The plan was read against the requirements by reviewers who had no part in
it. Each row below is a case that was worked through the plan and failed,
with the fix that the plan now carries and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

Findings on the first plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - SRAMs turned by 90 degrees to fit a 74 um die. The 24 nm M4 pins on the
       long side can only be reached by an M4 wire crossing a vertical edge,
       and the via pads overhang into the macro's obstruction.
     - serious
     - SRAMs upright, core one SRAM high, 12:1 outline of about 2,040 by
       170 um, core at the west end.
     - Pin-access run of the turned orientation (runs/), routing of the real
       layout.
   * - 2
     - Six reads to six idle banks in three beats need six transfers at one a
       cycle, so the last one returns 11 cycles after acceptance.
     - serious
     - Queue bypass into an idle bank (7 or 8 cycles), oldest-first response
       order, and the 10-cycle bound stated only for an idle bank with no
       earlier response waiting and ``resp_ready`` high.
     - ``read_meet`` checks the bound in that case and prints the others.
   * - 3
     - (5, 500), RC, U(64) wrote (6, 564) because the read-clear forwarded the
       old value, and two read-clears returned the same counts.
     - serious
     - Each operation carries a response value and a write value, and only
       the write value is forwarded.
     - Murphi pipeline model, ``hazards`` (RC-U, RC-RC, U-RC-U in one beat
       and across beats).
   * - 4
     - A bank gated off after a read misses the credit that comes back later,
       and an entry arriving at a gated bank is lost, so the bank deadlocks.
     - serious
     - Only the pipeline and SRAM are gated. Queue write side, credits and
       handshakes run on the free clock, and the gate is on during reset.
     - ``sparse``, ``backpressure``, Murphi message model.
   * - 5
     - The kit has no scan flop with an asynchronous clear, so asynchronous
       resets and full scan cannot both hold.
     - serious
     - Synchronous resets from synchronizers, reset in every gate enable,
       minimum lengths stated in the interface.
     - ``core_reset``, ``reg_reset``, ``both_resets``, gate-level runs from
       random starts, four-state reset simulation.
   * - 6
     - A registered spill stop at the hub lets up to 24 records out of
       operations already issued, against 16 places.
     - moderate
     - A spill queue in each bank with a local stop over its own in-flight
       updates.
     - ``spill_stall``, Murphi pipeline model.
   * - 7
     - One reset synchronizer at the west end drove banks about 800 um away in
       one cycle.
     - moderate
     - Core synchronizer at the hub and one register stage for each bank pair
       at equal depth.
     - Placed timing of the reset paths, ``core_reset`` at minimum length.
   * - 8
     - One parity event per crossing handshake at a 10:1 clock ratio drops
       errors, and two banks can report in one cycle.
     - moderate
     - Count and first index kept in the core domain and read as a snapshot.
       Clear and injection sent as requests.
     - ``parity`` (errors in two banks in one beat, then the count).
   * - 9
     - A forwarding operation still checked the stale SRAM word, so one error
       was logged twice and a good forwarded read returned an error.
     - moderate
     - A forwarding operation checks nothing, and the interface states what
       an injected error becomes when an operation merges before it is read.
     - ``parity`` (injection followed by U-R and U-U on one counter).
   * - 10
     - After a register reset alone, a request held across it could run twice
       and stale status could be read.
     - moderate
     - A request is taken only after ``reg_req`` has been seen low, and the
       outcome is stated.
     - ``reg_reset``.
   * - 11
     - A core reset alone in mid-traffic discards queued spills and reads,
       and the valid outputs drop before ready.
     - minor
     - The interface states what is discarded and what each port shows.
     - ``core_reset``.
   * - 12
     - Queue depth against throughput: 2.0 updates a cycle at 12 entries,
       1.985 to 2.0 at 10 and 1.78 to 1.99 at 8.
     - minor
     - The depth is no lower than the one that sustains 2.0.
     - ``workload`` (``FIGURE updates_per_cycle``).
   * - 13
     - The parity tree is 240 to 310 ps, not 150, and the SRAM's 50 ps hold
       needs buffers on about 50 inputs of each SRAM.
     - minor
     - Budget figures corrected in the plan.
     - Placed and routed timing at SS and FF.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - With the spill port stalled and one free place in a bank's spill
       queue, update A in flight lets update B issue, because the stop only
       counts what is already in flight. Both wrap and B's carry is lost.
     - serious
     - An update issues only when the queue has a place for its own record
       and for one from every update in flight.
     - Murphi pipeline model (the old rule is kept as a switch and shows the
       lost carry), ``spill_stall``.
   * - 15
     - A reset synchronizer that asserts asynchronously drives the handshake
       outputs low at any point in the cycle, so a neighbour's flops can see
       a transfer that the block never made.
     - serious
     - Both resets are synchronized on assertion as well as release. The
       port registers clear on a clock edge one cycle before the logic
       behind them.
     - ``core_reset``, ``reg_reset`` (ports change only on an edge, and one
       cycle ahead of the logic).
   * - 16
     - A core reset during a snapshot crossing clears the snapshot on a
       ``clk`` edge that can coincide with the ``reg_clk`` capture, so a read
       returns an index that never had an error.
     - moderate
     - The snapshot flops have no reset and change only on a new request,
       and the minimum core reset outlasts the acknowledge synchronizer and
       the capture.
     - ``both_resets`` (core reset at each cycle of a crossing).

Findings of the models
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - An update wraps a counter and a read-clear of it follows while
       ``spill_ready`` is low. The read-clear response leaves before the
       record, so a store that clears its copy on the response counts the
       record one field too high.
     - moderate
     - Release 1.1 orders the two ports in each bank. A read-clear's response
       waits at the hub until every earlier record of its bank has been
       transferred, and later records of the bank wait in its spill queue
       until the response has been transferred.
     - Murphi pipeline model (``CHECK_STORE_CLEAR`` switch), which shows the
       failure of release 1.0. In release 1.1 the bench runs of findings 24,
       26 and 27. Closed in release 1.1.
   * - 18
     - With responses waiting and ``resp_ready`` low, a bank holds one
       credit, so the second of two reads of one counter in one beat waits
       and then reads the word, and logs an injected error a second time.
     - minor
     - An idle bank is defined to have an empty spill queue and every
       response credit home, which the merge rule needs.
     - Murphi pipeline model (``IDLE_WITHOUT_PORTS`` switch), ``parity``.

Findings of the bench
---------------------

These came up while the bench was extended to catch the mutants that had
survived it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A response accepted in slot 1 reaches the response unit in the same
       cycle as the two responses of a beat accepted exactly four cycles
       later. The acceptance stamps (a 3-bit cycle count and the slot) then
       sit half their range apart, the order among the three is circular,
       and the unit falls back to bank order, so slot 1 of the later beat
       leaves before its slot 0.
     - minor
     - The interface orders responses that reach the unit together only
       when all of them were accepted within three cycles of one another.
       Otherwise their order is free, and the tag identifies each response.
     - ``read_meet`` (slot order of two reads in one beat to idle banks, in
       every ordered pair of banks).
   * - 20
     - The interface did not state how many records of one bank the spill
       path holds, so a bank that stopped for spill room one record early
       could not be told apart at the ports.
     - minor
     - The interface states nine records (four in the bank's queue, four in
       the shared queue, one in the output register) and that a read sent
       right after nine wrapping updates is answered while ``spill_ready``
       stays low.
     - ``spill_stall`` (nine wrapping updates and a read in each bank).
   * - 21
     - A register read of the error log is requested a few cycles before a
       core reset. The core takes the snapshot and raises the acknowledge,
       and the reset clears the acknowledge before the register side samples
       it. After the reset the core still sees the request and serves it
       again from the cleared log, while the interface implied that the
       snapshot taken before the reset is delivered.
     - minor
     - The interface states that such a read returns either the log as it
       stood when the core entered reset or the log after it, always as one
       snapshot. The bench's model takes either.
     - ``core_reset``. The committed seed does not meet the case, which
       occurred at 17 of 300 seeds in a sweep outside CI, all of which pass.

Findings on the hand-off
------------------------

A reading of the first full sign-off pass found these. Each was fixed at its
cause and is covered by a check in ``make checks``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A chip net on a reserved M7 track from the north neighbour to the south
       one, at any x, is blocked by the abstract. The LEF was written with
       bloated layers, so one obstruction covered the whole outline on every
       layer from M1 to M9, including the reserved tracks and the 1,680 um
       of the outline that has no rows.
     - serious
     - The abstract's obstructions follow the block's shapes by layer: gaps
       under 10 um are closed, the reserved M6 and M7 tracks are cut out at
       a wire and its spacing either side, and the grid layers are written
       shape by shape. East of the rows only M8 and M9 carry obstructions.
     - Part (d) of the rule report, which reads the written LEF. The
       bloated abstract fails it (``rule-report-broken``, case
       ``abstract``).
   * - 23
     - The hand-off views were written but never read back, so an
       unannotated net in a SPEF, a model pin missing from the Liberty file
       or a model arc that disagrees with the layout would reach the chip
       unseen.
     - moderate
     - Each view is read into a fresh session, and the model's port arcs
       are compared with flat timing of the netlist and its SPEF at SS and
       FF.
     - ``views-readback``. A copy of the views with a net's parasitics
       removed, one setup arc shifted and one clock-to-output arc shifted
       fails it on each (``views-readback-broken``).

Findings of the release 1.1 review
----------------------------------

These came up while the read-clear ordering of release 1.1 was worked
through the plan and the routed release 1.0 database.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - New accounting flops on a bank's gated clock miss the transfer that
       ends a read-clear when the bank has gone idle, for example with
       ``resp_ready`` low. The bank's count of outstanding read-clears then
       never falls, every later record of the bank is held, its spill queue
       fills and ``cmd_ready`` falls for good.
     - serious
     - All the accounting is on the free-running ``clk`` and is reset by the
       hub reset.
     - Equivalence of the ECO netlist with the synthesis of the patched RTL,
       clocks included. A bench run with a read-clear answered while its
       bank is idle and ``resp_ready`` is low, followed by wrapping updates
       of that bank.
   * - 25
     - An ECO that replaces the whole fan-in cones of the changed signals
       rebuilds the head multiplexers of the spill and response queues and
       the signed-off worst path (bank 7's queue read pointer to its count)
       without repair, so the timing closed in release 1.0 is lost.
     - serious
     - The smallest logic patch on the frozen release 1.0 placement, with
       repair on new and touched nets only.
     - The goals of the ECO configuration on cells added and nets rerouted,
       the frozen placement, and the full sign-off timing of the ECO
       database.
   * - 26
     - A wrapping update and a read-clear of one counter in one beat to an
       idle bank. Holding the read-clear at issue until the record has been
       transferred returns it at A+15, loses the in-flight merge, and lets
       the read-clear read the stored word and see an injection armed at
       that index.
     - moderate
     - The response is held at the hub and the issue is not. The read-clear
       merges as in release 1.0 and its response is transferred two cycles
       after the record, about A+10.
     - A directed bench case, with and without an armed injection, that
       checks the latency and the returned value.
   * - 27
     - A read-clear sent right after nine wrapping updates with
       ``spill_ready`` low waits for the nine records, so the promise of
       finding 20 does not hold for it.
     - minor
     - The interface gives the promise for reads only, and states that such
       a read-clear is answered after the nine records have been
       transferred.
     - ``spill_stall``, read-clear version (nine wrapping updates and a
       read-clear in each bank).
   * - 28
     - The first patch held a waiting read-clear in its own bank's queue and
       let responses of other banks pass it. Its arrival count then falls
       more than 32 counts behind, the oldest-first compare modulo 64 can
       form a cycle among three heads with no oldest one, the fallback finds
       none either, and the output register loads an all-zero response
       without popping a queue.
     - serious
     - Release 2.2: the responses of a held bank take the arrival count of
       each edge of the hold, and the count has 7 bits (finding 47).
       Release 1.1 stopped every response queue instead, which broke the
       latency of reads into idle banks.
     - Found by reading the first patch and shown in a separate simulation
       of its response unit, not by a bench run. The message model's run
       ``order_no_fresh`` finds it (doc/models.rst).
   * - 29
     - The first patch found the records of a bank in the hub by scanning
       the hub FIFO on every cycle, and the hold then took about 450 ps
       ahead of the oldest-first select. Its routed trial missed setup by
       193 ps from ``resp_credit`` to ``resp_data``.
     - moderate
     - A registered count per bank of the records made before its oldest
       outstanding read-clear (``earlier``), a flop for the non-zero bit of
       each slot's count (``waiting``), and a hold that waits for any
       read-clear in the output register.
     - The ECO database's sign-off timing.
   * - 30
     - A response queue's head slot still holds the response written four
       earlier when the queue is empty. If that was a read-clear and a record
       of its bank waits in the block, the hold stops every response of every
       bank, so a read into an idle bank waits for ``spill_ready``, against
       the latency that the interface gives for an idle bank.
     - serious
     - The head's read-clear bit counts only while the queue's count is not
       zero.
     - Murphi run ``order_stale_head`` (fails on the ungated head), and a
       directed case in the release 1.1 bench that fails on the previous
       patch.

Findings of the release 1.2 review
----------------------------------

These came up when the release 1.2 section of the plan was read against the
requirements and the released design's documents and scripts, before the
drop map was made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - New VDD metal near the hot buffer made a pin (a wider strap or a new
       M9 piece) would give sign-off ideal sources at both of its ends, a
       few um from the buffer where the chip has no strap, and would read
       almost no drop there. The three configurations share one feed-point
       file, which cannot match both layouts, and ``[frozen]`` pins fails
       on any change of a pin's width.
     - serious
     - Every M9 supply pin of release 1.1 stays as it is. The new metal is
       not a pin, ends 1.6 um short of both die edges and is fed only
       through the old straps (an M9 bridge at each end, and the M8
       straps).
     - ``[frozen]`` pins of ``marimba_stc_eco2``; the feed-point check of
       the release 1.2 build against the unchanged file
       (``make eco2-feed-points``); the ECO stage's own comparison of the
       supply pin boxes, which stops the stage on a change.
   * - 32
     - Trials judged on the flow's own drop model, which has no resistance
       on M8 and M9 and lacks sign-off's 3 mW on each SRAM, could read
       13.9 mV where sign-off reads more than 14.0, and the nets-rerouted
       goal would then come from the wrong trial.
     - serious
     - The map and its split come from the release 1.1 sign-off run's own
       ``ir`` results, each trial is judged by sign-off's ``power`` and
       ``ir`` checks, and the goal comes only from a trial that passed them.
     - The drop map (runs/, drop map of release 1.1) and the trial records
       (runs/, ECO of release 1.2), each with sign-off's ``ir`` figure.
   * - 33
     - New stacks at the hot rails would meet reserved M6 tracks 16 to 30
       nm away and have to jog above their lowest via, and the release 1.0
       jog refuses any place where the stack's M8 metal comes within spacing
       of an M8 strap, including the new metal it must land on.
     - moderate
     - The drop map puts 3.9 of the worst 17.1 mV in the rail and stack, so
       release 1.2 adds no stack: its metal is on M8 and M9 only, and no
       jog is needed. Had stacks been needed, the landing metal would be
       drawn at the jogged place and left out of the spacing test.
     - The rule report's trunk, reserved-track and abstract parts on every
       trial and on the release 1.2 database, ``[frozen]`` base_layers, and
       sign-off's routing and DRC on the release 1.2 database. The jog
       itself was not exercised, since no stack was added.
   * - 34
     - Sign-off's DRC draws about a fifth of the windows, so a draw may
       never look at the windows with new metal, while via spacing and
       enclosure are seen by the deck alone.
     - moderate
     - The new vias use the cut size and pitch of release 1.0's M8 to M9
       vias. The windows with changed supply shapes are listed from the
       special nets of both DEFs (scripts/supply_windows.py), and seeded
       draws are added until each is seen, or the ones never seen are
       named.
     - The DRC draw record of release 1.2 (runs/, DRC draws).
   * - 35
     - The plan's figures came from another grid: an average of 4.7 mV
       from a failed run with M8 straps on the rails, and signals on more
       layers than this flow uses.
     - minor
     - The plan takes the 1.1 worst node and its split from the 1.1 run,
       and says M2 to M7 for signals.
     - The drop map (runs/, drop map of release 1.1) and the plan, section
       Release 1.2: static drop margin.

Findings of the release 2.0 review
----------------------------------

These came up when the release 2.0 section of the plan was read against the
release 1.2 scripts and run records, before the power map was made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The shared stages cannot rebuild the 1.2 floorplan. The floorplan
       stage sizes the core from the netlist it reads, and the 2.0 netlist
       is smaller. The macro stage starts the east SRAM strip two M9 strap
       centres back from the core edge, and the 1.2 edge lies 0.256 um from
       that threshold, so a small change of cell area moves banks 4 to 7 by
       5.12 um, and the pins, the outline, the pin table and the chip's
       abstract change with them.
     - serious
     - The 2.0 build takes the 1.2 core width in sites and the eight SRAM
       positions as fixed settings, written once from the 1.2 DEF
       (scripts/floorplan_settings.py), and states the utilization that
       results.
     - ``[frozen]`` outline, pins and pin order of ``marimba_stc_gated``,
       the pin-table check and the floorplan check on the 2.0 placed design.
   * - 37
     - The 1.2 grid drawn as a setting turns its new straps into supply
       pins. The grid stage made a pin box of every M9 stripe, and the 1.2
       metal adds 36 straps and 72 bridges, which would raise the VDD pin
       boxes from 201 to 309 and the feed points from 402 to 618.
       Renewing the feed-point list would feed those straps at their own
       ends and understate the drop.
     - moderate
     - The grid stage makes pins only of M9 straps that run the full die
       height.
     - ``[frozen]`` pins, and the feed-point check of the 2.0 build against
       the unchanged file.
   * - 38
     - The drop estimate rests on a mechanism that does not reach the worst
       nodes. Both 1.2 worst nodes lie in bank channels, while gating
       removes current at the hub, VSS got no metal in 1.2 and keeps
       0.7 mV, and 2.0 places every cell and builds the tree anew.
     - minor
     - Every routed trial is judged by sign-off's ``power`` and ``ir``, and
       the drop estimate is stated after the drop map of the first routed
       trial.
     - The trial records of release 2.0 with both checks' figures.
   * - 39
     - Wrong figures in the plan: release 1.0's flop count (8,463, where
       1.1 and 1.2 shift 8,642), about 1,760 response bits (1,728), 8 to
       9 mW for 6,100 flops at 1.5 fJ (9.2 mW), and a clock-pin energy
       that understates the saving.
     - minor
     - The plan restates the figures, and the energy per flop comes from
       the 1.2 power map.
     - The power map record (runs/, power map of release 1.2) and the
       plan, section Release 2.0: dynamic power recovery.


Findings of the release 2.1 review
----------------------------------

These came up when the release 2.1 section of the plan was read against the
2.0 release, its hold cell record and the flow's repair commands, before the
first 2.1 build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The scan flop's SI hold arc has no condition, so the functional mode
       times every shift hop. A hop at +3 ps before repair that loses 1 ps
       in extraction gets no cell under a margin of its own measured change
       alone and ends at +2 ps, against a goal of 8 ps. The ECO stage
       starts a round only under 0 ps and repairs to 5 ps, which is how 2.0
       ended at +5.73 ps with no round run.
     - serious
     - Margins of the goal plus the measured loss to sign-off (first 16 ps
       and 26 ps on the crossing hops; from trial 3 on 14 and 16 ps, the
       loss taken endpoint by endpoint), and an ECO
       trigger and margin at the goal for 2.1 (``ECO_HOLD_TRIGGER``,
       ``ECO_HOLD_MARGIN``; 0 and 5 ps for the earlier builds).
     - Sign-off ``slack`` and the ``hold_slack_ns`` goal of
       ``marimba_stc_chains``, and the trial records naming the worst hold
       path in each mode.
   * - 41
     - The repair takes one hold margin for every endpoint in every scene.
       Repairing the shift hops at a small margin and the functional paths
       at 20 ps in a second call pads every SI endpoint under 20 ps again,
       and clock uncertainty gives a flop's D and SI checks the same margin.
     - serious
     - One margin from measurement; the crossing hops get more through a
       hold uncertainty on their capture flops' clock pins, set during the
       repair alone and shown on the 2.0 tree database (the plan, section
       Release 2.1, Hold margins). The SDC files that sign-off and the
       views read do not change.
     - The measurement record (runs/, hold slack of release 2.0 by class
       of path) and the hold cell count by class of each trial.
   * - 42
     - The slack before repair at the tree stage is in no saved database.
       The tree stage repairs and then writes, and its report before repair
       holds only the worst paths.
     - moderate
     - ``CTS_SAVE_BEFORE_REPAIR = 1`` (off by default) writes
       ``7_cts_before_repair.odb``, and 2.0 was built again with it for the
       measurement.
     - The measurement record, with the rebuilt 2.0 final DEF equal to the
       released one, and the four released DEFs in ``make signoff``.
   * - 43
     - A re-stitch after the tree would stop the final stage, which traces
       each chain from its scan input against the chain description that
       only the stitch stage writes; the scan-shift check and the
       integration notes read that description too.
     - moderate
     - No re-stitch is made in 2.1: the chains are ordered by gate at the
       stitch, before the tree. Should one be added, it writes the chain
       description and make declares it a product of the tree stage.
     - The final stage's chain trace and the scan-shift check on the 2.1
       database.
   * - 44
     - The size and power goals disagreed with each other and with release
       2.0. 2,500 hold cells of the smallest size leave 6,306.55 - 5,225 x
       0.0583 = 6,001.8 um2, above a 6,000 um2 goal. 2.0 without its hold
       cells is 33,161 cells, so a lower bound of 34,000 fails the better
       result. A power cap of 11.43 mW lies under 2.0's own 11.4345 mW.
     - moderate
     - ``cell_area_um2`` at most 6,050, no lower bound on cells (at most
       36,000), ``logic_power_mw`` at most 11.44.
     - The goals of ``marimba_stc_chains`` and the project's size check.

Findings of the release 2.1 trials
----------------------------------

These came up when the project's checks were run on the third 2.1 trial
(e4c5f4b), whose sign-off checks met every goal.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The timing model read the setup of ``spill_ready`` up to 13.1 ps
       early at SS and 8.6 ps at FF. Flat timing of the same netlist and
       SPEF with the carry-to-sum arcs of the full adders (``FAx1``, an
       arc from one output to another) disabled gives the model's tables
       to 0.21 ps at every point: the model writer leaves out such paths,
       and the worst path from ``spill_ready`` runs through one. The 2.0
       views agree with flat timing, so no such path was worst there.
     - serious
     - The views stage measures every input check with and without those
       arcs at zero slew, and where they differ measures the check at every
       point of its table, and writes the measurement with every arc in
       the table once the measurement without them has given the written
       table within 0.5 ps (``VIEW_CHECK_ARCS``, ``flow/model_checks.tcl``
       and ``flow/model_checks.py``; on for 2.1, off for the earlier
       builds, whose views stay as released). A check whose worst path
       takes such an arc only away from zero slew is not caught.
     - The project's views read-back on the 2.1 database;
       ``make model-checks-fails`` shows the table check stop on a
       measurement 1 ps off the model.
   * - 46
     - One clock trunk reached a leaf buffer's input by 0.35 um of M4 from
       the next free M5 track, 0.17 um beyond the pin access distance of the
       rule report, because an M5 supply strap lies over the pin (x =
       168.72 um).
     - moderate
     - The ECO stage measures each trunk's wire below M5 against its pins
       and moves a load whose pin is reached from too far along its row
       toward the free track, every other cell locked, then routes its nets
       again (``ECO_TRUNK_ACCESS``, on for 2.1). It moved
       ``clkbuf_leaf_8_clk`` by 0.378 um and left no piece beyond access.
     - The rule report's trunk part on the 2.1 database.

Findings on release 2.1 at the ports
------------------------------------

These cases were worked through the release 2.1 RTL and failed. Release
2.2 carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 47
     - A read into an idle bank waits while a read-clear of another bank
       waits for records, because ``head_valid`` of every bank was gated
       with the OR of the eight holds. With ``spill_ready`` low for 150
       cycles the read left 151 cycles after acceptance, sent in one beat
       with the read-clear or one to three cycles after it.
     - serious
     - ``head_valid[b]`` is gated by the bank's own hold. While bank b is
       held, ``fresh[b]`` takes the arrival count of each edge and
       ``covered[b]`` the responses of the bank then queued, which use it
       once the hold ends. The count steps once more when a hold ends after
       an edge with no arrival, and has 7 bits, since valid heads can lie 40
       counts apart (the plan, section Order among banks).
     - ``held_clear_beat`` and ``held_clear_read``, every ordered pair of
       banks; both fail on the 2.1 RTL (``make holds-bench-release-2-1``).
   * - 48
     - Read-clears of different banks left at most every other cycle,
       because a read-clear was held while the output register held a
       read-clear of any bank. Update and read-clear pairs sent to four idle
       banks back to back returned after 17 to 20 cycles, where 12 is the
       bound.
     - serious
     - The output register flags the bank of its read-clear
       (``out_read_clear``). The hold counts records only, and the response
       unit stops every queue for the one cycle in which a read-clear waits
       behind one of its own bank in the output register.
     - ``wrap_clear_banks``, eight rounds of eight banks: every record at 8
       cycles and every read-clear at 10.
   * - 49
     - With the mask of finding 47 taken off, a read-clear held one cycle
       behind a read-clear of its bank in the output register would be
       passed by younger responses of other banks and take a fresh count,
       so it would lose its place although it waits for no record.
     - moderate
     - The one-cycle stop of finding 48 holds every queue, not only the
       read-clear's.
     - Found by reading the mended RTL. The message model's run
       ``order_output_hold`` finds a response sent ahead of an older one
       without the stop. The bench checks no order among banks beyond idle
       reads and slot order, so no bench run fails without it.
   * - 50
     - The register port acknowledged while the register logic was in
       reset. The port register leaves reset one edge before the logic, and
       the access state machine's ``take`` ignored the logic reset, so a
       request raised after the release was acknowledged on edge 3, taken
       again on edge 4, and ``reg_ack`` stayed high for a master that drops
       ``reg_req`` as soon as it sees the acknowledge.
     - serious
     - ``take`` is gated by the logic reset. The core's port registers
       (``cmd_ready``, ``resp_valid``, ``spill_valid`` and their data) load
       only from state that the logic reset holds empty.
     - ``reg_reset_ack``, 30 cases of release phase and request edge; the
       bench now checks every acknowledge against the logic reset and
       ``reg_ack`` on the first edge that samples ``reg_req`` low.
   * - 51
     - The views stage stopped on the first 2.2 build: the measurement of
       ``spill_ready``'s setup followed the data slew up to 1.22 ps apart
       from the model writer's tables, with and without the output-to-output
       arcs alike, and the writer's hold table of ``spill_ready`` already
       had the arcs.
     - moderate
     - ``VIEW_CHECK_ARCS = 2`` adds the arcs' change at each point to a
       table that the measurement without them gives at zero slew, keeps one
       that the measurement with them gives there, and stops on any other.
     - The views read-back on the 2.2 database; ``make model-checks-fails``
       shows the mode stop on a case 1 ps off at zero slew.
   * - 52
     - The release 1.1 bench on the release 1.0 RTL (``make
       eco-bench-release-1-0``) was to match "ORDER N read-clears checked,
       ... M out of order" with M at least 1 in each run's log, but make
       split the pattern at its comma, so the check matched only "ORDER N
       read-clears checked", which every run prints, beside BENCH FAIL. It
       came to light when a fifth argument of the macro took the rest of
       the pattern and the first release 2.2 run stopped there.
     - moderate
     - The pattern writes the comma as ``$(comma)``, and the bench folder
       is a variable (``BENCH_SOURCES``), not an argument.
     - ``make signoff``: the three runs on the release 1.0 RTL show 103,
       175 and 4 responses out of order.

Findings on the release 2.2 layout
----------------------------------

These came up on the first 2.2 build and its release run (runs/, release
2.2 builds, trial 1, and the release 2.2 runs), and on the second build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - The project's proof of the final netlist ended undecided twice,
       after about 2,130 s each: the tree stage had clocked the SRAMs of
       banks 2, 3 and 4 through copies of their bank's gate, and the proof
       cannot pair a copy with the RTL gate.
     - moderate
     - ``CTS_SRAM_GATE_COPIES = 0``: every SRAM is clocked behind its
       bank's own gate.
     - ``make holds-final-equivalence`` on the second build: equivalent.
   * - 54
     - The drop on VSS reached 2.28% against the 2.0% goal: a level-0
       buffer of bank 6's gated tree, bank 6's gate and the SRAM 6 branch's
       first buffer abutted on one rail in the channel of banks 6 and 7,
       6.37 mV of the 15.93 mV lay in the VSS straps and their feed, and a
       lone level-2 buffer elsewhere reached 2.01%.
     - moderate
     - Second VSS straps (``PDN_VSS_SECOND_STRAPS``), and the SRAM
       branch's first buffer half a step from the gate
       (``CTS_SRAM_FIRST_STEP``).
     - Sign-off's ``ir`` check and the drop goal.
   * - 55
     - Logic power rose from 11.20 to 11.64 mW, over the 11.44 mW goal: the
       new response-unit registers draw 0.14 mW without a gate, and the
       rebuilt tree 0.19 mW more.
     - moderate
     - Clock gates on the error log's event words and first index, the
       banks' armed words and the fresh counts, which load seldom.
     - Sign-off's ``power`` check and the logic power goal.
   * - 56
     - In the second build the ECO stage could not move the load of a
       trunk piece below M5 toward the piece, because the load stood at the
       west end of its row beside the edge tap; the legalizer put it in the
       next row, the piece stayed (0.120 um of M4 on
       ``clknet_leaf_1_clk``) and the rule report failed.
     - minor
     - A load that the legalizer cannot move toward its piece moves
       ``ECO_TRUNK_AWAY`` (1.0 um) the other way; the router then reaches
       its pin from M5.
     - The rule report's trunk part on the 2.2 database.

Known gaps of the bench
-----------------------

These were seen while the bench was extended and are not covered yet.

- The acceptance order of three or more responses that reach the response
  unit in one cycle from busy banks, all accepted within three cycles, is
  not checked. Only two reads of one beat into idle banks are.
- The ``cmd_ready`` room rule of the monitor counts the commands sent to a
  bank since it was last idle, not its queue fill, so it checks only that
  ``cmd_ready`` stays high while there is room. The exact limit is checked
  only inside the spill-room phase of ``spill_stall``.
- An ``ERR_COUNT`` read in mid-traffic is checked against the model's range
  at the acknowledge. An error accepted but not yet logged when the
  snapshot is taken could make it fail falsely. No run injects errors into
  such traffic.
- A log clear whose write spans a core reset is applied to the model at the
  acknowledge, which would be wrong if errors were logged between the reset
  and the acknowledge. No run does this.
- The monitor counts a bank idle 32 quiet cycles after its last command,
  and the interface promises it after 48. A run that left a bank queue full
  of updates could then be judged by a latency bound that the interface
  does not give. No run failed this way, and the existing ``reg_reset`` run
  relies on the 32.
- The order of responses of different banks is checked only for reads
  into idle banks and for slot order. The order among busy banks, and a
  read-clear's place after its hold, are not checked by the bench.
