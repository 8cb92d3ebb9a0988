# ============================================================================
# pdn.tcl
# Power grid of dice
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails rise by via stacks to the TopMetal1 straps, which carry the
# block's supply pins. TopMetal2 is the chip's.
#
# The Metal5 straps run parallel to the rails, so each one lies midway
# between two rails (1.89 um from either) and joins only TopMetal1. Over a
# rail it would stop that rail's via stacks. They stay under 1.4 um wide,
# since the two-cut rule of wider Metal5 also cost the neighbouring rails
# their stacks (PDN-0179).
#
# Each TopMetal1 pair stands 12.2 um apart, so that both nets cross the
# narrow west strip beside the sample buffers.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.20 -pitch 75.60 -offset 1.29 -spacing 2.58
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 8.00 -spacing 10.00

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4. Metal5
# straps cross them at a 25 um pitch, about one Metal5 track in six over a
# macro, and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist
                                          RM_IHPSG13_2P_512x16_c2_bm_bist
                                          RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 25.00 -offset 6.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
