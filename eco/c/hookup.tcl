# ============================================================================
# hookup.tcl
# ECO C patch ports on ECO B's layout
# ============================================================================

# An input takes the net now on the named register pin. An output's net
# replaces that net on the pin of every copy of the register, so the mask
# sits between the packing logic and result_data[29:0].
set metal_sources {}
set metal_sinks   {}
for {set bit 0} {$bit < 30} {incr bit} {
  dict set metal_sources "data_in\[$bit\]"  "u_post.result_data\[$bit\]/D"
  dict set metal_sinks   "data_out\[$bit\]" "u_post.result_data\[$bit\]/D"
}

# DEFECT as result_data[45] loads it, 0 for an invalid pixel, whose
# phase and amplitude are 0 already
dict set metal_sources defect "u_post.result_data\[45\]/D"
