name,figure,value
marimba_stc,bench_cycles,26883
marimba_stc,bench_updates_per_cycle,2
marimba_stc,cell_area_um2,6503.67
marimba_stc,core_area_um2,61955.8
marimba_stc,die_area_um2,351631
marimba_stc,excepted_endpoints,152
marimba_stc,exceptions,14
marimba_stc,hold_slack_ns,0.008678
marimba_stc,max_delays_ns,1
marimba_stc,period_ns,1
marimba_stc,power_mw,60.9642
marimba_stc,setup_slack_ns,0.04785
marimba_stc,synth_cells,34711
marimba_stc,timed_endpoints,34896
marimba_stc,wire_length_um,753029
marimba_stc_chains,bench_cycles,27131
marimba_stc_chains,bench_mixed_updates_per_cycle,1.6
marimba_stc_chains,bench_updates_per_cycle,2
marimba_stc_chains,cell_area_um2,5833.11
marimba_stc_chains,core_area_um2,61955.8
marimba_stc_chains,die_area_um2,351631
marimba_stc_chains,excepted_endpoints,152
marimba_stc_chains,exceptions,14
marimba_stc_chains,hold_slack_ns,0.013171
marimba_stc_chains,logic_power_mw,11.2011
marimba_stc_chains,max_delays_ns,1
marimba_stc_chains,period_ns,1
marimba_stc_chains,power_mw,52.5753
marimba_stc_chains,setup_slack_ns,0.013141
marimba_stc_chains,synth_cells,27018
marimba_stc_chains,timed_endpoints,36000
marimba_stc_chains,wire_length_um,619660
marimba_stc_eco1,bench_cycles,27131
marimba_stc_eco1,bench_mixed_updates_per_cycle,1.6
marimba_stc_eco1,bench_updates_per_cycle,2
marimba_stc_eco1,cell_area_um2,6769.1
marimba_stc_eco1,core_area_um2,61955.8
marimba_stc_eco1,die_area_um2,351631
marimba_stc_eco1,excepted_endpoints,152
marimba_stc_eco1,exceptions,14
marimba_stc_eco1,hold_slack_ns,0.008386
marimba_stc_eco1,max_delays_ns,1
marimba_stc_eco1,period_ns,1
marimba_stc_eco1,power_mw,61.3342
marimba_stc_eco1,setup_slack_ns,0.037921
marimba_stc_eco1,synth_cells,35749
marimba_stc_eco1,timed_endpoints,35644
marimba_stc_eco1,wire_length_um,796791
marimba_stc_eco2,bench_cycles,27131
marimba_stc_eco2,bench_mixed_updates_per_cycle,1.6
marimba_stc_eco2,bench_updates_per_cycle,2
marimba_stc_eco2,cell_area_um2,6769.1
marimba_stc_eco2,core_area_um2,61955.8
marimba_stc_eco2,die_area_um2,351631
marimba_stc_eco2,excepted_endpoints,152
marimba_stc_eco2,exceptions,14
marimba_stc_eco2,hold_slack_ns,0.008341
marimba_stc_eco2,max_delays_ns,1
marimba_stc_eco2,period_ns,1
marimba_stc_eco2,power_mw,61.3302
marimba_stc_eco2,setup_slack_ns,0.037951
marimba_stc_eco2,synth_cells,35749
marimba_stc_eco2,timed_endpoints,35644
marimba_stc_eco2,wire_length_um,796791
marimba_stc_gated,bench_cycles,27131
marimba_stc_gated,bench_mixed_updates_per_cycle,1.6
marimba_stc_gated,bench_updates_per_cycle,2
marimba_stc_gated,cell_area_um2,6306.55
marimba_stc_gated,core_area_um2,61955.8
marimba_stc_gated,die_area_um2,351631
marimba_stc_gated,excepted_endpoints,152
marimba_stc_gated,exceptions,14
marimba_stc_gated,hold_slack_ns,0.005733
marimba_stc_gated,logic_power_mw,11.4345
marimba_stc_gated,max_delays_ns,1
marimba_stc_gated,period_ns,1
marimba_stc_gated,power_mw,52.8093
marimba_stc_gated,setup_slack_ns,0.05261
marimba_stc_gated,synth_cells,27018
marimba_stc_gated,timed_endpoints,36000
marimba_stc_gated,wire_length_um,625051
marimba_stc_holds,bench_cycles,26883
marimba_stc_holds,bench_mixed_updates_per_cycle,1.6
marimba_stc_holds,bench_updates_per_cycle,2
marimba_stc_holds,cell_area_um2,5905.29
marimba_stc_holds,core_area_um2,61955.8
marimba_stc_holds,die_area_um2,351631
marimba_stc_holds,excepted_endpoints,152
marimba_stc_holds,exceptions,14
marimba_stc_holds,hold_slack_ns,0.011398
marimba_stc_holds,logic_power_mw,11.1689
marimba_stc_holds,max_delays_ns,1
marimba_stc_holds,period_ns,1
marimba_stc_holds,power_mw,52.6475
marimba_stc_holds,setup_slack_ns,0.050712
marimba_stc_holds,synth_cells,27318
marimba_stc_holds,timed_endpoints,36558
marimba_stc_holds,wire_length_um,648066
