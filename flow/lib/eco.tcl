# =============================================================================
# eco.tcl  --  timing ECO on the routed database
# =============================================================================

# The ECO runs in three rounds, each on the database and extraction of the
# one before. The first two repair setup, slew and hold. The third sizes
# slew drivers alone, so that the last route touches only their nets.
# ECO_IN and ECO_OUT name the stages, and ECO_SCOPE=slew sets the third
# round's scope.
source flow/lib/platform.tcl
source flow/lib/corners.tcl
source $::env(BLOCK_DIR)/setup.tcl
set_thread_count $::env(THREADS)

set eco_in  [expr {[info exists ::env(ECO_IN)]  ? $::env(ECO_IN)  : "5_2_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "5_3_eco"}]
set eco_full [expr {![info exists ::env(ECO_SCOPE)] || $::env(ECO_SCOPE) ne "slew"}]

read_db [build_path $eco_in.odb]
read_corner_libs
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(BLOCK_DIR)/clock.tcl

# ---------------------------------------------------------------- extracted timing
foreach corner $timing_corners {
  read_spef -corner $corner [build_path $eco_in.spef]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_corner_slack ${eco_out}_before

# ---------------------------------------------------------------- clock leaves
# A leaf that its routed clock made late, and then a port register still
# late, gets faster clock buffers of the same size (routed leaf balance and
# routed port balance, in the block's clock script). This comes before the
# snapshot below, since the swaps keep every wire as routed, and before the
# repairs, which then see the new arrivals. The third round repairs no
# hold, so it swaps nothing either.
if {$eco_full} {
  balance_routed_leaves
  speed_late_port_registers
}
set channel [open [report_path ${eco_out}_ports.rpt] w]
report_port_register_spread $channel
close $channel

# ---------------------------------------------------------------- cell snapshot
set block [ord::get_db_block]

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ---------------------------------------------------------------- repair
# Every resize marks its nets dirty in the global router, which holds no
# routes in a session that reads a routed database. Setup repair stopped
# there in r14 (RSZ-0074, a net's route reached one of its pins) and in
# r16 (a segmentation fault in the router's dirty-net callback). The
# router therefore routes the whole block first, with the settings of the
# global-route stage, and then works incrementally around the repairs.
set_global_routing_layer_adjustment M2    0.45
set_global_routing_layer_adjustment M3    0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file [report_path ${eco_out}_congestion_start.rpt]
global_route -start_incremental

# Setup by Vt and size only, which leave every net and its extracted wire
# as they are. On r17's routes, pin swaps and buffering took both
# revisions to +5 ps as the repair saw them, while the swapped and new
# nets were timed on estimates. After the route and a new extraction A
# stood at -24.1 ps and B at -22.1 ps, where Vt and size alone had ended
# at -21.1 and -23.6 ps in r17. Buffering also stopped with RSZ-0074 on B. A failure is
# reported and leaves hold repair to run.
set_dont_use_cells $layout_dont_use
set_max_fanout $max_fanout [current_design]
# The SRAM extra covers the placement estimate, and these wires are extracted.
set sram_hold_extra 0
build_sram_hold_margin
build_axil_shift_hold_margin
protect_clock_tree
# The setup target is what a round's route gave back, 14 to 26 ps in runs
# r22 and r23, with a little to spare.
if {$eco_full && [catch {repair_timing -setup -setup_margin 30 -repair_tns 100 -sequence "vt_swap,sizeup" -skip_last_gasp} message]} {
  puts "eco: setup repair stopped: $message"
}
write_corner_slack ${eco_out}_setup

# Drivers of nets over the slew limit move up one drive strength, which
# changes no net, where repair_design would add buffers and nets.
proc stronger_cell {master} {
  if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(\w+)$} $master -> base drive flavor]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set best ""
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor] {
    set name [get_name $cell]
    if {![regexp "^${base}x(p?\[0-9\]+(?:p\[0-9\]+)?f?)_ASAP7_75t_${flavor}\$" $name]
        || [get_property $cell area] <= $area || $name in $::layout_dont_use_names} {
      continue
    }
    if {$best eq "" || [get_property $cell area] < [get_property $best area]} {
      set best $cell
    }
  }
  return $best
}

# A driver with no larger cell keeps its size, and the buffer whose input
# is over the limit moves halfway towards it and up one drive strength for
# the longer wire it then drives. Where the driver's own pin is over, the
# net's one load is taken if it is a buffer. In r19 place10227/A read
# 321.1 ps at the end of 120 um of wire from an AO21x2, the strongest AO21
# cell, and in r22 place15654/A on B read 323.8 ps at sign-off, 95 um from
# a BUFx24 that drives 20 loads of the reset tree.
set moved {}

proc move_load_buffer {net driver pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {[llength $pin] == 1 && [get_property $pin direction] eq "input"} {
    set load $pin
  } else {
    set load [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $load] != 1} {
    return
  }
  set cell [get_cells -of_objects $load]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]
      || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]
      || [$inst getName] in $::moved} {
    return
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  $inst setLocation [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
  set stronger [stronger_cell [get_property $cell ref_name]]
  if {$stronger ne ""} {
    replace_cell $cell $stronger
  }
  lappend ::moved [$inst getName]
}

set layout_dont_use_names {}
foreach pattern $layout_dont_use {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend layout_dont_use_names [get_name $cell]
  }
}
# The drivers are chosen against a limit 20 ps under the library's
# 320 ps, since the ECO's own route moves the slews it leaves: r17 ended
# with pins at 321.9 and 322.5 ps after its route, and r19's second round
# left one at 321.1 ps.
set eco_slew_limit 300
set_max_transition $eco_slew_limit [current_design]
tee -variable slew_report {report_check_types -max_slew -violators}
set resized [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  # The database's name of a register escapes its brackets, so the
  # instance is taken from the timer's; by name, r41's B skipped its only
  # violator, u_level_decoder.line_q[0][106] (352.7 ps at SS at sign-off).
  set db_inst [sta::sta_to_db_inst $inst]
  if {[dict exists $resized $inst_name] || [$db_inst isDoNotTouch]} {
    continue
  }
  set stronger [stronger_cell [get_property $inst ref_name]]
  if {$stronger eq ""} {
    move_load_buffer $net $db_inst $pin_name
    continue
  }
  dict set resized $inst_name [get_name $stronger]
  replace_cell $inst $stronger
}
puts "eco: [dict size $resized] slew drivers sized up: [dict keys $resized]"
puts "eco: [llength $moved] load buffers moved toward their drivers: $moved"

# ---------------------------------------------------------------- backed-out hold buffers
# repair_timing -hold backs a buffer out when its driver's slew rises, and
# it reads that slew on the placement estimate of the split net against the
# extraction of the whole one. The net that it backs out stays on the
# estimate, which can read the endpoint as repaired. In run r40 (an all-LVT
# tree) error_event[1] into u_axil_regs.pending_errors[1] read -4.1 ps at
# FF on the extraction, +5.4 ps after the buffer was backed out, and -4.1
# ps at sign-off. The endpoints below the margin on the extraction are
# therefore listed before the repair, and each one whose worst path after
# it holds no cell that the repair added gets a hold cell ahead of its pin:
# the smallest that covers its shortfall on the extraction, where setup
# keeps the repair's margin at the slow corner with the largest of them.
# On r40's first-round database of A, HB1xp67 did not cover that path's
# 9.1 ps and HB2xp67 added 21.5 ps.
proc hold_endpoint_slacks {margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes $::hold_corner -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $ends
}

proc endpoint_slack {pin path_delay scene} {
  set path_end [find_timing_paths -path_delay $path_delay -scenes $scene -to $pin]
  if {[llength $path_end] != 1} {
    error "eco: no $path_delay path at $scene ends at [get_full_name $pin]"
  }
  return [get_property $path_end slack]
}

proc path_has_new_cell {pin before} {
  set path_end [find_timing_paths -path_delay min -scenes $::hold_corner -to $pin]
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && ![dict exists $before [[sta::sta_to_db_inst $cell] getName]]} {
      return 1
    }
  }
  return 0
}

proc repair_backed_out_hold {ends margin setup_margin before} {
  set cells {}
  foreach cell [lsort -dictionary [get_lib_cells */$::hold_cells]] {
    lappend cells [get_name $cell]
  }
  set inserted 0
  dict for {name extracted} $ends {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: hold at port $name stays at $extracted ps"
      continue
    }
    if {[path_has_new_cell $pin $before]} {
      continue
    }
    set setup [endpoint_slack $pin max SS]
    if {$setup - $setup_margin < 60.0} {
      puts "eco: hold at $name stays at $extracted ps: setup slack $setup ps"
      continue
    }
    set shortfall [expr {$margin - $extracted}]
    set start [endpoint_slack $pin min $::hold_corner]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
    set name_base hold_eco_[incr ::hold_eco_buffers]
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location [list $x $y] \
      -buffer_name $name_base -net_name net_$name_base
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] \
                                         -filter "direction==output"]]
    set buffer_name [get_full_name $buffer]
    foreach cell $cells {
      replace_cell $buffer $cell
      set gain [expr {[endpoint_slack $pin min $::hold_corner] - $start}]
      if {$gain >= $shortfall} {
        break
      }
    }
    puts [format "eco: %s before %s: %.1f ps short on the extraction, %s adds %.1f ps" \
            $buffer_name $name $shortfall $cell $gain]
    incr inserted
  }
  puts "eco: $inserted hold cells for endpoints whose repair was backed out"
}

# ---------------------------------------------------------------- hold repair
# Hold buffers go only where setup keeps 20 ps as the repair sees it,
# because their nets are timed on estimates until the next extraction.
# In the trial on r17's route of B, the second round's buffers on an SRAM
# address path left its setup at -20.6 ps after the route. The hold margin
# covers the flow's difference from sign-off on a final database, within
# 5 ps in run r26 and 1.3 ps in r33 (run r36).
if {$eco_full} {
  time_divided_clock_at $hold_corner
  unset_dont_use [get_lib_cells */$hold_cells]
  set hold_ends [hold_endpoint_slacks 5]
  repair_timing -hold -hold_margin 5 -setup_margin 20
  repair_backed_out_hold $hold_ends 5 20 $before
  clear_divided_clock_latency
}

# Every cell that was there before is locked while the new, resized and
# moved ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------- touched nets
# The nets of every new, resized or moved cell are routed again, and so
# are those of the cells that abut them in their row. A new cell next to
# an untouched pin can take its only access point, and the router then
# stops with DRT-1231 on that pin.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    lappend changed $inst
  }
}

set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

set touched [dict create]
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
foreach inst $changed {
  set box [$inst getBBox]
  set cells [list $inst]
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x_min x_max neighbour
    if {$x_max >= [$box xMin] - $reach && $x_min <= [$box xMax] + $reach} {
      lappend cells $neighbour
    }
  }
  foreach cell $cells {
    foreach net [signal_nets $cell] {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $touched] nets to route again"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# In r21 A's first round stopped here with GRT-0116: the incremental route
# of 1,475 nets left overflow that the whole-block route before the repair
# did not have. The detailed router then takes the guides as they are, and
# its violation count decides, so the overflow is only reported.
global_route -end_incremental -allow_congestion -congestion_report_file [report_path ${eco_out}_congestion.rpt]

# ---------------------------------------------------------------- detailed route
# A pin that the router still finds without an access point (DRT-1231) has
# its net taken up as well, and the route is run again, four times at most.
# The pins are read from the route's log, since the error itself names
# only the message number.
set route_command [list detailed_route -output_drc [report_path ${eco_out}_drc.rpt] -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log $route_command} message]} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt == 4 || [llength $pins] == 0} {
    error "eco: detailed route failed: $message"
  }
  set pin_names {}
  foreach {line pin_name} $pins {
    lappend pin_names $pin_name
  }
  foreach pin_name [lsort -unique $pin_names] {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: DRT-1231 names $pin_name, which the database does not hold"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "eco: DRT-1231 on $pin_name, net [$net getName] taken up"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}
report_design_area
write_db [build_path $eco_out.odb]
