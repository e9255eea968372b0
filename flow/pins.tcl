source flow/common.tcl

load_stage 2_2_macros

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# PIN ORDER
set order {}
set file [open $::env(PIN_ORDER_FILE)]
while {[gets $file line] >= 0} {
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  set pins [lassign $line edge span_name]
  foreach pin $pins {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pin -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        dict lappend order "$edge $span_name" "$bus\[$bit\]"
      }
    } else {
      dict lappend order "$edge $span_name" $pin
    }
  }
}
close $file

set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is not in $::env(PIN_ORDER_FILE)"
  }
}
foreach pin $listed {
  if {[$block findBTerm $pin] eq "NULL"} {
    error "$::env(PIN_ORDER_FILE) names $pin, which is no port"
  }
}

# SPANS
# The hub lies between the backs of the SRAMs of banks 3 and 4.
foreach inst [macro_instances] {
  regexp {^g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set sram_box($bank) [$inst getBBox]
}
set halo [dbu $::env(MACRO_HALO)]
set span(hub) [list [expr {[$sram_box(3) xMax] + $halo}] [expr {[$sram_box(4) xMin] - $halo}]]
set span(core) [list [$core yMin] [$core yMax]]

# FREE TRACKS
# A pin keeps clear of the reserved tracks of the layer above that runs its
# way, so that a chip wire dropping onto it never takes a reserved track: M5
# pins keep off the reserved M7 tracks and M4 pins off the reserved M6 tracks.
proc free_tracks {layer_name reserved_name low high} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set reserved_layer [$tech findLayer $reserved_name]
  set clearance [expr {[$layer getWidth] / 2 + [$reserved_layer getWidth] / 2 + [$reserved_layer getSpacing]}]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
  } else {
    set positions [$grid getGridY]
  }
  set reserved [reserved_tracks $reserved_name]
  set free {}
  foreach position $positions {
    if {$position < $low || $position > $high} {
      continue
    }
    set clear 1
    foreach track $reserved {
      if {abs($track - $position) < $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# PLACEMENT
# The pins of an edge are spread evenly over the free tracks of its span.
dict for {key pins} $order {
  lassign $key edge span_name
  lassign $span($span_name) low high
  if {$edge eq "west"} {
    set layer $::env(PIN_LAYER_WEST)
    set tracks [free_tracks $layer M6 $low $high]
  } else {
    set layer $::env(PIN_LAYER_EDGE)
    set tracks [free_tracks $layer M7 $low $high]
  }
  set count [llength $pins]
  if {[llength $tracks] < $count} {
    error "$edge edge: $count pins for [llength $tracks] free tracks"
  }
  set step [expr {double([llength $tracks]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set position [microns [lindex $tracks [expr {int(($i + 0.5) * $step)}]]]
    switch $edge {
      north { set location [list $position [microns [$die yMax]]] }
      south { set location [list $position [microns [$die yMin]]] }
      west  { set location [list [microns [$die xMin]] $position] }
    }
    place_pin -pin_name [lindex $pins $i] -layer $layer -location $location -force_to_die_boundary
  }
  puts "Placed $count pins on the $edge edge on $layer"
}

save_stage 2_3_pins
