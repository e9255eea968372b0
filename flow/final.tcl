source flow/backend.tcl

set ::clock_tree_built 1
load_backend 10_fill

set block [ord::get_db_block]

# HAND-OFF FILES
save_stage 10_final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $build_dir/10_final.v
file copy -force $::env(FUNC_SDC) $build_dir/10_final.sdc
file copy -force $::env(SHIFT_SDC) $build_dir/10_final.shift.sdc

# SCAN CHAINS
# Each chain is traced again from its scan_in port, through the buffers and
# inverter pairs that repair added, to its scan_out port. It must meet the
# flops of the chain description in the same order, with no inversion
# between two of them.
proc scan_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set parity [expr {$inverted ^ [get_property $cell is_inverter]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] $parity]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [list flop $inst $inverted]
      }
    }
  }
  return $loads
}

set file [open $build_dir/scan_chains.json]
set described [dict create]
foreach line [split [read $file] \n] {
  if {[regexp {"index": ([0-9]+)} $line -> k]} {
    dict set described $k {}
  } elseif {[regexp {\{"name": "(.*)", "inverted"} $line -> name]} {
    dict lappend described $k [string map {\\\" \"} $name]
  }
}
close $file
if {[dict size $described] != $::env(SCAN_CHAINS)} {
  error "$build_dir/scan_chains.json describes [dict size $described] chains, not $::env(SCAN_CHAINS)"
}

set faults 0
dict for {k flops} $described {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set traced {}
  set end ""
  set inversions 0
  while {[llength $traced] <= [llength $flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    lassign [lindex $loads 0] kind object inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend traced [string map {\\ {}} [$object getName]]
    set net [[$object findITerm QN] getNet]
  }
  if {$traced ne $flops || $end ne "scan_out\[$k\]" || $inversions > 0} {
    puts "chain $k: traced [llength $traced] flops to '$end' with $inversions odd links,\
 described [llength $flops]"
    incr faults
  } else {
    puts "chain $k: [llength $traced] flops from scan_in\[$k\] to $end as described"
  }
}
if {$faults > 0} {
  error "$faults scan chains differ from $build_dir/scan_chains.json"
}

# LAYOUT CHECKS
check_placement -verbose -report_file_name $build_dir/10_final.check_placement.rpt
drt::check_drc -output_file $build_dir/10_final.drc.rpt
set violations [route_violations $build_dir/10_final.drc.rpt]
set signal_violations [route_violations $build_dir/10_final.drc.rpt signal]
set antennas [check_antennas -report_file $build_dir/10_final.antenna.rpt]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
report_scenes 10_final
report_clock_spread 10_final

# SIZE
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  } elseif {$name in $::env(FILL_CELLS)} {
    incr fill
  } elseif {$name ne $::env(TAP_CELL)} {
    incr cells
  }
}
report_design_area
puts "Final: $cells cells and [llength [macro_instances]] SRAMs besides taps and $fill fillers,\
 $violations router check violations ($signal_violations on signal nets), $antennas antenna violations"
