DRC draws of release 1.1
========================

Each run of the sign-off DRC cuts the die into 3,708 windows of 10 um (206
columns by 18 rows) and draws 742 of them, a fifth, favouring windows with
wires. It then checks every drawn window with the kit's deck, one window to
a core, and fails on each rule that stock blocks do not break.

All draws below ran on the build of the release 1.1 run (runs/release_1_1.rst:
the clean clone of 16a59e0 beside the locked limits), whose ECO DEF equals
that of the working tree byte for byte (md5 b702b6fe...). The two extra
seeds ran side by side with the ``--release`` run, 4 cores each:

::

    signoff run signoff/marimba_stc_eco1.toml --only drc --seed 2 -j 4 --out build/drc_seed2
    signoff run signoff/marimba_stc_eco1.toml --only drc --seed 3 -j 4 --out build/drc_seed3

==============================  =======  =====  ========  =====================  =============
draw                            seed     cores  time      rules beyond stock     stock markers
==============================  =======  =====  ========  =====================  =============
release run (``make signoff``)  default  8      4,002 s   M4.S.2: 228            120,784
``signoff run --release``       default  7      4,832 s   M4.S.2: 228            120,784
extra draw                      2        4      5,981 s   M4.S.2: 260            122,542
extra draw                      3        4      5,936 s   M4.S.2: 234            120,478
==============================  =======  =====  ========  =====================  =============

Each draw ended with the drc check open on its pending row: ``rule/M4.S.2``
failed, and the deck, ``gds/wires`` and ``gds/cells`` passed. No draw found a
rule beyond the stock ones other than M4.S.2. Every M4.S.2 marker of the four
draws lies on one of eight vertical lines, at x = 34, 47, 90, 103, 272, 285,
328 and 341 um (the marker's centre, from drc/violations.txt of each run),
the M4 pin edges of the eight SRAMs, where each signal pin of the
``fakeram7_2048x39`` abstract starts 24 nm after the end of an M4 supply pin
on the same track.

Each M4.S.2 marker is an edge of zero width, and they come in pairs 24 nm
apart on one line: the end of the supply pin and the start of the signal
pin. ``scripts/marker_edges.py --layer 40/0 --rule M4.S.2 --macro fakeram``
on the flow's GDS (the SRAM an empty cell there) finds one edge of every
pair within 1 nm of a block M4 shape: the wire onto the signal pin, which
starts where the pin starts. That is 114 of 228 markers in the release run
and in the ``--release`` run, 130 of 260 for seed 2, 117 of 234 for seed
3, and 139 of 278 in release 1.0's draw (its layout, DEF md5 01f47057...,
and the markers of its release run). In every pair the other edge touches
no block shape. Checked against the LEF for one pair (x = 272.732 and
272.756 um, y = 156.96 um: ``addr_in[8]`` of an SRAM placed FN, whose pin
spans 272.756 to 272.780 um), the other edge is the end of the VDD strap
and the block's wire runs from 272.756 um outwards, so the block's wire
makes no gap that the two pins do not already make. Release 1.0's notes
said that no marker touched a shape of the block; that was wrong by this
count.

The markers of the stock rules, which the check does not judge, by rule
(release run, seed 2, seed 3): V5.M6.AUX.2 (53,307, 52,218, 51,937), M8.W.2
(20,952, 22,045, 21,381), V7.M8.AUX.2 (10,398, 10,963, 10,649), V4.M5.AUX.2
(10,392, 10,957, 10,648), M1.S.2 (7,957, 8,181, 8,005), LIG.S.4-5 (7,933,
8,165, 7,967), M4.S.5 (4,416, 4,420, 4,386), M8.S.8 (2,363, 2,468, 2,393),
M5.S.5 (1,989, 1,929, 1,959), M4.S.3 (464, 524, 491), M8.S.6 (332, 368,
357), GATE.S.1 (242, 264, 264), M4.S.4 (27, 23, 25), V0.S.1 (8, 8, 10),
V1.S.4 (1, 6, 3) and GATE.ACTIVE.S.4 (3, 3, 3).

Windows covered
---------------

``python3 scripts/drc_windows.py`` on the four drc folders compares the
windows' GDS cuts (header dates left out) and reads each run's report:

===========================================  =======
windows                                      count
===========================================  =======
drawn by the release run                     742
drawn by the ``--release`` run               742, the same windows
shared by the release run and seed 2         315
shared by the release run and seed 3         307
shared by seed 2 and seed 3                  317
drawn by all three seeds                     223
drawn by at least one of the three seeds     1,510
die                                          3,708
===========================================  =======

So the DRC deck has checked 1,510 of the 3,708 windows of release 1.1 (41%),
and 2,198 windows were drawn by none of the three seeds. The draw favours
windows with wires, so the windows left out are likely those with fewer
wires; we did not count how many of them hold signal wires.
