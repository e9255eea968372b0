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
