# =============================================================================
# plant_fault.tcl  --  one deliberate layout fault for the check scripts
# =============================================================================

# usage: FAULT=name FAULT_DB_IN=good.odb FAULT_DB_OUT=bad.odb openroad -exit scripts/plant_fault.tcl

read_db $::env(FAULT_DB_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set first_macro [lindex $macros 0]

# Fixed macros refuse edits, so they are freed here and fixed again below.
set statuses {}
foreach inst $macros {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
}

# Moves a pin to a new centre on the same layer and size.
proc move_pin {name x y} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set half_x [expr {[$box getDX] / 2}]
  set half_y [expr {[$box getDY] / 2}]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
  $bpin setPlacementStatus PLACED
}

proc pin_centre {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

switch $::env(FAULT) {
  macro_rotated {
    $first_macro setOrient R180
  }
  macro_outside {
    $first_macro setLocation [expr {[$core xMax] - [[$first_macro getMaster] getWidth] / 2}] [[$first_macro getBBox] yMin]
  }
  macro_overlap {
    set second [lindex $macros 1]
    $second setLocation {*}[$first_macro getLocation]
  }
  channel_open {
    foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
  }
  macros_removed {
    foreach inst [lrange $macros 0 2] { odb::dbInst_destroy $inst }
  }
  outline_stretched {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 5 * $dbu}] [$die yMax]]
  }
  pin_east {
    lassign [pin_centre {s_val_tdata[5]}] x y
    move_pin {s_val_tdata[5]} [$die xMax] $y
  }
  pins_swapped {
    set low  [pin_centre {s_lvl_tdata[3]}]
    set high [pin_centre {s_lvl_tdata[4]}]
    move_pin {s_lvl_tdata[3]} {*}$high
    move_pin {s_lvl_tdata[4]} {*}$low
  }
  pin_far_east {
    lassign [pin_centre irq] x y
    move_pin irq [expr {[$die xMin] + 9 * [$die dx] / 10}] $y
  }
  chain_broken {
    set sample ""
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} { set sample $inst; break }
    }
    set si [$sample findITerm SI]
    $si disconnect
    $si connect [[$sample findITerm QN] getNet]
  }
  layer_high {
    $block setMaxRoutingLayer 8
  }
  supply_open {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
  }
  default {
    error "plant_fault: unknown fault $::env(FAULT)"
  }
}

dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} { $inst setPlacementStatus $status }
}

write_db $::env(FAULT_DB_OUT)
