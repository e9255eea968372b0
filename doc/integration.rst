Marimba-STC integration notes
=============================

Marimba-STC is delivered as one hard block, ``marimba_stc``, on ASAP7: a long
strip of 2,054.16 by 171.18 um (12:1) that lies between the link layer and
the bulk-memory partition. The logic and the eight ``fakeram7_2048x39``
SRAMs fill a core with rows at the west end. The rest of the strip has no
rows and carries only the block's power grid, so the chip can route over
most of it. These notes are for release 2.2 and give what is needed to place
the block, connect it, time it at the top and feed its supplies. The design
itself is described in the Marimba-STC plan, and the behaviour at the ports
in the Marimba-STC interface.

Figures are named by the run that made them. "The release 2.2 run" is
``make signoff`` with ``THREADS=8`` on a clean checkout of the release 2.2
commit, which the README names (runs/release_2_2.rst). It builds releases
2.1 and 2.2 in full (build/chains and build/holds, with their views),
checks that the final 2.1 DEF is that of the release 2.1 run, runs the
project's checks on release 2.2 (``make holds-checks``, reports in
build/holds/checks) and signs off ``marimba_stc_holds`` (build/signoff).
Release 2.2 keeps the pins, outline, supply pins and feed points of
releases 1.2 to 2.1; what changes for the chip is in Changes in release
2.2.

"The release 2.1 run" is ``make signoff`` with ``THREADS=8`` on a clean
checkout of the release 2.1 commit, which the README names
(runs/release_2_1.rst), where ``make signoff-2.1`` now stands for it. It
builds releases 1.0, 1.1, 1.2 and 2.0 and checks that their final DEFs are
unchanged, builds release 2.1 in full (build/chains and its views), runs the
project's checks on it (``make chains-checks``, reports in
build/chains/checks) and signs off ``marimba_stc_chains`` (build/signoff).

"The release 2.0 run" is
``make signoff`` with ``THREADS=8`` on a clean checkout of the release 2.0
commit, which the README names (runs/release_2_0.rst). It builds releases
1.0, 1.1 and 1.2 and checks that their final DEFs are unchanged, builds
release 2.0 in full (build/gated and its views), runs the project's checks
on it (``make gated-checks``, reports in build/gated/checks) and signs off
``marimba_stc_gated`` (build/signoff). Release 2.0 keeps the pins, outline,
supply pins and feed points of release 1.2; what changes for the chip is in
Changes in release 2.0, with the figures of the 2.0 builds. The sections
after it were written for release 1.2 and were not renewed figure by figure
for release 2.0: where they quote a timing, skew or drop figure, the one of
release 2.0 is in Changes in release 2.0 or in the README's targets table.

"The release 1.2 run" is ``make signoff`` with ``THREADS=8`` on a clean
checkout of the release 1.2 commit, b5558f9 (runs/release_1_2.rst). It
builds release 1.0 and the release 1.1 database, makes the release 1.2
database from that one (build/eco2/flow and its views), runs the project's
checks on it (``make eco2-checks``, reports in build/eco2/checks) and signs
off ``marimba_stc_eco2`` (build/signoff). Release 1.2 changes only power
metal. The sections below that quote the release 1.1 run were not renewed
figure by figure; in the release 1.2 run the same checks passed, with
sign-off setup +37.95 ps and hold +8.34 ps (release 1.1: +37.92, +8.39),
skew 50.1 ps at SS (50.0), the same scan chains and pins, and the views
within 1.83 ps of flat timing, as in release 1.1 (runs/release_1_2.rst).
"The release 1.1 run" is ``make signoff`` with ``THREADS=8`` on a clean
checkout of the release 1.1 commit. It builds release 1.0, makes the
release 1.1 database from it as an ECO (build/eco/flow and its views), runs
the project's checks on that database (``make eco-checks``, reports in
build/eco/checks) and signs off the configuration ``marimba_stc_eco1``
(build/signoff). "Release 1.0" is the sign-off run of commit 1b25767,
recorded in Closure and release 1.0, and is quoted only for comparison.

Changes in release 2.2
----------------------

Release 2.2 mends the response order around read-clears and the register
port's reset (the Marimba-STC plan, section Release 2.2: per-bank
read-clear hold), and builds the block again with the settings of release
2.1. For the chip:

- A read-clear that waits for records of its bank no longer holds the
  responses of other banks. A read into an idle bank keeps its 7 or 8
  cycles while another bank's read-clear waits for ``spill_ready``, and
  update and read-clear pairs sent to several banks back to back each
  return in 10 cycles. The held read-clear counts as reaching the response
  unit on the edge that ends its wait (the interface, section Response
  port).
- The register port no longer acknowledges while its logic is in reset.
  The first request after ``reg_rst_n`` rises is acknowledged on the fourth
  edge or later, and taken once.
- Ports, pins, pin order, outline, supply pins and feed points are those of
  releases 1.2 to 2.1, so the abstract does not change. Sign-off's frozen
  check compares the 2.2 layout with the final 2.1 DEF.
- Cells, places, the clock tree, the wires and the scan chains are new, so
  the timing views, the SPEF and the test patterns must be taken again.
  Each of the eight ``clk`` chains has 1,087 flops (release 2.1: 1,071 or
  1,072) and an inverted output, and they cross between gates 21, 20, 20,
  28, 25, 49, 29 and 34 times. Chain 8 (``reg_clk``, 73 flops, inverted) is
  that of release 2.1. The figures are from the chain description of the
  2.2 build (build/holds/scan_chains.json).
- Four more groups of registers have clock gates, 25 gates more, 205 in
  all: the error log's event words and first index, each bank's armed word
  and the response unit's fresh counts. Each gate's test enable is on
  ``scan_en``, as before.
- Each VSS M9 strap over the core has a second strap beside it, as VDD
  has had since release 1.2. This metal ends short of the die edges and is
  no supply pin, so the chip's grid meets the block as before.
- Every SRAM is clocked behind its bank's own gate; no SRAM is clocked
  through a copy of a gate.
- The views' input checks of ``spill_ready`` and ``resp_ready`` are the
  model writer's tables with the change that a full adder's carry-to-sum
  arc makes added at each point, measured by the views stage.

Changes in release 2.1
----------------------

Release 2.1 builds release 2.0 again with the scan chains ordered by clock
gate and hold repaired to margins from measurement (the Marimba-STC plan,
section Release 2.1: hold and area recovery). RTL, bench, gates, floorplan,
grid, pins and pin order are those of release 2.0. For the chip:

- Ports, pins, pin order, outline, supply pins and feed points are those of
  releases 1.2 and 2.0, so the abstract does not change. Sign-off's frozen
  check compares the 2.1 layout with the final 2.0 DEF.
- Cells, places, the clock tree and the wires are new, so the timing views
  and the SPEF are new and must be taken again. Their figures are those of
  the release 2.1 run, in the README's targets table and
  runs/release_2_1.rst.
- The scan chains are stitched anew. Each clock gate's flops form one run of
  one chain, and the eight ``clk`` chains cross between gates 196 times in
  all (16, 20, 19, 23, 26, 36, 32 and 24). Chain 8 is that of release 2.0.
  Lengths and inversion from the chain description of the 2.1 build
  (build/chains/scan_chains.json):

  =====  =========  ======  ===============
  chain  clock      flops   output inverted
  =====  =========  ======  ===============
  0-2    clk        1,071   yes
  3      clk        1,072   no
  4-7    clk        1,071   yes
  8      reg_clk    73      yes
  =====  =========  ======  ===============

  In release 2.0 chain 7 had 1,072 flops and chain 3 1,071. The order of
  every ``clk`` chain is new, so test patterns must be generated again.
- The timing model's setup tables of ``spill_ready`` are measured by the
  views stage, not taken from the model writer, which leaves out paths
  through a full adder's carry-to-sum arc; the worst path from
  ``spill_ready`` runs through one. In the third trial the writer's tables
  read that setup up to 13.1 ps early at SS (the Marimba-STC design review,
  finding 45). Every other table is the writer's, and the project's views
  read-back compares each arc with flat timing.

Changes in release 2.0
----------------------

Release 2.0 gates the clock of the block's storage registers and is a full
build on all layers (the Marimba-STC plan, section Release 2.0: dynamic
power recovery). The RTL and bench are those of release 1.1, so the
function and the port behaviour do not change. For the chip:

- Ports, pins, pin order, outline, supply pins and feed points are those of
  release 1.2. Sign-off's frozen check compares the ports, pins, pin order
  and outline of the 2.0 layout with the final 1.2 DEF, and the feed points
  written from the 2.0 layout equal the committed list (402 VDD, 400 VSS).
  The abstract's pins and M9 shapes are those of release 1.2, and the
  second VDD straps are drawn by the grid stage as in release 1.2.
- Cells, places, the clock tree and the wires are new, so the timing views
  and the SPEF are new, and the chip must take them again. The tree runs
  through 180 gates above its last levels, and the mean clock arrival at
  the core-clock port registers is about 306 ps at SS (292 ps in release
  1.2).
- The block's own logic and clock draw 11.43 mW at TT on the workload, from
  19.94 mW in release 1.2, and the block 52.81 mW with its SRAMs (an
  estimate), from 61.33 mW, in trial 2 of release 2.0 (runs/gated_2_0.rst).
  For the four engines of the device that is about 34 mW less (Power).
- The models of release 2.0 were read back against flat timing of the
  netlist and SPEF at SS and FF, as for every release. The first release
  2.0 run reported 217 output arcs up to 24.5 ps late; the fault was in the
  check, which read each arc at the block's own output wire counted twice
  (release 2.0's outputs carry up to 8.4 fF of it, release 1.2's at most
  0.7 fF). Read at the net load, as a top's timer reads it, every arc of
  the unchanged release 2.0 views lies within 1.03 ps of flat timing, inputs
  and outputs (runs/views_readback_2_0.rst). The chip keeps the 2 ps of hold
  margin at the block's outputs that Views asks for; the 25 ps that the
  first release 2.0 record asked for is withdrawn.

Changes in release 1.2
----------------------

Release 1.2 lowers the block's static drop so that the chip keeps 0.5
points of the 2.5% budget on each rail. It is a metal-only ECO on the routed
release 1.1 database (the Marimba-STC plan, section Release 1.2: static drop
margin): a second VDD strap on M9 beside each of the 36 VDD straps over the
core, joined to it at both ends and to every M8 VDD strap that it crosses.
For the chip:

- Ports, pins, pin order, outline, supply pins and feed points are those of
  release 1.1. The ``PINS``, ``NETS`` and ``COMPONENTS`` sections of the
  final DEF equal release 1.1's byte for byte, and the feed points written
  from it equal the committed list (402 VDD, 400 VSS).
- The netlist, the cells and their places, the clock tree and every signal
  wire are release 1.1's, so the timing views differ only by the coupling
  of the extraction to the new M9 metal above the M8 straps. Sign-off's
  frozen check (ports, netlist, clock tree, placement, base layers, pins,
  pin order, outline) passed in the release 1.2 run.
- The new metal is VDD but not a pin. The abstract shows it as M9
  obstruction: 36 rectangles of 1.44 by 164.38 um at x = 6.72 + 10.24 k um
  (k = 0 to 35), each joined to the pin strap west of it by a 1.8 um bridge
  at y 1.6 to 3.4 um and 167.78 to 169.58 um. The chip's straps meet the
  block's only at the pins' ends at the north and south edges, as before.
- The static drop is given under Power.

Changes from release 1.0
------------------------

Release 1.1 orders the spill port and the response port around every
read-clear, bank by bank, as the Marimba-STC interface states in section
Read-clear ordering. A read-clear's response leaves after every record of
its bank made by an earlier update, and a record made by a later update of
the bank leaves after that response. For the chip this means:

- While a read-clear waits for earlier records of its bank, the responses
  of other banks pass it. It then counts as reaching the response unit on
  the edge that ends its wait (the interface, section Response port).
- An update that wraps and a read-clear of the same counter, sent in one beat
  to an idle bank, leave with the record 8 cycles and the response 10 cycles
  after the acceptance edge. The bound for this case is 12 cycles, where it
  was 10. A read-clear with no record of its bank in the block keeps its 7
  or 8 cycles.
- The spill path still holds nine records of one bank, but that promise now
  covers reads only. A read sent to a bank right after its nine records is
  answered while ``spill_ready`` stays low, and a read-clear sent there is
  answered only after the nine records have been transferred (section Spill
  port).
- The device must keep ``spill_ready`` independent of ``resp_valid``, and
  ``resp_ready`` independent of ``spill_valid``. The ordering then cannot
  deadlock, because a response never waits for a record that waits for a
  response.

The change is an ECO on the routed release 1.0 database. In the release 1.1
run it added 2,349 cells, 187 of them flops on ``clk``, and rerouted 2,666
nets (build/eco/flow/9_eco.figures). Every release 1.0 cell apart from fill
keeps its master, place and orientation in the final DEF. The
implementation is described in the Marimba-STC plan, section Release 1.1:
read-clear ordering.

We compared the following with release 1.0 and found them unchanged:

==================================  ==========================================================
item                                compared
==================================  ==========================================================
pins and pin order                  the PINS section of the final DEF equals release 1.0's
outline, rows and tracks            DIEAREA, the 4,326 rows and the track grid of the final
                                    DEF equal release 1.0's
port budgets and SDC                constraints/ has not changed since release 1.0, and the
                                    SDC files of the views are copies of it
supply pins                         the SPECIALNETS section of the final DEF equals release
                                    1.0's, and the feed points written from it equal the
                                    committed list (402 VDD, 400 VSS)
==================================  ==========================================================

The sign-off check of the frozen ports, pins, pin order, outline and
placement passed in the release 1.1 run, with no release 1.0 cell removed,
resized or moved. Its counts of cells added and nets rerouted are in
runs/release_1_1.rst.

Besides the port behaviour, the chip will see that the clock tree drives
187 more flops, that the scan chains of ``clk`` are longer and that chain 0
no longer shifts out the complement. Each is given below.

Outline and placement
---------------------

The block is drawn with its long edges north and south and is placed as
drawn (orientation N). Its north edge faces the link layer and its south
edge the bulk-memory partition. The register port, both clocks, both resets
and the scan ports are on the west short edge. The east edge has no pin.

=====================  ======================================================
item                   release 1.1 run
=====================  ======================================================
outline                2,054.16 by 171.18 um, origin at the south-west corner
core with rows         (2.16, 2.16) to (373.464, 169.02) um, 371.304 by
                       166.86 um
rowless part           x = 373.464 to 2,054.16 um, the full height
north edge pins        link layer, x = 125.1 to 250.9 um, on M5
south edge pins        spill port to the bulk memory, x = 128.1 to 247.8 um,
                       on M5
west edge pins         register port, clocks, resets, scan, y = 3.0 to
                       168.3 um, on M4
supply pins            VDD and VSS straps on M9 over the whole outline
=====================  ======================================================

The rowless part holds no cell and no signal wire. East of x = 373.464 um
the only shapes are the M8 and M9 straps of the power grid and the routing
blockages that keep the block's own router off the reserved tracks.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

One track in four of M6 (horizontal) and of M7 (vertical) is reserved for
the chip over the whole outline. The reserved tracks are every fourth track
of the layer's grid from track 2 (``RESERVED_EVERY`` and ``RESERVED_FIRST``
in flow/settings.mk):

=====  ==========  ===============  ===============  ===============
layer  direction   first reserved   reserved pitch   reserved tracks
=====  ==========  ===============  ===============  ===============
M6     horizontal  y = 0.144 um     0.256 um         669 of 2,675
M7     vertical    x = 0.144 um     0.256 um         8,024 of 32,096
=====  ==========  ===============  ===============  ===============

The positions are in block coordinates, from part (c) of the rule report of
the release 1.1 run (build/eco/checks/rule-report.rpt). They are tracks of
the chip only if the block's origin lies on the chip's M6 and M7 track grid.
Part (c) also checks that no shape of the block lies on a reserved track,
and in the release 1.1 run it found none of the 339,998 block shapes on M6
and M7 on a reserved track. The M9 straps are each centred between two
reserved M7 tracks. The M5 pins keep clear of the reserved M7 tracks and the
M4 pins of the reserved M6 tracks, so a chip wire that drops onto a pin
never takes a reserved track.

Over the rowless part, M1 to M7 are open to the chip, and M8 and M9 carry
the block's grid. The abstract LEF of the views is written to match. Its
obstructions leave every reserved M6 and M7 track open over the whole
outline, with the layer's spacing on either side of a minimum-width wire,
and leave M1 to M7 open over the rowless part, where only the M8 straps are
obstructions and the M9 straps are the supply pins. Over the core the
obstructions close M1 to M7, so the chip routes there only on the reserved
tracks. Part (d) of the rule report checks both on the abstract. In the
release 1.1 run none of its 22,003 obstruction rectangles lay on a reserved
track or east of the rows on a layer that the block does not use there. The
count by layer is that of release 1.0. How the obstructions are drawn is
given in the Marimba-STC plan, section Hand-off views.

Pins
----

The pin order along each edge is set by flow/pin_order.cfg. The table below
is generated by ``make pin-table``, and ``make eco-pin-table-check`` fails
when it no longer matches the release 1.1 layout. It matched in the release
1.1 run. The signal pins are 24 nm wide and 84 nm deep from the die edge: M5
rectangles on the north and south edges and M4 rectangles on the west edge.

.. include:: pins.rst

Write data bits 31:14 of ``reg_wdata`` are not read by any register. The
scan outputs show the last flop of each chain in functional mode too, so
they toggle and carry no functional meaning.

Port budgets
------------

The block is timed in two modes, functional (constraints/marimba_stc_func.sdc)
and scan shift (constraints/marimba_stc_shift.sdc). Every input is driven by
a ``BUFx4_ASAP7_75t_L`` in both modes. Both modes carry 30 ps of setup and
8 ps of hold uncertainty, a derate of 5% each way on every path, and 10% on
the SRAM's own delays.

Every input and output delay counts from the clock edge at one flop of the
block, the one whose clock latency lies nearest the mean latency of the
block's flops. The constraints find that flop once the clock tree stands, so
the budgets follow the tree. The chip side therefore meets the budgets when
its own flops at the boundary see the clock edge together with the block's
flops, that is one mean insertion delay after the edge at the block's clock
port (see Clocks for the figures).

Functional mode, ``clk`` at 1,000 ps and ``reg_clk`` at 10,000 ps:

=======================================================  =====  =======  ============  ============  =========
ports                                                    edge   clock    input delay   output delay  load (fF)
                                                                         max / min ps  max / min ps
=======================================================  =====  =======  ============  ============  =========
``cmd_valid``, ``cmd_data``, ``resp_ready``              north  clk      450 / 0
``cmd_ready``, ``resp_valid``, ``resp_data``             north  clk                    400 / 0       5
``spill_ready``                                          south  clk      550 / 0
``spill_valid``, ``spill_data``                          south  clk                    550 / 0       5
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  west   reg_clk  4,000 / 0
``reg_ack``, ``reg_rdata``                               west   reg_clk                4,000 / 0     10
``scan_in[7:0]``                                         west   clk      400 / 0
``scan_out[7:0]``                                        west   clk                    400 / 0       10
``scan_in[8]``                                           west   reg_clk  4,000 / 0
``scan_out[8]``                                          west   reg_clk                4,000 / 0     10
=======================================================  =====  =======  ============  ============  =========

In functional mode ``scan_en`` is held at 0. The resets are asynchronous
inputs that reach only their two-flop synchronizers, so they carry a bound
of 1,000 ps from the pin to the synchronizer and no hold check, and the chip
may assert and release them at any time. The paths between ``clk`` and
``reg_clk`` are internal and end at synchronizers or at registers that a
synchronized handshake qualifies.

Scan shift mode, both clocks at 10,000 ps (100 MHz), ``scan_en`` at 1 and
both resets held inactive (1):

=========================================================  ========  =============  =============  =========
ports                                                      clock     input delay    output delay   load (fF)
                                                                     max / min ps   max / min ps
=========================================================  ========  =============  =============  =========
``scan_in[7:0]``, link layer and spill inputs              clk       4,000 / 0
``scan_out[7:0]``, link layer and spill outputs            clk                      4,000 / 0      10
``scan_in[8]``, register port inputs                       reg_clk   4,000 / 0
``scan_out[8]``, register port outputs                     reg_clk                  4,000 / 0      10
=========================================================  ========  =============  =============  =========

Slack at the ports in the sign-off of the release 1.1 run, functional mode:

========================  ==============================================  ==========================
figure                    release 1.1 run                                 release 1.0
========================  ==============================================  ==========================
worst output setup, SS    +148.8 ps (``spill_data[13]``)                  +206.4 ps
                                                                          (``spill_data[13]``)
worst output hold, FF     +47.8 ps (``scan_out[8]``)                      +47.8 ps (``scan_out[8]``)
worst hold, FF            +8.4 ps (``u_rc_order.outstanding[6][1]`` to    +8.7 ps (``scan_in[2]`` to
                          the scan input of ``outstanding[4][2]``)        a scan input)
========================  ==============================================  ==========================

A minimum input delay of 0 ps assumes that no input changes before the
block's reference clock edge. A chip whose flops at the boundary are clocked
earlier than the block's eats into the hold margin of the scan inputs and
must add delay in front of them.

Clocks
------

``clk`` enters at the west edge and runs on M5 and M6 to the core, where it
serves the hub, the eight bank channels and the SRAM clock pins. ``reg_clk``
serves only the register block at the west end. The two clocks are
asynchronous to each other. The tree is described in the Marimba-STC plan,
section Clocking.

Insertion delay from each clock port, from the views' netlist and SPEF of
the release 1.1 run (``make clock-insertion BUILD_DIR=build/eco/flow``,
scripts/clock_insertion.tcl, report in
build/eco/flow/clock_insertion/clock-insertion.rpt). The figures are the
rising arrival at the sink, without derate or uncertainty, as min to max with
the mean in parentheses, in ps:

==============================  =====  ======================  ======================  ======================
sinks of                        count  SS                      TT                      FF
==============================  =====  ======================  ======================  ======================
``clk``, flops                  8,572  285.1 to 340.9 (303.3)  212.0 to 257.9 (225.3)  168.4 to 210.4 (180.8)
``clk``, SRAM clock pins        8      290.6 to 305.9 (298.8)  216.5 to 234.3 (224.7)  170.6 to 193.2 (182.4)
``clk``, clock gate inputs      10     187.5 to 217.7 (199.0)  141.2 to 162.6 (150.0)  114.7 to 131.1 (121.9)
``reg_clk``, flops              78     82.0 to 85.9 (84.6)     62.3 to 66.1 (64.6)     50.7 to 54.8 (53.2)
==============================  =====  ======================  ======================  ======================

The ``clk`` flops are the 8,385 of release 1.0 and the 187 flops of the
read-clear accounting, which are clocked from leaf nets of the existing
tree. The SRAM clock pins lie within the range of the flops at every corner,
so the flop figures hold for every sink of ``clk``. The skew is the spread
over every sink of a clock, SRAM clock pins included, and the
specification's limit is 80 ps:

=========================================  =======  =======  =======
skew of ``clk``, release 1.1 run           SS       TT       FF
=========================================  =======  =======  =======
skew check (build/eco/checks/skew.rpt)     50.0 ps  40.6 ps  36.1 ps
views' SPEF (``make clock-insertion``)     55.8 ps  45.9 ps  42.0 ps
=========================================  =======  =======  =======

The clocks check of the sign-off passed in the release 1.1 run, and its
skew figure is in runs/release_1_1.rst. Release 1.0 gave 49.9 ps at
SS in the skew check. The skew check extracts the layout with OpenROAD,
while the views carry the SPEF of the flow's own extraction. On release 1.0
the insertion script gave exactly the check's figure when it read the
check's parasitics, so the difference between the two rows lies in the
extractions. We did not repeat that comparison on release 1.1. ``reg_clk``
spreads by 4.1 ps at most.

Each bank has its own integrated clock gate (``ICGx2_ASAP7_75t_L``) in front
of its pipeline and SRAM. The gate is enabled while the bank has a queued,
in-flight or sweep operation, and while it is in reset, and ``scan_en`` opens
it for shift. The SRAMs of banks 3 and 4 are clocked through a copy of their
bank's gate placed beside the SRAM clock pin, with the same enable, which
makes ten gates in all. In release 2.2 no SRAM is clocked through such a
copy (Changes in release 2.2). The bank queues, credits, spill queues, the response
handshakes and the read-clear accounting run on the free-running clock.

Resets
------

Both resets are active low and are synchronized to their own clock on
assertion and on release, so every port changes only on an edge of its
clock. Both clocks must run during either reset. The Marimba-STC interface,
section Resets, gives what each reset discards and the exact cycle counts.

==============================  ==============================  ==============================
                                ``rst_n`` (core)                ``reg_rst_n`` (register)
==============================  ==============================  ==============================
minimum length                  64 cycles of ``clk``            4 cycles of ``reg_clk``
ports closed after assertion    ``cmd_ready``, ``resp_valid``,  ``reg_ack``, 3 to 4 edges
                                ``spill_valid``, 3 to 4 edges
after release                   clear sweep of every bank,      next request as the interface,
                                ``cmd_ready`` rises 2,048 to    section Register port,
                                2,064 cycles after ``rst_n``    describes
                                rises
other domain                    keeps running, a register       keeps running, counters and
                                access into the core waits      error log unaffected
==============================  ==============================  ==============================

Either reset may be applied alone, and both together behave as each alone.
The reset check of the release 1.1 run found no unknown or nonzero output
sample after reset, in the RTL and in the final netlist
(build/eco/checks/reset-xcheck.rpt).

Scan
----

The block has full scan with muxed flops in nine chains, stitched by
location. ``scan_en`` high selects shift for every chain and opens the bank
clock gates. The two-flop reset synchronizers are plain flops and are not in
any chain. In shift both clocks run at 100 MHz and both resets are held
inactive. The ECO joined each new flop to the nearest ``clk`` chain, with
at most 24 new flops a chain, so the eight ``clk`` chains grew by 19 to 24
flops each. Chain
lengths from the chain description of the release 1.1 run
(build/eco/flow/scan_chains.json):

=====  =========  ===============  ================  ======  =========================
chain  clock      input            output            flops   output inverted
=====  =========  ===============  ================  ======  =========================
0      clk        ``scan_in[0]``   ``scan_out[0]``   1,066   no (yes in release 1.0)
1      clk        ``scan_in[1]``   ``scan_out[1]``   1,072   no
2      clk        ``scan_in[2]``   ``scan_out[2]``   1,072   no
3      clk        ``scan_in[3]``   ``scan_out[3]``   1,072   no
4      clk        ``scan_in[4]``   ``scan_out[4]``   1,071   yes
5      clk        ``scan_in[5]``   ``scan_out[5]``   1,072   no
6      clk        ``scan_in[6]``   ``scan_out[6]``   1,072   no
7      clk        ``scan_in[7]``   ``scan_out[7]``   1,072   no
8      reg_clk    ``scan_in[8]``   ``scan_out[8]``   73      yes
=====  =========  ===============  ================  ======  =========================

A chain marked inverted shifts out the complement of what was shifted in.
Test patterns written for release 1.0 must be regenerated, because the
chains are longer and chain 0 is no longer inverted. The scan shift check of
the release 1.1 run passed on all 9 chains of 8,642 flops, with 256 bits
through each and no mismatch or unknown bit (build/eco/checks/scan-shift.rpt).

Power
-----

The supply pins are the M9 straps of VDD and VSS. The release 1.1 layout has
201 VDD and 200 VSS straps, 1.6 um wide, on a pitch of 10.24 um for each
net, each over the full height of the die (the supply table under Pins gives
the positions). Every rail of the core reaches the M9 straps of its net that
cross it. The chip's M9 straps of each net must meet the block's at the
north and south edges, which fixes the block's x position on the chip's
strap grid.

Sign-off fed every strap at both of its ends, 0.8 um inside the north and
south edges (signoff/marimba_stc.power.toml, written from the final layout by
scripts/feed_points.py, 402 VDD and 400 VSS points). The chip must feed the
block in the same way. A strap fed from one end only sees a longer path than
sign-off assumed.

Release 1.2 adds a second VDD strap on M9, 1.44 um wide, 2.56 um east of
each of the 36 VDD pin straps over the core, from 1.6 um inside the south
edge to 1.6 um inside the north edge, joined to the pin strap by an M9
bridge at each end and to every M8 VDD strap that it crosses (Changes in
release 1.2). It is not a pin and is fed only through the pin straps, so
the feed points stay as above.

==========================  =================================  =================================  ======================
figure                      release 1.2 run                    release 1.1 run                    release 1.0
==========================  =================================  =================================  ======================
static drop, VDD            1.66% (11.64 mV), worst pin        2.44% (17.07 mV), worst pin        2.39% (16.7 mV)
                            ``clkbuf_2_0__f_clk`` at           ``clkbuf_4_10__f_clk`` at
                            (101.574, 107.730)                 (154.386, 17.010)
static drop, VSS            1.90% (13.32 mV), worst pin        1.90% (13.33 mV), the same pin     1.91% (13.3 mV)
                            ``FILLER_508_5194`` at
                            (282.690, 139.320)
chip's share of 2.5%        0.84 points on VDD, 0.60 on VSS    0.06 points on VDD, 0.60 on VSS    0.11, 0.59
power at TT, workload       61.33 mW, of which 41.39 mW SRAM   61.33 mW, of which 41.39 mW SRAM   60.96 mW, of which
                            (estimate)                         (estimate)                         41.42 mW SRAM
                                                                                                  (estimate)
==========================  =================================  =================================  ======================

Release 2.0 keeps these supply pins, feed points and the second VDD straps
(drawn by its own grid stage). With the storage clock gated and every cell
placed anew, its trial 2 (runs/gated_2_0.rst) read:

==========================  =================================  =================================
figure                      release 2.0, trial 2               release 1.2 run
==========================  =================================  =================================
static drop, VDD            1.76% (12.30 mV), worst pin the    1.66% (11.64 mV)
                            gate of bank 4 at (274.617,
                            77.490), in the banks 4/5 channel
static drop, VSS            1.67% (11.66 mV), worst pins in    1.90% (13.32 mV)
                            the banks 4/5 channel
chip's share of 2.5%        0.74 points on VDD, 0.83 on VSS    0.84 points on VDD, 0.60 on VSS
power at TT, workload       52.81 mW, of which 41.38 mW SRAM   61.33 mW, of which 41.39 mW SRAM
                            (estimate)                         (estimate)
logic and clock power       11.43 mW                           19.94 mW
four engines                about 45.7 mW of logic and clock   about 79.8 mW
==========================  =================================  =================================

The drop is measured from ideal sources at the strap ends, with each SRAM
counted at its Liberty power plus 3 mW (Marimba-STC plan, section Scan and
power). The drop of the chip's grid up to those ends adds to it: the chip
may take up to 0.84 points on VDD and 0.60 points on VSS of a 2.5% budget,
and the block holds itself to 2.0% on each rail (a goal of
``marimba_stc_eco2``), which leaves the chip at least 0.5 points. The drop
figures come from sign-off's ``ir`` check in each run and rest on the
typical-only SRAM view, so they are estimates. runs/drop_map_1_1.rst and
runs/eco_1_2.rst split the worst drops into their rail, stack and strap
parts.

Views
-----

``make gated`` writes the hand-off views of the release 2.0 layout into
build/gated/views, by the scripts that wrote release 1.0's. ``make eco2``
writes those of the release 1.2 layout into build/eco2/flow/views, by the
same scripts as ``make eco`` for release 1.1 (build/eco/flow/views):

==========================================  ======================================================
file                                        contents
==========================================  ======================================================
``marimba_stc.lef``                         abstract: pins, M9 supply pins, obstructions
``marimba_stc_SS.lib``, ``_TT``, ``_FF``    timing model at each corner, functional mode
``marimba_stc.v``                           netlist of the final layout
``marimba_stc_SS.spef``, ``_TT``, ``_FF``   parasitics from one extraction rule set, so the
                                            wires are the same at every corner
``marimba_stc.sdc``                         functional-mode constraints
``marimba_stc.shift.sdc``                   scan shift constraints
``marimba_stc.model.sdc``                   the functional constraints without the driving
                                            cell, from which the timing models are written
==========================================  ======================================================

The corners are the kit's SS, TT and FF cell libraries (SS at 0.63 V and 100
C). The timing models cover the functional mode only, and shift is timed on
the netlist with its SDC. The ``views-readback`` check of ``make eco-
checks`` reads every view back and holds the models at SS and FF to flat
timing of the netlist and its SPEF within 2.0 ps. In the release 1.1 run it
passed all 21 items, and on the 796 arcs of 217 ports compared at each
corner the models lay within 1.83 ps of flat timing, the largest difference
being the maximum delay to ``resp_data[26]`` at SS (build/eco/checks/views-
readback.rpt). On the release 2.0 views, with the arcs read at the flat net
load (Changes in release 2.0), they lay within 1.03 ps
(runs/views_readback_2_0.rst). The chip should keep 2 ps of hold margin at the block's
outputs for the difference between timers, as the Marimba-STC plan, section
Hand-off views, explains. The SDC files read the sign-off tool's SDC helper
for the mean clock arrival, so they load only where that tool is installed.

The SRAM has a typical view only, which every corner uses with 10% derate
each way. Every figure that rests on it is an estimate: timing through the
SRAM and at its pins (its 50 ps hold included), the clock arrival at the
SRAM clock pins, whose load comes from the same view, the SRAM power, and
the static drop, which counts each SRAM at 3 mW.

Not checked
~~~~~~~~~~~

- Current density and electromigration, which the sign-off does not judge.
- Crosstalk: no delay or noise analysis of coupling was run.
- The DRC windows that no draw covered. Each run of the deck draws a fifth
  of the die's windows, favouring those with wires. The release 1.1 run and
  two further draws with other seeds (2 and 3) are recorded in
  runs/drc_draws.rst, with the windows that each drew, the windows that
  the three covered together and the rules that each found. For release
  1.2, runs/drc_draws_1_2.rst lists the 666 windows with new supply metal,
  which of them the release 1.2 run's draw and the further seeded draws
  saw, and names those that no draw saw.
- Antenna rules, which the kit does not have.
- LVS against a deck. ASAP7 has none, so the sign-off traces every pin to
  its net instead.

Open sign-off item
------------------

Release 2.2 is not signed off. Its sign-off ends open on the DRC item
below alone, which it keeps with the SRAM places and pins of release 2.1
(262 markers in the release 2.2 run's draw, all between SRAM pins). It
meets the goals of release 2.1: logic power 11.17 mW (at most 11.44) and
drop 1.72% on VDD and 1.32% on VSS (at most 2.0%), so the chip keeps at
least 0.78 points of the 2.5% budget on VDD and 1.18 on VSS
(runs/release_2_2.rst). The equivalence step proves the final netlist.

The block is not signed off. Sign-off of ``marimba_stc_eco2`` ends open on
the DRC item ``rule/M4.S.2``, as releases 1.0 and 1.1 did, and
signoff/pending lists the item for all three configurations. The check draws the SRAM from its LEF
abstract, because the kit has no layout of it, and every signal pin of
``fakeram7_2048x39`` starts 24 nm after the end of an M4 supply pin on the
same track, at all eight SRAMs. In release 1.0 all 278 markers lay between
two such pins. Each marker is an edge of zero width, and they come in pairs
24 nm apart: the end of the supply pin and the start of the signal pin. The
block's M4 wire onto the signal pin starts at the same place, so one edge
of each pair also lies on a block wire (139 of the 278 in release 1.0);
earlier versions of these notes said that no marker touched a shape of the
block, which was wrong. No block shape makes a gap that the two pins do not
already make. Neither ECO changes an SRAM or a pin, and release 1.2 adds
metal on M8 and M9 only.

The count of rule/M4.S.2 markers of the release 1.1 run and of two further
draws, the windows they drew and the markers on a block wire are in
runs/release_1_1.rst and runs/drc_draws.rst, and for release 1.2 (228 in
the release run's draw, the same windows and counts as release 1.1's) in
runs/release_1_2.rst and runs/drc_draws_1_2.rst. The router's own check of
the release 1.2 layout found no marker (build/eco2/flow/10_final.drc.rpt)
and stands in for the item.
