# Setup paths to named output ports, from a hand-off netlist and its SPEF at
# one corner, with the fanout, load and slew of every stage. It traces where
# a port's slack went; it judges nothing.
foreach file [list $::env(PATH_NETLIST) $::env(PATH_SPEF) $::env(PATH_SDC)] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(PATH_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(PATH_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(PATH_SPEF)
# The SDC is read before the clocks are propagated, so its port budgets
# count from the ideal clock edge, not from the tree's mean arrival as in
# sign-off: absolute slacks here sit about one tree latency below sign-off's,
# and only differences between two layouts mean anything.
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

foreach name $::env(PATH_PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "no port $name"
  }
  report_checks -path_delay max -to $port -fields {fanout cap slew} -digits 1
}
