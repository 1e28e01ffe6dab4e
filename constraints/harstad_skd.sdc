# =============================================================================
# harstad_skd.sdc  --  functional clocks and port budgets, scan_en free
# =============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty views.

# ---------------------------------------------------------------- core_clk
create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- axil_clk
# Generated clock on the divider's gate output. The gate passes every second
# core edge, so axil_clk is a pulse train on core edges 1, 2 and 5, and paths
# between the two clocks are timed over one core period.
create_generated_clock -name axil_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_divider.u_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 70 [get_clocks axil_clk]
set_clock_uncertainty -hold  8  [get_clocks axil_clk]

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

# ---------------------------------------------------------------- port references
# Port delays count from the mean register clock arrival once the tree is
# built, so the flow reads this file again after clock tree synthesis with
# ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axil_reference [at_mean_arrival axil_clk]

# ---------------------------------------------------------------- value and level streams
set stream_inputs [get_ports {s_val_tdata* s_val_tvalid s_val_tlast
                              s_lvl_tdata* s_lvl_tvalid s_lvl_tlast
                              m_out_tready axil_phase}]
set_input_delay {*}$core_reference -max 470 $stream_inputs
set_input_delay {*}$core_reference -min 0   $stream_inputs

# ---------------------------------------------------------------- selection stream
set select_inputs [get_ports {s_sel_tdata* s_sel_tvalid s_sel_tlast}]
set_input_delay {*}$core_reference -max 590 $select_inputs
set_input_delay {*}$core_reference -min 0   $select_inputs

# ---------------------------------------------------------------- output stream and ready
set stream_outputs [get_ports {m_out_tdata* m_out_tuser* m_out_tkeep* m_out_tvalid m_out_tlast
                               s_val_tready s_lvl_tready s_sel_tready}]
set_output_delay {*}$core_reference -max 530 $stream_outputs
set_output_delay {*}$core_reference -min 0   $stream_outputs

# ---------------------------------------------------------------- AXI4-Lite and interrupt
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set_input_delay {*}$axil_reference -max 1060 $axil_inputs
set_input_delay {*}$axil_reference -min 0    $axil_inputs

set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid irq}]
set_output_delay {*}$axil_reference -max 1060 $axil_outputs
set_output_delay {*}$axil_reference -min 0    $axil_outputs

# ---------------------------------------------------------------- scan ports
# In this file scan_en is left free, so the flow times the shift paths on the
# core clock and repairs their hold. The functional budgets apply.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max 470 $scan_inputs
set_input_delay {*}$core_reference -min 0   $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_reference -max 530 $scan_outputs
set_output_delay {*}$core_reference -min 0   $scan_outputs

# ---------------------------------------------------------------- resets
# rst_n and axil_rst_n are asynchronous to clk and are sampled as data by the
# first stage of their synchronizers. The zero input delay only gives the
# pins an arrival, and the bound below is what holds them.
set reset_inputs [get_ports {rst_n axil_rst_n}]
set_input_delay 0 -clock core_clk $reset_inputs

# Bound the pin-to-flop delay of the asynchronous resets to half a core
# period, far below the four-cycle minimum reset length.
set_max_delay -ignore_clock_latency 588 -from $reset_inputs

# Drop the hold check of the asynchronous resets, which have no hold
# relation to clk. The synchronizer absorbs a change near the edge.
set_false_path -hold -from $reset_inputs
