set build_dir $::env(ECO_PATCH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# REGISTERS
# The patch's registers keep the names and polarity that the full synthesis
# of the patched RTL gives them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# PATCH
read_rtl -top stc_rc_order_eco {*}$::env(ECO_PATCH_FILES)
read_sdc $::env(ECO_PATCH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $build_dir/stages

report_cell_usage -flat > $build_dir/patch.cells.rpt
report_checks -path_delay max -group_path_count 5 > $build_dir/patch.timing.rpt
write_netlist $build_dir/patch.v
