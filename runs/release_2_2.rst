Release 2.2 runs
================

Release 2.2 is commit f27d43f, the second 2.2 layout. The runs below used
clean clones of it and, for the first layout, of a7d33e2 and c148b7d; the
commits after f27d43f change only documents and runs/.

Release run, at f27d43f
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean clone of
f27d43f beside the locked limits (build/ a link to a new, empty folder,
empty HOME), started at 15:08 and ended at 16:46, 5,871 s, with exit status
0. It ran the same steps as the run at c148b7d below. CI (``.ci/run`` on
another clean clone of f27d43f, empty HOME, 4 threads) ran beside it: 8
passed.

The DEFs and the benches on broken RTL gave the lines of the c148b7d run,
the chain check on the new limits::

    build/chains/10_final.def: OK
    feed points: VDD 402, VSS 400
    pin table: 240 signal pins (north 116, south 18, west 106, east 0), all 240 in flow/pin_order.cfg in order; 401 supply straps; written to build/holds/pins.rst
    pass  214 gate groups, each in one run of one chain ()
    Chain check: 0 misses

md5 of the final DEFs: build/chains be248a976e55d4f628c1bd71f68d5ee7 (release
2.1, as released), build/holds 10d101aa4a5a74a24e49d3ab8d8089e1 (release
2.2, equal to that of trial 2 after the ECO change, runs/holds_2_2.rst).

The project's checks and the added steps::

    CHECK scan-shift PASS 9 of 9 chains, 8769 flops, 256 bits each
    CHECK reset-xcheck PASS 0 unknown or nonzero samples (rtl and netlist)
    CHECK skew PASS worst 55.4 ps (clk at SS), limit 80 ps
    CHECK vt-share PASS SLVT 1354 of 33887 cells, 4.00% (limit 32%) in 10_final.v
    CHECK utilization PASS floorplan 2_1_floorplan: core 51.12%, outline 9.01%, ratio 12.000:1; layout 10_final: core 53.75%, outline 9.47%, ratio 12.000:1
    CHECK rule-report PASS trunks PASS (0.000 um and 0 via enclosures below M5 on 0 of 314 trunks, 0 unrouted); ...
    CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
    CHECK size PASS 33887 cells (limit 36000), 943 hold delay cells (limit 2500) in 10_final.v
    views-readback fails on the lost net, the shifted setup and the shifted output arc, as it must
    model_checks.py stops on the measurement 1 ps off the model, as it must
    model_checks.py --mode delta stops on the measurement 1 ps off the model at zero slew, as it must
    hold delay cells in build/holds/10_final.def: 943, in 804 chains, counted 943
    func: worst sign-off hold 11.40 ps, from u_ingress.ingress_data[57]$_DFFE_PP_/QN to u_ingress.ingress_data[40]$_DFFE_PP_/SI (shift hop, free clock)

The views read back within 0.91 ps (``resp_data[38]`` rise at SS, 796
arcs of 217 ports at SS and at FF). The equivalence step proved the final
netlist equal to the RTL in 21 s (its verdict is quoted in tools/README.rst,
Notes): every SRAM is clocked behind its bank's own gate.

Sign-off: ``SIGNOFF OPEN marimba_stc_holds (not signed off): 28 passed;
open: drc; not applicable: antenna, rebuilt, levels, faults, record``::

    OPEN  drc          3 of 4 items passed, 3984 s
            fail rule/M4.S.2: 262 of 'Min. horizontal spacing between M4 : 40nm' at (90.16, 7.55) in marimba_stc, ... [open: tool: ...]
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The drc check's draw of 742 windows found 262 M4.S.2 markers (the first
layout's draw 212), no rule beyond the stock ones.
``scripts/marker_edges.py --layer 40/0 --rule M4.S.2 --macro fakeram`` on
the run's violations.txt and 10_final.gds: 131 pairs 0.024 um apart, each
with one side within 0.001 um of a block M4 shape, all on the eight SRAM
pin-edge lines (x = 34.3, 47.4, 90.2, 103.2, 272.7, 285.8, 328.6 and
341.6 um), as in releases 1.0 to 2.1. The 'tool:' row of signoff/pending
stands. The goals: cell area 5,905.3 um2 (at most 6,050), hold +11.40 ps
(at least +8), logic power 11.169 mW (at most 11.44), drop 1.724% (at most
2.0).

The drop, split through the nearest stack by ``scripts/drop_map.py --ir
build/signoff/ir``: VDD 12.07 mV (1.72%) at ``FILLER_301_5060`` (275.45,
83.43) um in the channel of banks 4 and 5, 4.59 mV in the rail, 2.61 mV in
the stack, 4.87 mV in the straps and feed; VSS 9.21 mV (1.32%) at
``FILLER_524_5219`` (284.04, 143.64) um, 4.95, 1.96 and 2.29 mV. No pin
lies above 1.8% on either rail.

Figures, first 2.2 layout (c148b7d) against this run
----------------------------------------------------

================================  =======================  =======================
figure                            first layout, c148b7d    release 2.2, f27d43f
================================  =======================  =======================
synthesized cells                 27,723                   27,326
clock gates                       180                      205
placed instances (no taps, fill)  34,443                   33,887
hold delay cells                  1,046                    943
cell area                         5,893.5 um2              5,905.3 um2
utilization, routed               53.73%                   53.75%
setup, func SS                    +61.7 ps                 +50.7 ps, ``g_bank[2]``
                                                           ``s2_forward`` to
                                                           ``s3_value[23]``
setup, shift SS                   +577.2 ps                +628.8 ps
hold, FF, func and shift          +12.75 ps                +11.40 ps, a shift hop
                                                           in ``u_ingress.
                                                           ingress_data``
logic power (TT)                  11.64 mW                 11.17 mW
total power (TT, estimate)        53.05 mW                 52.65 mW, of which
                                                           41.48 mW SRAM
drop, VDD                         1.71%                    1.72%
drop, VSS                         2.28%                    1.32%
clock skew, own check, SS         44.5 ps                  55.4 ps
clock skew, sign-off              44.6 ps                  53.4 ps
port skew, clk, SS                19.1 ps                  24.5 ps
clock slew, TT                    23.1 ps                  23.9 ps
SLVT share                        9.70%                    4.00%
mutants                           29 of 30, 20 of 20       29 of 30, 20 of 20
final netlist proof               undecided                equivalent
================================  =======================  =======================

The mutant left is again 22, ``head_valid[1]`` stuck at 0 in the
fallback's set of earliest heads, which no input can show at the ports
(README, release 2.2).

Release bars, at f27d43f
------------------------

``signoff run signoff/marimba_stc_holds.toml --release -j 8 --out
build/signoff_release`` on the release run's build and checkout (empty
HOME), after the release run, 3,843 s: ``SIGNOFF FAIL marimba_stc_holds
(not signed off): 29 passed; failed: drc``. Under ``--release`` the open
row of signoff/pending fails: ``rule/M4.S.2``, 262 markers, the same draw
as the release run. ``record`` passed 19 of 19: the figures equal the rows
that the release run wrote to runs/signoff.csv.

CI at the records' commit
-------------------------

``.ci/run`` on a clean clone of f8e1019 (the release records on top of
f27d43f and 3144529), empty HOME, ``THREADS=6``: 8 passed, 1,138 s of
steps.

The first layout
----------------

The runs below released the first 2.2 layout at c148b7d, which the
release above replaces.

First release run, at a7d33e2
-----------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean clone of
a7d33e2 built releases 2.1 and 2.2, rebuilt the 2.1 DEF (be248a97, OK) and
the 2.2 DEF of the first build (12f0846b), and stopped in the release 1.1
bench on the release 1.0 RTL::

    %Error: Cannot find file containing module: 'order/model/stc_model.sv'

The fifth argument that 7b50525 gave the bench macro took the part of the
release 1.0 case's pattern after its comma as the bench folder. The comma
had always split that pattern, so since release 1.1 the check had matched
only "ORDER N read-clears checked", which every run prints (design
review, finding 52). c148b7d writes the comma as ``$(comma)`` and passes
the folder in ``BENCH_SOURCES``; the run was stopped and started again.

Release run, at c148b7d
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"`` on a clean clone of
c148b7d beside the locked limits (build/ a link to a new, empty folder),
started at 11:15 and ended at 13:26, 7,858 s, with exit status 1 (make
reports error 2 for the target). It built releases 2.1 and
2.2 side by side to their views, checked the 2.1 DEF, ran the feed-point,
pin-table and floorplan and chain checks, both release 1.1 benches on
broken RTL and the four 2.2 cases on the release 2.1 RTL (all must fail),
the project's checks on the 2.2 database, the views read-back on broken
views and the views table check on its cases (all must fail), the hold
delay cells by path, the equivalence of the final 2.2 netlist, the full
sign-off of ``marimba_stc_holds`` and the hold by class of path. CI
(``.ci/run`` on another clean clone of c148b7d, empty HOME, 4 threads) ran
beside it: 8 passed, in 1,083 s of steps at a7d33e2 and the same steps at
c148b7d.

The DEFs and the benches on broken RTL::

    build/chains/10_final.def: OK
    feed points: VDD 402, VSS 400
    Chain check: 0 misses
    test=clear_order:seed=3 fails, as it must: ORDER 74 read-clears checked, 6 records left ahead ..., 103 out of order
    test=spill_stall:seed=3 fails, as it must: ORDER 99 read-clears checked, 56 records left ahead ..., 175 out of order
    test=backpressure:seed=4 fails, as it must: ORDER 2293 read-clears checked, 2 records left ahead ..., 4 out of order
    test=read_meet:seed=5 fails, as it must: ... a read into idle bank 1 was not answered in 200 cycles while a record of bank 0 waited behind an empty response queue
    test=held_clear_beat:seed=13 fails, as it must: ... not transferred within 8 cycles
    test=held_clear_read:seed=14 fails, as it must: ... not transferred within 8 cycles
    test=wrap_clear_banks:seed=15 fails, as it must: ... the read-clear of bank 0 left 17 cycles after its beat, expected at most 12
    test=reg_reset_ack:seed=16 fails, as it must: ... reg_ack rose on edge 3 after reg_rst_n rose, with the register logic still in reset

md5 of the final DEFs: build/chains be248a976e55d4f628c1bd71f68d5ee7 (release
2.1, as released), build/holds 12f0846b8e28157da2d8935dd8225c37 (release
2.2, equal to the first 2.2 build's, runs/holds_2_2.rst).

The project's checks and the added steps::

    CHECK scan-shift PASS 9 of 9 chains, 8769 flops, 256 bits each
    CHECK reset-xcheck PASS 0 unknown or nonzero samples (rtl and netlist)
    CHECK skew PASS worst 44.5 ps (clk at SS), limit 80 ps
    CHECK vt-share PASS SLVT 3342 of 34443 cells, 9.70% (limit 32%) in 10_final.v
    CHECK utilization PASS floorplan 2_1_floorplan: core 51.16%, outline 9.01%, ratio 12.000:1; layout 10_final: core 53.73%, outline 9.47%, ratio 12.000:1
    CHECK rule-report PASS trunks PASS (0.000 um and 0 via enclosures below M5 on 0 of 283 trunks, 0 unrouted); ...
    CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing
    CHECK size PASS 34443 cells (limit 36000), 1046 hold delay cells (limit 2500) in 10_final.v
    views-readback fails on the lost net, the shifted setup and the shifted output arc, as it must
    model_checks.py stops on the measurement 1 ps off the model, as it must
    model_checks.py --mode delta stops on the measurement 1 ps off the model at zero slew, as it must
    hold delay cells in build/holds/10_final.def: 1046, in 859 chains, counted 1046
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 2127 s; no-proof no relation between the registers was found

Final netlist proof
-------------------

The equivalence step's job on the final 2.2 netlist ended undecided
within its 3,000 s budget. Its diagnosis names the clock of the SRAMs::

    diagnosis: suspect: g_bank[0].u_bank.u_clock_gate.u_icg (ICGx2_ASAP7_75t_L) net _09097_
    diagnosis: suspect: sram_clock_0_buffer_0 (BUFx12_ASAP7_75t_L) net sram_clock_0_0
    diagnosis: registers without partner (clock gates): candidate clockgate$_1, ... and 179 more
    diagnosis: no trace: runs made paired registers differ, but no port showed it; 7811 registers of the golden stayed unknown

The tree stage clocked the SRAMs of banks 2, 3 and 4 through a copy of
their bank's clock gate (build/holds/logs/7_cts.out: "through a copy of its
gate"); in release 2.1 every SRAM hung under its bank's own gate, and the
same job proved the final 2.1 netlist. A copy of a gate is a register of
the netlist that has no partner in the reference, as in release 1.0's
final netlist, on which the job also ends undecided (README, release 1.1).
The job ran again on the identical netlist of the first 2.2 build (``make
holds-final-equivalence`` in another folder, after the release run's
layouts, beside its sign-off) and ended the same way: "INCONCLUSIVE
(exit 2): budget-exhausted the search for a relation used up its share at
2149 s". Sign-off's own ``equiv`` and ``rtl`` checks of the final netlist
passed. No hint that pairs a gate's copy with the gate was tried; the
second layout (f27d43f, above) builds the tree without copies.

Sign-off
--------

``SIGNOFF FAIL marimba_stc_holds (not signed off): 27 passed; failed:
goals; open: drc; not applicable: antenna, rebuilt, levels, faults,
record``::

    OPEN  drc          3 of 4 items passed, 3562 s
    FAIL  goals        4 of 6 items passed, 0 s
            fail ir_drop_pct: 2.276 (at most 2)
            fail logic_power_mw: 11.635 (at most 11.44) [open: ...]

The drop goal had no row in signoff/pending at c148b7d; the row, with the
cause below, came after the run. The logic power row was in place. Every
other check passed, frozen 4 of 4 against the final 2.1 DEF. ``--record``
wrote the 17 main figures of ``marimba_stc_holds`` to runs/signoff.csv.

The drc check took 3,562 s over its windows and found 212 M4.S.2 markers,
no rule beyond the stock ones, the same count as the release 2.1 run. The
markers were not traced pair by pair for this release.

The VSS drop: 15.93 mV (2.28%) at ``FILLER_246_6074`` (330.21, 68.58) um,
44 pins above 2.0%, of them four logic cells within x 124.7 to 332.9 um,
y 68.6 to 75.6 um: ``clkbuf_0__09091_`` 15.93 mV, ``g_bank[6].u_bank.
u_clock_gate.u_icg`` 15.22 mV, ``sram_clock_6_buffer_0`` 14.62 mV and
``clkbuf_2_1__f_clk`` 14.07 mV. Split through the nearest stack
(``scripts/drop_map.py --ir build/signoff/ir --net VSS --bound-pct 2.0``):
6.49 mV in the rail, 3.07 mV in the stack and 6.37 mV in the straps and
feed. VDD: 12.0 mV, 1.71%.

Release bars: ``signoff run --release`` on this build was started beside
the first run's sign-off and stopped before its drc ended, to give the
release run's equivalence step the machine; it was not run again.

Figures, release 2.1 run (b0b1a8a) against this run
---------------------------------------------------

================================  =======================  =======================
figure                            release 2.1              release 2.2
================================  =======================  =======================
placed instances (no taps, fill)  34,150                   34,443
hold delay cells                  1,030                    1,046
cell area                         5,833.1 um2              5,893.5 um2
utilization, routed               53.63%                   53.73%
setup, func SS                    +13.1 ps                 +61.7 ps, ``resp_ready``
                                                           to ``u_rc_order.
                                                           earlier[6][3]``
setup, shift SS                   +652.2 ps                +577.2 ps
hold, FF, func and shift          +13.17 ps                +12.75 ps, ``u_response.
                                                           storage[4][26]`` to
                                                           ``storage[4][21]``/SI
logic power (TT)                  11.20 mW                 11.64 mW
total power (TT, estimate)        52.58 mW                 53.05 mW
drop, VDD                         1.92%                    1.71%
drop, VSS                         1.76%                    2.28%
clock skew, own check, SS         50.7 ps                  44.5 ps
clock skew, sign-off              47.3 ps                  44.6 ps
port skew, clk, SS                29.9 ps                  19.1 ps
clock slew, TT                    23.8 ps                  23.1 ps
mutants                           30 of 30, 20 of 20       29 of 30, 20 of 20
================================  =======================  =======================

The mutant left is 22, ``head_valid[1]`` stuck at 0 in the fallback's set
of earliest heads, which no input can show at the ports (README, release
2.2).
