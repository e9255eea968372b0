set build_dir $::env(BUILD_DIR)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
      lappend macros $inst
    }
  }
  return $macros
}

# Reserved track positions in database units, as {layer coordinate} pairs.
# The coordinate is y for a horizontal layer and x for a vertical one.
proc reserved_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set positions [$grid getGridY]
  } else {
    set positions [$grid getGridX]
  }
  set reserved {}
  for {set i $::env(RESERVED_FIRST)} {$i < [llength $positions]} {incr i $::env(RESERVED_EVERY)} {
    lappend reserved [lindex $positions $i]
  }
  return $reserved
}

# Least distance from a reserved track's centre line to a shape of the given
# width. Metal wider than a wire needs the wide spacing of the layer's table.
proc reserved_keepout {layer width} {
  set wider [expr {max($width, [$layer getWidth])}]
  return [expr {[$layer getWidth] / 2 + [$layer findV55Spacing $wider 0]}]
}

# Constraints are read in strict form: an object query of the SDC that
# matches nothing stops the run, where OpenROAD would only warn.
proc read_constraints {mode file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::strict_QUERY {*}$args]
      if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "[file tail $::constraints_file]: QUERY $args matches nothing"
      }
      return $result
    }]
  }
  set ::constraints_file $file
  set mode_name $mode
  set failed [catch {
    set_mode $mode_name
    read_sdc $file
    define_scene ${mode_name}_slow -mode $mode_name -liberty $::env(SLOW_LIB_FILES)
  } message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Endpoints that check_setup finds untimed count as constrained only where a
# delay bound (the resets' set_max_delay) still gives them a finite slack.
proc check_unconstrained {mode} {
  set file $::build_dir/unconstrained.$mode.rpt
  check_setup -verbose -unconstrained_endpoints > $file
  set channel [open $file]
  set unconstrained {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^  (\S+)$} $line -> name]} {
      continue
    }
    set pattern [string map {[ \\[ ] \\] \\ {}} $name]
    if {[string first / $name] >= 0} {
      set objects [get_pins -quiet $pattern]
    } else {
      set objects [get_ports -quiet $pattern]
    }
    set bounded 0
    if {[llength $objects] > 0} {
      foreach path_end [find_timing_paths -to $objects -path_delay max -scenes ${mode}_slow] {
        if {[get_property $path_end slack] < 1e29} {
          set bounded 1
        }
      }
    }
    if {!$bounded} {
      lappend unconstrained $name
    }
  }
  close $channel
  if {[llength $unconstrained] > 0} {
    error "$mode: [llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
  }
  puts "$mode: no unconstrained endpoint"
}

proc report_timing_summary {mode stage} {
  set scene ${mode}_slow
  set file $::build_dir/$stage.$mode.timing.rpt
  set worst [find_timing_paths -path_delay max -scenes $scene -sort_by_slack]
  set failing [find_timing_paths -path_delay max -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set tns 0.0
  foreach path_end $failing {
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set worst_slack [get_property [lindex $worst 0] slack]
  set channel [open $file w]
  puts $channel [format "mode %s, scene %s\nworst slack %.2f ps\nWNS %.2f ps\nTNS %.2f ps\nfailing endpoints %d\n" \
    $mode $scene $worst_slack [expr {min(0, $worst_slack)}] $tns [llength $failing]]
  close $channel
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {fanout capacitance slew} >> $file
  report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [format "%s %s: worst slack %.1f ps, WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $stage $mode \
    $worst_slack [expr {min(0, $worst_slack)}] $tns [llength $failing]]
}

# Centre lines of the M9 straps in microns, VDD first, alternating with VSS.
# They are centred between two reserved M7 tracks and start PDN_M9_FIRST east
# of the core's west edge.
proc m9_strap_centres {} {
  set block [ord::get_db_block]
  set reserved [reserved_tracks M7]
  set reserved_pitch [microns [expr {[lindex $reserved 1] - [lindex $reserved 0]}]]
  set gap_centre [expr {[microns [lindex $reserved 0]] + $reserved_pitch / 2}]
  set core_x0 [microns [[$block getCoreArea] xMin]]
  set first [expr {$gap_centre + ceil(($core_x0 - $gap_centre) / $reserved_pitch) * $reserved_pitch}]
  set first [expr {$first + $::env(PDN_M9_FIRST)}]
  set die_x1 [microns [[$block getDieArea] xMax]]
  set centres {}
  for {set x $first} {$x < $die_x1} {set x [expr {$x + $::env(PDN_M9_PITCH) / 2}]} {
    lappend centres $x
  }
  return $centres
}

proc check_supply_pins {} {
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are on no net"
  }
  puts "Every supply pin is on its net"
}

# Region of every cell: west, pair0 to pair3, queue or hub. Synthesis names
# only the registers by their module, so every other cell takes the region of
# the nearest register it is wired to, in a breadth-first walk over nets of
# low fanout. Cells that the walk misses belong to the hub.
proc region_of_name {name} {
  # Each pair's reset register stands in that pair's channel and the hub's in
  # the hub, so that no reset fans out from the west end.
  if {[regexp "^$::env(PAIR_RESET)\\\[(\[0-9\]+)\\\]" $name -> pair]} {
    return pair$pair
  }
  if {[string match "$::env(HUB_RESET)*" $name]} {
    return hub
  }
  if {[regexp {^g_bank\[([0-9]+)\]\.u_bank\.(u_[a-z_]+)} $name -> bank unit]} {
    if {$unit in $::env(QUEUE_UNITS)} {
      return queue
    }
    return pair[expr {$bank / 2}]
  }
  foreach module $::env(WEST_MODULES) {
    if {[string match $module.* $name]} {
      return west
    }
  }
  foreach module $::env(HUB_MODULES) {
    if {[string match $module.* $name]} {
      return hub
    }
  }
  return ""
}

proc instance_regions {} {
  set region_of [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set region [region_of_name [string map {\\ {}} [$inst getName]]]
    if {$region ne ""} {
      dict set region_of $inst $region
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set region [dict get $region_of $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $region_of $neighbour] && ![[$neighbour getMaster] isBlock]} {
            dict set region_of $neighbour $region
            lappend next $neighbour
          }
        }
      }
    }
    set queue $next
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $region_of $inst] && ![[$inst getMaster] isBlock]} {
      dict set region_of $inst hub
    }
  }
  return $region_of
}
