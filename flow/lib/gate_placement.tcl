# =============================================================================
# gate_placement.tcl  --  clock gates placed among their registers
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

# ---------------------------------------------------------------- branch point
# The registers of a gate within reach of the spot that placement gave it,
# which lies beside its enable logic. A unit whose registers are spread over
# several groups (the level decoder's reach the east macro column) keeps its
# gate at the group nearest its enable, and the tree carries the clock from
# there. With fewer registers than one leaf cluster in reach, every register
# counts.
proc gate_branch_sinks {gate sinks} {
  lassign [inst_center $gate] gate_x gate_y
  set near {}
  foreach inst $sinks {
    lassign [inst_center $inst] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $::clock_gate_reach} {
      lappend near $inst
    }
  }
  if {[llength $near] < $::clock_cluster_size} {
    return $sinks
  }
  return $near
}

# ---------------------------------------------------------------- placement
# Each gate is placed at the centroid of its branch, the deepest gates
# first, so that a gate above others sees them where they will stay. The
# gates are legalized and then set FIRM. The tree builder moves a gate that
# is not fixed to the centre of its registers' bounding box, which in r23
# put the skip engine's gate 81 um from its registers and 83 um from its
# enable logic.
proc place_clock_gates {} {
  set gates [lsort -command {apply {{a b} {expr {[gate_depth $b] - [gate_depth $a]}}}} [clock_gates]]
  set ::clock_gate_places [dict create]
  foreach gate $gates {
    set branch [gate_branch_sinks $gate [gate_sinks $gate]]
    lassign [centroid $branch] x y
    dict set ::clock_gate_places [$gate getName] [list {*}[inst_center $gate] [llength $branch] $x $y]
    set box [$gate getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set half_width [expr {([$box xMax] - [$box xMin]) / 2.0 / $units}]
    set half_height [expr {([$box yMax] - [$box yMin]) / 2.0 / $units}]
    place_inst -name [$gate getName] -location [list [expr {$x - $half_width}] [expr {$y - $half_height}]] \
      -status PLACED
  }

  detailed_placement
  foreach gate $gates {
    $gate setPlacementStatus FIRM
  }
  puts "clock: [llength $gates] clock gates placed at their branches and set FIRM"
}

# ---------------------------------------------------------------- report
# Each gate's place against its registers and its enable driver, in um.
# The origin and the branch are those of place_clock_gates in the same
# session, and otherwise the gate's own place and the branch around it.
proc report_clock_gates {{channel stdout}} {
  puts $channel [format "%-46s %6s %6s %13s %13s %13s %13s %9s %9s %9s" \
    gate sinks branch origin branch_at location centroid to_branch to_all to_enable]
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_gates]] {
    set sinks [gate_sinks $gate]
    lassign [inst_center $gate] x y
    if {[info exists ::clock_gate_places] && [dict exists $::clock_gate_places [$gate getName]]} {
      lassign [dict get $::clock_gate_places [$gate getName]] origin_x origin_y branch_count branch_x branch_y
    } else {
      set branch [gate_branch_sinks $gate $sinks]
      lassign [list $x $y [llength $branch] {*}[centroid $branch]] origin_x origin_y branch_count branch_x branch_y
    }
    lassign [centroid $sinks] all_x all_y
    set enable [[[$gate findITerm ENA] getNet] getFirstOutput]
    set to_enable "-"
    if {$enable ne "NULL"} {
      lassign [inst_center [$enable getInst]] enable_x enable_y
      set to_enable [format %.1f [expr {abs($x - $enable_x) + abs($y - $enable_y)}]]
    }
    puts $channel [format "%-46s %6d %6d %13s %13s %13s %13s %9.1f %9.1f %9s" \
      [$gate getName] [llength $sinks] $branch_count \
      [format "%.1f,%.1f" $origin_x $origin_y] [format "%.1f,%.1f" $branch_x $branch_y] \
      [format "%.1f,%.1f" $x $y] [format "%.1f,%.1f" $all_x $all_y] \
      [expr {abs($x - $branch_x) + abs($y - $branch_y)}] \
      [expr {abs($x - $all_x) + abs($y - $all_y)}] $to_enable]
  }
}
