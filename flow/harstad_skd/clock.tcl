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
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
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
