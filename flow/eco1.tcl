source flow/backend.tcl

# ROUTED RELEASE 1.0
# The stage reads the routed and filled release 1.0 database and writes the
# patched one into this build as the stage that fill and the hand-off read.
set ::clock_tree_built 1
set eco_dir $::build_dir
set ::build_dir [file dirname $::env(ECO_START)]
load_backend [file rootname [file tail $::env(ECO_START)]]
set ::build_dir $eco_dir
apply_padding
restrict_trunks

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_EDITS)
global_route -start_incremental

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Names from netlists keep their brackets escaped in the database.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# START STATE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NETLIST EDITS
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "could not create $name of $master"
  }
  lappend new_cells $inst
}
foreach connection $eco_connections {
  lassign $connection name pin net
  [[find_inst $name] findITerm $pin] connect [find_net $net]
}
set touched [dict create]
foreach move $eco_moves {
  lassign $move name pin net
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [find_net $net]
}
foreach cell $new_cells {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
puts "ECO: [llength $new_cells] cells and [llength $eco_nets] nets added, [llength $eco_moves] pins moved"

# FIRST PLACES
# Each new cell goes to the mean of the placed pins it shares a net with.
# Cells that see only new cells follow in later passes.
set unplaced $new_cells
for {set pass 0} {$pass < 12 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  set found {}
  foreach cell $unplaced {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || [$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} {
          continue
        }
        lassign [centre $inst] x y
        incr xs $x
        incr ys $y
        incr count
      }
    }
    if {$count == 0} {
      lappend left $cell
    } else {
      lappend found [list $cell [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
  foreach entry $found {
    lassign $entry cell x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells share no net with a placed cell"
}

# ROOM
# The fill comes out for legalization and goes back afterwards, in its old
# places, wherever no new or moved cell stands.
set fill_masters $::env(FILL_CELLS)
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}
puts "ECO: [llength $fill] fill cells lifted"

proc restore_fill {fill} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  dict for {y spans} $taken {
    dict set taken $y [lsort -integer -index 0 $spans]
  }
  set restored 0
  set dropped 0
  foreach entry $fill {
    lassign $entry name master location orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set clash 0
    if {[dict exists $taken [$box yMin]]} {
      foreach span [dict get $taken [$box yMin]] {
        lassign $span x0 x1
        if {$x0 >= [$box xMax]} {
          break
        }
        if {$x1 > [$box xMin]} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      odb::dbInst_destroy $inst
      incr dropped
    } else {
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  return [list $restored $dropped]
}

# LEGAL PLACES
proc count_moved {before step} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [lindex [dict get $before $name] 1]} {
      incr moved
    }
  }
  puts "ECO: $moved release 1.0 cells away from their places after $step"
  return $moved
}

proc lock_old {new_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst in $new_cells} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  return $locked
}

set locked [lock_old $new_cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
count_moved $before "placing the patch"

# CLOCK LEAVES
# The new registers are clocked by clk. Each hangs on the nearest leaf net
# of the free-running tree, reached from the clk port through buffers and
# inverters only, so that no clock gate lies ahead of it.
set leaves {}
set seen [dict create]
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [[$inst getMaster] getName]] ||
              [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne ""} {
      lappend leaves [list $net [centre $driver] $sinks]
    }
  }
}
if {[llength $leaves] == 0} {
  error "no leaf net of the clk tree found"
}
set leaf_load [dict create]
set flops {}
foreach name $eco_flops {
  lappend flops [find_inst $name]
}
foreach flop $flops {
  lassign [centre $flop] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net point sinks
    set name [$net getName]
    set added [expr {[dict exists $leaf_load $name] ? [dict get $leaf_load $name] : 0}]
    if {$added >= $::env(ECO_LEAF_EXTRA)} {
      continue
    }
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_load [$best getName]
  dict set touched [$best getName] 1
}
puts "ECO: [llength $flops] registers on [dict size $leaf_load] leaf nets of clk"

# SCAN CHAINS
# Each new register goes into one of the chains of clk, after the nearest
# register of that chain, and takes that register's scan enable. A chain
# takes at most its share of the new registers, so that all stay balanced.
set file [open $::env(ECO_START_CHAINS)]
set chain_text [read $file]
close $file
set chains [dict create]
set chain_clock [dict create]
foreach line [split $chain_text \n] {
  if {[regexp {"index": ([0-9]+)} $line -> k]} {
    dict set chains $k {}
  } elseif {[regexp {"clock": "(\w+)"} $line -> clock]} {
    dict set chain_clock $k $clock
  } elseif {[regexp {\{"name": "(.*)", "inverted"} $line -> name]} {
    dict lappend chains $k [string map {\\\" \"} $name]
  }
}
set clk_chains {}
dict for {k clock} $chain_clock {
  if {$clock eq "clk"} {
    lappend clk_chains $k
  }
}
set share [expr {([llength $flops] + [llength $clk_chains] - 1) / [llength $clk_chains]}]
set chain_added [dict create]
foreach k $clk_chains {
  dict set chain_added $k 0
}

# The SI pin that a register's output feeds through buffers and inverter
# pairs.
proc next_scan_pin {flop} {
  set queue [list [[$flop findITerm QN] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}
foreach flop [lsort -command by_x $flops] {
  lassign [centre $flop] x y
  set best ""
  foreach k $clk_chains {
    if {[dict get $chain_added $k] >= $share} {
      continue
    }
    set order [dict get $chains $k]
    for {set position 0} {$position < [llength $order] - 1} {incr position} {
      set inst [find_inst [lindex $order $position]]
      lassign [centre $inst] px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $k $position $distance $inst]
      }
    }
  }
  lassign $best k position distance previous
  set next_pin [next_scan_pin $previous]
  if {$next_pin eq ""} {
    error "no scan successor of [$previous getName]"
  }
  set link [$next_pin getNet]
  $next_pin disconnect
  $next_pin connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect [[$previous findITerm SE] getNet]
  foreach net [list $link [[$flop findITerm QN] getNet] [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  dict set chains $k [linsert [dict get $chains $k] [expr {$position + 1}] [string map {\\ {}} [$flop getName]]]
  dict incr chain_added $k
}
dict for {k added} $chain_added {
  puts "ECO: chain $k takes $added registers, [llength [dict get $chains $k]] in all"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# REPAIR
# Only the new cells and the nets that the patch touched may change: every
# other net and cell is held. The release 1.0 cells keep their size, so that
# none has to move, and a touched net is buffered instead.
proc hold_untouched {touched new_cells {hold 1}} {
  set held_nets {}
  set held_cells {}
  set free [dict create]
  foreach cell $new_cells {
    dict set free [$cell getName] 1
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      continue
    }
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    $net setDoNotTouch $hold
    lappend held_nets $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch $hold
      lappend held_cells $inst
    }
  }
  return [list $held_nets $held_cells]
}
lassign [hold_untouched $touched $new_cells] held_nets held_cells
puts "ECO: [dict size $touched] touched nets free for repair, [llength $held_nets] nets and\
 [llength $held_cells] cells held"

# Repair legalizes what it inserts and moves what stands in the way, so the
# release 1.0 cells are fixed while it runs.
set fixed_for_repair [lock_old $new_cells]
estimate_parasitics -placement
report_scenes eco1_placed
repair_limits
count_moved $before "repair of the limits"
repair_setup_hold $::env(SETUP_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN) -skip_cell_moves
count_moved $before "timing repair"
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# LEGAL PLACES AFTER REPAIR
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
    lappend changed $inst
  }
}
set locked [lock_old $changed]
detailed_placement
foreach inst [concat $locked $fixed_for_repair] {
  $inst setPlacementStatus PLACED
}
count_moved $before "placing the repair"
lassign [restore_fill $fill] restored removed
puts "ECO: $restored fill cells back in their places, $removed left out where new or moved cells stand"
check_placement -verbose -report_file_name $build_dir/9_eco.check_placement.rpt

# ROUTING
# The wires of every net whose pins changed or moved are taken out and
# routed again.
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
    lappend changed $inst
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set added [expr {[llength [$block getInsts]] - [dict size $before] + $removed}]
puts "ECO: $added cells added, $removed fill cells removed, $resized resized, $moved moved,\
 $rerouted nets routed again"

global_route -end_incremental -congestion_report_file $build_dir/9_eco.congestion.rpt
restrict_trunks

# The router shifts cells that stand in its way unless they are fixed, so
# every cell of release 1.0 is fixed while it runs.
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend fixed $inst
  }
}
detailed_route -output_drc $build_dir/9_eco.drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) \
  -droute_time_limit $::env(DROUTE_TIME_LIMIT) -verbose 1

foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
save_stage 9_eco

# CHAIN DESCRIPTION
set file [open $build_dir/scan_chains.json w]
puts $file "\{\n  \"flop_output\": \"QN\",\n  \"chains\": \["
set keys [lsort -integer [dict keys $chains]]
foreach k $keys {
  set order [dict get $chains $k]
  set length [llength $order]
  puts $file "    \{"
  puts $file "      \"index\": $k,"
  puts $file "      \"clock\": \"[dict get $chain_clock $k]\","
  puts $file "      \"scan_in\": \"scan_in\[$k\]\","
  puts $file "      \"scan_out\": \"scan_out\[$k\]\","
  puts $file "      \"length\": $length,"
  puts $file "      \"scan_out_inverted\": [expr {$length % 2 ? "true" : "false"}],"
  puts $file "      \"flops\": \["
  set position 0
  foreach name $order {
    set name [string map {\" \\\"} $name]
    set separator [expr {$position == $length - 1 ? "" : ","}]
    puts $file "        \{\"name\": \"$name\", \"inverted\": [expr {$position % 2 ? "true" : "false"}]\}$separator"
    incr position
  }
  puts $file "      \]"
  puts $file "    \}[expr {$k == [lindex $keys end] ? "" : ","}]"
}
puts $file "  \]\n\}"
close $file

# FIGURES
set file [open $build_dir/9_eco.figures w]
puts $file "cells_added $added"
puts $file "fill_removed $removed"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
puts $file "nets_rerouted $rerouted"
close $file

puts "ECO: [route_violations $build_dir/9_eco.drc.rpt] router violations,\
 [route_violations $build_dir/9_eco.drc.rpt signal] on signal nets"
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes 9_eco
report_clock_spread 9_eco
