# =============================================================================
# check_clock_tree.tcl  --  clock insertion, skew and port-register spread
# =============================================================================

# usage: CLOCK_DB=6_final.odb CLOCK_SPEF=6_final.spef CLOCK_MODE=func|shift CLOCK_CORNER=SS|TT|FF
#        CLOCK_TREE_DB=4_1_cts_tree.odb CLOCK_REPAIR_DB=4_cts.odb
#        openroad -exit -no_init -no_splash -threads 4 scripts/check_clock_tree.tcl

set failures 0

proc item {name ok detail} {
  global failures
  puts [format "%-4s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "check_clock_tree: $failures items failed" : "check_clock_tree: all items passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# ---------------------------------------------------------------- limits
# Port registers sit within 5% of their clock's period of the mean register
# arrival, from which the port budgets count. Skew over the register and
# SRAM clock pins of each clock and the hold buffers of the tree repair
# have the clocking section's limits. Insertion delay is reported only.
set spread_share      0.05
set skew_limit        80.0
set hold_buffer_limit 2000
set mode_sdc {
  func  {constraints/func.sdc constraints/harstad_skd.sdc}
  shift {constraints/shift.sdc}
}
set mode_clocks {
  func  {core_clk axil_clk}
  shift {scan_clk}
}

# ---------------------------------------------------------------- inputs
foreach name {CLOCK_DB CLOCK_SPEF CLOCK_MODE CLOCK_CORNER CLOCK_TREE_DB CLOCK_REPAIR_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    item inputs 0 "$name is unset"
    finish
  }
}
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
if {![dict exists $mode_sdc $mode]} {
  item inputs 0 "mode $mode is none of [dict keys $mode_sdc]"
  finish
}
if {$corner ni {SS TT FF}} {
  item inputs 0 "corner $corner is none of SS TT FF"
  finish
}
foreach file [concat $::env(CLOCK_DB) $::env(CLOCK_SPEF) $::env(CLOCK_TREE_DB) $::env(CLOCK_REPAIR_DB) \
                [dict get $mode_sdc $mode]] {
  if {![file readable $file]} {
    item inputs 0 "$file is missing"
    finish
  }
}
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/harstad_skd"}]

# ---------------------------------------------------------------- hold buffers
# Hold repair names its buffers hold1, hold2 and so on, and the routed ECO
# starts that count again, so the final database cannot tell the two
# apart. The tree repair's buffers are the instances of that name in its
# own database that the tree's database does not hold.
proc instance_names {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set names [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $db
  return $names
}

if {[catch {
  set before [instance_names $::env(CLOCK_TREE_DB)]
  set after [instance_names $::env(CLOCK_REPAIR_DB)]
} message]} {
  item hold_buffers 0 "$message"
  finish
}
set hold_masters [dict create]
dict for {name master} $after {
  if {[regexp {^hold\d+$} $name] && ![dict exists $before $name]} {
    dict incr hold_masters $master
  }
}
set hold_buffers [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
item hold_buffers [expr {$hold_buffers <= $hold_buffer_limit}] \
  "$hold_buffers added by the tree repair ([join [lmap {master count} $hold_masters {format "%d %s" $count $master}] {, }]), limit $hold_buffer_limit"

# ---------------------------------------------------------------- views
# One corner a session, so that a generated clock's latency is not mixed
# across corners.
if {[catch {
  source flow/lib/platform.tcl
  source $block_dir/setup.tcl
  read_db $::env(CLOCK_DB)
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner $vt_all] [macro_libs $macro_cells]] {
    read_liberty $lib
  }
  read_spef $::env(CLOCK_SPEF)
  source $block_dir/clock.tcl
} message]} {
  item views 0 $message
  finish
}
item views 1 "$::env(CLOCK_DB), $corner Liberty, $::env(CLOCK_SPEF)"

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
set unmatched 0
foreach sdc [dict get $mode_sdc $mode] {
  if {[catch {tee -variable messages [list read_sdc $sdc]} message]} {
    item constraints 0 "$sdc: $message"
    finish
  }
  incr unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages]
}
if {$unmatched} {
  item constraints 0 "$unmatched constraints of mode $mode name objects that do not exist"
  finish
}
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through an ASAP7 clock gate whose test enable is
# held at 1, so in shift mode the scan clock is traced with scan_en free.
# The gate's delay from CLK to GCLK is the same either way.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
item constraints 1 "mode $mode: [join [dict get $mode_sdc $mode] {, }]"

# ---------------------------------------------------------------- arrivals
# The arrival of a pin is midway between its early and late arrival, which
# takes out the 5% derates.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Register and SRAM clock pins by clock. A pin that two clocks reach has no
# single arrival, and a pin that no clock reaches is left untimed; both fail.
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_pins [$inst getName]/clk 1 }
}

set by_clock {}
set macros_by_clock {}
set unclocked {}
set shared {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  set time [arrival $pin]
  if {![llength $clocks] || $time eq ""} {
    lappend unclocked $name
  } elseif {[llength $clocks] > 1} {
    lappend shared "$name ([join $clocks {, }])"
  } elseif {[dict exists $macro_pins $name]} {
    dict lappend macros_by_clock $clocks $time
    dict set macro_pins $name 0
  } else {
    dict lappend by_clock $clocks $time
  }
}
dict for {name missing} $macro_pins {
  if {$missing} { lappend unclocked $name }
}
set sinks_total [expr {[llength $unclocked] + [llength $shared] +
  [tcl::mathop::+ 0 {*}[lmap {clock times} [concat $by_clock $macros_by_clock] {llength $times}]]}]
item clocked_sinks [expr {![llength $unclocked] && ![llength $shared]}] \
  "$sinks_total register and SRAM clock pins, [llength $unclocked] without a clock[expr {[llength $unclocked] ? " (first [lindex $unclocked 0])" : ""}], [llength $shared] on two clocks[expr {[llength $shared] ? " (first [lindex $shared 0])" : ""}]"

set register_mean {}
set periods {}
set skews {}
puts ""
puts [format "%-9s %-6s %-6s %7s %7s %8s %8s %8s %8s %8s" clock mode corner regs macros min mean max skew reg_skew]
foreach clock_name [dict get $mode_clocks $mode] {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    item insertion_$clock_name 0 "mode $mode defines no clock $clock_name"
    continue
  }
  dict set periods $clock_name [get_property $clock period]
  if {![dict exists $by_clock $clock_name]} {
    item insertion_$clock_name 0 "no register has an arrival of $clock_name"
    continue
  }
  set registers [dict get $by_clock $clock_name]
  set macros [expr {[dict exists $macros_by_clock $clock_name] ? [dict get $macros_by_clock $clock_name] : {}}]
  set sinks [concat $registers $macros]
  set low  [tcl::mathfunc::min {*}$sinks]
  set high [tcl::mathfunc::max {*}$sinks]
  set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
  dict set register_mean $clock_name [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set register_skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  puts [format "%-9s %-6s %-6s %7d %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock_name $mode $corner \
    [llength $registers] [llength $macros] $low $mean $high [expr {$high - $low}] $register_skew]
  dict set skews $clock_name [list [expr {$high - $low}] [llength $sinks]]
}
puts "insertion delay and skew in ps at register and SRAM clock pins"
puts ""
dict for {clock_name entry} $skews {
  lassign $entry skew count
  item skew_$clock_name [expr {$skew <= $skew_limit}] \
    [format "%s %s %s: %.1f ps over %d register and SRAM clock pins, limit %.1f ps" \
      $clock_name $mode $corner $skew $count $skew_limit]
}
puts ""

# ---------------------------------------------------------------- port registers
# In shift mode every port is timed on the scan clock.
puts [format "%-8s %-9s %-6s %5s %9s %9s %8s %8s %8s %7s" \
  interface clock corner regs clock_mean group_mean min max spread limit]
set rows {}
foreach {interface clock_name patterns} $port_interfaces {
  if {$mode eq "shift"} {
    set clock_name scan_clk
  } elseif {$clock_name ni [dict get $mode_clocks $mode]} {
    continue
  }
  if {![dict exists $register_mean $clock_name]} {
    item port_spread_$interface 0 "$clock_name has no measured register arrivals"
    continue
  }
  set reference [dict get $register_mean $clock_name]
  set limit [expr {$spread_share * [dict get $periods $clock_name]}]

  set times {}
  set missing {}
  foreach pin [port_register_clock_pins $patterns] {
    set time [arrival $pin]
    if {$time eq "" || [get_full_name [get_property $pin clocks]] ne $clock_name} {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend times $time
  }
  if {[llength $missing] || ![llength $times]} {
    item port_spread_$interface 0 "[llength $times] port registers on $clock_name, [llength $missing] not[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}]"
    continue
  }
  set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low  [expr {[tcl::mathfunc::min {*}$times] - $reference}]
  set high [expr {[tcl::mathfunc::max {*}$times] - $reference}]
  set worst [expr {max(abs($low), abs($high))}]
  puts [format "%-8s %-9s %-6s %5d %9.1f %9.1f %8.1f %8.1f %8.1f %7.1f" $interface $clock_name $corner \
    [llength $times] $reference $group_mean $low $high [expr {$high - $low}] $limit]
  lappend rows [list $interface $clock_name [llength $times] $low $high $worst $limit]
}
puts "min and max are port-register arrivals less the mean arrival of all registers on the clock"
puts ""

foreach row $rows {
  lassign $row interface clock_name count low high worst limit
  item port_spread_$interface [expr {$worst <= $limit}] \
    [format "%s %s %s: %d registers from %+.1f to %+.1f ps about the mean, limit +-%.1f ps" \
      $clock_name $mode $corner $count $low $high $limit]
}

finish
