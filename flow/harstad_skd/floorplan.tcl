# =============================================================================
# floorplan.tcl  --  harstad_skd macro columns and pin plan
# =============================================================================

# ---------------------------------------------------------------- procedures
# Macro origins on the 0.048-um M4 pitch put every macro pin on a track.
# Stacked macros stand 4 um apart, within their 2-um halos, so no row
# sliver is left between them without a strap.
set macro_grid 0.048

proc find_macro {name} {
  set block [ord::get_db_block]
  foreach separator {. /} {
    set inst [$block findInst "${name}${separator}u_macro"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "macro instance $name/u_macro not found"
}

proc macro_width {name} {
  set master [[find_macro $name] getMaster]
  return [expr {double([$master getWidth]) / $::dbu}]
}

proc macro_height {name} {
  set master [[find_macro $name] getMaster]
  return [expr {double([$master getHeight]) / $::dbu}]
}

proc on_grid {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Stacks a column from y upwards and returns its south and north edges.
proc place_column {x y names} {
  set bottom $y
  foreach name $names {
    set inst [find_macro $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set halo [expr {round($::macro_halo * $::dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set top [expr {$y + [macro_height $name]}]
    puts [format "floorplan: %-14s R0 at x %7.3f to %7.3f, y %7.3f to %7.3f" \
      $name $x [expr {$x + [macro_width $name]}] $y $top]
    set y [on_grid [expr {$top + 4.0}] $::macro_grid]
  }
  return [list $bottom $top]
}

# ---------------------------------------------------------------- macro columns
# Columns stand east to west with 12-um channels, pins facing west into the
# channel. The level column is flush with the east core edge.
set level_names  {u_level_buf0 u_level_buf1}
set page_b_names {u_value_buf2 u_value_buf3 u_value_runs1}
set page_a_names {u_value_buf0 u_value_buf1 u_value_runs0}
set select_names {u_select_buf0 u_select_buf1}

set level_x  [expr {$core_ux - [macro_width u_level_buf0]}]
set page_b_x [expr {$level_x - $channel_width - [macro_width u_value_buf2]}]
set page_a_x [expr {$page_b_x - $channel_width - [macro_width u_value_buf0]}]
set select_x [expr {$page_a_x - $channel_width - [macro_width u_select_buf0]}]

set level_span  [expr {2 * [macro_height u_level_buf0] + 4.0}]
set select_span [expr {2 * [macro_height u_select_buf0] + 4.0}]

# Value columns start 4 um above the south core edge. The level column is
# centred, and the selection column is centred at 47% of the core height,
# beside the selection pins.
set value_y  [on_grid [expr {$core_ly + 4.0}] $macro_grid]
set level_y  [on_grid [expr {$core_ly + ($core_height - $level_span) / 2.0}] $macro_grid]
set select_y [on_grid [expr {$core_ly + 0.47 * $core_height - $select_span / 2.0}] $macro_grid]

set level_rows  [place_column $level_x  $level_y  $level_names]
set page_b_rows [place_column $page_b_x $value_y  $page_b_names]
set page_a_rows [place_column $page_a_x $value_y  $page_a_names]
set select_rows [place_column $select_x $select_y $select_names]

puts [format "floorplan: west logic band %.3f um" [expr {$select_x - $core_lx}]]
if {[lindex $page_a_rows 1] > $core_uy || [lindex $level_rows 1] > $core_uy} {
  error "macro columns do not fit the core height of $core_height um"
}
if {$select_x - $core_lx < 10.0} {
  error "macro columns leave no west logic band"
}

# ---------------------------------------------------------------- channels
# A soft blockage covers the west half of each channel, which keeps global
# placement out of it and leaves it to repair buffers. The east half, beside
# the macro pins, takes the interface registers.
proc channel_blockage {x1 x2 rows_west rows_east} {
  set y1 [expr {min([lindex $rows_west 0], [lindex $rows_east 0])}]
  set y2 [expr {max([lindex $rows_west 1], [lindex $rows_east 1])}]
  set x2 [expr {ceil(($x1 + $x2) / 2.0 * $::dbu) / $::dbu}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
  puts [format "floorplan: channel blockage x %7.3f to %7.3f, y %7.3f to %7.3f" $x1 $x2 $y1 $y2]
}

channel_blockage [expr {$select_x + [macro_width u_select_buf0]}] $page_a_x $select_rows $page_a_rows
channel_blockage [expr {$page_a_x + [macro_width u_value_buf0]}] $page_b_x $page_a_rows $page_b_rows
channel_blockage [expr {$page_b_x + [macro_width u_value_buf2]}] $level_x $page_b_rows $level_rows

# ---------------------------------------------------------------- pin order
# Bus bits come LSB first, in the order of the buses given, then the
# single-bit ports.
proc ordered_ports {prefix buses scalars} {
  set block [ord::get_db_block]
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${prefix}${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend bits [list $index [$bterm getName]]
      }
    }
    if {[llength $bits] == 0} {
      error "no port matches ${prefix}${bus}"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  foreach scalar $scalars {
    if {[$block findBTerm ${prefix}${scalar}] eq "NULL"} {
      error "port ${prefix}${scalar} not found"
    }
    lappend names ${prefix}${scalar}
  }
  return $names
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# ---------------------------------------------------------------- west pins
# North to south: values, levels, selection, output. Neighbouring pins
# alternate between M4 and M6, which doubles the pitch on each layer.
set west_pins [concat \
  [ordered_ports s_val_ {tdata} {tvalid tready tlast}] \
  [ordered_ports s_lvl_ {tdata} {tvalid tready tlast}] \
  [ordered_ports s_sel_ {tdata} {tvalid tready tlast}] \
  [ordered_ports m_out_ {tdata tuser tkeep} {tvalid tready tlast}]]

set west_top    [expr {$die_height - 1.0}]
set west_bottom 1.0
set west_step   [expr {($west_top - $west_bottom) / ([llength $west_pins] - 1)}]
set index 0
foreach name $west_pins {
  set y [expr {$west_top - $index * $west_step}]
  if {$index % 2 == 0} {
    place_pin -pin_name $name -layer M4 -location [list 0.120 [on_track $y 0.012 0.048]] \
      -pin_size {0.240 0.024} -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M6 -location [list 0.120 [on_track $y 0.016 0.064]] \
      -pin_size {0.240 0.032} -force_to_die_boundary
  }
  incr index
}
puts [format "floorplan: west %d pins, %.3f um apart, %.3f um on each layer" \
  [llength $west_pins] $west_step [expr {2.0 * $west_step}]]

# ---------------------------------------------------------------- north and south pins
# Both edges keep their pins within the western 65% of the die width, which
# the narrower revision B keeps within 80% of its own.
proc place_edge {names y} {
  set left  1.0
  set right [expr {$::north_south_span * $::die_width - 1.0}]
  set step  [expr {($right - $left) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$left + $index * $step}] 0.012 0.048]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %d pins at y %.3f, %.3f um apart, x up to %.3f" \
    [llength $names] $y $step $right]
}

set north_pins [concat \
  [ordered_ports s_axil_ {awaddr} {awvalid awready}] \
  [ordered_ports s_axil_ {wdata wstrb} {wvalid wready}] \
  [ordered_ports s_axil_ {bresp} {bvalid bready}] \
  [ordered_ports s_axil_ {araddr} {arvalid arready}] \
  [ordered_ports s_axil_ {rdata rresp} {rvalid rready}] \
  [ordered_ports {} {} {irq clk rst_n axil_rst_n axil_phase}]]
place_edge $north_pins [expr {$die_height - 0.120}]

set south_pins [concat \
  [ordered_ports scan_ {} {en}] \
  [ordered_ports scan_ {in out} {}]]
place_edge $south_pins 0.120
