# =============================================================================
# shift.sdc  --  scan shift mode on a 100 MHz scan clock
# =============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty views.

# ---------------------------------------------------------------- mode
# Shift mode: every scan flop takes SI, and every clock gate, the AXI4-Lite
# divider's included, passes each scan clock edge in silicon. OpenSTA passes
# no edge through an ASAP7 ICG whose SE is held at 1, so in the flow's own
# shift timing the registers behind a gate are unclocked. Sign-off times them.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- scan_clk
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their delays carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------- ports
# Every port but the clock and the resets has 40% of the scan period each way.
# Port delays count from the mean register clock arrival once the tree is
# built, so the flow reads this file again after clock tree synthesis with
# ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

set data_inputs [get_ports -filter "direction == input" {s_* m_out_* axil_phase scan_en scan_in*}]
set_input_delay {*}$scan_reference -max 4000 $data_inputs
set_input_delay {*}$scan_reference -min 0    $data_inputs

set data_outputs [get_ports -filter "direction == output" {s_* m_out_* irq scan_out*}]
set_output_delay {*}$scan_reference -max 4000 $data_outputs
set_output_delay {*}$scan_reference -min 0    $data_outputs

# ---------------------------------------------------------------- resets
# rst_n and axil_rst_n are asynchronous to clk and are sampled as data by the
# first stage of their synchronizers. The zero input delay only gives the
# pins an arrival, and the bound below is what holds them.
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_input_delay 0 -clock scan_clk $reset_inputs

# Bound the pin-to-flop delay of the asynchronous resets to half a core
# period, far below the four-cycle minimum reset length.
set_max_delay -ignore_clock_latency 588 -from $reset_inputs

# Drop the hold check of the asynchronous resets, which have no hold
# relation to clk. The synchronizer absorbs a change near the edge.
set_false_path -hold -from $reset_inputs
