# =============================================================================
# gate_placement.tcl  --  clock gates placed at their branch roots
# =============================================================================

# ---------------------------------------------------------------- gate queries
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc inst_center {inst} {
  set box [$inst getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Clock pins below a gate's output, through buffers and inverters. A gate
# below it counts as one sink.
proc gate_sinks {gate} {
  set sinks {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

# Gates above a gate, through buffers and inverters.
proc gate_depth {gate} {
  set depth 0
  set input [$gate findITerm CLK]
  while {[$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
    set driver [[[$input getNet] getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr depth
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$driver findITerm A]
    } else {
      break
    }
  }
  return $depth
}

# Bounding box of the sinks' centres, in um: x_min y_min x_max y_max.
proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach inst $sinks {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# An SRAM's own gate, which drives the macro's clock pin alone, and that
# pin, or "" for any other gate.
proc sram_gate_pin {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    return ""
  }
  return [lindex $loads 0]
}

# ---------------------------------------------------------------- placement
# The tree builder roots the tree below a gate at the centre of its sinks'
# bounding box, and moves a gate that is not fixed onto that point once
# placement is done. Each gate is therefore placed at that root before the
# tree, deepest gates first so that a gate above others sees them where
# they stay, then legalized and set FIRM, so that the tree builder neither
# moves nor clones it. A gate placed at the centroid of its registers or
# beside its enable logic drove the distance to the root over a clock wire,
# which made the latest branch later and, through the branch balance, every
# other branch too (run r28). An SRAM's gate goes beside the macro's clock
# pin instead, just outside the halo of its west edge, which keeps the
# gated net a stub. It is sized for the macro's 25 fF clock pin before it
# is placed, because a gate resized once it is FIRM overlapped the macro's
# tap cells, and the ICGx2 of the netlist gave the pin 147 ps of slew at SS.
set sram_gate_gap  $macro_halo
set sram_gate_cell ICGx5_ASAP7_75t_R

proc place_clock_gates {} {
  set gates [lsort -command {apply {{a b} {expr {[gate_depth $b] - [gate_depth $a]}}}} [clock_gates]]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set ::clock_gate_origins [dict create]
  set sram_gates 0
  foreach gate $gates {
    dict set ::clock_gate_origins [$gate getName] [inst_center $gate]
    set box [$gate getBBox]
    set width [expr {double([$box xMax] - [$box xMin]) / $units}]
    set height [expr {double([$box yMax] - [$box yMin]) / $units}]
    set pin [sram_gate_pin $gate]
    if {$pin ne ""} {
      $gate swapMaster [[ord::get_db] findMaster $::sram_gate_cell]
      set box [$gate getBBox]
      set width [expr {double([$box xMax] - [$box xMin]) / $units}]
      set pin_box [$pin getBBox]
      set x [expr {double([$pin_box xMin]) / $units - $::sram_gate_gap - $width}]
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units - $height / 2.0}]
      incr sram_gates
    } else {
      lassign [sink_box [gate_sinks $gate]] x_min y_min x_max y_max
      set x [expr {($x_min + $x_max) / 2.0 - $width / 2.0}]
      set y [expr {($y_min + $y_max) / 2.0 - $height / 2.0}]
    }
    place_inst -name [$gate getName] -location [list $x $y] -status PLACED
  }

  detailed_placement
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }
  puts "clock: [llength $gates] clock gates placed and set FIRM, $sram_gates of them beside their SRAM's clock pin"
}

# ---------------------------------------------------------------- report
# Each gate against its sinks and its enable driver, in um. The origin is
# the gate's place before place_clock_gates in the same session.
proc report_clock_gates {{channel stdout}} {
  puts $channel [format "%-46s %6s %13s %13s %13s %13s %8s %8s %8s" \
    gate sinks sink_box origin location centroid to_root to_mean to_enable]
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates]] {
    set sinks [gate_sinks $gate]
    lassign [sink_box $sinks] x_min y_min x_max y_max
    lassign [inst_center $gate] x y
    lassign [centroid $sinks] mean_x mean_y
    set origin "-"
    if {[info exists ::clock_gate_origins] && [dict exists $::clock_gate_origins [$gate getName]]} {
      set origin [format "%.1f,%.1f" {*}[dict get $::clock_gate_origins [$gate getName]]]
    }
    set to_enable "-"
    set enable [[[$gate findITerm ENA] getNet] getFirstOutput]
    if {$enable ne "NULL"} {
      lassign [inst_center [$enable getInst]] enable_x enable_y
      set to_enable [format %.1f [expr {abs($x - $enable_x) + abs($y - $enable_y)}]]
    }
    puts $channel [format "%-46s %6d %13s %13s %13s %13s %8.1f %8.1f %8s" \
      [$gate getName] [llength $sinks] [format "%.0fx%.0f" [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]] \
      $origin [format "%.1f,%.1f" $x $y] [format "%.1f,%.1f" $mean_x $mean_y] \
      [expr {abs($x - ($x_min + $x_max) / 2.0) + abs($y - ($y_min + $y_max) / 2.0)}] \
      [expr {abs($x - $mean_x) + abs($y - $mean_y)}] $to_enable]
  }
}
