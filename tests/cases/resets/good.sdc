# ============================================================================
# good.sdc
# Clocks and mode of the reset check cases
# ============================================================================

create_clock -name core_clk -period 8.333  [get_ports core_clk]
create_clock -name ctl_clk  -period 16.666 [get_ports ctl_clk]

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay  1.0 -clock core_clk [get_ports {start sample skid_in}]
set_output_delay 1.0 -clock core_clk [get_ports dout*]
set_output_delay 1.0 -clock ctl_clk  [get_ports ack_seen]
set_output_delay 1.0 -clock core_clk [get_ports status]
