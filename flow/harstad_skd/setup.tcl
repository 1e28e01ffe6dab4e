# =============================================================================
# setup.tcl  --  harstad_skd block settings by flow stage
# =============================================================================

set design_name     harstad_skd

# ---------------------------------------------------------------- libraries
# Logic maps to RVT and LVT, flops and clock buffers to RVT. SLVT is read
# for timing repair only.
set vt_flops        R
set vt_logic        {R L}
set vt_all          {R L SL}
set macro_cells     {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

# DFFHQx4 has no scan twin, so it is kept out and every flop maps to DFFHQNx*.
# Scan flops are barred in synthesis only, so that repair may size them.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
set slvt_cells      {*_ASAP7_75t_SL}

# The kit bars its narrow cells, the delay cells among them, to ease
# congestion. Hold repair alone may use the RVT delay cells, of which one
# HB4xp67 does the work of about three BUFx2 (run r37).
set hold_cells      {HB*xp67_ASAP7_75t_R}

# ---------------------------------------------------------------- synthesis
# The kit flow's area script, whose mapping is delay-driven, gave both fewer
# cells and faster paths here than its speed script.
set abc_script      area
set tie_high        {TIEHIx1_ASAP7_75t_R H}
set tie_low         {TIELOx1_ASAP7_75t_R L}
set min_buffer      {BUFx2_ASAP7_75t_R A Y}
set abc_driver      BUFx2_ASAP7_75t_R
set abc_load_ff     3.898

# ---------------------------------------------------------------- floorplan
set core_utilization 0.48
set west_north_ratio 1.6
set core_margin      2.16
set macro_halo       2.0
set channel_width    12.0
set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25
set north_south_span 0.65

# ---------------------------------------------------------------- power grid
# The macro straps are dense because each SRAM is fed through its own M4
# bars alone. At 2.4 um the level buffers missed the drop limit (r09).
set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_pitch         10.8
set macro_m5_width   0.12
set macro_m5_pitch   1.2
set mesh_width       1.6
set m8_pitch         21.6
set m9_pitch         21.6
set stack_rows       5

# ---------------------------------------------------------------- routing
# Signals stay within M1 to M7, with M1 left to the cell pins as on the
# kit's own flow. M8 and M9 carry only the supply mesh.
set signal_layers    M2-M7
set clock_layers     M4-M7

# ---------------------------------------------------------------- placement
set place_density    0.60
set max_fanout       24
