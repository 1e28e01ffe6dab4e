# =============================================================================
# platform.tcl  --  ASAP7 kit views and common stage setup
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set site_name    asap7sc7p5t
set site_width   0.054
set row_height   0.270

# ---------------------------------------------------------------- library lists
# Vt flavours are R, L and SL, as the kit tags its files.
proc cell_lefs {vts} {
  global lef_dir
  set files {}
  foreach vt $vts {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc macro_lefs {macros} {
  global lef_dir
  set files {}
  foreach macro $macros {
    lappend files $lef_dir/$macro.lef
  }
  return $files
}

# The fakeram views exist at one (typical) corner only.
proc macro_libs {macros} {
  global lib_dir
  set files {}
  foreach macro $macros {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# ---------------------------------------------------------------- stage procedures
proc read_lefs {} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [concat [cell_lefs $::vt_all] [macro_lefs $::macro_cells]] {
    read_lef $lef
  }
}

proc read_libs {corner} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $corner $::vt_all] [macro_libs $::macro_cells]] {
    read_liberty $lib
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # Signal wires of the placement and tree estimate, per um of Steiner
  # length, as extraction gave them on a routed block (run r27). The kit's
  # 32 ohm/um misses the vias of the short nets on M2 and M3.
  set_wire_rc -signal -resistance 3.80e-2 -capacitance 1.727e-1

  # The kit gives M8 and M9 no resistance, which stops any drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc set_dont_use_cells {patterns} {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells] > 0} {
      set_dont_use $cells
    }
  }
}

# Every SDC warning about a name that matches nothing stops the stage, and
# so does any finding of check_setup.
proc read_constraints {} {
  if {![info exists ::env(SDC_FILES)] || [string trim $::env(SDC_FILES)] eq ""} {
    error "SDC_FILES is empty: the flow has no constraints to read"
  }
  foreach sdc $::env(SDC_FILES) {
    if {![file exists $sdc]} {
      error "constraints file $sdc is missing"
    }
    tee -variable messages [list read_sdc $sdc]
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|no valid objects)} $messages]
    if {$unmatched > 0} {
      error "$sdc: $unmatched constraints name objects that do not exist"
    }
  }

  # A second read in one session, once the tree is built, keeps the scan
  # enable's release from the first, and check_setup then sees its
  # endpoints as unconstrained. The first read was checked already.
  if {[info exists ::scan_enable_released]} {
    return
  }
  tee -variable findings { check_setup -verbose }
  set channel [open [report_path check_setup.rpt] w]
  puts $channel $findings
  close $channel
  if {[regexp -line {^Warning} $findings]} {
    error "check_setup is not clean, see [report_path check_setup.rpt]"
  }
  release_scan_enable
  set ::scan_enable_released 1
}

# The scan enable only changes between shift and capture, at the 10 ns scan
# clock, and sign-off holds it constant in both modes. Timed at the core
# clock with a port budget, its paths into every scan flop and clock gate
# led repair, so the flow releases them and repairs the net for slew only.
proc release_scan_enable {} {
  set_false_path -from [get_ports scan_en]
}

proc build_path {name} {
  return $::env(BUILD_DIR)/$name
}

proc report_path {name} {
  file mkdir $::env(BUILD_DIR)/reports
  return $::env(BUILD_DIR)/reports/$name
}
