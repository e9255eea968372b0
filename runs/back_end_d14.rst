First routed layout at depth 14
===============================

These runs took the depth-14 netlist (bec51ed) from the floorplan to GDS
with the whole back end: scan stitching, clock tree, routing, ECO, fill and
the GDS merge. Each ran ``make final gds`` on 8 threads in the main build
folder and took about 11 minutes from the floorplan. Slack in the flow's
scene reports is at SS for setup and FF for hold, with the flow's own
parasitics. Sign-off figures are from ``signoff run`` on the final layout.
Every path that touches an SRAM rests on its typical-only view, so those
figures are estimates.

Supply grid against the reserved tracks
---------------------------------------

The trial back end at depth 12 had left 19,981 router markers, all on VDD
and VSS:

- 16,813 M6 spacing markers between the via stacks and the reserved-track
  obstructions, for example ``net:VDD obstruction: (4.853, 2.976) -
  (4.907, 3.011) on Layer M6``.
- 3,168 Rect Only markers on M5 at the SRAM grid's via stacks, for example
  ``net:VSS (20.217, 2.985) - (20.263, 3.033) on Layer M5``.

The M6 metal of a stack is 54 nm square. M6's spacing table asks 72 nm
beside metal wider than 33 nm, but the grid kept only the 32 nm of a plain
wire from each reserved track. The Rect Only markers sat on jogged SRAM
stacks, where a 24 nm jog joined the 24 nm metal of the lowest via to the
46 nm metal of the next one and made a T. The grid script now takes each
shape's keepout from the spacing table for its width, and draws a jog as one
rectangle over the metal of both vias; the clearance check of the
reserved-track stage uses the same keepout (fec8755). The grid now jogs
17,078 stacks and slides 353.

Reset of the bank pairs
-----------------------

The first run at depth 14 stopped at global route, since setup missed by
more than the 100 ps at which detailed routing is not started:

::

    8_route_global   func_slow  setup WNS   -376.9 TNS   -22684.3
    8_route_repaired func_slow  setup WNS   -128.9 TNS     -827.2
    -128.89  pair_rst_n[2]$_DFF_P_ -> g_bank[4].u_bank.u_queue.read_ptr[3]$_DFF_P_
    -115.29  u_ingress.ingress_valid$_SDFF_PP0_ -> u_ingress.cmd_ready$_DFF_P_

The reset register of bank pair 2 stood at x = 8 um, at the west end, while
its loads are in banks 4 and 5, 250 um east. The placement script gives a
register without a unit of its own the region of its neighbours, and the
walk had reached the pair registers from the core synchronizer they read,
which stands in the west region. The registers also took the late clock of
the west end (340 ps against 286 ps at bank 4). The pair reset registers now
join their pair's region and the hub's reset register the hub (af0b43b).

A second round of setup repair on the global routes was tried in the same
run, because the first round had ended at -4.2 ps before legalizing and
rerouting took slack back. It made things worse, from -38.8 to -99.8 ps, and
was taken out again before the next run.

Results
-------

=============================  ============  ================  ============
figure                         first         reset moved,      second round
                                             second round      taken out
=============================  ============  ================  ============
placed func slack (ideal)      not kept      +43.5 ps          +43.5 ps
global route setup WNS         -128.9 ps     -38.8, then       -38.8 ps
                                             -99.8 ps
router markers                 not routed    0                 0
flow timing, four scenes       not reached   met               met
clk spread at SS / FF          not kept      57.1 / 40.3 ps    55.2 / 38.9 ps
=============================  ============  ================  ============

The third run went through the whole sign-off. It passed lock, design,
bench, coverage (100% of lines and branches), mutants, size, placement,
grid, macros, routing (no marker, open or short), LVS (traced, ASAP7 has no
deck), slack (setup +21.4 ps at SS, hold +3.95 ps at FF), corners, clocks,
sdc, constrained and exceptions. The project's checks passed: scan shift
through 9 chains of 8,455 flops, the four-state reset simulation, skew
49.5 ps at SS, SLVT 7.48%, utilization 52.00% of the core at the floorplan,
54.75% placed and 9.65% of the outline at 12.000:1, and a clean rule report.

It failed on three faults of the layout:

- ``port_buffers: 1 ports meet logic with no buffer or pad between: rst_n``.
  Placement had put a buffer behind ``rst_n``, and hold repair after the
  clock tree removed it. The stitch stage now gives every data input exactly
  one buffer and holds both with dont_touch.
- ``parasitics: 14 of 43439 loaded nets have no or partial parasitics:
  sram_clock_0_0, ...``. The clock tree named the SRAM branch buffers and
  their nets alike, and the SPEF reader took the nets' nodes for the
  buffers' pins. The buffers are now named ``sram_clock_N_buffer_I``.
- The same names stopped the netlist reader of the equivalence, structure,
  crossings, gate-level simulation and power checks (``Cannot add cell
  \sram_clock_0_0 because a signal with the same name was already
  created``), so these had no figure.

Static drop
-----------

The next run carried both fixes and went through the whole sign-off again
(working tree of f4546af with the bench of 7c44f60). Every check that had
no figure now passed, with setup +51.3 ps at SS and hold +8.4 ps at FF, and
power 61.1 mW at TT on the workload run. Two checks failed:

::

    fail drop/VDD: 9.9691 % (at most 2.5), 69.8 mV at _60782_ (126.657, 164.43)
    fail drop/VSS: 9.3027 % (at most 2.5), 65.1 mV at g_bank[4].u_bank.u_queue.count[2]$_DFF_P_
    fail unread_input: 18 unread inputs not listed: reg_wdata[14], ...

The average drop was 4.7 mV, but the rows at 13.23, 24.03, 34.83 um and so
on, every 40th rail, read 35 to 70 mV. Those were the rails under an M8
strap of their own net. The grid report held 621 ``Obstructed - core - M2
-> M9`` stacks, one at every crossing of such a rail with an M9 strap, and
pdngen had joined each of these rails to its M8 strap by one stack over the
whole core. The M8 straps now lie between two rails (0.12 um wide, so that
the rails' stacks keep the M8 spacing) and only tie the M9 straps together
(b95ed15). The first try of it left 757 router markers on V8 and M8, where
jogged stacks came within a spacing of a strap of their own net, and the
jog now keeps that spacing from every strap. The grid report is then empty.
The unread inputs are write-data bits that no register takes, and are listed
with that reason.

The DRC markers were not the router's: the deck's 256 M4.S.2 markers stand
between two pins of the SRAM's LEF abstract, which the sign-off draws into
its DRC windows for a macro without layout. Each signal pin of
fakeram7_2048x39 starts 24 nm after the end of an M4 supply pin on the same
track, at all eight SRAMs. Leaving the pins out of our GDS changed nothing
(checked on the windows the deck had finished), so the GDS is as before and
the markers stand in signoff/pending as a fault of the check's stand-in for
the macro.

=============================  ==============  ==============
figure                         M8 on rails     M8 between
                                               rails
=============================  ==============  ==============
static drop, VDD / VSS         9.97 / 9.30%    2.39 / 1.91%
worst place                    every 40th      clock buffers
                               rail            of the hub
obstructed stacks (pdngen)     621             0
router markers                 0               0
global route setup WNS         -49.3 ps        -56.3 ps
=============================  ==============  ==============

Not checked in these runs: the DRC windows that the deck did not draw (it
runs 742 of 3,708), and current density, which the sign-off does not judge.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of 009b84e, on
8 threads, in 52 minutes: synthesis, the flow to GDS and the views, the
feed-point comparison, the floorplan check, the project's checks and the
full sign-off. The flow repeated the figures of the working build (global
route -56.3 ps, no router marker). Sign-off ended ``SIGNOFF OPEN`` with 26
checks passed and DRC open on its pending row; runs/signoff_report.rst has
the excerpt, and runs/signoff.csv the recorded figures.

=============================  ==============================
figure                         release run
=============================  ==============================
setup, func SS / shift SS      +47.9 / +580.1 ps
hold, func FF                  +8.7 ps (scan_in[2] to a scan
                               input)
clock skew (project check)     49.9 ps at SS
static drop, VDD / VSS         2.39 / 1.91%
power at TT, workload          60.96 mW, 41.42 mW of it SRAM
placed cells, cell area        42,418, 6,503.7 um2
SLVT share                     11.39%
DRC                            278 M4.S.2 between SRAM pins
=============================  ==============================

The margins are thin in two places: VDD drop is 0.11 points under its limit,
at the clock buffers of the hub, and hold at FF is 8.7 ps on a scan input.
Neither was worked on further in this pass.
