# INPUT CHECKS THROUGH OUTPUT-TO-OUTPUT ARCS
# The model writer leaves out paths from one output of a cell to another of
# the same cell (a full adder's carry to its sum), and so read spill_ready's
# setup of release 2.1 up to 13.1 ps early. With VIEW_CHECK_ARCS = 1 the
# views stage measures each input check with every arc and with those arcs
# disabled, at zero slew first. Where the two differ, it measures the check
# at every point of the model's table in both states, and
# flow/model_checks.py puts the measurement with every arc in the table,
# once the measurement without them has given the model's table at every
# point. With VIEW_CHECK_ARCS = 2 it adds the change that the arcs make to
# a table that the measurement without them gives at zero slew, and keeps
# one that the measurement with them gives there. The margins are those of
# the model: the worst over the endpoints
# of (data delay - capture clock latency + setup) or (capture clock latency
# - data delay + hold), with the SDC's derates and without uncertainty.

proc check_margin {port related kind edge} {
  set min_max [expr {$kind eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_unconstrained] || [$path_end target_clk] eq "NULL"} {
      continue
    }
    set clock [get_full_name [lindex [get_property [$path_end target_clk] sources] 0]]
    if {$clock ne $related} {
      continue
    }
    set path [$path_end path]
    set delay [expr {[$path_end data_arrival_time] - [[$path start_path] arrival]}]
    set latency [$path_end target_clk_delay]
    set check [$path_end margin]
    set margin [sta::time_sta_ui [expr {$min_max eq "max" ? $delay - $latency + $check : $latency - $delay + $check}]]
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

# Arcs of the design's cells that run from one output to another.
proc output_arcs {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set arcs {}
  foreach master [dict keys $masters] {
    foreach cell [get_lib_cells -quiet */$master] {
      set outputs {}
      foreach pin [get_lib_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
          lappend outputs [get_property $pin name]
        }
      }
      foreach edge [get_timing_edges -of_objects $cell] {
        if {![regexp {^\S+ (\S+) -> (\S+)$} [get_property $edge name] -> from to]} {
          error "model checks: cannot read the arc [get_property $edge name]"
        }
        if {$from in $outputs && $to in $outputs} {
          lappend arcs [list $cell $from $to]
        }
      }
    }
  }
  return [lsort -unique $arcs]
}

proc set_output_arcs {arcs disabled} {
  foreach arc $arcs {
    lassign $arc cell from to
    if {$disabled} {
      set_disable_timing -from $from -to $to $cell
    } else {
      unset_disable_timing -from $from -to $to $cell
    }
  }
}

# Returns the number of check tables replaced; writes $lib in place, the
# tool's file as $tool_lib and the comparison as $report.
proc patch_model_checks {lib tool_lib report work} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  file copy -force $lib $tool_lib
  puts [exec $python flow/model_checks.py points --lib $tool_lib --out $work.points]
  set checks {}
  set channel [open $work.points]
  while {[gets $channel line] >= 0} {
    lassign $line port related kind clock data
    lappend checks [list $port $related $kind [split $clock ,] [split $data ,]]
  }
  close $channel

  set arcs [output_arcs]
  puts "Model checks: [llength $checks] input checks, [llength $arcs] output-to-output arcs:\
 [lsort -unique [lmap arc $arcs {get_property [lindex $arc 0] name}]]"
  if {[llength $arcs] == 0} {
    file delete $tool_lib
    return 0
  }

  # Zero slew, as the views read-back compares.
  set zero [dict create]
  foreach state {all cut} {
    set_output_arcs $arcs [expr {$state eq "cut"}]
    foreach check $checks {
      lassign $check port related kind
      foreach edge {rise fall} {
        dict set zero $state $port $related $kind $edge [check_margin $port $related $kind $edge]
      }
    }
  }
  set_output_arcs $arcs 0
  set changed {}
  foreach check $checks {
    lassign $check port related kind
    foreach edge {rise fall} {
      set all [dict get $zero all $port $related $kind $edge]
      set cut [dict get $zero cut $port $related $kind $edge]
      if {$all ne $cut && ($all eq "" || $cut eq "" || abs($all - $cut) > 0.005)} {
        puts [format "Model checks: %s %s %s at zero slew: %s ps with every arc, %s without the output-to-output arcs" \
          $port $kind $edge $all $cut]
        lappend changed $check
        break
      }
    }
  }
  if {[llength $changed] == 0} {
    puts "Model checks: no input check changes with the output-to-output arcs"
    file delete $tool_lib
    return 0
  }

  # Every point of the changed tables, in both states.
  set measured [open $work.measured w]
  foreach state {all cut} {
    set_output_arcs $arcs [expr {$state eq "cut"}]
    foreach check $changed {
      lassign $check port related kind clock data
      for {set i 0} {$i < [llength $clock]} {incr i} {
        set_input_transition [lindex $clock $i] [get_ports $related]
        for {set j 0} {$j < [llength $data]} {incr j} {
          set_input_transition [lindex $data $j] [get_ports $port]
          foreach edge {rise fall} {
            set margin [check_margin $port $related $kind $edge]
            if {$margin eq ""} {
              error "model checks: no $kind path from $port $edge at point $i $j ($state)"
            }
            puts $measured [format "%s %s %s %s %s %d %d %.4f" $state $port $related $kind $edge $i $j $margin]
          }
        }
        set_input_transition 0 [get_ports $port]
      }
      set_input_transition 0 [get_ports $related]
    }
  }
  set_output_arcs $arcs 0
  close $measured
  set mode [expr {$::env(VIEW_CHECK_ARCS) == 2 ? "delta" : "measured"}]
  puts [exec $python flow/model_checks.py patch --lib $tool_lib --measured $work.measured \
    --tolerance $::env(VIEW_CHECK_TOLERANCE) --mode $mode --out $lib --report $report]
  return [llength $changed]
}
