source flow/backend.tcl

set ::clock_tree_built 1
load_backend 7_cts
apply_padding
restrict_trunks

set block [ord::get_db_block]

# GLOBAL ROUTE
# The routing obstructions on the reserved M6 and M7 tracks stand in the
# database from the floorplan on, and both routers keep to them.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
if {[catch {
  global_route -guide_file $build_dir/8_route.guide \
    -congestion_report_file $build_dir/8_route.congestion.rpt
} message]} {
  write_db $build_dir/8_route_failed.odb
  error "global route left overflow, see $build_dir/8_route.congestion.rpt: $message"
}

estimate_parasitics -global_routing
report_scenes 8_route_global

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_limits
repair_setup_hold $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)

# Timing repair sizes cells all over, and some of those it made smaller
# drive long wires, so the limits are mended once more.
repair_limits
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/8_route.congestion_repair.rpt
restrict_trunks

estimate_parasitics -global_routing
report_scenes 8_route_repaired
write_db $build_dir/8_route_global.odb

# A run that ends global routing far from timing is stopped here, since
# detailed routing would not close it.
set worst_setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene func_slow] max]]
set worst_hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene func_fast] min]]
puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps" $worst_setup $worst_hold]
if {$worst_setup < -$::env(ROUTE_WNS_LIMIT) || $worst_hold < -$::env(ROUTE_WNS_LIMIT)} {
  error "timing misses by more than $::env(ROUTE_WNS_LIMIT) ps at global route, so detailed routing does not start"
}

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this check has nothing
# to hold the nets to. It runs all the same, and any finding stops the run.
set rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr rules
  }
}
puts "Layers with antenna rules in the technology LEF: $rules"
set antennas [check_antennas -report_file $build_dir/8_route.antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

# DETAILED ROUTE
detailed_route -output_drc $build_dir/8_route.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT) -verbose 1

# The router's patches go with the extraction, so the database is written first.
save_stage 8_route

puts "Detailed route: [route_violations $build_dir/8_route.drc.rpt] violations,\
 [route_violations $build_dir/8_route.drc.rpt signal] on signal nets"

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes 8_route
report_clock_spread 8_route
