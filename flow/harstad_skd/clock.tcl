# =============================================================================
# clock.tcl  --  harstad_skd clock tree settings
# =============================================================================

# ---------------------------------------------------------------- wire model
# The kit estimates clock wires at 51 ohm/um. The tree runs on M5 and above,
# where M5 has 19, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- tree cells
# LVT throughout, and the root and trunk take the strongest buffer. With
# RVT buffers (release 1.2, run r39) the branch balance brought every
# branch to the latest one, 654.1 ps at SS on A, and the core clock's mean
# insertion at SS on the final database stood at 585.1 ps. The same tree in
# LVT (run r40) set the branch target at 555.1 ps and the final mean at
# 490.2 ps, with skew at SS from 66.4 to 59.0 ps, tree hold cells from
# 1,278 to 1,199 and power from 34.05 to 34.53 mW. The leaf balances then
# have no RVT buffer to swap, and the routed one swaps LVT to SLVT.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_cluster_size 12
set clock_cluster_um   20
set clock_sram_buffer  BUFx8_ASAP7_75t_L

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked SRAMs
# well ahead of their read registers and cost hold buffers. Their clock pins
# are therefore taken off before the tree is built and joined to the leaf
# net of the nearest register on the same clock afterwards. An SRAM whose
# clock comes through its own gate keeps it, and the gate's clock pin is
# taken off instead.
proc sram_clock_gate {inst} {
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    error "clock: the gate of [$inst getName] drives [llength $loads] pins, where only the macro's clk is expected"
  }
  return [$driver getInst]
}

proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set gate [sram_clock_gate $inst]
    set pin [expr {$gate eq "" ? [$inst findITerm clk] : [$gate findITerm CLK]}]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName] has no clock net"
    }
    $pin disconnect
    lappend detached [list [$inst getName] [$net getName] [expr {$gate eq "" ? "" : [$gate getName]}]]
  }
  puts "clock: [llength $detached] SRAM clock pins taken off the tree"
  return $detached
}

# Leaf nets below a clock net, through the tree's buffers and inverters.
# Clock gates count as sequential in the database but are no leaves, and
# the search stops at them, so that an SRAM stays on the free-running tree.
proc clock_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        continue
      }
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master isSequential] && ![$master isBlock]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Leaf net nearest to a point, by its driver's place, in database units.
proc nearest_clock_leaf {root_net x y} {
  set best_driver ""
  set best_distance ""
  foreach net [clock_leaf_nets $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best_driver [$driver getInst]
    }
  }
  return [list $best_driver $best_distance]
}

# Each SRAM gets a buffer of its own at its clock pin, in parallel with the
# leaf buffer nearest to that pin. Hung on a register leaf instead, an SRAM
# stretched the leaf net across 60 um and broke the clock pin slew. A gated
# SRAM's gate takes the place of that buffer, beside the pin where the gate
# placement put it.
set sram_gate_level parent

proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set index 0
  foreach entry $detached {
    lassign $entry inst_name net_name gate_name
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    lassign [nearest_clock_leaf [$block findNet $net_name] $pin_x $pin_y] best_driver best_distance
    if {$best_driver eq ""} {
      error "clock: no register leaf below $net_name for $inst_name"
    }
    set parent [[$best_driver findITerm A] getNet]

    if {$gate_name ne ""} {
      set leaf [[$best_driver findITerm Y] getNet]
      set target [expr {$::sram_gate_level eq "leaf" ? $leaf : $parent}]
      [[$block findInst $gate_name] findITerm CLK] connect $target
      puts [format "clock: %-24s gate on %s net of %s, %.1f um away" \
        $inst_name $::sram_gate_level [$best_driver getName] [expr {double($best_distance) / $units}]]
      continue
    }

    [$inst findITerm clk] connect $parent
    insert_buffer -buffer_cell $::clock_sram_buffer -net [get_nets [$parent getName]] \
      -load_pins [get_pins $inst_name/clk] \
      -location [list [expr {double($pin_x) / $units - 2.0}] [expr {double($pin_y) / $units}]] \
      -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
    puts [format "clock: %-24s beside %s, %.1f um away" \
      $inst_name [$best_driver getName] [expr {double($best_distance) / $units}]]
    incr index
  }
}

# ---------------------------------------------------------------- branches
# Register and SRAM clock pins below clk, keyed by the nearest clock gate
# above them, or "free" for the free-running registers and the SRAMs.
proc clock_branches {} {
  set branches [dict create]
  set pending [list [list [get_nets clk] free]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net branch
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        lappend pending [list [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]] [get_full_name $cell]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] $branch]
      } elseif {[get_property $load lib_pin_name] in {CLK clk}} {
        dict lappend branches $branch $load
      }
    }
  }
  return $branches
}

proc pin_arrivals {pins property} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

# Worst slack of a gate's enable at one corner, setup (max) or hold (min).
proc enable_slack {gate delay corner} {
  set ends [find_timing_paths -to [get_pins $gate/ENA] -path_delay $delay -scenes $corner]
  if {[llength $ends] == 0} {
    return ""
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

# Each branch's arrivals at the slow corner, with the gate's enable checks,
# setup at the slow corner and hold at the fast one.
proc report_clock_branches {{channel stdout}} {
  lassign [list [lindex $::timing_corners 0] [lindex $::timing_corners end]] slow fast
  puts $channel [format "%-46s %6s %8s %8s %8s %8s %9s %9s" branch sinks gate mean min max \
    "ena_$slow" "ena_$fast"]
  dict for {branch pins} [clock_branches] {
    set times [pin_arrivals $pins arrival_max_rise]
    lassign {"" "" ""} gate_time setup hold
    if {$branch ne "free"} {
      set gate_time [format %.1f [get_property [get_pins $branch/CLK] arrival_max_rise]]
      set setup [enable_slack $branch max $slow]
      set hold [enable_slack $branch min $fast]
    }
    puts $channel [format "%-46s %6d %8s %8.1f %8.1f %8.1f %9s %9s" $branch [llength $pins] $gate_time \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $setup $hold]
  }
}

# ---------------------------------------------------------------- clock pin slew
# Sign-off allows 60 ps at the clock pins at the typical corner. Drivers of
# clock nets whose pins exceed that at the slow corner here are upsized.
# The SRAMs' clock pins (clk, 25 fF) count as well. The rounds go on until
# one changes nothing: with three, B's tree in run r41 upsized a leaf
# driver to BUFx24 in the last round and left its far pin,
# u_value_indexer.line_q[221] 110 um from its three cluster mates, at
# 76.5 ps at SS on the estimate and 65.4 ps at TT at sign-off. A fourth
# round gives such a pin a buffer of its own.
set clock_upsizes {
  BUFx4_ASAP7_75t_L  BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L  BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set clock_slew_target 55.0
set clock_pin_buffers 0

proc size_clock_drivers {{rounds 6}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set drivers {}
    set slow_pins [dict create]
    set largest {}
    foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $::clock_slew_target} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] == 1} {
        set name [get_full_name [get_cells -of_objects $driver]]
        lappend drivers $name
        dict lappend slow_pins $name $pin
      }
    }
    set resized 0
    foreach name [lsort -unique $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {[dict exists $::clock_upsizes $master]} {
        replace_cell $cell [dict get $::clock_upsizes $master]
        incr resized
      } else {
        lappend largest $name
      }
    }

    # Resized drivers leave the parasitics stale, and insert_buffer then
    # stops with EST-0104 at its second call, as in revision B's tree.
    if {$resized > 0 && [llength $largest] > 0} {
      estimate_parasitics -placement
    }

    # A slow pin behind the largest buffer sits at the end of a long trunk
    # wire, and gets a buffer of its own beside it. The place is the pin's,
    # since a macro's origin lies up to 100 um from its clock pin.
    set isolated 0
    foreach name [lsort -unique $largest] {
      foreach pin [dict get $slow_pins $name] {
        set pin_box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] \
          -load_pins $pin -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
          -buffer_name clkbuf_pin_$::clock_pin_buffers -net_name clknet_pin_$::clock_pin_buffers
        incr ::clock_pin_buffers
        incr isolated
      }
    }
    puts "clock: round $round, $resized clock drivers upsized, $isolated pins given a buffer"
    if {$resized + $isolated == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# ---------------------------------------------------------------- port registers
# Registers on the port paths of each interface, with the clock that
# launches or captures them.
set port_interfaces {
  s_val   core_clk {s_val_*}
  s_lvl   core_clk {s_lvl_*}
  s_sel   core_clk {s_sel_*}
  m_out   core_clk {m_out_*}
  s_axil  axil_clk {s_axil_* irq}
  scan    scan_clk {scan_in* scan_out*}
}

# The scan ports are timed in shift mode only, on the 10-ns scan clock,
# which the flow's SDC does not define.
set scan_period 10000.0

# Sign-off's functional mode keeps the scan ports' delays, so it counts the
# first and last register of every chain as a port register of its own
# clock. One chain head of B stood 73.7 ps before the core clock's mean at
# SS in r30, against 58.8.
set chain_ports {scan_in* scan_out*}

proc port_register_clock_pins {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set cells [concat $cells [get_fanout -from $port -endpoints_only -only_cells -flat]]
      } else {
        set cells [concat $cells [get_fanin -to $port -startpoints_only -only_cells -flat]]
      }
    }
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] > 0 && ![string match ICG* [get_property [get_cells [get_full_name $cell]] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Spread of the port registers' clock arrival about their mean, late
# arrival for the slow corner and early for the fast. The limit is 5% of
# the interface clock's period.
proc port_spread_row {name clock pins} {
  set row [list $name $clock [llength $pins]]
  foreach property {arrival_max_rise arrival_min_rise} {
    set times {}
    foreach pin $pins {
      lappend times [get_property $pin $property]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend row $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$times] - $mean}]
  }
  if {$clock eq "scan_clk"} {
    lappend row [expr {0.05 * $::scan_period}]
  } else {
    lappend row [expr {0.05 * [get_property [get_clocks $clock] period]}]
  }
  return [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f" {*}$row]
}

# One row for each interface, and one for each functional clock over all
# of its port registers, chain ends included, as sign-off groups them.
proc report_port_register_spread {channel} {
  puts $channel [format "%-8s %-9s %6s %8s %8s %8s %8s %8s %8s %7s" \
    interface clock regs ss_mean ss_min ss_max ff_mean ff_min ff_max limit]
  foreach {name clock patterns} $::port_interfaces {
    set pins [port_register_clock_pins $patterns]
    if {[llength $pins] == 0} {
      puts $channel [format "%-8s %-9s %6d" $name $clock 0]
      continue
    }
    puts $channel [port_spread_row $name $clock $pins]
  }
  foreach clock {core_clk axil_clk} {
    puts $channel [port_spread_row all $clock [clock_port_register_pins $clock]]
  }
}

# ---------------------------------------------------------------- port register balance
# Port registers on the free-running branch are clocked well ahead of those
# behind the clock gates, and sign-off holds every port register of a clock
# within 5% of the period of their mean. Each leaf net's early port
# registers get a buffer ahead of their clock pins, at the slow corner,
# until none lies further than half the limit before the mean.
set port_balance_buffer BUFx4_ASAP7_75t_L

proc clock_port_register_pins {clock} {
  set pins {}
  foreach {name interface_clock patterns} $::port_interfaces {
    if {$interface_clock eq $clock} {
      set pins [concat $pins [port_register_clock_pins $patterns]]
    }
  }
  foreach pin [port_register_clock_pins $::chain_ports] {
    foreach pin_clock [get_property $pin clocks] {
      if {[get_name $pin_clock] eq $clock} {
        lappend pins $pin
      }
    }
  }
  set unique [dict create]
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

# A clock's port registers, their late arrivals and the mean of those.
proc port_register_arrivals {clock} {
  set pins [clock_port_register_pins $clock]
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list $pins $times [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc balance_port_registers {{rounds 3}} {
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    foreach clock {core_clk axil_clk} {
      lassign [port_register_arrivals $clock] pins times mean
      set floor [expr {$mean - 0.025 * [get_property [get_clocks $clock] period]}]

      set early [dict create]
      foreach pin $pins time $times {
        if {$time < $floor} {
          dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
        }
      }
      dict for {net loads} $early {
        insert_buffer -buffer_cell $::port_balance_buffer -net [get_nets $net] \
          -load_pins [get_pins $loads] -buffer_name clkbuf_port_$index -net_name clknet_port_$index
        incr index
        incr inserted [llength $loads]
      }
      estimate_parasitics -placement
      puts [format "clock: round %d, %s mean %.1f, %d port registers moved later" \
        $round $clock $mean [llength [concat {*}[dict values $early]]]]
    }
    if {$inserted == 0} {
      break
    }
  }
}

# ---------------------------------------------------------------- routed port balance
# The tree balances the port registers on placement estimates, and a routed
# clock net can come out slower. In run r32 the routed net of
# clkbuf_4_15__f_clk_regs gave six of B's leaf buffers a 62 to 78 ps input
# slew at SS, and seven s_val registers under them stood 64.5 ps after the
# core clock's mean, against 58.8. The routed ECO therefore moves a late
# port register earlier by swapping the clock buffer that drives it to the
# LVT cell of the same size, whose outline and pins are the RVT cell's, so
# that no wire changes. A register that is still late in the next pass has
# the buffer one level up swapped as well. On r32's routed B, the six leaf
# buffers took the latest register to 50.7 ps after the mean, and their
# parent as well to 41.3 ps. Registers later than 4% of the period after
# the mean are treated, which leaves 1% for the routes that the ECO's
# repairs change.
set port_late_fraction 0.04

# The first RVT buffer on the clock path up from a register's clock pin,
# and its LVT twin. A gate or any other cell ends the search. The LVT tree
# holds no RVT buffer, so this finds none; in run r40 no port register was
# late after the routed leaf balance.
proc faster_clock_buffer {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base vt]} {
      return ""
    }
    if {$vt eq "R"} {
      return [list [get_full_name $cell] ${base}_ASAP7_75t_L]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
}

proc speed_late_port_registers {{passes 3}} {
  set block [ord::get_db_block]
  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set swaps [dict create]
    foreach clock {core_clk axil_clk} {
      lassign [port_register_arrivals $clock] pins times mean
      set ceiling [expr {$mean + $::port_late_fraction * [get_property [get_clocks $clock] period]}]
      set late 0
      foreach pin $pins time $times {
        if {$time <= $ceiling} {
          continue
        }
        incr late
        set swap [faster_clock_buffer $pin]
        if {$swap ne ""} {
          dict set swaps {*}$swap
        }
      }
      puts [format "clock: routed pass %d, %s mean %.1f, %d port registers over %.1f" \
        $pass $clock $mean $late $ceiling]
    }
    if {[dict size $swaps] == 0} {
      break
    }
    dict for {name master} $swaps {
      set inst [$block findInst $name]
      set protected [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] $master
      $inst setDoNotTouch $protected
      lappend swapped $name
    }
  }
  puts "clock: [llength $swapped] clock buffers swapped to LVT for late port registers: $swapped"
}

# ---------------------------------------------------------------- routed leaf balance
# The leaf balance evens the leaves on placement estimates, and the routed
# tree spreads them again. On run r38's routed A the tree stage's 49.4 ps
# of skew at SS came out as 98.6 ps, from the unpack gate's leaves (526 to
# 535 ps) to the level decoder's data leaves and the free tree's farthest
# (617 to 624.6 ps), and on B as 86.4 ps. The routed ECO therefore takes in
# the late end once more: a leaf whose latest clock pin stands more than
# routed_leaf_window after the mean of the core clock's register and SRAM
# clock pins (late arrival at SS) has the first RVT buffer above it swapped
# to LVT, or where the path up to its gate is LVT already, the first LVT
# buffer to SLVT. Both keep the outline and pins, so that no wire changes,
# and a leaf still late in the next pass has its parent swapped. One LVT
# leaf buffer took its registers 15.0 ps earlier on r38's routed A. On
# r38's final databases the swaps alone gave 77.8 ps on A and 76.6 ps on B
# with a window of 30 ps.
# The early end is left as it is: sizing the early parts of the tree down
# moved them by a few ps at most, since the lighter load speeds the cell
# above, and by wire changes that the trial could not time.
set routed_leaf_window 22.0

# The first RVT buffer up from a clock pin to the nearest gate, with its LVT
# twin, or failing that the first LVT buffer with its SLVT twin.
proc faster_leaf_buffer {pin} {
  set net [get_nets -of_objects $pin]
  set first_lvt ""
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base vt]} {
      break
    }
    if {$vt eq "R"} {
      return [list [get_full_name $cell] ${base}_ASAP7_75t_L]
    }
    if {$vt eq "L" && $first_lvt eq ""} {
      set first_lvt [list [get_full_name $cell] ${base}_ASAP7_75t_SL]
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return $first_lvt
}

proc balance_routed_leaves {{passes 6}} {
  set swapped {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set nets [dict filter [clock_sink_nets] script {net entry} {
      expr {[get_full_name [get_property [lindex $entry 0 0] clocks]] eq "core_clk"}
    }]
    set all_times [pin_arrivals [concat {*}[lmap entry [dict values $nets] {lindex $entry 0}]] arrival_max_rise]
    set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set high [expr {$mean + $::routed_leaf_window}]

    set faster [dict create]
    dict for {net entry} $nets {
      set pins [lindex $entry 0]
      if {[tcl::mathfunc::max {*}[pin_arrivals $pins arrival_max_rise]] > $high} {
        set swap [faster_leaf_buffer [lindex $pins 0]]
        if {$swap ne ""} {
          dict set faster {*}$swap
        }
      }
    }
    dict for {name master} $faster {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set protected [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] $master
      $inst setDoNotTouch $protected
      lappend swapped $name
    }
    puts [format "clock: routed leaf pass %d, mean %.1f, skew %.1f, %d buffers to a faster Vt" \
      $pass $mean [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] \
      [dict size $faster]]
    if {[dict size $faster] == 0} {
      break
    }
  }
  puts "clock: [llength [lsort -unique $swapped]] clock buffers swapped for late leaves"
}

# ---------------------------------------------------------------- delay buffers
# The tree builder balances each gate's subtree against the free-running
# registers with strings of BUFx12 delay buffers, sized from its own
# estimate of the gated subtrees. It left four at the root of the free
# branch (170 ps at SS), 18 ahead of the divider's gate and five ahead of
# the packer's own registers, and the free registers then arrived 100 ps
# after the gated ones. A delay buffer that drives a single pin is removed,
# and one that drives several is kept for its drive. balance_clock_branches
# then sets the branch delays.
proc remove_delay_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set downstream [$output getNet]
    set loads [lmap iterm [$downstream getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set input [$inst findITerm A]
    set upstream [$input getNet]
    set load [lindex $loads 0]
    $input disconnect
    $output disconnect
    $load disconnect
    $load connect $upstream
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
    incr removed
  }
  puts "clock: $removed delay buffers removed"
}

# ---------------------------------------------------------------- branch balance
# Every branch (the free-running registers with the ungated SRAMs, and the
# registers of each clock gate, the divider's included) is brought to the
# mean arrival of the latest branch at the slow corner. An early branch
# gets one buffer a round at its top. The target is fixed at the start,
# and a branch is delayed only while it lies more than half a buffer's
# delay (about 35 ps at SS) before it, because a moving target made the
# branches chase each other upwards. A later gate clock also gives the
# gate's enable more time. An SRAM's own gate is left to the leaf balance,
# because its single pin would otherwise set the target for every branch.
set branch_tolerance 18.0
set branch_buffer    BUFx4_ASAP7_75t_L

proc cone_kinds {pin} {
  set found {}
  set pending [list $pin]
  while {[llength $pending] > 0} {
    set pending [lassign $pending load]
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend found gate
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      set pending [concat $pending [get_pins -quiet -of_objects $net -filter "direction==input"]]
    } else {
      lappend found sink
    }
  }
  return [lsort -unique $found]
}

# Top-most clock pins below a net whose cones hold sinks and no gate.
proc direct_tops {net} {
  set tops {}
  set pending [get_pins -of_objects $net -filter "direction==input"]
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    set kinds [cone_kinds $pin]
    if {$kinds eq "sink"} {
      lappend tops $pin
    } elseif {"sink" in $kinds} {
      set cell [get_cells -of_objects $pin]
      set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      set pending [concat $pending [get_pins -of_objects $out -filter "direction==input"]]
    }
  }
  return $tops
}

# A gate with no gate below it is delayed at its clock pin, so that the
# delay also comes later at the gate and stays off its enable path.
# Otherwise only its own registers are delayed, and the gates below it are
# balanced on their own. Up to r28 the cone was taken from the gate's own
# output pin, which found the gate itself, so every gated branch was
# delayed below its gate.
proc branch_tops {branch} {
  if {$branch eq "free"} {
    return [direct_tops [get_nets clk]]
  }
  set gated_net [get_nets -of_objects [get_pins $branch/GCLK]]
  set kinds {}
  foreach load [get_pins -of_objects $gated_net -filter "direction==input"] {
    set kinds [concat $kinds [cone_kinds $load]]
  }
  if {"gate" ni $kinds} {
    return [get_pins $branch/CLK]
  }
  return [direct_tops $gated_net]
}

proc mean_arrival {pins} {
  set times [pin_arrivals $pins arrival_max_rise]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_clock_branches {{rounds 8}} {
  set branches [dict filter [clock_branches] script {branch pins} {
    expr {$branch eq "free" || [get_property [lindex $pins 0] lib_pin_name] ne "clk"}
  }]
  set target [tcl::mathfunc::max {*}[lmap pins [dict values $branches] {mean_arrival $pins}]]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [dict create]
    dict for {branch pins} $branches {
      dict set means $branch [mean_arrival $pins]
    }
    set added 0
    dict for {branch mean} $means {
      if {$mean >= $target - $::branch_tolerance} {
        continue
      }
      foreach top [branch_tops $branch] {
        insert_buffer -buffer_cell $::branch_buffer -net [get_nets -of_objects $top] \
          -load_pins $top -buffer_name clkbuf_branch_$index -net_name clknet_branch_$index
        incr index
      }
      incr added
    }
    puts [format "clock: round %d, target %.1f, %d branches delayed" $round $target $added]
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
}

# ---------------------------------------------------------------- late gates
# At the freeze of 1a5daa3 the gates below other gates came 60 to 140 ps
# after the unit branches (the funnel shifter's held line at 674 ps at SS
# against 535 ps for the level decoder, the packer's gates at 652 to
# 663 ps), and the branch balance then delayed every other branch to them.
# A gate below another gate whose branch lies after the mean of all sinks
# is therefore hung one buffer higher in its parent's tree before the
# balance, unless the gate above it is raised too. A unit gate stays where it
# is, because raising it takes the time from its enable.
set gate_window 25.0

# Nearest gate above a cell through the tree's buffers and inverters.
proc gate_above {cell} {
  for {set step 0} {$step < 64} {incr step} {
    set input [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    if {[get_property $cell ref_name] ne "" && [string match ICG* [get_property $cell ref_name]]} {
      set input [get_pins [get_full_name $cell]/CLK]
    }
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
  }
  return ""
}

proc raise_late_gates {{rounds 6}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set branches [clock_branches]
    set ceiling [expr {[mean_arrival [concat {*}[dict values $branches]]] + $::gate_window}]
    set late {}
    dict for {branch pins} $branches {
      if {$branch eq "free" || [get_property [lindex $pins 0] lib_pin_name] eq "clk"} {
        continue
      }
      if {[mean_arrival $pins] > $ceiling} {
        lappend late $branch
      }
    }

    set nested [lmap gate $late {expr {[gate_above [get_cells $gate]] ne "" ? $gate : [continue]}}]
    set raised {}
    foreach gate $nested {
      if {[gate_above [get_cells $gate]] in $nested} {
        continue
      }
      set grandparent [clock_grandparent_net [get_cells $gate]]
      if {$grandparent eq ""} {
        continue
      }
      set input [[sta::sta_to_db_inst [get_cells $gate]] findITerm CLK]
      $input disconnect
      $input connect $grandparent
      lappend raised $gate
    }
    puts [format "clock: gate round %d, ceiling %.1f, %d late, raised: %s" \
      $round $ceiling [llength $late] [join $raised {, }]]
    estimate_parasitics -placement
    if {[llength $raised] == 0} {
      break
    }
  }
}

# ---------------------------------------------------------------- leaf balance
# The branch balance evens out the branches' means, and their spread then
# set the core clock's skew in r33 (126.1 ps at SS on A's final database).
# At the early end sat registers hung directly on trunk buffers of the
# level decoder's and the free tree (26 to 42 ps before the next register),
# at the late end an SRAM buffer hung 39.6 um from its leaf and the
# farthest leaves of the unpack gate. Every leaf net is therefore brought
# into a window about the mean arrival of all register and SRAM clock
# pins at the slow corner. Sinks early on a trunk net get a leaf buffer of
# their own, and an early leaf gets a buffer ahead of its driver. A late
# SRAM has its buffer or gate moved one level up the tree, since on B the
# SRAM buffers, hung up to 73 um from their leaf, came up to 67 ps after
# the mean. A late register leaf has the first RVT buffer above it swapped to
# LVT of the same size, which leaves its parent's load as it was, so a
# leaf still late in the next round has its parent swapped as well; the
# LVT tree has no RVT buffer left for it, and its late leaves wait for the
# routed leaf balance. Upsizing the late leaves instead loaded their
# parents and made them later still.
set leaf_window       25.0
set leaf_delay_buffer BUFx4_ASAP7_75t_L

# Register and SRAM clock pins below clk by the net that drives them, each
# with a flag for a net that also drives tree cells.
proc clock_sink_nets {} {
  set nets [dict create]
  set pending [list [get_nets clk]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set sinks {}
    set trunk 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        lappend pending [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
        set trunk 1
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        set trunk 1
      } elseif {[get_property $load lib_pin_name] in {CLK clk}} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] > 0} {
      dict set nets [get_full_name $net] [list $sinks $trunk]
    }
  }
  return $nets
}

# Clock input of a tree buffer or gate.
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Net one buffer above the net that clocks a cell, or "" where a gate, the
# root or a port is above it.
proc clock_grandparent_net {cell} {
  set parent [[clock_input [sta::sta_to_db_inst $cell]] getNet]
  set driver [$parent getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# Buffers go in before any driver is resized, because insert_buffer stops
# on the parasitics that a resize leaves stale (EST-0104).
proc balance_clock_leaves {{rounds 8}} {
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [clock_sink_nets]
    set all_pins [concat {*}[lmap entry [dict values $nets] {lindex $entry 0}]]
    set all_times [pin_arrivals $all_pins arrival_max_rise]
    set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set low [expr {$mean - $::leaf_window}]
    set high [expr {$mean + $::leaf_window}]

    set inserts {}
    set raises {}
    set upsizes [dict create]
    lassign {0 0} split delayed
    dict for {net entry} $nets {
      lassign $entry pins trunk
      set times [pin_arrivals $pins arrival_max_rise]
      if {$trunk} {
        set early [lmap pin $pins time $times {expr {$time < $low ? $pin : [continue]}}]
        if {[llength $early] > 0} {
          lappend inserts [list $net $early split]
          incr split
        }
        continue
      }

      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
      if {[tcl::mathfunc::max {*}$times] > $high} {
        set grandparent [clock_grandparent_net $driver]
        if {[get_property [lindex $pins 0] lib_pin_name] eq "clk" && $grandparent ne ""} {
          lappend raises [list $driver $grandparent]
          continue
        }
        set swap [faster_clock_buffer [lindex $pins 0]]
        if {$swap ne ""} {
          dict set upsizes {*}$swap
        }
      } elseif {[tcl::mathfunc::min {*}$times] < $low && [tcl::mathfunc::max {*}$times] < $mean} {
        # An early SRAM is delayed ahead of its gate, which keeps the
        # delay off the gate's enable path.
        if {[get_property [lindex $pins 0] lib_pin_name] eq "clk" && [gate_above $driver] ne ""} {
          set driver [get_cells [gate_above $driver]]
        }
        set input [lmap pin [get_pins -of_objects $driver -filter "direction==input"] {
          expr {[get_property $pin lib_pin_name] in {A CLK} ? $pin : [continue]}
        }]
        lappend inserts [list [get_full_name [get_nets -of_objects $input]] $input delay]
        incr delayed
      }
    }

    foreach entry $inserts {
      lassign $entry net loads kind
      insert_buffer -buffer_cell $::leaf_delay_buffer -net [get_nets $net] -load_pins $loads \
        -buffer_name clkbuf_${kind}_$index -net_name clknet_${kind}_$index
      incr index
    }
    foreach entry $raises {
      lassign $entry driver grandparent
      set input [clock_input [sta::sta_to_db_inst $driver]]
      $input disconnect
      $input connect $grandparent
    }
    dict for {name master} $upsizes {
      replace_cell [get_cells $name] $master
    }
    puts [format "clock: leaf round %d, mean %.1f, skew %.1f, %d trunk nets split, %d leaves delayed, %d SRAMs a level up, %d buffers to LVT" \
      $round $mean [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] \
      $split $delayed [llength $raises] [dict size $upsizes]]
    estimate_parasitics -placement
    if {[llength $inserts] + [llength $raises] + [dict size $upsizes] == 0} {
      break
    }
  }
}

# ---------------------------------------------------------------- tree protection
# Repair after the tree swapped part of it to SLVT in r09 and left the
# s_val port registers 59 to 91 ps after the mean. Every buffer and
# inverter of the tree is therefore set dont_touch once it is balanced.
# The gates are left free, so that hold buffers can still go on their
# enables, and no repair can swap them (ICG is dont_use).
proc protect_clock_tree {} {
  set cells {}
  set pending [list [get_nets clk]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master]} {
        lappend pending [get_nets -of_objects [get_pins [get_full_name $cell]/GCLK]]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend cells $cell
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  set_dont_touch $cells
  puts "clock: [llength $cells] tree buffers set dont_touch"
}
