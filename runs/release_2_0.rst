Release 2.0 runs
================

Release 2.0 is commit 64ad101. Its release run, below, is the second: the
first, at ff37991 (kept at the end of this record), failed the project's
views read-back check, whose fault lay in the check (runs/views_readback_2_0.rst).
64ad101 differs from ff37991 in that check (b15acf1), in three steps added
to ``make signoff`` (the views read-back on broken views, the hold delay
cells by path, the equivalence of the final 2.0 netlist), in the wording of
the gated DRC pending row, and in documents and records. Its design, flow
and constraints are ff37991's.

Release run, at 64ad101
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean clone of
64ad101 beside the locked limits (build/ a link to a new, empty folder),
started at 13:49 and ended at 15:26, 5,806 s, with exit status 0. It built
releases 1.0, 1.1 and 1.2 and release 2.0 to their views, checked the
released DEFs, ran the feed-point, pin-table and floorplan checks, both
release 1.1 benches on broken RTL, the project's checks on the 2.0
database, the three new steps and the full sign-off of
``marimba_stc_gated``. A CI trial of ``.ci/run`` on another clean clone of
64ad101 (empty HOME, 4 threads) ran beside its first 10 minutes: 6 passed
in 590 s.

Released DEFs and the 2.0 database::

    build/flow/10_final.def: OK
    build/eco/flow/10_final.def: OK
    build/eco2/flow/10_final.def: OK
    feed points: VDD 402, VSS 400
    Floorplan and scan check: 0 misses

The release 2.0 final DEF has md5 7ea9c4bb1112a96f584afa79ea3a65e4, that of
the first release run and of trial 2.

The project's checks and the new steps::

    CHECK scan-shift PASS 9 of 9 chains, 8642 flops, 256 bits each
    CHECK reset-xcheck PASS 0 unknown or nonzero samples (rtl and netlist)
    CHECK skew PASS worst 63.9 ps (clk at SS), limit 80 ps
    CHECK vt-share PASS SLVT 4586 of 40886 cells, 11.22% (limit 32%) in 10_final.v
    CHECK utilization PASS floorplan 2_1_floorplan: core 51.02%, outline 8.99%, ratio 12.000:1; layout 10_final: core 54.39%, outline 9.58%, ratio 12.000:1
    CHECK rule-report PASS trunks PASS (...); padding PASS (...); reserved PASS (...)
    CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
    CHECK views-readback-broken FAIL 4 faults, first: spef SS: unannotated nets with a load 1 {resp_valid (unannotated, 1 loads)}
    views-readback fails on the lost net, the shifted setup and the shifted output arc, as it must
    hold delay cells in build/gated/10_final.def: 7725, in 7450 chains, counted 7725
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ... (the final 2.0 netlist)

The views read-back compared 796 arcs of 217 ports at SS and at FF; the
largest differences were +1.03 ps (``resp_data[33]`` max rise, SS) and
+0.68 ps (``reg_addr[13]`` setup, SS). The hold delay cells are analysed in
runs/hold_cells_2_0.rst.

Sign-off: ``SIGNOFF OPEN marimba_stc_gated (not signed off): 28 passed;
open: drc; not applicable: antenna, rebuilt, levels, faults, record``. The
drc check took 2,908 s, found the 218 M4.S.2 markers of the first run
(drc/violations.txt byte for byte the same), and no rule beyond the stock
ones. ``--record`` wrote the 17 main figures to runs/signoff.csv, and the
file came out unchanged, so every one equals the first run's. The figures
of Before and after (below) hold for this run: logic power 11.43 mW, total
52.81 mW (SRAMs 41.37 mW, estimate), drop 1.76% on VDD (12.3 mV) and
1.67% on VSS (11.7 mV), setup +52.61 ps (func SS), hold +5.73 ps (func FF),
shift setup +581.2 ps, sign-off skew 57.4 ps, 40,886 cells.

Release bars, at 64ad101
------------------------

``signoff run signoff/marimba_stc_gated.toml --release -j 8 --out
build/signoff_release`` on the release build, after the release run, in
2,908 s::

    FAIL  drc          3 of 4 items passed, 2891 s
            fail rule/M4.S.2: 218 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL marimba_stc_gated (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

Under the release bars the open M4.S.2 row fails, as in the first run and
in releases 1.1 and 1.2. Every other check passed, the record check found
every figure equal to the release run's, and the drc markers equal those of
the release run byte for byte.

The DRC row tried again
-----------------------

``signoff run signoff/marimba_stc_gated.toml --only drc -j 6`` on the
release build of the first run (ff37991), with its own ``--out``, and
signoff 1.6d as before: ``OPEN drc 3 of 4 items passed, 3530 s``, the same
218 M4.S.2 markers, drc/violations.txt byte for byte that of the first
release run. The 'tool:' row stays.

The broken final netlist
------------------------

``make gated-final-equivalence-broken`` (a836c97's rule) on the release 2.0
build of trial 2 (final DEF 7ea9c4bb), the first AND2 of the final netlist
made an OR2, 600 s budget: ``Verdict: INCONCLUSIVE (exit 2):
budget-exhausted ... no relation between the registers was found``, so the
rule reported ``the equivalence job does not pass the broken final netlist,
as it must``. An earlier run of the same copy with 2,400 s ended
INCONCLUSIVE as well, having found one differing output that it could not
prove. The job proves a good netlist in under a minute and does not pass
the broken one, but it does not refute it.

First release run, at ff37991
-----------------------------


``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean clone of
ff37991 beside the locked limits (build/ a link to a new folder), started at
09:31. It built release 1.0 (final layout after 10 minutes), the release
1.1 database (6 minutes later), the release 1.2 database (4 minutes later)
and release 2.0 from synthesis to its views (17 minutes later), compared the
three released final DEFs with those of the release 1.2 run, ran the
feed-point, pin-table and floorplan checks, both release 1.1 benches on
broken RTL and the project's checks on the release 2.0 database, and then
the full sign-off of ``marimba_stc_gated``.

Released DEFs and the 2.0 database::

    build/flow/10_final.def: OK
    build/eco/flow/10_final.def: OK
    build/eco2/flow/10_final.def: OK
    feed points: VDD 402, VSS 400
    pin table: 240 signal pins (north 116, south 18, west 106, east 0), all 240 in flow/pin_order.cfg in order; 401 supply straps
    Floorplan and scan check: 0 misses

The release 2.0 final DEF has md5 7ea9c4bb1112a96f584afa79ea3a65e4, that of
trial 2 (runs/gated_2_0.rst). Each release 1.1 bench run on broken RTL
failed as it must.

The project's checks
~~~~~~~~~~~~~~~~~~~~

::

    CHECK scan-shift PASS 9 of 9 chains, 8642 flops, 256 bits each
    CHECK reset-xcheck PASS 0 unknown or nonzero samples (rtl and netlist)
    CHECK skew PASS worst 63.9 ps (clk at SS), limit 80 ps
    CHECK vt-share PASS SLVT 4586 of 40886 cells, 11.22% (limit 32%) in 10_final.v
    CHECK utilization PASS floorplan 2_1_floorplan: core 51.02%, outline 8.99%, ratio 12.000:1; layout 10_final: core 54.39%, outline 9.58%, ratio 12.000:1
    CHECK rule-report PASS trunks PASS (0.000 um and 0 via enclosures below M5 on 0 of 339 trunks, 0 unrouted); padding PASS (...); reserved PASS (...); abstract PASS (...)
    CHECK views-readback FAIL 217 faults, first: SS cmd_ready max fall: model 459.30 ps, flat 451.96 ps, +7.34 ps beyond 2.0 ps

The views read-back failure is that of trial 2. A probe on the release 2.0
views (the SS netlist, SPEF and model SDC in the layout tool) found that the
model's arc to ``spill_data[14]`` equals flat timing with the SDC's 5% late
derate (509.31 ps flat derated, 509.54 ps model, 485.06 ps flat without
derate), while the model of ``cmd_ready`` lies between the two (468.89 ps
against 459.50 and 482.47). The output delays of release 2.0 refer to the
clock pin of ``u_response.storage[7][55]``, a gated storage flop, which the
sign-off helper chose as the register nearest the mean arrival. Whether that
is the cause was not shown. The check's failure makes ``make signoff`` exit
1.

Sign-off
~~~~~~~~

``SIGNOFF OPEN marimba_stc_gated``, 28 checks passed, drc open on its
pending row. ``make signoff`` exited 1, since the views read-back check
failed, after 6,659 s (111 minutes, of which the sign-off run took about 64,
most of it in its drc check, 3,713 s). The record check wrote the 17 main figures of
``marimba_stc_gated`` to runs/signoff.csv (``--record``), so it compared
nothing in this run. The design is not signed off.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 223 s
    PASS  rtl          6 of 6 items passed, 322 s
    PASS  frozen       4 of 4 items passed, 412 s
    PASS  grid         7 of 7 items passed, 449 s
    PASS  electrical   13 of 13 items passed, 528 s
    PASS  slack        36 of 36 items passed, 534 s
    PASS  lvs          7 of 7 items passed, 714 s
    PASS  clocks       16 of 16 items passed, 959 s
    PASS  power        4 of 4 items passed, 1275 s
    PASS  gatesim      24 of 24 items passed, 1570 s
    PASS  routing      6 of 6 items passed, 1726 s
    PASS  mutants      2 of 2 items passed, 1797 s
    PASS  ir           2 of 2 items passed, 1998 s
    OPEN  drc          3 of 4 items passed, 3713 s
            fail rule/M4.S.2: 218 of 'Min. horizontal spacing between M4 : 40nm' at (90.16, 21.76) in marimba_stc, ... [open: tool: ...]
            note: 114172 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN marimba_stc_gated (not signed off): 28 passed; open: drc; not applicable: antenna, rebuilt, levels, faults, record

The other checks (size, structure, design, crossings, parasitics, corners,
macros, placement, exceptions, constrained, sdc) passed as well. The drc
markers equal those of trial 2 byte for byte (drc/violations.txt): 218
M4.S.2 markers, all on the eight SRAM pin-edge lines (x = 34, 47, 90, 103,
273, 286, 329 and 342 um, rounded), and no other rule beyond the stock
ones. Every figure of the run equals trial 2's but ``rtl_simulation_s``.

Before and after
~~~~~~~~~~~~~~~~

=========================  ==========================  ==========================
figure                     release 1.2 run             release 2.0 run
=========================  ==========================  ==========================
logic power (goal 16.0)    19.94 mW                    11.43 mW
total power                61.33 mW                    52.81 mW
SRAMs (estimate)           41.39 mW                    41.37 mW
drop, VDD                  11.64 mV, 1.66%             12.3 mV, 1.76%, at the
                                                       gate of bank 4
drop, VSS                  13.32 mV, 1.90%             11.7 mV, 1.67%, at
                                                       ``clkbuf_5_16__f_clk``
setup, func SS             +37.95 ps                   +52.61 ps
hold, func FF              +8.34 ps                    +5.73 ps
setup, shift SS            +580.6 ps                   +581.2 ps
clock skew, sign-off       52.5 ps                     57.4 ps
clock latency, SS          291.7 ps                    308.3 ps
cells (no taps, fill,      44,767                      40,886
SRAMs)
synthesized cells          35,749                      27,018
=========================  ==========================  ==========================

Power by kind (scripts/power_map.py on each run's sign-off folder), mW:

=========================  ============  ============
group                      release 1.2   release 2.0
=========================  ============  ============
storage flops              7.34          1.02
other flops                2.92          2.90
clock buffers and gates    5.44          2.60
combinational cells        4.25          4.92
=========================  ============  ============

Released final DEFs (md5): release 1.0 01f47057b77a7ae8f530104e0127a029,
release 1.1 b702b6fe19ee2d79ab3f3fb75429cd6a, release 1.2
0eb56c3a87dda159a4e91979192ed2f2 (those of the release 1.2 run), release
2.0 7ea9c4bb1112a96f584afa79ea3a65e4.

Release bars
~~~~~~~~~~~~

``signoff run signoff/marimba_stc_gated.toml --release -j 8 --out
build/signoff_release`` on the release build, after the release run, in
3,275 s::

    FAIL  drc          3 of 4 items passed, 3252 s
            fail rule/M4.S.2: 218 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL marimba_stc_gated (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

Under the release bars the open M4.S.2 row fails, as in releases 1.1 and
1.2. Every other check passed, the record check found every figure equal to
the release run's, and the drc markers equal those of the release run byte
for byte. An earlier ``--release`` run, started beside the release run's
own sign-off before its record existed, was stopped after its first checks
to leave the cores to that run.
