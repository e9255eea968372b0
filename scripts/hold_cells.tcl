# HOLD DELAY CELLS BY PATH
# Reads a final layout and follows each chain of hold delay cells (HB*)
# and the buffers between them from the cell that drives the chain to the
# pins that it feeds. Each chain is counted once, under the unit and kind of
# its driver and of its loads, with the number of delay cells in it. The
# counts go to HOLD_CELLS_REPORT; the total must equal the number of HB
# cells in the layout, or the script fails. The layout is read from its DEF.
set db_file $::env(HOLD_CELLS_DEF)
set report $::env(HOLD_CELLS_REPORT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $db_file
set block [ord::get_db_block]

proc is_delay {inst} {
  string match "HB*" [[$inst getMaster] getName]
}

proc is_chain_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match "HB*" $master] || [string match "BUF*" $master]}
}

# The unit of an instance: the first level of its flat name, and in a bank
# the bank's own unit (queue or pipe), with the indexes dropped.
proc unit_of {name} {
  set parts [split [string map {"\\" ""} $name] .]
  if {[llength $parts] == 1} {
    return "top"
  }
  set first [lindex $parts 0]
  if {[string match "g_bank*" $first] && [llength $parts] > 2} {
    return "bank.[lindex $parts 2]"
  }
  return [regsub {\[\d+\]$} $first ""]
}

# The clock gate that drives a flop's clock pin, directly or through the
# clock tree's buffers, or "" for a flop on the free-running clock.
proc gate_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match "ICG*" $master]} {
      return [$driver getName]
    }
    if {![string match "BUF*" $master] && ![string match "INV*" $master]} {
      return ""
    }
    set iterm [input_iterm $driver]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match "SDF*" $master] || [string match "DFF*" $master]} {
    return "[expr {[gate_of $inst] ne "" ? "gated" : "free"}].$pin"
  }
  if {[string match "ICG*" $master]} {
    return "gate.$pin"
  }
  if {[string match "fakeram*" $master]} {
    return "sram.[regsub {_in\[?\d*\]?$} [regsub {\[\d+\]$} $pin ""] ""]"
  }
  return "logic"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The start of the chain: walk back through delay cells and buffers.
proc chain_start {inst} {
  set seen [dict create]
  while {[is_chain_cell $inst]} {
    dict set seen [$inst getName] 1
    set input [input_iterm $inst]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    if {$net eq "NULL"} {
      return [list "none" "undriven" $inst]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [list "port" "input" $inst]
      }
      return [list "none" "undriven" $inst]
    }
    if {[dict exists $seen [$driver getName]]} {
      return [list "none" "loop" $inst]
    }
    if {![is_chain_cell $driver]} {
      return [list [unit_of [$driver getName]] [pin_kind [output_iterm $driver]] $inst $driver]
    }
    set inst $driver
  }
  return [list "none" "none" $inst]
}

# The chain's cells and loads from its first chain cell on.
proc chain_walk {first} {
  set delays 0
  set cells 0
  set loads [dict create]
  set load_insts {}
  set queue [list $first]
  while {[llength $queue] > 0} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    incr cells
    if {[is_delay $inst]} {
      incr delays
    }
    set out [output_iterm $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_chain_cell $load]} {
        lappend queue $load
      } else {
        dict incr loads "[unit_of [$load getName]] [pin_kind $iterm]"
        lappend load_insts $load
      }
    }
    foreach bterm [$net getBTerms] {
      dict incr loads "port output"
    }
  }
  return [list $delays $cells $loads $load_insts]
}

set total_hb 0
set starts [dict create]
foreach inst [$block getInsts] {
  if {[is_delay $inst]} {
    incr total_hb
    lassign [chain_start $inst] unit kind first driver
    dict set starts [$first getName] [list $unit $kind $first $driver]
  }
}

set counted 0
set same_gate {0 0}
set other_gate {0 0}
set by_path [dict create]
set by_length [dict create]
dict for {name start} $starts {
  lassign $start unit kind first driver
  lassign [chain_walk $first] delays cells loads load_insts
  incr counted $delays
  set sinks [lsort [dict keys $loads]]
  set load_key [expr {[llength $sinks] == 1 ? [lindex $sinks 0] : "[lindex $sinks 0] and [expr {[llength $sinks] - 1}] more"}]
  set key "$unit $kind -> $load_key"
  dict incr by_path $key $delays
  dict lappend by_length $key $delays
  # Shift paths from one gated flop to one other: under the same gate or not.
  if {$kind eq "gated.QN" && [llength $load_insts] == 1 && [string match "* gated.SI" [lindex $sinks 0]]} {
    set index [expr {[gate_of $driver] eq [gate_of [lindex $load_insts 0]] ? "same_gate" : "other_gate"}]
    set $index [list [expr {[lindex [set $index] 0] + 1}] [expr {[lindex [set $index] 1] + $delays}]]
  }
}

set channel [open $report w]
puts $channel "hold delay cells in $db_file: $total_hb, in [dict size $starts] chains, counted $counted"
puts $channel "shift paths from one gated flop to another: under the same gate [lindex $same_gate 0] chains, [lindex $same_gate 1] cells; under another gate [lindex $other_gate 0] chains, [lindex $other_gate 1] cells"
puts $channel ""
puts $channel [format "%7s %7s %6s  %s" cells chains max "driver unit, pin -> load unit, pin"]
set rows {}
dict for {key cells} $by_path {
  set lengths [dict get $by_length $key]
  lappend rows [list $cells [llength $lengths] [tcl::mathfunc::max {*}$lengths] $key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
  lassign $row cells chains longest key
  puts $channel [format "%7d %7d %6d  %s" $cells $chains $longest $key]
}
close $channel
if {$counted != $total_hb} {
  puts "hold_cells: counted $counted delay cells in chains, the database holds $total_hb"
  exit 1
}
puts "hold_cells: $total_hb delay cells in [dict size $starts] chains, report $report"
