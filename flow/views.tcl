source flow/common.tcl

# ONE CORNER
# Each corner is written in a session of its own with only its libraries
# loaded. With several corners in one session the fast view took the slow
# clock-to-output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $build_dir/10_final.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so the wires are the same at every
# corner and only the cells differ.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

# CONSTRAINTS
# The copy without set_driving_cell: a driving cell on the clock port would
# be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay min_max -group_path_count 3 > $views/${name}_$corner.timing.rpt

# VIEWS
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
if {$::env(VIEW_CHECK_ARCS)} {
  source flow/model_checks.tcl
  set work $build_dir/logs/views_${corner}_checks
  patch_model_checks $views/${name}_$corner.lib $work.tool.lib $work.rpt $work
}
if {$corner eq $::env(VIEW_LEF_CORNER)} {
  source flow/abstract.tcl
  write_abstract_lef $views/$name.stock.lef
  write_obstructions [ord::get_db_block] $views/$name.stock.lef $views/$name.lef
  file delete $views/$name.stock.lef
}
