# =============================================================================
# floorplan.tcl  --  harstad_skd_b macro columns and pin plan
# =============================================================================

# ---------------------------------------------------------------- procedures
# Macro origins on the 0.048-um M4 pitch put every macro pin on a track.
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

# Stacks a column from y upwards with every macro's east face on x_east,
# and returns the column's south edge, north edge and westmost face.
proc place_column {x_east y gap names} {
  set bottom $y
  set west $x_east
  foreach name $names {
    set inst [find_macro $name]
    set x [expr {$x_east - [macro_width $name]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    set halo [expr {round($::macro_halo * $::dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    set top [expr {$y + [macro_height $name]}]
    set west [expr {min($west, $x)}]
    puts [format "floorplan: %-14s R0 at x %7.3f to %7.3f, y %7.3f to %7.3f" $name $x $x_east $y $top]
    set y [on_grid [expr {$top + $gap}] $::macro_grid]
  }
  return [list $bottom $top $west]
}

# ---------------------------------------------------------------- macro columns
# Three columns stand east to west with 12-um channels, pins facing west.
# The run tables join the level buffers in the east column, and the
# selection buffers stand above value page A in the west column, beside the
# logic band. Value pages A and B start at the south core edge, nearest the
# output pins.
set east_names   {u_value_runs0 u_value_runs1 u_level_buf0 u_level_buf1}
set page_b_names {u_value_buf2 u_value_buf3}
set west_names   {u_value_buf0 u_value_buf1 u_select_buf0 u_select_buf1}

# East faces of the three columns
set east_x   $core_ux
set page_b_x [expr {$east_x - [macro_width u_level_buf0] - $channel_width}]
set west_x   [expr {$page_b_x - [macro_width u_value_buf2] - $channel_width}]

# A column's gaps take what the core height leaves, on the macro grid, up
# to the macro gap. The west column's four macros fill the height, and at
# the RTL frozen at 1661893 its gaps were under 1 um. The east column's
# gaps fall below 4 um from the freeze at 1a5daa3, whose smaller cell area
# gives A, and so B, a core 0.27 um lower. The halos of neighbouring macros
# then overlap, which nothing needs, because every pin faces west.
proc column_gap {names} {
  set height 0.0
  foreach name $names {
    set height [expr {$height + [macro_height $name]}]
  }
  set gaps [expr {[llength $names] - 1}]
  set gap [expr {floor(($::core_height - $height) / $gaps / $::macro_grid + 1e-9) * $::macro_grid}]
  if {$gap < $::macro_grid} {
    error [format "a column of %s leaves %.3f um between its macros" [join $names {, }] $gap]
  }
  return [expr {min($gap, $::macro_gap)}]
}
set east_gap [column_gap $east_names]
set west_gap [column_gap $west_names]

set east_rows   [place_column $east_x   $core_ly $east_gap  $east_names]
set page_b_rows [place_column $page_b_x $core_ly $macro_gap $page_b_names]
set west_rows   [place_column $west_x   $core_ly $west_gap  $west_names]

foreach rows [list $east_rows $page_b_rows $west_rows] {
  if {[lindex $rows 1] > $core_uy + 1e-6} {
    error "macro columns do not fit the core height of $core_height um"
  }
}
set band [expr {[lindex $west_rows 2] - $core_lx}]
puts [format "floorplan: east column gap %.3f um, west column gap %.3f um, west logic band %.3f um, %.3f um beside page A" \
  $east_gap $west_gap $band [expr {$west_x - [macro_width u_value_buf0] - $core_lx}]]

# ---------------------------------------------------------------- channels
# A soft blockage covers the west half of each channel where both of its
# columns stand. The east half, beside the macro pins, takes the interface
# registers, and the open ends join the pockets above page B.
proc channel_blockage {x1 x2 rows_west rows_east} {
  set y1 [expr {max([lindex $rows_west 0], [lindex $rows_east 0])}]
  set y2 [expr {min([lindex $rows_west 1], [lindex $rows_east 1])}]
  set x2 [expr {ceil(($x1 + $x2) / 2.0 * $::dbu) / $::dbu}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
    [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]]
  $blockage setSoft
  puts [format "floorplan: channel blockage x %7.3f to %7.3f, y %7.3f to %7.3f" $x1 $x2 $y1 $y2]
}

channel_blockage $west_x [lindex $page_b_rows 2] $west_rows $page_b_rows
channel_blockage $page_b_x [lindex $east_rows 2] $page_b_rows $east_rows

# ---------------------------------------------------------------- pins
# Every pin takes the layer and box that revision A's floorplan gave it.
# B's die starts at A's origin and has A's height, so the west, north and
# south edges coincide.
set reference_pins [odb::dbDatabase_create]
odb::read_db $reference_pins $reference_floorplan
set reference_block [[$reference_pins getChip] getBlock]
set reference_units [$reference_block getDbUnitsPerMicron]
set block [ord::get_db_block]

set copied 0
foreach reference_bterm [$reference_block getBTerms] {
  if {[$reference_bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$reference_bterm getName]
  if {[$block findBTerm $name] eq "NULL"} {
    error "port $name of revision A is not in the netlist"
  }
  set box [lindex [[lindex [$reference_bterm getBPins] 0] getBoxes] 0]
  set width  [expr {double([$box xMax] - [$box xMin]) / $reference_units}]
  set height [expr {double([$box yMax] - [$box yMin]) / $reference_units}]
  set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $reference_units}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $reference_units}]
  place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x $y] \
    -pin_size [list $width $height] -force_to_die_boundary
  incr copied
}

# place_pin snaps to the layer's tracks, so each box is compared with A's.
set moved {}
foreach reference_bterm [$reference_block getBTerms] {
  if {[$reference_bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set was [lindex [[lindex [$reference_bterm getBPins] 0] getBoxes] 0]
  set box [lindex [[lindex [[$block findBTerm [$reference_bterm getName]] getBPins] 0] getBoxes] 0]
  foreach edge {xMin yMin xMax yMax} {
    if {[$box $edge] * $reference_units != [$was $edge] * $dbu} {
      lappend moved [$reference_bterm getName]
      break
    }
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] pins differ from revision A's, first [lindex $moved 0]"
}

set limit [expr {$north_south_span * $die_width}]
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {($y < $core_ly || $y > $core_uy) && $x > $limit} {
    error [format "port %s at x %.3f lies beyond %.0f%% of the north and south edges" \
      [$bterm getName] $x [expr {100.0 * $north_south_span}]]
  }
}
puts [format "floorplan: %d pins at revision A's places, north and south within x %.3f" $copied $limit]

# The signal and clock layers are kept in the database from here on.
set_routing_layers -signal $signal_layers -clock $clock_layers
