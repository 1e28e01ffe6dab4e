# =============================================================================
# hold_breakdown.tcl  --  hold misses by endpoint class and cause
# =============================================================================

# The paths are read from report_checks text. The path-end objects that
# find_timing_paths returns crashed the session in source_clk_latency on
# paths from inputs timed against a reference pin.

proc hold_is_axil_input {name} {
  foreach pattern $::axil_input_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc hold_endpoint_class {group pin cell} {
  set pin_name [lindex [split $pin /] end]
  if {$cell eq "out"} {
    return "output port"
  }
  if {[string match fakeram* $cell]} {
    return "SRAM pin"
  }
  if {$group eq $::divided_clock} {
    return "AXI4-Lite register"
  }
  if {[string match ICG* $cell]} {
    return "clock-gate enable"
  }
  switch -- $pin_name {
    SI { return "scan input" }
    SE { return "scan enable" }
    D  { return "flop data" }
  }
  return "other"
}

# One path of report_checks -format full_clock as a dict: start, start_port,
# end pin and cell, group, launch and capture clock arrival, reconvergence
# credit and slack.
proc hold_parse_path {text} {
  set path [dict create crpr 0.0 launch "" capture "" pin "" cell ""]
  if {![regexp {^(\S+)( \(input port)?} $text -> start port]} {
    error "no startpoint in: [string range $text 0 80]"
  }
  dict set path start $start
  dict set path start_port [expr {$port ne ""}]
  if {![regexp -line {^Path Group: (\S+)} $text -> group]} {
    error "no path group for $start"
  }
  dict set path group $group

  set section arrival
  set last_pin_time ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v] )?(.*)$} $line -> delay time description]} {
      set description [string trim $description]
      if {[regexp {^(\S+) \((\S+)\)$} $description -> pin cell]} {
        if {$section eq "arrival"} {
          if {[dict get $path launch] eq "" && [string first "$start/" $pin] == 0} {
            dict set path launch $time
          }
          dict set path pin $pin
          dict set path cell $cell
        } else {
          dict set path capture $time
        }
        set last_pin_time $time
      } elseif {$description eq "input external delay"} {
        dict set path launch $last_pin_time
      } elseif {$description eq "clock reconvergence pessimism"} {
        dict set path crpr $delay
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
      set section required
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set path slack $slack
    }
  }
  foreach key {launch capture pin slack} {
    if {![dict exists $path $key] || [dict get $path $key] eq ""} {
      error "no $key on the path from $start"
    }
  }
  return $path
}

proc hold_read_paths {args} {
  tee -quiet -variable text [concat report_checks $args -format full_clock -digits 3]
  set paths {}
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    lappend paths [hold_parse_path $block]
  }
  return $paths
}

# Worst hold slack into each register pin of the AXI4-Lite clock from every
# start but the AXI4-Lite inputs, in one report, by the pin's name as
# reported.
proc hold_other_slacks {} {
  set starts [all_registers -clock_pins]
  foreach port [all_inputs] {
    if {![hold_is_axil_input [get_full_name $port]]} {
      lappend starts $port
    }
  }
  tee -quiet -variable text [list report_checks -path_delay min -scenes $::hold_corner -from $starts \
    -to [all_registers -clock $::divided_clock -data_pins] -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -digits 3]
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Misses at the hold corner against the repair's margin, with the flow's
# extras in place, as repair_timing -hold finds them.
proc hold_breakdown_rows {hold_margin} {
  global hold_corner sram_hold_extra axil_shift_hold_extra port_hold_extra
  set paths [hold_read_paths -path_delay min -scenes $hold_corner -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max $hold_margin]

  # The AXI4-Lite extra moves only the paths from those inputs, so the
  # worst other path into each of their endpoints counts too.
  set other_slack [hold_other_slacks]

  set rows {}
  foreach path $paths {
    dict with path {}
    set class [hold_endpoint_class $group $pin $cell]
    set skew [expr {$capture + $crpr - $launch}]
    set sdc_slack $slack
    if {$class eq "SRAM pin"} {
      set sdc_slack [expr {$slack + $sram_hold_extra}]
    } elseif {$start_port && [hold_is_axil_input $start]} {
      set sdc_slack [expr {$slack + $axil_shift_hold_extra}]
      if {[dict exists $other_slack $pin]} {
        set sdc_slack [expr {min($sdc_slack, [dict get $other_slack $pin])}]
      }
    } elseif {$start_port && [regexp {^(s_(val|lvl|sel)_t|m_out_tready|axil_phase)} $start]} {
      set sdc_slack [expr {$slack + $port_hold_extra}]
    }

    if {$sdc_slack >= 0} {
      set cause margin
    } elseif {$skew + $sdc_slack >= 0} {
      set cause skew
    } else {
      set cause "short path"
    }
    lappend rows [list $class $cause $slack $sdc_slack $skew $pin]
  }
  return $rows
}

# Misses at the hold corner by endpoint class and cause, written to the
# channel given. A failure is written into the report, which make breakdown
# then rejects, because a report must not stop the tree repair.
proc report_hold_breakdown {channel {hold_margin 20}} {
  if {[catch {hold_breakdown_rows $hold_margin} rows]} {
    puts $channel "hold_breakdown: FAIL: $rows"
    puts "hold_breakdown: FAIL: $rows"
    return
  }
  global hold_corner sram_hold_extra axil_shift_hold_extra port_hold_extra

  set table [dict create]
  foreach row $rows {
    lassign $row class cause slack sdc_slack skew
    foreach key [list [list $class $cause] [list $class all] [list all $cause] [list all all]] {
      if {![dict exists $table $key]} {
        dict set table $key [list 0 1e9 1e9 0.0]
      }
      lassign [dict get $table $key] count worst worst_sdc skew_sum
      dict set table $key [list [incr count] [expr {min($worst, $slack)}] \
                             [expr {min($worst_sdc, $sdc_slack)}] [expr {$skew_sum + $skew}]]
    }
  }

  puts $channel "hold_breakdown: corner $hold_corner, repair margin $hold_margin ps,\
SRAM extra $sram_hold_extra ps, AXI4-Lite input extra $axil_shift_hold_extra ps,\
stream input extra $port_hold_extra ps"
  puts $channel "hold_breakdown: a miss is an endpoint whose hold slack with the extras is below the repair margin"
  puts $channel "hold_breakdown: sdc_slack is that slack without the extras, skew the capture clock arrival\
less the launch clock arrival after reconvergence credit"
  puts $channel "hold_breakdown: cause margin if sdc_slack >= 0, else skew if skew >= -sdc_slack, else short path"
  puts $channel [format "%-20s %-11s %9s %10s %14s %14s" \
    class cause endpoints worst_ps worst_sdc_ps mean_skew_ps]
  set classes {"flop data" "scan input" "scan enable" "SRAM pin" "AXI4-Lite register"
               "clock-gate enable" "output port" "other" all}
  foreach class $classes {
    foreach cause {skew "short path" margin all} {
      set key [list $class $cause]
      if {![dict exists $table $key]} {
        continue
      }
      lassign [dict get $table $key] count worst worst_sdc skew_sum
      puts $channel [format "%-20s %-11s %9d %10.1f %14.1f %14.1f" \
        $class $cause $count $worst $worst_sdc [expr {$skew_sum / $count}]]
    }
  }
  puts $channel "hold_breakdown: [llength $rows] endpoints"
}
