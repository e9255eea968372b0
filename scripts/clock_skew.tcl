set step $::env(SKEW_STEP)
set out $::env(SKEW_DIR)
set limit $::env(SKEW_LIMIT)

# SUMMARY
# Runs in a plain Tcl shell on the reports of the corners.
if {$step eq "summary"} {
  set lines {}
  set faults {}
  set worst -1.0
  set worst_at ""
  foreach corner $::env(SKEW_CORNERS) {
    set file $out/$corner.rpt
    if {![file exists $file]} {
      lappend faults "corner $corner has no report"
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach clock {clk reg_clk} {
      if {![regexp -line "^$corner +$clock +sinks +(\[0-9\]+) +latency +(\\S+) to +(\\S+) +skew +(\\S+) ps" \
          $text line sinks early late skew]} {
        lappend faults "corner $corner gives no skew of $clock"
        continue
      }
      lappend lines $line
      if {$sinks == 0 || ![string is double -strict $skew]} {
        lappend faults "corner $corner finds no sink of $clock"
        continue
      }
      if {$skew > $worst} {
        set worst $skew
        set worst_at "$clock at $corner"
      }
      if {$skew > $limit} {
        lappend faults [format "%s at %s: skew %.1f ps over the limit of %s ps" $clock $corner $skew $limit]
      }
    }
    # Every line of the SPEF must be read: a dropped node or capacitance is a fault.
    if {[file exists $out/$corner.log]} {
      set channel [open $out/$corner.log]
      set spef_faults [regexp -all -line {^\[(WARNING|ERROR) STA-\d+\].*\.spef line} [read $channel]]
      close $channel
      lappend lines "$corner SPEF lines not read: $spef_faults"
      if {$spef_faults > 0} {
        lappend faults "corner $corner left $spef_faults lines of the SPEF unread"
      }
    }
    foreach line [split $text \n] {
      if {[string match "unclocked*" $line] || [string match "pairwise*" $line]} {
        lappend lines "$corner $line"
      }
      if {[string match "unclocked*" $line] && ![string match "* 0" $line]} {
        lappend faults "$corner: $line"
      }
    }
  }
  set verdict [expr {[llength $faults] > 0 ? "FAIL" : "PASS"}]
  set channel [open $::env(SKEW_REPORT) w]
  puts $channel "layout $::env(SKEW_DEF)"
  puts $channel "limit $limit ps on the spread of the rising clock arrival over every sink of a clock\n"
  puts $channel [join $lines \n]
  puts $channel ""
  foreach fault $faults {
    puts $channel $fault
  }
  if {$worst < 0} {
    set summary "CHECK $::env(SKEW_NAME) FAIL no skew measured"
  } else {
    set summary [format "CHECK %s %s worst %.1f ps (%s), limit %s ps" $::env(SKEW_NAME) $verdict $worst $worst_at $limit]
  }
  puts $channel $summary
  close $channel
  puts [join $lines \n]
  foreach fault $faults {
    puts $fault
  }
  puts $summary
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The SPEF reader takes the nodes of a net that shares its name with an
# instance for pins of that instance and drops them, so such a layout stops
# the check.
proc check_shared_names {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      error "net [$net getName] shares its name with an instance, so its parasitics would be lost"
    }
  }
}

# PARASITICS
# ASAP7 has one set of extraction rules, so the wires are extracted once and
# every corner reads the same SPEF.
if {$step eq "extract"} {
  read_def $::env(SKEW_DEF)
  check_shared_names
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(SKEW_RCX_RULES)
  write_spef $::env(SKEW_SPEF)
  exit
}

# ONE CORNER
set corner $::env(SKEW_CORNER)
foreach lib $::env(SKEW_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(SKEW_DEF)
check_shared_names
read_spef $::env(SKEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# Skew is judged on the tree alone: the derates and the uncertainty that the
# constraints carry for timing are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_uncertainty 0 [all_clocks]

set sram_pins {}
foreach cell [get_cells -quiet -filter "ref_name == $::env(MACRO_MASTER)" *] {
  lappend sram_pins [get_pins -of_objects $cell -filter "name == $::env(MACRO_CLOCK_PIN)"]
}

set report [open $out/$corner.rpt w]
set sink_file [open $out/$corner.sinks w]
foreach clock {clk reg_clk} {
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  if {$clock eq "clk"} {
    foreach pin $sram_pins {
      dict set sinks [get_full_name $pin] $pin
    }
  }

  set latencies {}
  set unclocked {}
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e20} {
      lappend unclocked $name
      continue
    }
    lappend latencies [list $arrival $name]
    puts $sink_file [format "%s %-7s %9.2f %s" $corner $clock $arrival $name]
  }
  set latencies [lsort -real -index 0 $latencies]
  if {[llength $latencies] == 0} {
    puts $report [format "%s %-7s sinks %6d latency %8s to %8s skew %8s ps" $corner $clock 0 - - -]
    continue
  }
  lassign [lindex $latencies 0] early early_pin
  lassign [lindex $latencies end] late late_pin
  puts $report [format "%s %-7s sinks %6d latency %8.2f to %8.2f skew %8.2f ps" $corner $clock \
    [llength $latencies] $early $late [expr {$late - $early}]]
  puts $report "  earliest $early_pin"
  puts $report "  latest   $late_pin"
  puts $report "unclocked sinks of $clock [llength $unclocked]"
  foreach name [lrange $unclocked 0 9] {
    puts $report "  $name"
  }
}
close $sink_file

# Skew between the ends of each timed path, for reference only. It takes in
# the clock gating checks, whose end is a gate's clock pin inside the tree,
# so it can exceed the spread of the sinks.
with_output_to_variable pairs {report_clock_skew}
set clock ""
foreach line [split $pairs \n] {
  if {[regexp {^Clock (\S+)} $line -> name]} {
    set clock $name
  } elseif {[regexp {^ *([-0-9.]+) setup skew} $line -> skew]} {
    puts $report [format "pairwise setup skew %s %s ps" $clock $skew]
  }
}
puts $report "\n$pairs"
close $report
puts "skew at $corner written to $out/$corner.rpt"
