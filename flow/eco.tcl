source flow/backend.tcl

set ::clock_tree_built 1
load_backend 8_route
apply_padding
restrict_trunks

set block [ord::get_db_block]

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes 9_eco_before

# ROUNDS
# A round starts while setup misses, hold is under ECO_HOLD_TRIGGER (ps) or
# a limit or a router violation is left. A round repairs what is left, and the nets that it routes again can break
# a limit anew (a detoured net in the first 2.0 build), so the violations are
# counted again after each round, up to ECO_ROUNDS rounds.
set rounds 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set failing 0
  foreach scene $scenes {
    set handle [sta::find_scene $scene]
    if {[sta::time_sta_ui [sta::worst_slack_scene $handle max]] < 0} {
      incr failing
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene $handle min]] < $::env(ECO_HOLD_TRIGGER)} {
      incr failing
    }
  }
  set limits [sta::max_slew_violation_count]
  incr limits [sta::max_capacitance_violation_count]
  # Violations of the supply grid alone are none of the router's to mend.
  set drc_report [expr {$rounds == 0 ? "$build_dir/8_route.drc.rpt" : "$build_dir/9_eco.drc.rpt"}]
  set drc [route_violations $drc_report signal]
  puts "ECO: $failing scenes and sides under their trigger, $limits limit violations, $drc router violations on signal nets"
  if {$failing == 0 && $limits == 0 && $drc == 0} {
    break
  }
  incr rounds

  # The repair may only add and resize cells. Every other cell is locked
  # while the new ones are legalized, and the wires of each net whose pins
  # changed or moved are taken out and routed again.
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  if {$limits > 0} {
    repair_limits
  }
  repair_setup_hold 0 $::env(ECO_HOLD_MARGIN) -skip_cell_moves

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $before $name] master location status
    if {[[$inst getMaster] getName] ne $master} {
      lappend changed $inst
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
    if {[dict exists $before [$inst getName]] &&
        [$inst getLocation] ne [lindex [dict get $before [$inst getName]] 1] && $inst ni $changed} {
      lappend changed $inst
    }
  }

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: round $round, [llength $changed] new or changed cells, [dict size $touched] nets routed again"

  global_route -end_incremental -congestion_report_file $build_dir/9_eco.congestion.rpt
  restrict_trunks
  detailed_route -output_drc $build_dir/9_eco.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
    -droute_time_limit $::env(DROUTE_TIME_LIMIT) -verbose 1
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
if {$rounds == 0} {
  file copy -force $build_dir/8_route.drc.rpt $build_dir/9_eco.drc.rpt
}

# TRUNK PIN ACCESS
# Where a power strap on M5 lies over a trunk load's input pin, the router
# cannot drop to the pin there and reaches it by a piece below M5 from the
# next free track: 0.17 um of M4 beyond the pin access distance on one trunk
# of the third 2.1 trial, under the M5 strap at x = 168.72 um. With
# ECO_TRUNK_ACCESS = 1, each such load is moved along its row toward the
# piece, by the length outside ECO_TRUNK_PIN_ACCESS (um) and two sites more,
# every other cell locked, and the nets of the moved cell are routed again,
# up to ECO_TRUNK_ROUNDS rounds. A load that the legalizer cannot move toward
# the piece, since its row ends there, moves ECO_TRUNK_AWAY um the other way
# instead, off the obstruction. What is left is reported here and judged by
# the rule report.
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend segments [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $segments
}

# Pieces of trunk wire below the clock layers that run beyond the pin access
# distance of every pin of their net: {net load outside direction}, where
# load is the instance of the nearest input pin and direction is -1 or 1,
# the side of the pin on which the piece lies.
proc trunk_access_faults {access} {
  set block [ord::get_db_block]
  set lowest [[[ord::get_db_tech] findLayer [lindex [split $::env(CLOCK_LAYERS) -] 0]] getRoutingLevel]
  set window [dbu $access]
  set faults {}
  dict for {name kind} [clock_nets] {
    if {$kind ne "trunk"} {
      continue
    }
    set net [$block findNet $name]
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$iterm isInputSignal] ? "load" : "pin"}] $iterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend pins [list port $bterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $lowest} {
        continue
      }
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      set inside 0
      foreach pin $pins {
        lassign $pin kind term px0 py0 px1 py1
        set overlap_x [expr {min($x1, $px1 + $window) - max($x0, $px0 - $window)}]
        set overlap_y [expr {min($y1, $py1 + $window) - max($y0, $py0 - $window)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set inside [expr {max($inside, ($x1 - $x0 >= $y1 - $y0) ? $overlap_x : $overlap_y)}]
        }
      }
      if {$inside >= $length} {
        continue
      }
      set nearest ""
      set best ""
      foreach pin $pins {
        lassign $pin kind term px0 py0 px1 py1
        if {$kind ne "load" || [[$term getInst] getPlacementStatus] ne "PLACED"} {
          continue
        }
        set distance [expr {max(0, $px0 - $x1, $x0 - $px1) + max(0, $py0 - $y1, $y0 - $py1)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set nearest $pin
        }
      }
      set load NULL
      set direction 0
      if {$nearest ne ""} {
        lassign $nearest kind iterm px0 py0 px1 py1
        set load [$iterm getInst]
        set direction [expr {($x0 + $x1) < ($px0 + $px1) ? -1 : 1}]
      }
      lappend faults [list $name $load [expr {$length - $inside}] $direction \
        [format "%s %.3f um at (%.3f %.3f)" [$layer getName] [microns [expr {$length - $inside}]] [microns $x0] [microns $y0]]]
    }
  }
  return $faults
}

if {$::env(ECO_TRUNK_ACCESS)} {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  for {set round 1} {$round <= $::env(ECO_TRUNK_ROUNDS)} {incr round} {
    set faults [trunk_access_faults $::env(ECO_TRUNK_PIN_ACCESS)]
    puts "ECO: trunk pin access round $round, [llength $faults] pieces below the clock layers beyond pin access"
    if {[llength [lsearch -all -inline -not -index 1 $faults NULL]] == 0} {
      break
    }
    set moves [dict create]
    foreach fault $faults {
      lassign $fault name inst outside direction where
      if {$inst eq "NULL"} {
        puts "ECO:   $name $where, no load that may move"
        continue
      }
      puts "ECO:   $name $where, load [$inst getName]"
      set sites [expr {int(ceil(double($outside) / $site_width)) + 2}]
      if {![dict exists $moves [$inst getName]] || $sites > [lindex [dict get $moves [$inst getName]] 1]} {
        dict set moves [$inst getName] [list $inst $sites $direction]
      }
    }
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set touched [dict create]
    set origins [dict create]
    dict for {name move} $moves {
      lassign $move inst sites direction
      lassign [$inst getLocation] x y
      dict set origins $name [list $x $y]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $direction * $sites * $site_width}] $y
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
    detailed_placement
    set turned 0
    dict for {name move} $moves {
      lassign $move inst sites direction
      lassign [dict get $origins $name] x y
      if {([lindex [$inst getLocation] 0] - $x) * $direction <= 0} {
        set away [expr {int(ceil(double([dbu $::env(ECO_TRUNK_AWAY)]) / $site_width))}]
        $inst setLocation [expr {$x - $direction * $away * $site_width}] $y
        puts "ECO:   $name cannot move toward its piece; $::env(ECO_TRUNK_AWAY) um the other way"
        incr turned
      }
    }
    if {$turned > 0} {
      detailed_placement
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    dict for {name move} $moves {
      lassign $move inst sites direction
      lassign [dict get $origins $name] x y
      lassign [$inst getLocation] nx ny
      puts "ECO:   moved $name by [format %.3f [microns [expr {$nx - $x}]]] um, now at\
 [format "(%.3f %.3f)" [microns $nx] [microns $ny]]"
    }
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental -congestion_report_file $build_dir/9_eco.congestion.rpt
    restrict_trunks
    detailed_route -output_drc $build_dir/9_eco.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
      -droute_time_limit $::env(DROUTE_TIME_LIMIT) -verbose 1
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
  set faults [trunk_access_faults $::env(ECO_TRUNK_PIN_ACCESS)]
  puts "ECO: trunk pin access: [llength $faults] pieces beyond pin access left"
  foreach fault $faults {
    puts "ECO:   [lindex $fault 0] [lindex $fault 4]"
  }
}

save_stage 9_eco

puts "ECO: $rounds rounds, [route_violations $build_dir/9_eco.drc.rpt] router violations after them,\
 [route_violations $build_dir/9_eco.drc.rpt signal] on signal nets"
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes 9_eco
report_clock_spread 9_eco
