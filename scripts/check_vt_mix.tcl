# =============================================================================
# check_vt_mix.tcl  --  share of SLVT cells in a database
# =============================================================================

# usage: VT_DB=... [VT_SLVT_MAX=25] openroad -exit -no_init -no_splash scripts/check_vt_mix.tcl

proc verdict {ok text} {
  puts "[expr {$ok ? {PASS} : {FAIL}}]  vt_mix  $text"
  exit [expr {$ok ? 0 : 1}]
}

# ---------------------------------------------------------------- inputs
if {![info exists ::env(VT_DB)] || ![file readable $::env(VT_DB)]} {
  verdict 0 "VT_DB is unset or unreadable"
}
set slvt_max 25.0
if {[info exists ::env(VT_SLVT_MAX)]} {
  set slvt_max $::env(VT_SLVT_MAX)
  if {![string is double -strict $slvt_max]} { verdict 0 "VT_SLVT_MAX '$slvt_max' is not a number" }
}
if {[catch {read_db $::env(VT_DB)} message]} {
  verdict 0 "cannot read $::env(VT_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { verdict 0 "$::env(VT_DB) holds no block" }

# ---------------------------------------------------------------- count
# Taps, fill, decaps and macros are left out. The ASAP7 name suffix gives
# the threshold (R, L, SL); any other standard cell fails the check.
array set count {R 0 L 0 SL 0}
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr count($vt)
  } elseif {[lsearch $unknown $name] < 0} {
    lappend unknown $name
  }
}

set total [expr {$count(R) + $count(L) + $count(SL)}]
puts [format "%-6s %8s %8s" vt cells percent]
foreach vt {R L SL} {
  puts [format "%-6s %8d %8.2f" $vt $count($vt) [expr {$total ? 100.0 * $count($vt) / $total : 0.0}]]
}
puts [format "%-6s %8d" total $total]
puts "$left_out taps, fill cells and macros left out"

# ---------------------------------------------------------------- verdict
if {[llength $unknown]} {
  verdict 0 "cells of no known threshold: [lrange $unknown 0 4]"
}
if {$total == 0} { verdict 0 "no standard cells counted" }
set share [expr {100.0 * $count(SL) / $total}]
verdict [expr {$share <= $slvt_max}] [format "SLVT %.2f%% of %d cells, at most %.1f%%" $share $total $slvt_max]
