Release 2.1 runs
================

Release 2.1 is commit b0b1a8a. The runs below used a clean clone of it;
the commits after it change only runs/ and README.rst.

Release run, at b0b1a8a
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean clone of
b0b1a8a beside the locked limits (build/ a link to a new, empty folder),
started at 21:56 and ended at 23:52, 6,950 s, with exit status 0. It built
releases 1.0, 1.1, 1.2 and 2.0 and release 2.1 to its views, checked the
four released final DEFs, ran the feed-point, pin-table and floorplan and
chain checks, both release 1.1 benches on broken RTL, the project's checks
on the 2.1 database, the size check on the 2.0 netlist and the views
read-back on broken views (both must fail), the views table check on its
cases, the hold delay cells by path, the equivalence of the final 2.1
netlist, the full sign-off of ``marimba_stc_chains`` and the hold by class
of path. CI (``.ci/run`` on another clean clone, empty HOME, 4 threads, at
58921bf, which differs from b0b1a8a only in runs/) ran beside it: 7 passed.

Released DEFs and the 2.1 database::

    build/flow/10_final.def: OK
    build/eco/flow/10_final.def: OK
    build/eco2/flow/10_final.def: OK
    build/gated/10_final.def: OK
    feed points: VDD 402, VSS 400
    Chain check: 0 misses

md5 of the final DEFs of this run:

======================  ================================  =============
build                   md5                               release
======================  ================================  =============
build/flow              01f47057b77a7ae8f530104e0127a029  1.0
build/eco/flow          b702b6fe19ee2d79ab3f3fb75429cd6a  1.1
build/eco2/flow         0eb56c3a87dda159a4e91979192ed2f2  1.2
build/gated             7ea9c4bb1112a96f584afa79ea3a65e4  2.0
build/chains            be248a976e55d4f628c1bd71f68d5ee7  2.1
======================  ================================  =============

The 2.1 DEF is that of trial 4 (runs/chains_2_1.rst), built in another
folder from the same commit's files.

The project's checks and the added steps::

    CHECK scan-shift PASS 9 of 9 chains, 8642 flops, 256 bits each
    CHECK reset-xcheck PASS 0 unknown or nonzero samples (rtl and netlist)
    CHECK skew PASS worst 50.7 ps (clk at SS), limit 80 ps
    CHECK vt-share PASS SLVT 3815 of 34150 cells, 11.17% (limit 32%) in 10_final.v
    CHECK utilization PASS floorplan 2_1_floorplan: core 51.02%, outline 8.99%, ratio 12.000:1; layout 10_final: core 53.63%, outline 9.45%, ratio 12.000:1
    CHECK rule-report PASS trunks PASS (0.000 um and 0 via enclosures below M5 on 0 of 313 trunks, 0 unrouted); padding PASS (...); reserved PASS (...); abstract PASS (...)
    CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
    CHECK size PASS 34150 cells (limit 36000), 1030 hold delay cells (limit 2500) in 10_final.v
    CHECK size-broken FAIL 40886 cells (limit 36000), 7725 hold delay cells (limit 2500) in 10_final.v
    size fails on build/gated/10_final.v, as it must
    views-readback fails on the lost net, the shifted setup and the shifted output arc, as it must
    model_checks.py stops on the measurement 1 ps off the model, as it must
    hold delay cells in build/chains/10_final.def: 1030, in 820 chains, counted 1030
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate ... (the final 2.1 netlist)

The views read-back compared 796 arcs of 217 ports at SS and at FF; the
largest difference was +1.00 ps (``resp_valid`` max rise, SS). The views
stage replaced the two setup tables of ``spill_ready`` at each corner with
its measurement through the full adders' carry-to-sum arcs; without those
arcs the measurement was within 0.22 ps of the written tables at every
point, and with them up to 13.31 ps (SS), 9.77 ps (TT) and 8.87 ps (FF)
later (build/chains/logs/views_*_checks.rpt). No other table changed.

Sign-off: ``SIGNOFF OPEN marimba_stc_chains (not signed off): 28 passed;
open: drc; not applicable: antenna, rebuilt, levels, faults, record``.
Every goal passed: ``cell_area_um2`` 5,833.1 (at most 6,050),
``hold_slack_ns`` 0.013171 (at least 0.008), ``logic_power_mw`` 11.201 (at
most 11.44), ``ir_drop_pct`` 1.9173 (at most 2.0). Frozen against the final
2.0 DEF: 0 changes of ports, pins, pin order and outline. ``--record``
wrote the 17 main figures of ``marimba_stc_chains`` to runs/signoff.csv.

The drc check took 3,439 s over 742 windows and found 212 M4.S.2 markers,
no rule beyond the stock ones. All 212 lie on the eight SRAM pin-edge lines
(x = 34.3, 47.4, 90.2, 103.2, 272.7, 285.8, 328.6 and 341.6 um, by marker
centre: 14, 30, 32, 40, 42, 20, 16 and 18). ``scripts/marker_edges.py
--gds build/chains/10_final.gds --layer 40/0 --rule M4.S.2 --macro fakeram``
on this run's drc/violations.txt: 106 pairs 0.024 um apart, 106 with one
side within 0.001 um of a block shape. The pending row of
``marimba_stc_chains``, written from trial 3's draw (214 markers, 107
pairs), describes the same kind of marker; this draw has one pair fewer.

Release bars, at b0b1a8a
------------------------

``signoff run signoff/marimba_stc_chains.toml --release -j 8 --out
build/signoff_release`` on the release build, after the release run,
started at 00:01 and ended at 00:50, 2,903 s, exit 1::

    FAIL  drc          3 of 4 items passed, 2887 s
            fail rule/M4.S.2: 212 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL marimba_stc_chains (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, levels, faults

Under the release bars the open M4.S.2 row fails, as in releases 1.1 to
2.0. Every other check passed, the record check found every figure equal to
the release run's, and drc/violations.txt equals the release run's byte for
byte (the 'tool:' row tried again twice on this build, with the same 212
markers). Release 2.1 is therefore not signed off.

Figures, release 2.0 run (64ad101) against this run
---------------------------------------------------

Slack is sign-off's, with extracted parasitics, OCV and uncertainty. SRAM
timing and power rest on its typical-only view and are estimates.

================================  =======================  =======================
figure                            release 2.0              release 2.1
================================  =======================  =======================
placed instances (no taps, fill)  40,886                   34,150
hold delay cells                  7,725                    1,030
cell area                         6,306.5 um2              5,833.1 um2
utilization, routed               54.39%                   53.63%
setup, func SS                    +52.6 ps                 +13.1 ps, ``resp_ready``
                                                           to ``resp_valid``
setup, shift SS                   +581.2 ps                +652.2 ps
hold, FF, func and shift          +5.73 ps                 +13.17 ps
worst hold path, FF, func         ``scan_in[4]`` to        ``s1_increment[9]`` to
                                  ``g_bank[0]`` ...        ``s2_stamp[1]`` of bank
                                  ``s1_tag[1]``/SI         5's pipe, SI (shift hop,
                                  (chain's first hop)      one gate's branch)
worst hold path, FF, shift        the same                 the same
logic power (TT)                  11.43 mW                 11.20 mW
total power (TT, estimate)        52.81 mW                 52.58 mW
drop, VDD                         1.76%                    1.92%, 13.4 mV at
                                                           ``clkbuf_leaf_1_clk``
drop, VSS                         1.67%                    1.76%, 12.3 mV at
                                                           ``clkbuf_0__08964_``
clock skew, own check, SS         63.9 ps                  50.7 ps
clock skew, sign-off              57.4 ps                  47.3 ps
port skew, clk, SS                -                        29.9 ps (at most 50)
clock slew, TT                    -                        23.8 ps (at most 60)
SLVT share                        11.22%                   11.17%
DRC M4.S.2 markers                218                      212
================================  =======================  =======================

Setup fell from +52.6 to +13.1 ps on the ``resp_ready`` port path; the
tree and cell places are new, and the path's budget counts from the mean
clock arrival (293.9 ps at SS in 2.1). It stays met with the
uncertainty and OCV of the limits.

Hold delay cells by the path they pad (``make chains-hold-cells``; 2.0 from
runs/hold_cells_2_0.rst):

==========================================  ===========  ===========
path                                        release 2.0  release 2.1
==========================================  ===========  ===========
shift hops, gated flops under one gate      2,330        255
shift hops, gated flops under two gates     4,107        175
all scan shift paths (QN to SI)             7,398        626
ingress registers' inputs (top to D)        103          201
SRAM write data and address                 185          131
==========================================  ===========  ===========

The 2.1 shift-path figure is the sum of the report's rows from a QN to an
SI pin (build/chains/checks/hold-cells.rpt), not a figure the script
prints; 19 more cells pad hops from scan inputs to an SI pin.

Hold at FF by class of path on this run (``make chains-hold-classes`` with
this run's sign-off folder; the tree column is after the tree stage's
repair, since this build does not save the tree before repair), worst
slack in ps, func mode (shift mode gives the same worst values):

==============================  =========  =====  =====  ========
class                           endpoints  tree   final  sign-off
==============================  =========  =====  =====  ========
shift hop, one leaf net         7,365      14.1   13.9   13.7
shift hop, one gate's branch    719        14.0   13.4   13.2
shift hop, free clock           353        16.1   15.6   15.0
shift hop, between branches     196        16.1   17.8   17.0
shift hop from scan_in          9          14.3   24.6   23.4
functional                      8,644      7.0    14.2   14.0
clock gate enable               188        62.5   62.0   61.0
SRAM pins                       416        20.2   21.9   20.4
==============================  =========  =====  =====  ========

Power by kind (scripts/power_map.py on this run's sign-off folder,
runs/power_map_2_1.rst), mW at TT: hold delay cells 0.087 (2.0: 0.120),
clock buffers and gates 2.498 (2.597), combinational 4.704 (4.798), flops
3.912 (3.920).
