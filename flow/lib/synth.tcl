# =============================================================================
# synth.tcl  --  Yosys synthesis to the ASAP7 cells
# =============================================================================

yosys -import
source flow/lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl

set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)}]

# ---------------------------------------------------------------- libraries
# ABC reads plain Liberty, so the compressed views are unpacked under build/.
set lib_copy_dir [build_path lib]
file mkdir $lib_copy_dir

proc unpacked {files} {
  set result {}
  foreach source $files {
    set target $::lib_copy_dir/[file rootname [file tail $source]]
    if {[file extension $source] ne ".gz"} {
      set target $::lib_copy_dir/[file tail $source]
    }
    if {![file exists $target]} {
      exec gzip -dcf $source > $target.[pid]
      file rename -force $target.[pid] $target
    }
    lappend result $target
  }
  return $result
}

set logic_libs [unpacked [cell_libs SS $vt_logic]]
set flop_libs  [unpacked [lsearch -all -inline [cell_libs SS $vt_flops] *SEQ*]]
set ram_libs   [macro_libs $macro_cells]

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ---------------------------------------------------------------- read design
foreach lib [concat $logic_libs $ram_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# The parser runs on one thread. With its default of one thread per core,
# names were created in a different order on every run, and the later
# passes, which visit cells in that order, gave another netlist each time.
set rtl_files $::env(RTL_FILES)
read_slang -D SYNTHESIS --top $design_name --compat=vcs --ignore-assertions \
  --threads 1 --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_name

# ---------------------------------------------------------------- register names
# Register arrays become flops word by word here, and every flop is named
# after its RTL register before any optimization. Left to synth, read
# registers were merged into memory ports, neighbouring words into one wide
# port, and flops took the name of a wire that later became an alias, which
# left registers that the RTL-to-netlist proof could not pair.
#
# Every splitnets is followed by sort. splitnets adds the new wires in the
# order of the old wires' memory addresses, which shift with the length of
# the checkout path and of the environment, and later passes visit wires in
# that order. sort puts every object back in name order.
yosys proc
memory_collect
memory_map
opt_clean
splitnets
sort
simplemap t:\$dff t:\$adff t:\$dffe t:\$sdff
yosys rename -wire t:\$_*DFF*

# ---------------------------------------------------------------- generic synthesis
# No ABC pass inside synth (-noabc) and no full-adder map: the mapping is
# left to one ABC run at the end, which gives faster logic on ASAP7.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$hierarchical} {
  synth -top $design_name -noabc -extra-map $kogge_stone
} else {
  synth -top $design_name -flatten -noabc -extra-map $kogge_stone
}
chformal -remove
delete t:\$print
opt_clean -purge

# Flops that synthesis made itself are named after their output nets.
splitnets
sort
yosys rename -wire t:*DFF*

# ---------------------------------------------------------------- mapping
dfflibmap -liberty [lindex $flop_libs 0] {*}$dont_use_args
opt
setundef -zero

set constraint_file [build_path abc.[pid].constr]
set channel [open $constraint_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel

set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_${abc_script}.script \
  {*}$liberty_args {*}$dont_use_args -constr $constraint_file

file delete $constraint_file

splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# ---------------------------------------------------------------- reports and netlist
foreach lib [concat $flop_libs $ram_libs] {
  lappend liberty_args -liberty $lib
}
if {$hierarchical} {
  tee -q -o [report_path synth_units_full.txt] stat -top $design_name {*}$liberty_args
  set table [open [report_path synth_units.txt] w]
  puts $table [format "%-60s %8s %12s" module cells area_um2]
  foreach module [lsort [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]] {
    set text [tee -q -s result.string stat {*}$liberty_args $module]
    regexp {(\d+)\s+\S+\s+cells} $text -> cells
    regexp {Chip area for module '[^']+': ([\d.]+)} $text -> area
    puts $table [format "%-60s %8d %12.1f" $module $cells $area]
  }
  close $table
} else {
  # The clock gate wrapper picks its cell in a generate block (g_x2, g_x5),
  # which flattening adds to the name. The cell takes the wrapper's own
  # name again (u_divider.u_clock_gate.u_icg), which the constraints and
  # the clock scripts look for.
  yosys cd $design_name
  foreach cell [split [string trim [tee -q -s result.string select -list *.g_x*.u_icg]] "\n"] {
    set name [lindex [split $cell /] end]
    yosys rename "\\$name" "\\[regsub {\.g_x\d\.} $name .]"
  }
  yosys cd

  tee -o [report_path synth_check.txt] check -assert -mapped
  tee -o [report_path synth_stat.txt] stat {*}$liberty_args
  write_verilog -noattr -noexpr -nohex -nodec [build_path 1_synth.v]
}
