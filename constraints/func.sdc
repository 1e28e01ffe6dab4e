# =============================================================================
# func.sdc  --  functional mode, scan enable held low
# =============================================================================

# Functional mode: every scan flop takes D and every clock gate follows its
# enable. Read ahead of harstad_skd.sdc.
set_case_analysis 0 [get_ports scan_en]
