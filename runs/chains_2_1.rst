Release 2.1 builds and trials
=============================

Each trial is ``make chains THREADS=8`` from a copy of the 2.0 build
folder (synthesis and placement are redone, since the stamps name their
folder), then sign-off's own checks with their own folder,
``signoff run signoff/marimba_stc_chains.toml --only
slack,power,ir,electrical -j 8``, then ``make chains-checks``,
``make chains-hold-cells`` and ``make chains-hold-classes`` with that
sign-off folder. Slack is sign-off's, with OCV and uncertainty. SRAM figures
rest on its typical-only view and are estimates.

Trial 1
-------

Commit 4c55b06: chains by gate with each gate's run a snake over its span,
16 ps hold margin, 10 ps more on crossing hops, ECO trigger and margin at
8 ps.

The flow: the tree stage inserted 903 hold delay cells (2.0: 7,407), the
route stage's repair on global routes started from -584.9 ps of setup
(2.0: -390.8) and left -61.8 ps (2.0: -7.2), detailed routing and
extraction closed it, and the ECO stage ran no round, because no scene was
under its 8 ps trigger.

Sign-off (``--only slack,power,ir,electrical``, 1,277 s): all four PASS.

=============================  ======================  ======================
figure                         trial 1                 release 2.0
=============================  ======================  ======================
setup, func SS                 +0.9 ps                 +52.6 ps
worst setup path               ``resp_ready`` to       ``spill_ready`` to
                               ``u_response.count``    ``u_rc_order.earlier``
hold, FF, both modes           +13.8 ps                +5.7 ps
worst hold path, func FF       ``storage[11][10]`` to  ``scan_in[4]`` to
                               ``storage[11][21]`` of  ``s1_tag[1]`` of bank 0
                               bank 7's queue, SI,     (SI, a chain's first
                               one leaf net            hop)
worst hold path, shift FF      the same                the same
placed cells                   35,497                  40,886
hold delay cells               2,330                   7,725
cell area (own utilization)    5,970.2 um2             6,306.5 um2
SLVT share                     14.78%                  11.22%
logic power                    11.59 mW                11.43 mW
total power                    52.96 mW                52.81 mW
drop, VDD                      1.38%, 9.6 mV at bank   1.76%
                               4's pipe flop
drop, VSS                      1.82%, 12.8 mV at       1.67%
                               ``clkbuf_3_5__f_clk``
routed wire (global route)     650 mm                  625 mm
=============================  ======================  ======================

Hold delay cells by the path they pad (``make chains-hold-cells``): 2,330
in 2,138 chains; shift paths between gated flops of one gate 1,306 cells,
between two gates 128. By class, sign-off's worst hold at FF (``make
chains-hold-classes``): hops within one leaf net (6,762) +13.8 ps, within
one gate's branch (1,216) +14.3 ps, between free-running leaves (459)
+23.6 ps, between branches (196) +21.6 ps, from ``scan_in`` (9) +19.5 ps,
functional +15.1 ps, SRAM pins +16.4 ps. The tree's margins held: the worst
flow-to-sign-off gap of the endpoints under 35 ps was 5.4 ps (SRAM pins),
and no endpoint of any class came under the 8 ps goal.

Project checks (``make chains-checks``): every one PASS, scan shift through
all 9 chains of 8,642 flops, skew 58.0 ps at SS, size 35,497 cells and
2,330 hold delay cells.

Power by kind (scripts/power_map.py, with the 2.0 run's clock slew, since
this run has no ``clocks`` check), mW: clock buffers and gates 2.654 (2.0:
2.597), hold delay cells 0.090 (0.120), combinational 4.920 (4.798), flops
as in 2.0. The hold delay cells of 2.0 drew only 0.12 mW, so removing them
cannot pay for the rest. The rise is in the combinational cells and the
tree: the chains routed 25 mm more wire with 5,400 fewer cells, the global
route overflowed more before repair (4,502 against 3,948), and the repair on
global routes upsized and moved to SLVT where the estimates of bank 2's pipe
read slews of 200 to 340 ps. The cause is the stitch: a gate's flops lie
among those of the other gates of its array, and a snake over each gate's
span makes long hops. The logic power goal is missed by 0.15 mW, and setup
is thin.

Trial 2
-------

Commit e570597: each gate's run follows a short path, nearest neighbour
from the flop closest to the chain's last one, then 2-opt. The chains'
flop-to-flop distance falls to 25.0 mm (2.0's chains by place: 26.1 mm);
crossings, lengths and the margins are those of trial 1.

The flow: the tree stage inserted 2,468 hold delay cells (trial 1: 903),
the repair on global routes started from -299.6 ps of setup (trial 1:
-584.9) and left -57.3 ps, and the ECO stage ran one round: two scenes were
under its 8 ps trigger, and 68 cells were added or changed.

Sign-off (``--only slack,power,ir,electrical``, 1,388 s): all four PASS.

=============================  ======================  ======================
figure                         trial 2                 trial 1
=============================  ======================  ======================
setup, func SS                 +35.9 ps, bank 2's      +0.9 ps
                               pipe
hold, FF, both modes           +13.9 ps                +13.8 ps
worst hold path, func and      ``reg_write`` to the D  a shift hop within one
shift FF                       of ``u_regs.xcmd[0]``   leaf net of bank 7's
                               (functional)            queue
placed cells                   36,089                  35,497
hold delay cells               2,897                   2,330
SLVT cells                     3,799                   5,248
logic power                    11.25 mW                11.59 mW
total power                    52.62 mW                52.96 mW
drop, VDD                      1.88%, 13.2 mV at       1.38%
                               ``clkbuf_leaf_1_clk``
drop, VSS                      1.73%, 12.1 mV at a     1.82%
                               gate's leaf buffer
routed wire (global route)     620 mm                  650 mm
=============================  ======================  ======================

The short paths took the power under the goal (11.25 mW, 2.0: 11.43) and
setup back to +35.9 ps, but the size check fails: 36,089 cells and 2,897
hold delay cells, of which 1,869 pad shift hops within one gate. A hop
within one leaf net now has little wire, and 4,174 of the 7,365 such hops
(trial 1: 6,762) came out of the tree under 20 ps. By class (``make
chains-hold-classes`` with this sign-off run), sign-off's worst hold at FF:
within one leaf net +14.6 ps, within a gate's branch +14.8 ps, free-running
leaves +23.4 ps, between branches +26.1 ps, from ``scan_in`` +31.2 ps,
functional +13.9 ps, SRAM pins +21.0 ps.

The margin rule of the plan adds the worst change from the tree to the
flow's final layout and the worst gap from the flow to sign-off, which come
from different endpoints. Taken endpoint by endpoint from the repaired tree
to sign-off (``make hold-classes``, last column), the endpoints within 5 ps
of the margin lost at most:

=============================  ===========  ===========
class                          trial 2      release 2.0
=============================  ===========  ===========
shift hop, one leaf net        4.6 ps       3.7 ps
shift hop, one gate's branch   4.1 ps       3.2 ps
functional                     2.5 ps       1.0 ps
SRAM pins                      gained 1.6   gained 1.8
shift hop, free clock          none near    6.8 ps
shift hop, between branches    none near    7.6 ps
=============================  ===========  ===========

So the goal needs 8 + 4.6 = 12.6 ps at the tree for the hops within a
gate, and 8 + 7.6 = 15.6 ps for the crossing hops. Trial 3 repairs to 14 ps
(the 2.0 tree had 2 hops within a leaf under 14 ps, so the extra 1.4 ps
costs almost nothing) and to 16 ps on the crossing hops.

Trial 3
-------

Commit e4c5f4b: margins of 14 ps and 2 ps more on crossing hops; the rest
as in trial 2.

The flow: the tree stage put the crossing margin on 558 flops and inserted
749 hold delay cells (trial 2: 2,468), the repair on global routes started
from -319.7 ps of setup and left -30.8 ps, and the ECO stage ran one round
(two scenes under its trigger, 67 cells added or changed).

Sign-off (``--only slack,power,ir,electrical``): all four PASS.

=============================  ======================  ======================
figure                         trial 3                 release 2.0
=============================  ======================  ======================
setup, func SS                 +14.2 ps,               +52.6 ps
                               ``resp_ready`` to
                               ``resp_valid``
hold, FF, both modes           +13.2 ps                +5.7 ps
worst hold path, func and      ``s1_increment[9]`` to  ``scan_in[4]`` to
shift FF                       ``s2_stamp[1]`` of      ``s1_tag[1]``, SI
                               bank 5's pipe, SI
placed cells                   34,150                  40,886
hold delay cells               1,030                   7,725
cell area (own utilization)    5,833.1 um2             6,306.5 um2
SLVT share                     11.17%                  11.22%
logic power                    11.20 mW                11.43 mW
total power                    52.58 mW                52.81 mW
drop, VDD                      1.92%, 13.4 mV at       1.76%
                               ``clkbuf_leaf_1_clk``
drop, VSS                      1.76%, 12.3 mV at a     1.67%
                               gate's leaf buffer
clock skew, own check, SS      57.9 ps                 63.9 ps
=============================  ======================  ======================

Hold delay cells by the path they pad (``make chains-hold-cells``): 1,030
in 820 chains; shift hops between gated flops of one gate 255 cells,
between two gates 175; 201 on the ingress unit's inputs and 131 on SRAM
address and data pins. Power by kind (as for trial 1, with the 2.0 run's
clock slew), mW: clock buffers and gates 2.502, hold delay cells 0.087,
combinational 4.703, flops as in 2.0.

Every goal of ``marimba_stc_chains`` that these checks give is met, and so
are both size limits. Two project checks fail (``make chains-checks``):

- views-readback: the SS and FF models read the setup of ``spill_ready``
  up to 13.1 ps less than flat timing of the same netlist and SPEF (SS
  fall: model 43.05 ps, flat 56.15 ps), so the views are optimistic on
  that input. Every other arc lies within 0.25 ps. Its worst flat paths
  end on ``u_rc_order.earlier`` flops, as in 2.0, whose views passed. Read
  again in the open OpenROAD on the SS netlist, SPEF and model SDC, the
  endpoints of ``spill_ready`` falling come in the same order by slack and
  by margin (worst ``earlier[6][2]``: margin 56.23 ps, capture latency
  243.4 ps, no reconvergence credit), so the model's writer did not simply
  pick another endpoint. Its fall table at 0 ps is within 0.7 ps of its
  rise table, where flat timing gives 56.15 and 46.05 ps. Split by the
  edge at the flop, flat timing gives 46.14 ps (port rise, D rise), 43.74
  (rise, fall), 56.23 (fall, rise) and 55.27 (fall, fall): the model's rise
  arc (43.69) matches only the paths that fall at the D pin, and its fall
  arc (43.05) none, so the model writer seems to drop the paths of one
  polarity. The open OpenROAD's write_timing_model, run once on the same
  session, wrote scalar arcs of 19.7 and 30.2 ps and cannot stand in as it
  is. On the 2.0 release views the same split gives 39.45, 29.50, 31.57
  and 33.03 ps, and the 2.0 model's 39.37 and 32.97 ps match the largest of
  each port edge, so the 2.0 views are sound on this input. The cause is not
  settled here, and the views of this build are not fit to hand off;
  trial 4 found it (paths through a full adder's carry-to-sum arc).
- rule-report, trunks: the trunk ``clknet_2_0__f_clk`` has 0.174 um of M4
  and one V4 via outside the pin access allowance, at (168.24, 13.10) um.

Scan shift (9 chains, 8,642 flops), the four-state reset check, skew,
SLVT share, utilization (53.63% routed) and size pass.

DRC draw of trial 3 (``signoff run --only drc -j 6``, its own folder, 742
windows, 2,784 s): FAIL on ``rule/M4.S.2`` only, 214 markers, all on the
eight SRAM pin-edge lines (x = 34.3, 47.4, 90.2, 103.2, 272.7, 285.8, 328.6
and 341.6 um). ``scripts/marker_edges.py --layer 40/0 --rule M4.S.2
--macro fakeram`` finds 107 pairs 24 nm apart, each with one side within
1 nm of a block M4 shape, as in releases 1.0 to 2.0. No other rule beyond
the stock ones was found. signoff/pending gains the 'tool:' row of
``marimba_stc_chains`` from this draw.

Trial 4
-------

Commit b0b1a8a: trial 3's build folder with two changes, each behind a
setting that is on for 2.1 alone (design review, findings 45 and 46).
``make chains THREADS=8`` redid the ECO stage and all after it, since only
its settings and the views' scripts changed.

- The model writer leaves out paths through an arc from one output of a
  cell to another. In the layout timer on trial 3's SS netlist, SPEF and model SDC,
  flat timing with ``FAx1``'s carry-to-sum arc disabled gave 43.69 and
  43.05 ps for ``spill_ready``'s setup, the model's values, and with it
  46.05 and 56.15 ps; the worst path runs through
  ``_44472_/CON`` to ``_44472_/SN``. The views stage now measures every
  input check with and without such arcs at zero slew, and measures the
  checks that differ at every point of their tables. At SS only the two
  setup tables of ``spill_ready`` differ: without the arcs the measurement
  is at most 0.21 ps from the written table at all 64 points, with them up
  to 2.57 ps (rise) and 13.31 ps (fall) later, and the measurement with the
  arcs replaces those tables (build/chains/logs/views_SS_checks.rpt).
- The ECO stage found the trunk piece (0.224 um of M4 beyond its 0.25 um
  access distance), moved ``clkbuf_leaf_8_clk`` by -0.378 um off the M5
  strap at x = 168.72 um, routed its nets again and found no piece left in
  its second round.

Project checks (``make chains-checks``): every one PASS. Views read-back:
0 faults at SS and FF, every arc within 2.0 ps. Rule report: trunks 0 um
and 0 vias below M5 outside pin access on 313 trunks. Skew 50.7 ps (trial
3: 57.9). Size 34,150 cells, 1,030 hold delay cells. Final DEF md5
be248a976e55d4f628c1bd71f68d5ee7.

Sign-off (``--only slack,power,ir,electrical -j 6``, its own folder): all
four PASS; setup func SS +13.1 ps (``resp_ready`` to ``resp_valid``), hold
FF +13.2 ps in both modes on the same path as trial 3, power 52.58 mW of
which 11.20 mW logic (an estimate, as the SRAM's power rests on its
typical view), drop 1.92% (VDD, 13.4 mV at ``clkbuf_leaf_1_clk``) and
1.76% (VSS). Cells and area are trial 3's (5,833.1 um2).

