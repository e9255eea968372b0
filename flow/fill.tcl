source flow/common.tcl

load_stage 9_eco

set block [ord::get_db_block]

# FILLER CELLS
# Fillers hold only the M1 rails, so they go in after routing without
# touching a wire. Decap cells have metal of their own and stay out.
filler_placement $::env(FILL_CELLS)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# EVERY ROW FULL
# The cells standing in each row must cover it from end to end.
set covered [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [$box xMin]
  if {[dict exists $covered [$box yMin]]} {
    foreach span [lsort -integer -index 0 [dict get $covered [$box yMin]]] {
      lassign $span x0 x1
      if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
        continue
      }
      if {$x0 > $x} {
        incr gaps
      }
      set x [expr {max($x, $x1)}]
    }
  }
  if {$x < [$box xMax]} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps gaps are left in the rows after fill"
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}
check_placement -verbose -report_file_name $build_dir/10_fill.check_placement.rpt
puts "Every row is filled and every supply pin is on its net"

write_db $build_dir/10_fill.odb
