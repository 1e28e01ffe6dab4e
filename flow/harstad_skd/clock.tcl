# =============================================================================
# clock.tcl  --  harstad_skd clock tree settings
# =============================================================================

# ---------------------------------------------------------------- wire model
# The kit estimates clock wires at 51 ohm/um. The tree runs on M5 and above,
# where M5 has 19, so the tree is estimated on M5.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- tree cells
# RVT only, as the flops. The root and trunk take the strongest buffer.
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_cluster_size 20
set clock_cluster_um   40

# ---------------------------------------------------------------- SRAM clock pins
# The tree builder gives macros a tree of their own, which clocked SRAMs
# well ahead of their read registers and cost hold buffers. Their clock pins
# are therefore taken off before the tree is built and joined to the leaf
# net of the nearest register on the same clock afterwards.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName] has no clock net"
    }
    $pin disconnect
    lappend detached [list [$inst getName] [$net getName]]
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
      } elseif {[$master isSequential]} {
        set drives_register 1
      }
    }
    if {$drives_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best_net ""
    set best_distance ""
    foreach net [clock_leaf_nets [$block findNet $net_name]] {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_net $net
        }
      }
    }
    if {$best_net eq ""} {
      error "clock: no register leaf below $net_name for $inst_name"
    }
    [$inst findITerm clk] connect $best_net
    puts [format "clock: %-24s on %s, nearest register %.1f um away" \
      $inst_name [$best_net getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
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
proc report_port_register_spread {channel} {
  puts $channel [format "%-8s %-9s %6s %8s %8s %8s %8s %8s %8s %7s"     interface clock regs ss_mean ss_min ss_max ff_mean ff_min ff_max limit]
  foreach {name clock patterns} $::port_interfaces {
    set pins [port_register_clock_pins $patterns]
    if {[llength $pins] == 0} {
      puts $channel [format "%-8s %-9s %6d" $name $clock 0]
      continue
    }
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
    puts $channel [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %7.1f" {*}$row]
  }
}

# ---------------------------------------------------------------- divider delay
# The tree builder sees no register behind the divider's gate when it
# balances, and it put a chain of about 17 delay buffers (some 500 ps at
# SS) ahead of the gate, so that the AXI4-Lite registers were clocked far
# after the core registers that they exchange data with. The chain is
# removed and timing repair fixes what hold that leaves.
proc remove_divider_delay {} {
  set block [ord::get_db_block]
  set pin [[$block findInst u_divider.u_clock_gate.u_icg] findITerm CLK]
  set removed 0
  while 1 {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match delaybuf_* [$buffer getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set input [$buffer findITerm A]
    set upstream [$input getNet]
    $pin disconnect
    $input disconnect
    $pin connect $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }
  puts "clock: $removed delay buffers removed ahead of the divider's gate"
}
