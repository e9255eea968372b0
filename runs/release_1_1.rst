Release 1.1
===========

Release 1.1 is commit 16a59e0. We ran ``make signoff THREADS=8
SIGNOFF_ARGS="-j 8 --record"`` once on a clean clone of it, placed beside
the locked limits so that the lock check compares them. The run rebuilt
release 1.0 from synthesis to GDS and views, then the ECO database, its GDS,
picture and views, the feed points, the patch equivalence, both benches on
broken RTL, the pin table, the project's checks on the ECO database and the
full sign-off of ``marimba_stc_eco1``.

Both final DEFs equal, byte for byte, those of the working tree: release
1.0's that of the release 1.0 run (md5 01f47057...), and the ECO's that of
the working build of 3a171e4 (md5 b702b6fe...), from which the integration
notes take their figures. Release 1.0 reached its final layout 11 minutes
after the start, and the ECO database with its hand-off 22 minutes later.

Verdict: ``SIGNOFF OPEN marimba_stc_eco1``, 28 checks passed, DRC open on
its pending row, exit 0 of ``make signoff``, in 6,412 s (107 minutes, of
which the drc check took 67). The record check wrote the 16 main figures
of ``marimba_stc_eco1`` to runs/signoff.csv (``--record``), so it compared
nothing in this run. The design is not signed off.

The project's checks
--------------------

::

    feed points: VDD 402, VSS 400
    equivalence of the patch netlist: equivalent (exit 0), after 4 ticks of clk with hub_rst=1
    test=clear_order:seed=3 fails, as it must: ... 103 out of order
    test=spill_stall:seed=3 fails, as it must: ... 175 out of order
    test=backpressure:seed=4 fails, as it must: ... 4 out of order
    test=read_meet:seed=5 fails, as it must: ... bank 0: a read into idle bank 1 was not answered in 200 cycles ...
    pin table: 240 signal pins (north 116, south 18, west 106, east 0), all 240 in flow/pin_order.cfg in order; 401 supply straps
    CHECK scan-shift PASS 9 of 9 chains, 8642 flops, 256 bits each
    CHECK reset-xcheck PASS 0 unknown or nonzero samples (rtl and netlist)
    CHECK skew PASS worst 50.0 ps (clk at SS), limit 80 ps
    CHECK vt-share PASS SLVT 6092 of 44767 cells, 13.61% (limit 32%) in 10_final.v
    CHECK utilization PASS floorplan 2_1_floorplan: core 52.00%, outline 9.16%, ratio 12.000:1; layout 10_final: core 55.14%, outline 9.72%, ratio 12.000:1
    CHECK rule-report PASS trunks PASS (0 of 76 trunks below M5); padding PASS (0 of 21825); reserved PASS (0 block shapes on reserved tracks of M6 M7); abstract PASS (0 obstructions on reserved tracks, 0 east of the rows on unused layers)
    CHECK views-readback PASS 21 items, model within 2.0 ps of flat timing

Sign-off of marimba_stc_eco1
----------------------------

Every check but drc ended within the first 36 minutes, each as below.

===========  ============  ==========================================================
check        result        figures and notes
===========  ============  ==========================================================
lock         2 of 2        locked RTL, bench and limits unchanged
design       14 of 14
bench        16 of 16      12 runs; updates per cycle 2.0 in the workload run
coverage     3 of 3        100% of lines and branches
mutants      2 of 2        100% of all and of control mutants
gatesim      24 of 24      12 runs on the synthesis and on the final netlist
size         2 of 2        35,739 cells synthesized
structure    7 of 7
crossings    9 of 9
equiv        6 of 6        final netlist against the synthesis of the patched RTL
rtl          6 of 6        final netlist against the patched RTL
frozen       5 of 5        ports, pins, pin order, outline, placement of release 1.0
placement    4 of 4
macros       7 of 7
grid         7 of 7
routing      6 of 6
lvs          7 of 7        traced, asap7 has no deck
slack        36 of 36      func SS setup +37.9 ps, FF hold +8.4 ps; shift SS setup
                           +580.1 ps; output setup +148.8 ps (``spill_data[13]``),
                           output hold +47.8 ps (``scan_out[8]``)
electrical   13 of 13
corners      11 of 11
parasitics   3 of 3
clocks       16 of 16
sdc          23 of 23
constrained  19 of 19
exceptions   3 of 3
ir           2 of 2        VDD 2.44% (17.1 mV), VSS 1.90% (13.3 mV)
power        4 of 4        61.33 mW at TT, 41.39 mW of it SRAM (estimate)
antenna      N/A           the kit has no antenna rules
rebuilt      N/A           no committed view is listed
drc          open          228 M4.S.2 markers between SRAM abstract pins in 742 of
                           3,708 windows, no other rule beyond the 16 stock ones
                           (120,784 stock markers); pending row
===========  ============  ==========================================================

The frozen check counted 2,349 cells added and 0 removed, resized or moved,
and 2,872 nets rerouted, within the goals of 2,450 and 2,920 (goals 4 of 4).
The clocks check gave a skew of 52.4 ps and a slew of 34.5 ps. The bench
ran the workload in 27,131 cycles at 2.0 updates a cycle, and the mixed
workload with read-clears at 1.6.

Timing and drop against release 1.0
-----------------------------------

=========================  ===============  ===============
figure                     release 1.0      release 1.1
=========================  ===============  ===============
setup, func, SS            +47.9 ps         +37.9 ps
hold, FF                   +8.7 ps          +8.4 ps
output setup, SS           +206.4 ps        +148.8 ps
output hold, FF            +47.8 ps         +47.8 ps
skew check, SS             49.9 ps          50.0 ps
static drop, VDD           2.39%            2.44%
static drop, VSS           1.91%            1.90%
cells without taps, fill   42,418           44,767
SLVT share                 11.39%           13.61%
core utilization, routed   54.71%           55.14%
=========================  ===============  ===============

The worst setup path is still on the hub's round robin, from
``u_spill.bank_count[19]`` to ``u_spill.hub_storage[3][5]``, now through
the spill empty net that the patch gates. The worst hold is on a scan link
between two of the new flops.

The output setup slack of ``spill_data[13]`` fell by 57.6 ps. After the
release run, ``make port-paths`` (scripts/port_paths.tcl, added after the
release commit) traced the path at SS on the hand-off views of both
databases of that run (views/ of the 1.0 build and of the ECO build, their
netlists and SS SPEF). Its slacks are not sign-off's, because the session
reads the SDC before the clocks are propagated; the change between the two
databases is 60.1 ps, near sign-off's 57.6 ps:

================================  ==========  ==========  ======
stage of the path                 1.0         1.1         change
================================  ==========  ==========  ======
clock to the register             317.9 ps    325.3 ps    +7.4
register output (QN)              66.4 ps     107.7 ps    +41.3
QN fanout, load, slew             2, 1.4 fF,  7, 7.6 fF,
                                  31.1 ps     103.2 ps
four stages to the port           147.8 ps    159.2 ps    +11.4
================================  ==========  ==========  ======

``spill_data[13]`` is the top bit of the bank field of a spill record, and
the patch reads the bank from the inverting outputs of the three
``u_spill.spill_data[13:11]`` registers. The five patch gates that read
bit 13 load the release 1.0 SDFHx1 directly, which raises its output slew
from 31 to 103 ps and makes the rising edge the worst one, and the clock
reaches the register 7.4 ps later than in 1.0. Bits 11 and 12 lost less for the same reason
(fanout 3 to 5 and 2 to 3). A buffer between each tapped register output
and the patch would take the load off the port path; the release keeps
148.8 ps of slack, so no change was made.

Release bars
------------

``signoff run signoff/marimba_stc_eco1.toml --release -j 7 --out
build/signoff_release`` ran once on the build of the run above (the clean
clone of 16a59e0 beside the locked limits), side by side with the two
extra DRC draws of runs/drc_draws.rst (4 cores each), in 4,857 s:

::

    SIGNOFF FAIL marimba_stc_eco1 (not signed off): 29 passed; failed: drc;
    not applicable: antenna, rebuilt, levels, faults
    FAIL  drc  3 of 4 items passed, 4832 s
          fail rule/M4.S.2: 228 of 'Min. horizontal spacing between M4 : 40nm'
          [open: tool: ...]
          note: the deck ran on 742 of the die's 3708 windows
          note: 120784 markers lie in 16 rules that stock blocks break too
    PASS  record  18 of 18 items passed
    PASS  goals    4 of 4 items passed

Under the release bars an open item fails, so the M4.S.2 row that the run
above carried as open fails the run: the release bars are not met, and
release 1.1 is not signed off. Every other check passed with the same
figures as the run above (setup +37.9 ps, hold +8.4 ps, power 61.33 mW,
2 updates a cycle in 27,131 cycles), and the record check compared its 18
figures with those that the run above wrote to runs/signoff.csv. Its drc
draw is the same 742 windows as the run above, with the same markers
(runs/drc_draws.rst).
Equivalence of the whole ECO netlist
------------------------------------

Sign-off's equiv and rtl checks prove the ECO netlist against the patched
RTL (8,668 registers, both runs above). The project's equivalence step
proves the patch netlist against its RTL (``make eco-equivalence``); on the
whole ECO netlist the equivalence checker ended undecided (exit 2) after
2,508 s in the working tree. After the release, four more runs of the
checker looked for the cause, each with the job that ``make
equivalence-of`` writes, a budget of 3,000 s and the release run's
netlists (the settings of each are in tools/README.rst, section Notes):

- the ECO's 10_final.v, with hints from the release 1.0 synthesis, the
  patch and the patched-RTL synthesis; 2 threads: undecided after 2,433 s;
- the same, with copies of clock gates allowed; 2 threads: undecided after
  2,299 s;
- the ECO's 10_final.v, with hints from the release 1.0 synthesis and the
  patch, copies of clock gates allowed and library clock gates read as
  enables; 4 threads: undecided after 2,115 s;
- release 1.0's 10_final.v against the release 1.0 RTL, the job of
  ``make equivalence-of`` unchanged; 4 threads: undecided after 2,128 s.

All four end with the same diagnosis: the clock gates ``sram_clock_3_gate``
and ``sram_clock_4_gate`` have no partner, and 7,745 to 7,786 registers of
the reference stay unpaired. Those two gates are the copies of the bank
clock gates, with the same enable net, that the clock tree step of release
1.0 puts on the free-running tree to clock the SRAMs of banks 3 and 4
(flow/cts.tcl; its log says "through a copy of its gate"), so release 1.0's
own final netlist stops the checker the same way, while its placed netlist
proves in 22 s (``make equivalence``). This points to the final netlist's
clock structure rather than the patch as what stops the checker; it is not
proved. A job that pairs registers one to one could not be run: the
reference leaves unknown values, which the checker takes as free only with
free registers. The whole ECO netlist is proved only by sign-off's equiv and
rtl checks.
