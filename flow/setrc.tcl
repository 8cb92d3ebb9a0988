# ============================================================================
# setrc.tcl
# Wire parasitics and derates for every flow stage
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The flow passes the SDC on through write_sdc, which drops derates, so every
# stage sets the 5% on-chip variation of the constraints again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
