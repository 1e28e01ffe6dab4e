# =============================================================================
# check_constraints.tcl  --  placed block against its SDC, macros and supplies
# =============================================================================

# database: CHECK_DB (through global placement)
# constraints: SDC_FILES, as the flow reads them
# views: flow/lib/platform.tcl with BLOCK_DIR/setup.tcl (BLOCK_DIR defaults to flow/harstad_skd)
# usage: CHECK_DB=... SDC_FILES=... openroad -no_init -no_splash -exit scripts/check_constraints.tcl

set failures 0

proc item {name ok detail} {
  global failures
  puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} { incr failures }
}

proc finish {} {
  global failures
  puts [expr {$failures ? "check_constraints: $failures items failed" : "check_constraints: all items passed"}]
  exit [expr {$failures ? 1 : 0}]
}

# First lines of a captured log, on one line.
proc excerpt {text} {
  set lines [lsearch -all -inline -not -exact [split [string trim $text] \n] {}]
  return "[llength $lines] lines, first: [string trim [lindex $lines 0]]"
}

# ---------------------------------------------------------------- views and database
set block_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "flow/harstad_skd"}]
if {[catch {
  source flow/lib/platform.tcl
  source $block_dir/setup.tcl
  foreach lib [concat [cell_libs SS $vt_all] [macro_libs $macro_cells]] {
    read_liberty $lib
  }
} message]} {
  item views 0 $message
  finish
}
item views 1 "SS Liberty of $vt_all and the macros"

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  item database 0 "CHECK_DB is unset or unreadable"
  finish
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  item database 0 $message
  finish
}
set block [ord::get_db_block]
item database 1 $::env(CHECK_DB)

# ---------------------------------------------------------------- constraints
# Every warning while the SDC is read counts, above all an object not found.
if {![info exists ::env(SDC_FILES)] || [string trim $::env(SDC_FILES)] eq ""} {
  item sdc_read 0 "SDC_FILES is empty"
  finish
}
foreach sdc $::env(SDC_FILES) {
  set log ""
  if {![file readable $sdc]} {
    item sdc_read 0 "$sdc is missing"
    continue
  }
  if {[catch {tee -quiet -variable log [list read_sdc $sdc]} message]} {
    item sdc_read 0 "$sdc: $message"
    continue
  }
  set warnings [lsearch -all -inline -regexp [split $log \n] {(?i)warning|error}]
  item sdc_read [expr {![llength $warnings]}] \
    [expr {[llength $warnings] ? "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]" : "$sdc read without warnings"}]
}

# Unclocked registers, unconstrained endpoints, missing port delays, loops.
tee -quiet -variable setup_log { check_setup -verbose }
item check_setup [expr {[string trim $setup_log] eq ""}] \
  [expr {[string trim $setup_log] eq "" ? "clean" : [excerpt $setup_log]}]

# ---------------------------------------------------------------- macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend macro_faults "$name outside the core" }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend macro_faults "$name off the manufacturing grid" }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
item macros_legal [expr {[llength $macros] && ![llength $macro_faults]}] \
  [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 3] {, }] : "[llength $macros] macros fixed, inside the core, on the grid, apart"}]

# ---------------------------------------------------------------- supplies
# Counted as the flow left them: this script runs no global_connect.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
item supply_pins [expr {![llength $open_pins]}] \
  [expr {[llength $open_pins] ? "[llength $open_pins] supply pins unconnected, first [lindex $open_pins 0]" : "every supply pin on a net of its kind"}]

foreach net_name {VDD VSS} {
  set log ""
  if {[$block findNet $net_name] eq "NULL"} {
    item grid_$net_name 0 "no net $net_name"
    continue
  }
  # Cells are not legalized yet, so only the grid's own shapes are traced.
  set failed [catch {tee -quiet -variable log [list check_power_grid -net $net_name -dont_require_terminals -floorplanning]} message]
  set warnings [lsearch -all -inline -regexp [split $log \n] {(?i)warning|error|unconnected}]
  item grid_$net_name [expr {!$failed && ![llength $warnings]}] \
    [expr {$failed ? $message : [llength $warnings] ? "[llength $warnings] warnings, first: [lindex $warnings 0]" : "check_power_grid clean"}]
}

finish
