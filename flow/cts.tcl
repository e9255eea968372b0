source flow/backend.tcl

load_backend 6_stitch
apply_padding
estimate_parasitics -placement

set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far from their flops. Their clock pins are taken off before the tree and
# hung on the register tree after it.
set sram_nets {}
foreach inst [macro_instances] {
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  lappend sram_nets [list $inst [$iterm getNet]]
  $iterm disconnect
}

# TREE
# The skew bound keeps the builder from spending skew on timing, and leaves
# room for the SRAM pins and for routing under the specification's limit.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW) -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# A clock whose registers the builder found too few for a tree still gets a
# buffer, so that every clock pin sits behind one.
foreach port {clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[$iterm isInputSignal] && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name ${port}_root_buffer -net_name ${port}_root
      break
    }
  }
}

# HANG THE SRAMS
# Each SRAM gets a branch of its own on the register tree. Its clock pin
# stands at the top of the macro, up to 200 um from the bank's flops, so a
# branch is a chain of buffers spaced along the way. It starts on a net of
# the way from the bank's gate down to the leaf net that passes nearest to
# the pin, or else at a copy of the bank's gate, with the same enable and
# test enable, that stands at the pin and is fed from the free-running tree
# near it. Of all starts and spacings, the one whose arrival at the slow
# corner comes closest to the median arrival of the flops is kept, and a
# copy of the gate only where it comes closer than the bank's own gate by
# more than a tolerance.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return ""
  }
  return $cell
}

# A cell goes to the row and site nearest to the point, beside any SRAM
# and its halo that covers it, so that legalizing moves it little.
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set width [$master getWidth]
  set halo [dbu $::env(MACRO_HALO)]
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    set low [expr {[$box xMin] - $halo - $width}]
    set high [expr {[$box xMax] + $halo}]
    if {$x > $low && $x < $high} {
      set x [expr {$x - $low < $high - $x ? $low : $high}]
    }
  }
  set row [lindex [$block getRows] 0]
  set site [$row getSpacing]
  set height [[$row getBBox] dy]
  set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
  set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $height) * $height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The leaf net nearest to a pin among the nets behind a root, and the way up
# from it to the root in nets of the leaf's polarity.
proc taps_towards {root pin kinds} {
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf ""
  set leaf_distance 0
  set queue [list $root]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[dict exists $kinds [$net getName]] && [dict get $kinds [$net getName]] eq "leaf"} {
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf eq "" || $distance < $leaf_distance} {
          set leaf $net
          set leaf_distance $distance
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [repeater [$iterm getInst]] ne ""} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {$leaf eq ""} {
    error "no leaf behind [$root getName] for [[$pin getInst] getName]"
  }
  set taps {}
  set net $leaf
  set inverted 0
  while {1} {
    if {!$inverted && [driver_of $net] ne ""} {
      lappend taps $net
    }
    if {$net eq $root} {
      break
    }
    set driver [driver_of $net]
    set cell [expr {$driver eq "" ? "" : [repeater [$driver getInst]]}]
    if {$cell eq ""} {
      break
    }
    set inverted [expr {$inverted ^ [get_property $cell is_inverter]}]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $taps
}

# A chain from the tap net to the pin, one buffer for each spacing (um) of
# the way, the first CTS_SRAM_FIRST_STEP of a step from the tap's driver,
# ending on a copy of the gate where one is given. Its inner nets
# are trunks, kept to the clock layers at once since that sets their
# estimate. Returns the new cells.
proc sram_branch {tap pin name spacing gate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
  lassign [[driver_of $tap] getAvgXY] found x0 y0
  lassign [$pin getAvgXY] found x1 y1
  set distance [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  set count [expr {max(1, int(ceil($distance / $spacing)))}]
  set cells {}
  set net $tap
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$i]
    set step [expr {$i + $::env(CTS_SRAM_FIRST_STEP)}]
    place_near $buffer [expr {$x0 + ($x1 - $x0) * $step / $count}] [expr {$y0 + ($y1 - $y0) * $step / $count}]
    [$buffer findITerm A] connect $net
    if {$i > 0} {
      set_net_routing -layers $::env(CLOCK_LAYERS) [get_nets [$net getName]]
    }
    set net [odb::dbNet_create $block ${name}_$i]
    [$buffer findITerm Y] connect $net
    lappend cells $buffer
  }
  if {$gate ne ""} {
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_gate]
    place_near $copy $x1 $y1
    foreach iterm [$gate getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin_name ne $::env(CTS_GATE_CLOCK_PIN)} {
        [$copy findITerm $pin_name] connect [$iterm getNet]
      }
    }
    [$copy findITerm $::env(CTS_GATE_CLOCK_PIN)] connect $net
    set_net_routing -layers $::env(CLOCK_LAYERS) [get_nets [$net getName]]
    set net [odb::dbNet_create $block ${name}_gated]
    [$copy findITerm $::env(CTS_GATE_OUTPUT_PIN)] connect $net
    lappend cells $copy
  }
  $pin connect $net
  return $cells
}

proc remove_branch {cells pin} {
  $pin disconnect
  foreach cell $cells {
    set net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    if {$net ne "" && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# A copy of the gate has to come closer than the bank's own gate by more
# than the tolerance.
proc sram_miss {arrival copy_of} {
  return [expr {abs($arrival - $::target) + ($copy_of eq "" ? 0 : $::env(CTS_SRAM_TOLERANCE))}]
}

estimate_parasitics -placement
set arrivals [lsort -real [lmap pin [all_registers -clock clk -rise_clock clk -clock_pins] {
  clock_arrival $pin func_slow clk
}]]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
puts [format "Median flop clock arrival at the slow corner: %.1f ps" $target]

restrict_trunks
set kinds [clock_nets]
set free_root [[$block findBTerm clk] getNet]
foreach entry $sram_nets {
  lassign $entry inst root
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set sta_pin [get_pins [string map {\\ {}} [$inst getName]]/$::env(MACRO_CLOCK_PIN)]
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank
  set gate [[driver_of $root] getInst]

  set options {}
  foreach tap [taps_towards $root $pin $kinds] {
    lappend options [list $tap ""]
  }
  if {$::env(CTS_SRAM_GATE_COPIES)} {
    foreach tap [taps_towards $free_root $pin $kinds] {
      lappend options [list $tap $gate]
    }
  }
  set tried {}
  foreach option $options {
    lassign $option tap copy_of
    foreach spacing $::env(CTS_SRAM_SPACINGS) {
      set cells [sram_branch $tap $pin sram_clock_$bank $spacing $copy_of]
      estimate_parasitics -placement
      set arrival [clock_arrival $sta_pin func_slow clk]
      remove_branch $cells $pin
      lappend tried [list [sram_miss $arrival $copy_of] $tap $copy_of $spacing]
    }
  }

  # The best few are tried again legalized, which moves their cells.
  set best ""
  foreach choice [lrange [lsort -real -index 0 $tried] 0 [expr {$::env(CTS_SRAM_FINALISTS) - 1}]] {
    lassign $choice miss tap copy_of spacing
    set cells [sram_branch $tap $pin sram_clock_$bank $spacing $copy_of]
    detailed_placement
    estimate_parasitics -placement
    set arrival [clock_arrival $sta_pin func_slow clk]
    remove_branch $cells $pin
    set miss [sram_miss $arrival $copy_of]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $tap $copy_of $spacing $arrival [llength $cells]]
    }
  }
  lassign $best miss tap copy_of spacing arrival count
  sram_branch $tap $pin sram_clock_$bank $spacing $copy_of
  detailed_placement
  estimate_parasitics -placement
  set arrival [clock_arrival $sta_pin func_slow clk]
  puts [format "%-40s on %s by %d cells%s, %.1f ps at the slow corner" [$inst getName] [$tap getName] \
    $count [expr {$copy_of eq "" ? "" : " through a copy of its gate"}] $arrival]
}

restrict_trunks
estimate_parasitics -placement
report_clock_spread 7_cts_tree

# REPAIR
# The port budgets follow the tree once it stands, so the constraints are
# read again before timing is repaired. Hold is repaired at the fast corner
# with a margin, the SRAMs' 50 ps hold included.
reread_constraints
estimate_parasitics -placement
report_scenes 7_cts_before_repair
# A setting writes the database as it stands here, before any repair, so
# that the slack of each class of path can be timed before repair.
if {$::env(CTS_SAVE_BEFORE_REPAIR)} {
  save_stage 7_cts_before_repair
}
repair_limits
repair_setup_hold $::env(SETUP_SLACK_MARGIN) $::env(HOLD_SLACK_MARGIN)

# Timing repair sizes cells all over, and some of those it made smaller
# drive long wires, so the limits are mended once more.
repair_limits

detailed_placement
check_placement -verbose -report_file_name $build_dir/7_cts.check_placement.rpt
restrict_trunks
estimate_parasitics -placement

# REPORTS
report_scenes 7_cts
set spread [report_clock_spread 7_cts]
report_design_area
if {$spread > $::env(CLOCK_SKEW_LIMIT)} {
  error [format "clock latency spreads over %.1f ps, beyond %s ps" $spread $::env(CLOCK_SKEW_LIMIT)]
}

save_stage 7_cts
