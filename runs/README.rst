Runs
====

Each row is a run that decided something. Slack is at SS with OCV and
uncertainty, in the mode named. Placement slack is with ideal clocks. Every
SRAM figure rests on the typical-only SRAM view and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - place_free (record: place_fences)
     - working tree before 62ddaeb, no fences
     - placement
     - func +92
     - 0
     - not run
     - not run
     - not run
     - not kept
   * - place_fenced_banks (record: place_fences)
     - working tree before 62ddaeb, whole banks fenced
     - placement
     - func -253
     - not kept
     - not run
     - not run
     - not run
     - not kept
   * - place_d12 (record: place_fences, sizing)
     - 62ddaeb
     - placement
     - func +73.5, shift +682.8
     - 0, 0
     - not run
     - not run
     - not run
     - cells 6,155, SRAMs 27,096, core 61,226
   * - place_d14 (record: sizing)
     - 6607558 with QUEUE_DEPTH 14 (= bec51ed)
     - placement
     - func +55.5, shift +643.6
     - 0, 0
     - not run
     - not run
     - not run
     - core 61,226
   * - place_d16 (record: sizing)
     - 6607558 with QUEUE_DEPTH 16
     - placement
     - func -138.6, shift +613.9
     - not kept
     - not run
     - not run
     - not run
     - core 61,226
   * - pin_access turned (record: pin_access)
     - tree at d08c877, netlist of depth 12
     - detailed route of SRAM pin nets
     - not timed
     - not timed
     - not timed
     - 0
     - 1,600 markers, 736 M4 shorts, 0 of 736 pins with access
     - die 858.6 by 71.55 um
   * - pin_access upright (record: pin_access)
     - tree at d08c877, placed depth 12
     - detailed route of SRAM pin nets
     - not timed
     - not timed
     - not timed
     - 1,416 tracks over the 25%-adjusted capacity, 1,329 on M6
     - 0 on SRAM pin nets, 736 of 736 pins with access
     - core 61,226
   * - trial_final_d12 (back end, working tree of 571b9f5)
     - placement of depth 12
     - final, GDS, views
     - 0 in all four scenes; sign-off slack +64.4
     - 0
     - +8.4 (sign-off)
     - 1,232 tracks over the 0.25-adjusted capacity, no overflow error
     - 19,981 router markers, all on supply nets
     - 40,080 cells, 54% of the core
   * - route_d14_first (record: back_end_d14)
     - working tree of 903558a with fec8755
     - global route, stopped
     - -128.9 at global route
     - -827.2
     - not reached
     - 987 gcell edges over the adjusted capacity
     - not routed
     - not kept
   * - route_d14_reset (record: back_end_d14)
     - af0b43b with a second repair round at global route
     - final, GDS
     - -99.8 at global route, met after routing
     - 0 after routing
     - met in the flow
     - not kept
     - 0 router markers
     - not kept
   * - route_d14_signoff (record: back_end_d14)
     - af0b43b
     - final, GDS, full sign-off
     - +21.4 (sign-off, func SS)
     - 0
     - +3.95 (sign-off, FF)
     - -38.8 ps at global route, no overflow error
     - 0 router markers, 264 M4.S.2 in the sampled deck windows
     - cells 6,526.1, core 61,956
   * - route_d14_fixed (record: back_end_d14)
     - working tree of f4546af and the bench of 7c44f60
     - final, GDS, full sign-off
     - +51.3 (sign-off, func SS)
     - 0
     - +8.4 (sign-off, FF)
     - -49.3 ps at global route, no overflow error
     - 0 router markers, 256 M4.S.2 between SRAM pins; IR 9.97%
     - cells 6,595.9, core 61,956
   * - route_d14_m8 (record: back_end_d14)
     - b95ed15
     - final, GDS, power and IR
     - met in the flow
     - 0
     - met in the flow
     - -56.3 ps at global route, no overflow error
     - 0 router markers; IR 2.39% VDD, 1.91% VSS
     - not kept
   * - release_009b84e (record: back_end_d14)
     - 009b84e, clean checkout, ``make signoff``
     - final, GDS, views, full sign-off, own checks
     - +47.9 (sign-off, func SS)
     - 0
     - +8.7 (sign-off, FF)
     - -56.3 ps at global route, no overflow error
     - 0 router markers, 278 M4.S.2 between SRAM pins; IR 2.39%
     - cells 6,503.7, core 61,956
   * - release_1_0 (record: release_1_0)
     - 1b25767, clean checkout beside the locked limits, ``make signoff``
     - final, GDS, views, full sign-off, own checks, release bars
     - +47.9 (sign-off, func SS)
     - 0
     - +8.7 (sign-off, FF)
     - -56.3 ps at global route, no overflow error
     - 0 router markers, 278 M4.S.2 between SRAM pins; IR 2.39%
     - cells 6,503.7, core 61,956, die 351,631
   * - eco_trial_1 to eco_trial_7 (record: eco_1_1)
     - working tree from 7a78c48 to 3a171e4, ``make eco`` on the release 1.0 database
     - ECO stage, routed; trial 6 and 7 to sign-off
     - -193.5 (trial 1) to met (trials 4 to 7), flow's own, func SS
     - 0 in trials 4 to 7
     - 0
     - incremental route, no overflow
     - 0 router markers in every trial
     - 1,412 to 2,349 cells added, 0 release 1.0 cells moved from trial 5 on
   * - release_1_1 (record: release_1_1)
     - 16a59e0, clean checkout beside the locked limits, ``make signoff``
     - release 1.0 and ECO to GDS and views, own checks, full sign-off
     - +37.9 (sign-off, func SS)
     - 0
     - +8.4 (sign-off, FF)
     - no overflow error
     - 228 M4.S.2 between SRAM pins in 742 windows; IR 2.44% VDD, 1.90% VSS
     - 44,767 cells without taps and fill, core 61,956, die 351,631
   * - release_1_1_bars (record: release_1_1)
     - build of release_1_1, ``signoff run --release``
     - release bars: SIGNOFF FAIL, 29 passed, drc failed on its open row
     - +37.9 (sign-off, func SS)
     - 0
     - +8.4 (sign-off, FF)
     - not rerun
     - 228 M4.S.2 between SRAM pins, the same 742 windows
     - figures equal to release_1_1 (record check 18 of 18)
   * - drc_seed_2, drc_seed_3 (record: drc_draws)
     - build of release_1_1, ``signoff run --only drc --seed 2`` and ``--seed 3``
     - DRC draws of 742 windows each
     - not run
     - not run
     - not run
     - not run
     - 260 and 234 M4.S.2 between SRAM pins, no other rule beyond stock; 1,510 windows drawn by the three seeds
     - not run
   * - drop_map_1_1 (record: drop_map_1_1)
     - results of release_1_1's ``ir`` check, read by scripts/drop_map.py
     - drop map, nothing run again
     - not run
     - not run
     - not run
     - not run
     - IR 2.44% VDD (13.2 of 17.07 mV in straps and feed), 1.90% VSS
     - 5,446 VDD pins above 2.0%
   * - eco2_trial_1 (record: eco_1_2)
     - stage of b5558f9 on the working build, ``make eco2``; sign-off power, ir, routing, frozen
     - ECO stage (M8 and M9 only), hand-off, four sign-off checks
     - flow's own +26.4, func SS (release 1.1: +26.6)
     - 0
     - flow's own +8.9 (release 1.1: +8.9)
     - no net rerouted by the stage
     - 0 router markers; IR 1.66% VDD, 1.90% VSS
     - 0 cells added, removed, resized or moved; sign-off counts 1 net (VDD)
   * - release_1_2 (record: release_1_2)
     - b5558f9, clean checkout beside the locked limits, ``make signoff``
     - release 1.0, 1.1 and 1.2 to GDS and views, own checks, full sign-off
     - +38.0 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - no net rerouted by the stage
     - 228 M4.S.2 between SRAM pins in 742 windows; IR 1.66% VDD, 1.90% VSS
     - 44,767 cells without taps and fill, no cell changed; sign-off counts 1 net (VDD)
   * - drc12_seed_2, drc12_seed_3 (record: drc_draws_1_2)
     - release 1.2 database (working build, same DEF and GDS as release_1_2), ``--only drc --seed 2`` and ``--seed 3``
     - DRC draws of 742 windows each
     - not run
     - not run
     - not run
     - not run
     - 260 and 234 M4.S.2 between SRAM pins, no other rule beyond stock, marker counts as on release 1.1
     - with the release draw, every new via and bridge seen in 501 of the 666 windows with new metal
   * - release_1_2_bars (record: release_1_2)
     - build of release_1_2, ``signoff run --release``
     - release bars: SIGNOFF FAIL, 29 passed, drc failed on its open row
     - +38.0 (sign-off, func SS)
     - 0
     - +8.3 (sign-off, FF)
     - not rerun
     - 228 M4.S.2 between SRAM pins, the same 742 windows and markers
     - figures equal to release_1_2 (record check 18 of 18)
   * - drc12_seed_4, drc12_seed_5 (record: drc_draws_1_2)
     - release 1.2 database (working build), ``--only drc --seed 4`` and ``--seed 5``
     - DRC draws of 742 windows each
     - not run
     - not run
     - not run
     - not run
     - 268 and 248 M4.S.2 between SRAM pins, no other rule beyond stock
     - with the release draw and seeds 2 and 3, every new via and bridge seen in 551 of 666 windows; 115 named as unseen
   * - gated_place_1, gated_place_2 (record: gated_2_0)
     - d8dfe30 with the netlist fix, ``make gated-place``; then d3a3855
     - release 2.0 placement, 180 inferred gates
     - func -127.8, then +29.8 (placement, ideal clocks)
     - -6,887.2, then 0
     - not run
     - not run
     - not run
     - 51.02% of the fixed 1.2 core at the floorplan
   * - gated_trial_1 (record: gated_2_0)
     - d3a3855, ``make gated``; sign-off power, ir, slack, clocks, routing, frozen, electrical
     - release 2.0 to GDS and views, seven sign-off checks
     - +14.2 (sign-off, func SS)
     - 0
     - +10.3 (sign-off, FF)
     - 0 router markers
     - electrical failed: 3 pins of one detoured net over the slew limit; IR 1.76% VDD, 1.65% VSS
     - 37,704 cells without taps, fill and SRAMs; logic power 11.38 mW (1.2: 19.94)
   * - gated_trial_2 (record: gated_2_0)
     - 86c4b0a, ``make gated``; full sign-off with ``--record``
     - release 2.0 to GDS and views, own checks, every sign-off check
     - +52.6 (sign-off, func SS)
     - 0
     - +5.7 (sign-off, FF)
     - 0 router markers, no ECO round
     - 218 M4.S.2 on the SRAM pin-edge lines; IR 1.76% VDD, 1.67% VSS; views read-back failed (217 output arcs)
     - 40,886 cells without taps, fill and SRAMs; logic power 11.43 mW
   * - release_2_0_first (record: release_2_0)
     - ff37991, clean checkout beside the locked limits, ``make signoff``
     - release 1.0, 1.1, 1.2 and 2.0 to GDS and views, released DEFs, own checks, full sign-off
     - +52.6 (sign-off, func SS)
     - 0
     - +5.7 (sign-off, FF)
     - 0 router markers
     - SIGNOFF OPEN, 218 M4.S.2 between SRAM pins; IR 1.76% VDD, 1.67% VSS; views read-back failed, so exit 1
     - 40,886 cells without taps, fill and SRAMs; logic power 11.43 mW (1.2: 19.94); released DEFs unchanged
   * - release_2_0_first_bars (record: release_2_0)
     - build of release_2_0_first, ``signoff run --release``
     - release bars: SIGNOFF FAIL, 29 passed, drc failed on its open row
     - +52.6 (sign-off, func SS)
     - 0
     - +5.7 (sign-off, FF)
     - not rerun
     - 218 M4.S.2 between SRAM pins, markers equal to release_2_0_first
     - figures equal to release_2_0_first (record check 19 of 19)
   * - views_probe (record: views_readback_2_0)
     - views of release_2_0_first; SS models written three ways, the model under a wrapper, b15acf1's check
     - views read-back only
     - not run
     - not run
     - not run
     - not run
     - not run
     - check read output arcs at twice the block's wire; with b15acf1 796 arcs within 1.03 ps at SS and FF
   * - drc_retry (record: release_2_0)
     - build of release_2_0_first, ``signoff run --only drc``
     - drc only
     - not run
     - not run
     - not run
     - not run
     - 218 M4.S.2, violations equal to release_2_0_first byte for byte
     - the 'tool:' row stays
   * - release_2_0 (record: release_2_0)
     - 64ad101, clean checkout beside the locked limits, ``make signoff``
     - release 1.0, 1.1, 1.2 and 2.0 to GDS and views, released DEFs, own checks, final netlist proof, full sign-off
     - +52.6 (sign-off, func SS)
     - 0
     - +5.7 (sign-off, FF)
     - 0 router markers
     - SIGNOFF OPEN, 218 M4.S.2 between SRAM pins; IR 1.76% VDD, 1.67% VSS; every own check passed, exit 0
     - 40,886 cells without taps, fill and SRAMs; logic power 11.43 mW (1.2: 19.94); final DEF that of release_2_0_first
   * - release_2_0_bars (record: release_2_0)
     - build of release_2_0, ``signoff run --release``
     - release bars: SIGNOFF FAIL, 29 passed, drc failed on its open row
     - +52.6 (sign-off, func SS)
     - 0
     - +5.7 (sign-off, FF)
     - not rerun
     - 218 M4.S.2 between SRAM pins, markers equal to release_2_0
     - figures equal to release_2_0 (record check 19 of 19)
   * - hold_classes_2_0 (record: hold_classes_2_0)
     - 2.0 rebuilt from the tree stage with the tree database kept before repair (final DEF 7ea9c4bb); scripts of e81e7e4
     - tree before and after repair, final layout, beside the 2.0 release sign-off
     - not run
     - not run
     - 2.0 before repair: -15.8 between branches, +12.8 within a leaf
     - not run
     - not run
     - margins of 2.1 derived: 16 ps, 26 on crossing hops
   * - chains_trial_1 (record: chains_2_1)
     - 4c55b06, ``make chains``, chains by gate with a snake in each gate
     - GDS and views; sign-off slack, power, ir, electrical
     - +0.9 (sign-off, func SS)
     - 0
     - +13.8 (sign-off, FF)
     - not run
     - not run
     - 35,497 cells, 2,330 hold delay cells, 5,970.2 um2; logic power 11.59 mW (goal 11.44); 650 mm of wire
   * - chains_trial_2 (record: chains_2_1)
     - e570597, ``make chains``, each gate's run a short path
     - GDS and views; sign-off slack, power, ir, electrical
     - +35.9 (sign-off, func SS)
     - 0
     - +13.9 (sign-off, FF)
     - not run
     - not run
     - 36,089 cells, 2,897 hold delay cells (size check fails); logic power 11.25 mW
   * - chains_trial_3 (record: chains_2_1)
     - e4c5f4b, ``make chains``, margins 14 and 16 ps from the loss to sign-off
     - GDS and views; sign-off slack, power, ir, electrical, drc
     - +14.2 (sign-off, func SS)
     - 0
     - +13.2 (sign-off, FF)
     - not run
     - see record
     - 34,150 cells, 1,030 hold delay cells, 5,833.1 um2; logic power 11.20 mW; IR 1.92% VDD; views read-back and trunk rule fail
   * - chains_trial_4 (record: chains_2_1)
     - b0b1a8a, ``make chains`` from trial 3's folder, views' checks through output-to-output arcs measured, trunk load moved
     - ECO stage to GDS and views; sign-off slack, power, ir, electrical
     - +13.1 (sign-off, func SS)
     - 0
     - +13.2 (sign-off, FF)
     - not run
     - see record
     - 34,150 cells, 1,030 hold delay cells, 5,833.1 um2; logic power 11.20 mW; IR 1.92% VDD; every project check passes
   * - release_2_1 (record: release_2_1)
     - b0b1a8a, clean checkout beside the locked limits, ``make signoff``
     - release 1.0, 1.1, 1.2, 2.0 and 2.1 to GDS and views, four released DEFs, own checks, final netlist proof, full sign-off
     - +13.1 (sign-off, func SS)
     - 0
     - +13.2 (sign-off, FF)
     - 0 router markers
     - SIGNOFF OPEN, 212 M4.S.2 between SRAM pins; IR 1.92% VDD, 1.76% VSS; every goal met; exit 0
     - 34,150 cells, 1,030 hold delay cells, 5,833.1 um2; logic power 11.20 mW (2.0: 11.43); released DEFs unchanged
   * - release_2_1_bars (record: release_2_1)
     - build of release_2_1, ``signoff run --release``
     - release bars: SIGNOFF FAIL, 29 passed, drc failed on its open row
     - +13.1 (sign-off, func SS)
     - 0
     - +13.2 (sign-off, FF)
     - not rerun
     - 212 M4.S.2 between SRAM pins, markers equal to release_2_1
     - figures equal to release_2_1 (record check 19 of 19)
   * - power_map_2_1 (record: power_map_2_1)
     - sign-off folders of release_2_1 and release_2_0, ``scripts/power_map.py``
     - power by group and kind, nothing run again
     - not run
     - not run
     - not run
     - not run
     - not run
     - hold delay cells 0.087 mW (2.0: 0.120 mW)
   * - holds_2_2_trial1 (record: holds_2_2)
     - RTL of 08db4a1, settings of 7b50525 and 6e675aa, ``make holds``, then ``signoff run`` with 16 bench runs
     - final, views after the table check's mode 2, own checks, sign-off to mutants
     - +61.7 (sign-off, func SS)
     - 0
     - +12.8 (sign-off, FF)
     - 0 router markers
     - design FAIL (16 bench runs, at most 12); views table check stopped at SS before mode 2; logic power 11.635 mW over the 11.44 goal
     - 34,443 cells, 1,046 hold delay cells; final DEF 12f0846b, equal to the release run's
   * - power_2_1_rebuild (record: holds_2_2)
     - release 2.1 rebuilt from d294ffe on this machine (final DEF be248a97, as released), ``signoff run signoff/marimba_stc_chains.toml --only power``
     - power only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 52.575 mW, logic 11.201 mW, the release 2.1 figures
   * - release_2_2_first (record: release_2_2)
     - a7d33e2, clean checkout, ``make signoff``
     - releases 2.1 and 2.2 to views, 2.1 DEF OK; stopped in the release 1.1 bench on the release 1.0 RTL (bench folder taken from a split pattern)
     - not run
     - not run
     - not run
     - 0 router markers
     - not run
     - final DEF 12f0846b, as trial 1
   * - release_2_2 (record: release_2_2)
     - c148b7d, clean checkout beside the locked limits, ``make signoff``
     - releases 2.1 and 2.2 to GDS and views, 2.1 DEF, own checks, benches on broken RTL, final netlist proof (undecided), full sign-off
     - +61.7 (sign-off, func SS)
     - 0
     - +12.75 (sign-off, FF)
     - 0 router markers
     - SIGNOFF FAIL, goals (VSS drop 2.28% not yet listed; logic power 11.635 mW open), 212 M4.S.2 between SRAM pins; exit 1
     - 34,443 cells, 1,046 hold delay cells, 5,893.5 um2; 53.05 mW; final DEF 12f0846b
   * - holds_2_2_trial2 (record: holds_2_2)
     - working tree of 8ce7f99 before its crossing limits, ``make holds THREADS=8``, then ``signoff run --only power,ir,slack,corners``
     - final and views; sign-off power, drop and slack; own checks
     - +50.7 (sign-off, func SS)
     - 0
     - +11.4 (sign-off, FF)
     - 0 router markers
     - logic power 11.168 mW, drop 1.72% VDD, 1.32% VSS; rule report FAIL (0.120 um of M4 on one trunk, its load at a row end); chain check on the old limits
     - 33,887 cells, 943 hold delay cells, 205 clock gates; final netlist proved
   * - holds_2_2_trial3 (record: holds_2_2)
     - as trial 2 with ``CTS_SRAM_FIRST_STEP=0``, 6 threads
     - final and views; sign-off power, drop and slack
     - +58.3 (sign-off, func SS)
     - 0
     - +7.29 (sign-off, FF)
     - 0 router markers
     - hold under the +8 ps goal; logic power 11.292 mW, drop 1.72% VDD, 1.33% VSS
     - not kept
   * - holds_2_2_trial2_eco (record: holds_2_2)
     - trial 2 from its routed database with f27d43f's ECO stage, ``make holds``, own checks, ``make holds-final-equivalence``
     - ECO, final, views, own checks, final netlist proof
     - not run
     - 0
     - not run
     - 0 router markers
     - every own check PASS; final netlist EQUIVALENT
     - final DEF 10d101aa
   * - release_2_2_second (record: release_2_2)
     - f27d43f, clean checkout beside the locked limits, ``make signoff``
     - releases 2.1 and 2.2 to GDS and views, 2.1 DEF, own checks, benches on broken RTL, final netlist proof (equivalent), full sign-off
     - +50.7 (sign-off, func SS)
     - 0
     - +11.40 (sign-off, FF)
     - 0 router markers
     - SIGNOFF OPEN, 28 passed, drc open on its 'tool:' row (262 M4.S.2 between SRAM pins); goals met; exit 0
     - 33,887 cells, 943 hold delay cells, 5,905.3 um2; 52.65 mW, logic 11.17 mW; final DEF 10d101aa
   * - release_2_2_bars (record: release_2_2)
     - build of release_2_2_second, ``signoff run --release``
     - release bars: SIGNOFF FAIL, 29 passed, drc failed on its open row
     - +50.7 (sign-off, func SS)
     - 0
     - +11.40 (sign-off, FF)
     - not rerun
     - 262 M4.S.2 between SRAM pins, markers equal to release_2_2_second
     - figures equal to release_2_2_second (record check 19 of 19)
