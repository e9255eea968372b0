source flow/common.tcl

load_stage 2_3_pins

set block [ord::get_db_block]

# TAPS
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $::env(MACRO_HALO) -halo_width_y 0

# REACH
# Every site of a row must lie within the kit's tap distance of a tap in its
# own row, which also covers the well it shares with the next row.
set limit [dbu $::env(TAP_LIMIT)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst 0
set bad_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $taps [$box yMin]]} {
    error "row [$row getName] has no tap"
  }
  set row_taps [lsort -integer [dict get $taps [$box yMin]]]
  set reach 0
  set previous [$box xMin]
  foreach tap [lsort -integer $row_taps] {
    if {$tap < [$box xMin] || $tap > [$box xMax]} {
      continue
    }
    set gap [expr {$previous == [$box xMin] ? $tap - $previous : ($tap - $previous) / 2}]
    set reach [expr {max($reach, $gap)}]
    set previous $tap
  }
  set reach [expr {max($reach, [$box xMax] - $previous)}]
  set worst [expr {max($worst, $reach)}]
  if {$reach > $limit} {
    incr bad_rows
  }
}
puts [format "Taps: farthest site %.2f um from a tap, %d rows beyond %s um" [microns $worst] $bad_rows $::env(TAP_LIMIT)]
if {$bad_rows > 0} {
  error "$bad_rows rows have sites beyond $::env(TAP_LIMIT) um of a tap"
}

save_stage 2_4_taps
