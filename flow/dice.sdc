# ============================================================================
# dice.sdc
# Flow constraints: functional mode with the scan controls free
# ============================================================================

source $::env(DICE_ROOT)/constraints/func.sdc

# The flow times scan_mode and scan_en as live inputs, so that the shift paths
# and the reset bypass get their hold and drive repair. Sign-off holds them by
# case analysis in each mode.
unset_case_analysis [get_ports {scan_mode scan_en}]
