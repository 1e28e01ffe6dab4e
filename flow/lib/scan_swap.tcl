# =============================================================================
# scan_swap.tcl  --  plain flops to scan flops after the floorplan
# =============================================================================

# database: the stage's open block, or SCAN_DB_IN written to SCAN_DB_OUT
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(SCAN_DB_IN)
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- exclusions
# Instance pattern, flops expected, reason. A pattern that matches another
# number of flops stops the script, so a renamed synchronizer can never slip
# into a chain.
set excluded {
  {*u_core_reset_sync?sync_stage*_reg*}  2  "rst_n synchronizer: its first stage samples an asynchronous pin and must not end or join a chain"
  {*u_axil_reset_sync?sync_stage*_reg*}  2  "axil_rst_n synchronizer: its first stage samples an asynchronous pin and must not end or join a chain"
}

set kept {}
foreach {pattern expected reason} $excluded {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] &&
        [string match DFFHQN* [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $expected} {
    error "scan_swap: '$pattern' matches [llength $found] flops, $expected expected"
  }
  foreach name $found {
    puts "scan_swap: kept [format %-48s $name] $reason"
    dict set kept $name $reason
  }
}

# ---------------------------------------------------------------- reset pins
# The flop that samples each reset pin, through buffers at most, must be one
# of the kept ones.
foreach port {rst_n axil_rst_n} {
  set nets [list [[$block findBTerm $port] getNet]]
  set sampled 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[string match DFF* $master]} {
        if {![dict exists $kept [$inst getName]]} {
          error "scan_swap: [$inst getName] samples $port but is not excluded"
        }
        incr sampled
      }
    }
  }
  if {$sampled == 0} {
    error "scan_swap: no kept flop samples $port"
  }
}

# ---------------------------------------------------------------- swap
# SDFH has the same QN as DFFHQN, so the function is kept with SE low. SI is
# tied to the flop's own QN until the chains are stitched, which keeps a
# single high-fanout tie net out of placement and repair.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $kept $name]} continue
  if {[string match SDFH* $master_name] || [string match ICG* $master_name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "scan_swap: $name is a $master_name, which has no scan twin"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: SDFHx${drive}_ASAP7_75t_$vt is not in the loaded LEFs"
  }

  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set status    [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach term {CLK D QN} {
    set net [dict get $nets $term]
    if {$net ne "NULL"} { [$scan_inst findITerm $term] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flops swapped, [dict size $kept] kept"
if {$swapped == 0} {
  error "scan_swap: no DFFHQN flop found"
}

# New instances join the supply nets by the block's own connection rules.
global_connect

# ---------------------------------------------------------------- standalone
if {[info exists ::env(SCAN_DB_OUT)]} {
  write_db $::env(SCAN_DB_OUT)
}
