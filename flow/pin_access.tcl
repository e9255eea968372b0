source flow/common.tcl

set layout $::env(PIN_ACCESS_LAYOUT)
set out $::env(PIN_ACCESS_DIR)
file mkdir $out

proc sram_iterms {} {
  set iterms {}
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

proc first_signal_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Each marker of the router's report as {type nets layer x0 y0 x1 y1}.
proc read_markers {file} {
  set markers {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {srcs:(.*)$} $line -> sources]} {
      set nets [regexp -all -inline {net:\S+} $sources]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list [string trim $type] $nets $layer $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $markers
}

# The placer cannot snap a turned macro, so it is moved here until the
# centres of its pins lie on M4 tracks in y and on M5 tracks in x, which is
# the best case for access. It moves towards the channel in y.
proc snap_pins_to_tracks {inst direction} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set box [[first_signal_pin $inst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx {}
  foreach track [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
    if {$dx eq "" || abs($track - $x) < abs($dx)} {
      set dx [expr {$track - $x}]
    }
  }
  set dy {}
  foreach track [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    set step [expr {$track - $y}]
    if {($direction eq "up" ? $step >= 0 : $step <= 0) && ($dy eq "" || abs($step) < abs($dy))} {
      set dy $step
    }
  }
  lassign [$inst getLocation] x0 y0
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x0 + $dx}] [expr {$y0 + $dy}]
}

# TURNED FLOORPLAN
# The outline of the first plan is 12:1, with cells and SRAMs at
# PIN_ACCESS_UTILIZATION percent of the whole die and rows over all of it.
# The SRAMs lie on their long side in two rows of four, the south row on the
# core's south edge and the north row on its north edge, with the pin edges
# facing the channel between them.
proc turned_floorplan {} {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
  set block [ord::get_db_block]

  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }

  # DIE
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set margin $::env(CORE_MARGIN)
  set ratio $::env(PIN_ACCESS_RATIO)
  set die_area [expr {($cell_area + $macro_area) / ($::env(PIN_ACCESS_UTILIZATION) / 100.0)}]
  set rows [expr {int(round((sqrt($die_area / $ratio) - 2 * $margin) / $row_height))}]
  set die_height [expr {$rows * $row_height + 2 * $margin}]
  set die_width [expr {$ratio * $die_height}]
  set core_width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $rows * $row_height}]]
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  puts [format "Turned floorplan: cells %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, %.1f%% of the die, %d rows" \
    $cell_area $macro_area $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($die_width * $die_height)}] $rows]

  # SRAMS
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_y0 [microns [$core yMin]]
  set core_y1 [microns [$core yMax]]
  set halo $::env(MACRO_HALO)
  set orients $::env(PIN_ACCESS_ORIENTS)
  foreach inst [macro_instances] {
    regexp {^g_bank\\?\[([0-9]+)\\?\]\.} [$inst getName] -> bank
    set sram($bank) $inst
  }
  set pitch [expr {$core_width / 4}]
  for {set bank 0} {$bank < 8} {incr bank} {
    set inst $sram($bank)
    set master [$inst getMaster]
    set long [microns [$master getHeight]]
    set short [microns [$master getWidth]]
    set column [expr {$bank % 4}]
    set x [expr {$core_x0 + $column * $pitch + ($pitch - $long) / 2}]
    set y [expr {$bank < 4 ? $core_y0 : $core_y1 - $short}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $bank] -exact
    snap_pins_to_tracks $inst [expr {$bank < 4 ? "up" : "down"}]
    $inst setPlacementStatus FIRM

    # Pin edge towards the channel
    set box [$inst getBBox]
    set pin_y [[first_signal_pin $inst] getBBox]
    set pin_y [expr {([$pin_y yMin] + [$pin_y yMax]) / 2}]
    set faces [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? "north" : "south"}]
    if {$faces ne [expr {$bank < 4 ? "north" : "south"}]} {
      error "bank $bank in [$inst getOrient] has its pins on the $faces edge"
    }
    create_blockage -region [list \
      [expr {max($core_x0, [microns [$box xMin]] - $halo)}] [expr {max($core_y0, [microns [$box yMin]] - $halo)}] \
      [expr {[microns [$box xMax]] + $halo}] [expr {min($core_y1, [microns [$box yMax]] + $halo)}]]
    puts [format "%-36s %-6s at (%.3f, %.3f), pins face %s" [string map {\\ {}} [$inst getName]] \
      [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] $faces]
  }
  tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -distance $::env(TAP_DISTANCE) -halo_width_x $halo -halo_width_y $halo

  # CELLS
  place_pins -hor_layers $::env(PIN_LAYER_WEST) -ver_layers $::env(PIN_LAYER_EDGE)
  global_placement -density $::env(PLACE_DENSITY)
  detailed_placement
  check_placement
}

if {$layout eq "turned"} {
  turned_floorplan
} else {
  load_stage 5_place
}
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
write_db $out/$layout.odb

# TRACKS UNDER THE PINS
foreach layer {M4 M5} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set positions($layer) [dict create]
  foreach position [expr {$layer eq "M4" ? [$grid getGridY] : [$grid getGridX]}] {
    dict set positions($layer) $position 1
  }
}
set pins [sram_iterms]
set on_m4 0
set on_m5 0
foreach iterm $pins {
  set box [$iterm getBBox]
  if {[dict exists $positions(M4) [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    incr on_m4
  }
  if {[dict exists $positions(M5) [expr {([$box xMin] + [$box xMax]) / 2}]]} {
    incr on_m5
  }
}

# PIN ACCESS
set failed [catch {pin_access} message]
if {$failed} {
  puts "pin_access stopped: [string range $message 0 200]"
}
set without {}
foreach iterm $pins {
  if {[llength [$iterm getAccessPoints]] == 0 && [llength [$iterm getPrefAccessPoints]] == 0} {
    lappend without [pin_name $iterm]
  }
}

set report [open $out/$layout.pin_access.rpt w]
puts $report "layout $layout, nets $::env(PIN_ACCESS_NETS)"
puts $report "SRAM pins [llength $pins]"
puts $report "SRAM pins with their centre on an M4 track $on_m4"
puts $report "SRAM pins with their centre on an M5 track $on_m5"
puts $report "SRAM pins with access points [expr {[llength $pins] - [llength $without]}]"
puts $report "SRAM pins without access points [llength $without]"
puts $report ""
puts $report "instance                             orient  pins  no access"
foreach inst [macro_instances] {
  set name [string map {\\ {}} [$inst getName]]
  set count 0
  set none 0
  foreach iterm $pins {
    if {[$iterm getInst] eq $inst} {
      incr count
      if {[pin_name $iterm] in $without} {
        incr none
      }
    }
  }
  puts $report [format "%-36s %-7s %4d  %9d" $name [$inst getOrient] $count $none]
}
close $report

# PINS WITHOUT ACCESS
set report [open $out/$layout.no_access.rpt w]
foreach name $without {
  puts $report $name
}
close $report

# GLOBAL ROUTE
# All nets, with the route stage's layer adjustment, so that the overflow is
# that of the whole design.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(PIN_ACCESS_ADJUSTMENT)
global_route -allow_congestion -verbose -guide_file $out/$layout.guide \
  -congestion_report_file $out/$layout.congestion.rpt

# SRAM PIN NETS
# The router has no list of nets, so every other signal net is removed unless
# PIN_ACCESS_NETS is all. Their cell pins stay as obstructions, and the
# supplies keep their straps.
set sram_nets [dict create]
foreach iterm $pins {
  dict set sram_nets [[$iterm getNet] getName] 1
}
if {$::env(PIN_ACCESS_NETS) ne "all"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $sram_nets [$net getName]]} {
      continue
    }
    odb::dbNet_destroy $net
    incr removed
  }
  puts "Kept [dict size $sram_nets] SRAM pin nets, removed $removed other nets"
}

# DETAILED ROUTE
set failed [catch {
  detailed_route -output_drc $out/$layout.drc.rpt -droute_time_limit $::env(PIN_ACCESS_ROUTE_TIME) -verbose 1
} message]
if {$failed} {
  puts "detailed_route stopped: [string range $message 0 400]"
}
write_db $out/$layout.routed.odb
write_def $out/$layout.routed.def

# ROUTE REPORT
set markers {}
if {[file exists $out/$layout.drc.rpt]} {
  set markers [read_markers $out/$layout.drc.rpt]
}
set on_sram_nets [dict create]
set touched 0
foreach marker $markers {
  lassign $marker type nets
  foreach net $nets {
    if {[dict exists $sram_nets [string range $net 4 end]]} {
      dict incr on_sram_nets $type
      break
    }
  }
}
foreach iterm $pins {
  set box [$iterm getBBox]
  foreach marker $markers {
    lassign $marker type nets layer x0 y0 x1 y1
    if {[dbu $x0] <= [$box xMax] && [dbu $x1] >= [$box xMin] && [dbu $y0] <= [$box yMax] && [dbu $y1] >= [$box yMin]} {
      incr touched
      break
    }
  }
}
set unrouted 0
dict for {name _} $sram_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unrouted
  }
}
set faults [check_wiring]

set report [open $out/$layout.pin_access.rpt a]
puts $report ""
puts $report "router markers [llength $markers]"
puts $report "markers on SRAM pin nets [tcl::mathop::+ 0 {*}[dict values $on_sram_nets]]"
dict for {type count} $on_sram_nets {
  puts $report [format "  %-24s %d" $type $count]
}
puts $report "SRAM pins under a marker $touched"
puts $report "SRAM pin nets without wire $unrouted"
puts $report "wiring faults $faults"
close $report
