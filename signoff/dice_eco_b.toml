# ----------------------------------------------------------------------------
# dice_eco_b.toml : sign-off configuration of ECO B on level dice
# ----------------------------------------------------------------------------
include = "signoff/dice.limits.toml"
design  = "build/eco_b/src/design.json"
patience = 8

related_clocks = [["core_clk", "ctl_clk"]]

# ============================================================================
# Built files
# ============================================================================
[files]
synth = "build/eco_b/results/1_synth.v"
odb   = "build/eco_b/results/6_final.odb"
gds   = "build/eco_b/results/6_final.gds"

# ============================================================================
# Frozen since the layout of ECO A
# ============================================================================
# The threshold, the flag and its copies through the FIFO and the output
# stage are new flops on existing clock leaves. The flag travels beside the
# FIFO and output words in flops of its own, so no register of ECO A's
# layout is renamed.
[frozen]
start  = "build/eco_a/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopMetal1"]
except = ["u_regs.cfg_threshold*", "u_post.result_data*49*", "u_out.g_entry*stored_flag*",
          "u_out.skid_flag*", "u_out.output_flag*"]
reason = "new flops of the low-amplitude flag and its threshold, on free slots of existing clock leaves"

[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_removed"
max    = 300

[[goal]]
figure = "cells_resized"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 300

# ============================================================================
# Register names of the CORDIC stage array
# ============================================================================
# Synthesis keeps u_cordic.stage as words of several stages, and the number
# of stages to a word differs from one synthesis to the next. The layout
# keeps the names of the base's synthesis (renaming would count each flop as
# removed and added); the ECO netlist is renamed to them (equiv pairs by
# name). Read from this RTL, the array comes out in words of another width,
# so the same names stand for other bits: the RTL check may not pair these
# flops by name. The stage pairs them by their place in the whole array
# (eco/README.rst, section 3), and equiv proves the layout against the ECO's
# synthesis.
[[retimed]]
registers = ["u_cordic.stage*"]
reason = "synthesis groups the CORDIC stage array in words whose width differs between the base's synthesis, whose names the layout keeps, and this RTL; the flops are the same, paired by their place in the array"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its own two-flop synchronizer"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "constant_output"
names  = ["m_axis_res_tdata[50]", "m_axis_res_tdata[51]", "m_axis_res_tdata[52]", "m_axis_res_tdata[53]", "m_axis_res_tdata[54]", "m_axis_res_tdata[55]", "m_axis_res_tdata[56]", "m_axis_res_tdata[57]", "m_axis_res_tdata[58]", "m_axis_res_tdata[59]", "m_axis_res_tdata[60]", "m_axis_res_tdata[61]", "m_axis_res_tdata[62]", "m_axis_res_tdata[63]",
          "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "result word bits 63 to 50 are spare and driven 0; the responses are OKAY (00) or SLVERR (10), so bit 0 is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words on word addresses: the two low address bits are ignored"

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement, after synthesis"

# ============================================================================
# Power feed points
# ============================================================================
# Generated by scripts/power_sources.py from the power grid; do not edit.
# The chip's TopMetal2 straps cross the block's TopMetal1 straps every
# 75.6 um for each net, VSS half a pitch above VDD, and feed the
# block at each crossing.
[power]
sources.VDD = [
  ["TopMetal1", 35.560, 34.02],
  ["TopMetal1", 35.560, 109.62],
  ["TopMetal1", 35.560, 185.22],
  ["TopMetal1", 35.560, 260.82],
  ["TopMetal1", 35.560, 336.42],
  ["TopMetal1", 35.560, 412.02],
  ["TopMetal1", 35.560, 487.62],
  ["TopMetal1", 35.560, 563.22],
  ["TopMetal1", 35.560, 638.82],
  ["TopMetal1", 35.560, 714.42],
  ["TopMetal1", 35.560, 790.02],
  ["TopMetal1", 35.560, 865.62],
  ["TopMetal1", 35.560, 941.22],
  ["TopMetal1", 35.560, 1016.82],
  ["TopMetal1", 35.560, 1092.42],
  ["TopMetal1", 35.560, 1168.02],
  ["TopMetal1", 35.560, 1243.62],
  ["TopMetal1", 35.560, 1319.22],
  ["TopMetal1", 35.560, 1394.82],
  ["TopMetal1", 111.160, 34.02],
  ["TopMetal1", 111.160, 109.62],
  ["TopMetal1", 111.160, 185.22],
  ["TopMetal1", 111.160, 260.82],
  ["TopMetal1", 111.160, 336.42],
  ["TopMetal1", 111.160, 412.02],
  ["TopMetal1", 111.160, 487.62],
  ["TopMetal1", 111.160, 563.22],
  ["TopMetal1", 111.160, 638.82],
  ["TopMetal1", 111.160, 714.42],
  ["TopMetal1", 111.160, 790.02],
  ["TopMetal1", 111.160, 865.62],
  ["TopMetal1", 111.160, 941.22],
  ["TopMetal1", 111.160, 1016.82],
  ["TopMetal1", 111.160, 1092.42],
  ["TopMetal1", 111.160, 1168.02],
  ["TopMetal1", 111.160, 1243.62],
  ["TopMetal1", 111.160, 1319.22],
  ["TopMetal1", 111.160, 1394.82],
  ["TopMetal1", 186.760, 34.02],
  ["TopMetal1", 186.760, 109.62],
  ["TopMetal1", 186.760, 185.22],
  ["TopMetal1", 186.760, 260.82],
  ["TopMetal1", 186.760, 336.42],
  ["TopMetal1", 186.760, 412.02],
  ["TopMetal1", 186.760, 487.62],
  ["TopMetal1", 186.760, 563.22],
  ["TopMetal1", 186.760, 638.82],
  ["TopMetal1", 186.760, 714.42],
  ["TopMetal1", 186.760, 790.02],
  ["TopMetal1", 186.760, 865.62],
  ["TopMetal1", 186.760, 941.22],
  ["TopMetal1", 186.760, 1016.82],
  ["TopMetal1", 186.760, 1092.42],
  ["TopMetal1", 186.760, 1168.02],
  ["TopMetal1", 186.760, 1243.62],
  ["TopMetal1", 186.760, 1319.22],
  ["TopMetal1", 186.760, 1394.82],
  ["TopMetal1", 262.360, 34.02],
  ["TopMetal1", 262.360, 109.62],
  ["TopMetal1", 262.360, 185.22],
  ["TopMetal1", 262.360, 260.82],
  ["TopMetal1", 262.360, 336.42],
  ["TopMetal1", 262.360, 412.02],
  ["TopMetal1", 262.360, 487.62],
  ["TopMetal1", 262.360, 563.22],
  ["TopMetal1", 262.360, 638.82],
  ["TopMetal1", 262.360, 714.42],
  ["TopMetal1", 262.360, 790.02],
  ["TopMetal1", 262.360, 865.62],
  ["TopMetal1", 262.360, 941.22],
  ["TopMetal1", 262.360, 1016.82],
  ["TopMetal1", 262.360, 1092.42],
  ["TopMetal1", 262.360, 1168.02],
  ["TopMetal1", 262.360, 1243.62],
  ["TopMetal1", 262.360, 1319.22],
  ["TopMetal1", 262.360, 1394.82],
  ["TopMetal1", 337.960, 34.02],
  ["TopMetal1", 337.960, 109.62],
  ["TopMetal1", 337.960, 185.22],
  ["TopMetal1", 337.960, 260.82],
  ["TopMetal1", 337.960, 336.42],
  ["TopMetal1", 337.960, 412.02],
  ["TopMetal1", 337.960, 487.62],
  ["TopMetal1", 337.960, 563.22],
  ["TopMetal1", 337.960, 638.82],
  ["TopMetal1", 337.960, 714.42],
  ["TopMetal1", 337.960, 790.02],
  ["TopMetal1", 337.960, 865.62],
  ["TopMetal1", 337.960, 941.22],
  ["TopMetal1", 337.960, 1016.82],
  ["TopMetal1", 337.960, 1092.42],
  ["TopMetal1", 337.960, 1168.02],
  ["TopMetal1", 337.960, 1243.62],
  ["TopMetal1", 337.960, 1319.22],
  ["TopMetal1", 337.960, 1394.82],
  ["TopMetal1", 413.560, 34.02],
  ["TopMetal1", 413.560, 109.62],
  ["TopMetal1", 413.560, 185.22],
  ["TopMetal1", 413.560, 260.82],
  ["TopMetal1", 413.560, 336.42],
  ["TopMetal1", 413.560, 412.02],
  ["TopMetal1", 413.560, 487.62],
  ["TopMetal1", 413.560, 563.22],
  ["TopMetal1", 413.560, 638.82],
  ["TopMetal1", 413.560, 714.42],
  ["TopMetal1", 413.560, 790.02],
  ["TopMetal1", 413.560, 865.62],
  ["TopMetal1", 413.560, 941.22],
  ["TopMetal1", 413.560, 1016.82],
  ["TopMetal1", 413.560, 1092.42],
  ["TopMetal1", 413.560, 1168.02],
  ["TopMetal1", 413.560, 1243.62],
  ["TopMetal1", 413.560, 1319.22],
  ["TopMetal1", 413.560, 1394.82],
  ["TopMetal1", 489.160, 34.02],
  ["TopMetal1", 489.160, 109.62],
  ["TopMetal1", 489.160, 185.22],
  ["TopMetal1", 489.160, 260.82],
  ["TopMetal1", 489.160, 336.42],
  ["TopMetal1", 489.160, 412.02],
  ["TopMetal1", 489.160, 487.62],
  ["TopMetal1", 489.160, 563.22],
  ["TopMetal1", 489.160, 638.82],
  ["TopMetal1", 489.160, 714.42],
  ["TopMetal1", 489.160, 790.02],
  ["TopMetal1", 489.160, 865.62],
  ["TopMetal1", 489.160, 941.22],
  ["TopMetal1", 489.160, 1016.82],
  ["TopMetal1", 489.160, 1092.42],
  ["TopMetal1", 489.160, 1168.02],
  ["TopMetal1", 489.160, 1243.62],
  ["TopMetal1", 489.160, 1319.22],
  ["TopMetal1", 489.160, 1394.82],
  ["TopMetal1", 564.760, 34.02],
  ["TopMetal1", 564.760, 109.62],
  ["TopMetal1", 564.760, 185.22],
  ["TopMetal1", 564.760, 260.82],
  ["TopMetal1", 564.760, 336.42],
  ["TopMetal1", 564.760, 412.02],
  ["TopMetal1", 564.760, 487.62],
  ["TopMetal1", 564.760, 563.22],
  ["TopMetal1", 564.760, 638.82],
  ["TopMetal1", 564.760, 714.42],
  ["TopMetal1", 564.760, 790.02],
  ["TopMetal1", 564.760, 865.62],
  ["TopMetal1", 564.760, 941.22],
  ["TopMetal1", 564.760, 1016.82],
  ["TopMetal1", 564.760, 1092.42],
  ["TopMetal1", 564.760, 1168.02],
  ["TopMetal1", 564.760, 1243.62],
  ["TopMetal1", 564.760, 1319.22],
  ["TopMetal1", 564.760, 1394.82],
  ["TopMetal1", 640.360, 34.02],
  ["TopMetal1", 640.360, 109.62],
  ["TopMetal1", 640.360, 185.22],
  ["TopMetal1", 640.360, 260.82],
  ["TopMetal1", 640.360, 336.42],
  ["TopMetal1", 640.360, 412.02],
  ["TopMetal1", 640.360, 487.62],
  ["TopMetal1", 640.360, 563.22],
  ["TopMetal1", 640.360, 638.82],
  ["TopMetal1", 640.360, 714.42],
  ["TopMetal1", 640.360, 790.02],
  ["TopMetal1", 640.360, 865.62],
  ["TopMetal1", 640.360, 941.22],
  ["TopMetal1", 640.360, 1016.82],
  ["TopMetal1", 640.360, 1092.42],
  ["TopMetal1", 640.360, 1168.02],
  ["TopMetal1", 640.360, 1243.62],
  ["TopMetal1", 640.360, 1319.22],
  ["TopMetal1", 640.360, 1394.82],
  ["TopMetal1", 715.960, 34.02],
  ["TopMetal1", 715.960, 109.62],
  ["TopMetal1", 715.960, 185.22],
  ["TopMetal1", 715.960, 260.82],
  ["TopMetal1", 715.960, 336.42],
  ["TopMetal1", 715.960, 412.02],
  ["TopMetal1", 715.960, 487.62],
  ["TopMetal1", 715.960, 563.22],
  ["TopMetal1", 715.960, 638.82],
  ["TopMetal1", 715.960, 714.42],
  ["TopMetal1", 715.960, 790.02],
  ["TopMetal1", 715.960, 865.62],
  ["TopMetal1", 715.960, 941.22],
  ["TopMetal1", 715.960, 1016.82],
  ["TopMetal1", 715.960, 1092.42],
  ["TopMetal1", 715.960, 1168.02],
  ["TopMetal1", 715.960, 1243.62],
  ["TopMetal1", 715.960, 1319.22],
  ["TopMetal1", 715.960, 1394.82],
  ["TopMetal1", 791.560, 34.02],
  ["TopMetal1", 791.560, 109.62],
  ["TopMetal1", 791.560, 185.22],
  ["TopMetal1", 791.560, 260.82],
  ["TopMetal1", 791.560, 336.42],
  ["TopMetal1", 791.560, 412.02],
  ["TopMetal1", 791.560, 487.62],
  ["TopMetal1", 791.560, 563.22],
  ["TopMetal1", 791.560, 638.82],
  ["TopMetal1", 791.560, 714.42],
  ["TopMetal1", 791.560, 790.02],
  ["TopMetal1", 791.560, 865.62],
  ["TopMetal1", 791.560, 941.22],
  ["TopMetal1", 791.560, 1016.82],
  ["TopMetal1", 791.560, 1092.42],
  ["TopMetal1", 791.560, 1168.02],
  ["TopMetal1", 791.560, 1243.62],
  ["TopMetal1", 791.560, 1319.22],
  ["TopMetal1", 791.560, 1394.82],
  ["TopMetal1", 867.160, 34.02],
  ["TopMetal1", 867.160, 109.62],
  ["TopMetal1", 867.160, 185.22],
  ["TopMetal1", 867.160, 260.82],
  ["TopMetal1", 867.160, 336.42],
  ["TopMetal1", 867.160, 412.02],
  ["TopMetal1", 867.160, 487.62],
  ["TopMetal1", 867.160, 563.22],
  ["TopMetal1", 867.160, 638.82],
  ["TopMetal1", 867.160, 714.42],
  ["TopMetal1", 867.160, 790.02],
  ["TopMetal1", 867.160, 865.62],
  ["TopMetal1", 867.160, 941.22],
  ["TopMetal1", 867.160, 1016.82],
  ["TopMetal1", 867.160, 1092.42],
  ["TopMetal1", 867.160, 1168.02],
  ["TopMetal1", 867.160, 1243.62],
  ["TopMetal1", 867.160, 1319.22],
  ["TopMetal1", 867.160, 1394.82],
  ["TopMetal1", 942.760, 34.02],
  ["TopMetal1", 942.760, 109.62],
  ["TopMetal1", 942.760, 185.22],
  ["TopMetal1", 942.760, 260.82],
  ["TopMetal1", 942.760, 336.42],
  ["TopMetal1", 942.760, 412.02],
  ["TopMetal1", 942.760, 487.62],
  ["TopMetal1", 942.760, 563.22],
  ["TopMetal1", 942.760, 638.82],
  ["TopMetal1", 942.760, 714.42],
  ["TopMetal1", 942.760, 790.02],
  ["TopMetal1", 942.760, 865.62],
  ["TopMetal1", 942.760, 941.22],
  ["TopMetal1", 942.760, 1016.82],
  ["TopMetal1", 942.760, 1092.42],
  ["TopMetal1", 942.760, 1168.02],
  ["TopMetal1", 942.760, 1243.62],
  ["TopMetal1", 942.760, 1319.22],
  ["TopMetal1", 942.760, 1394.82],
  ["TopMetal1", 1018.360, 34.02],
  ["TopMetal1", 1018.360, 109.62],
  ["TopMetal1", 1018.360, 185.22],
  ["TopMetal1", 1018.360, 260.82],
  ["TopMetal1", 1018.360, 336.42],
  ["TopMetal1", 1018.360, 412.02],
  ["TopMetal1", 1018.360, 487.62],
  ["TopMetal1", 1018.360, 563.22],
  ["TopMetal1", 1018.360, 638.82],
  ["TopMetal1", 1018.360, 714.42],
  ["TopMetal1", 1018.360, 790.02],
  ["TopMetal1", 1018.360, 865.62],
  ["TopMetal1", 1018.360, 941.22],
  ["TopMetal1", 1018.360, 1016.82],
  ["TopMetal1", 1018.360, 1092.42],
  ["TopMetal1", 1018.360, 1168.02],
  ["TopMetal1", 1018.360, 1243.62],
  ["TopMetal1", 1018.360, 1319.22],
  ["TopMetal1", 1018.360, 1394.82],
  ["TopMetal1", 1093.960, 34.02],
  ["TopMetal1", 1093.960, 109.62],
  ["TopMetal1", 1093.960, 185.22],
  ["TopMetal1", 1093.960, 260.82],
  ["TopMetal1", 1093.960, 336.42],
  ["TopMetal1", 1093.960, 412.02],
  ["TopMetal1", 1093.960, 487.62],
  ["TopMetal1", 1093.960, 563.22],
  ["TopMetal1", 1093.960, 638.82],
  ["TopMetal1", 1093.960, 714.42],
  ["TopMetal1", 1093.960, 790.02],
  ["TopMetal1", 1093.960, 865.62],
  ["TopMetal1", 1093.960, 941.22],
  ["TopMetal1", 1093.960, 1016.82],
  ["TopMetal1", 1093.960, 1092.42],
  ["TopMetal1", 1093.960, 1168.02],
  ["TopMetal1", 1093.960, 1243.62],
  ["TopMetal1", 1093.960, 1319.22],
  ["TopMetal1", 1093.960, 1394.82],
  ["TopMetal1", 1169.560, 34.02],
  ["TopMetal1", 1169.560, 109.62],
  ["TopMetal1", 1169.560, 185.22],
  ["TopMetal1", 1169.560, 260.82],
  ["TopMetal1", 1169.560, 336.42],
  ["TopMetal1", 1169.560, 412.02],
  ["TopMetal1", 1169.560, 487.62],
  ["TopMetal1", 1169.560, 563.22],
  ["TopMetal1", 1169.560, 638.82],
  ["TopMetal1", 1169.560, 714.42],
  ["TopMetal1", 1169.560, 790.02],
  ["TopMetal1", 1169.560, 865.62],
  ["TopMetal1", 1169.560, 941.22],
  ["TopMetal1", 1169.560, 1016.82],
  ["TopMetal1", 1169.560, 1092.42],
  ["TopMetal1", 1169.560, 1168.02],
  ["TopMetal1", 1169.560, 1243.62],
  ["TopMetal1", 1169.560, 1319.22],
  ["TopMetal1", 1169.560, 1394.82],
  ["TopMetal1", 1245.160, 34.02],
  ["TopMetal1", 1245.160, 109.62],
  ["TopMetal1", 1245.160, 185.22],
  ["TopMetal1", 1245.160, 260.82],
  ["TopMetal1", 1245.160, 336.42],
  ["TopMetal1", 1245.160, 412.02],
  ["TopMetal1", 1245.160, 487.62],
  ["TopMetal1", 1245.160, 563.22],
  ["TopMetal1", 1245.160, 638.82],
  ["TopMetal1", 1245.160, 714.42],
  ["TopMetal1", 1245.160, 790.02],
  ["TopMetal1", 1245.160, 865.62],
  ["TopMetal1", 1245.160, 941.22],
  ["TopMetal1", 1245.160, 1016.82],
  ["TopMetal1", 1245.160, 1092.42],
  ["TopMetal1", 1245.160, 1168.02],
  ["TopMetal1", 1245.160, 1243.62],
  ["TopMetal1", 1245.160, 1319.22],
  ["TopMetal1", 1245.160, 1394.82],
  ["TopMetal1", 1320.760, 34.02],
  ["TopMetal1", 1320.760, 109.62],
  ["TopMetal1", 1320.760, 185.22],
  ["TopMetal1", 1320.760, 260.82],
  ["TopMetal1", 1320.760, 336.42],
  ["TopMetal1", 1320.760, 412.02],
  ["TopMetal1", 1320.760, 487.62],
  ["TopMetal1", 1320.760, 563.22],
  ["TopMetal1", 1320.760, 638.82],
  ["TopMetal1", 1320.760, 714.42],
  ["TopMetal1", 1320.760, 790.02],
  ["TopMetal1", 1320.760, 865.62],
  ["TopMetal1", 1320.760, 941.22],
  ["TopMetal1", 1320.760, 1016.82],
  ["TopMetal1", 1320.760, 1092.42],
  ["TopMetal1", 1320.760, 1168.02],
  ["TopMetal1", 1320.760, 1243.62],
  ["TopMetal1", 1320.760, 1319.22],
  ["TopMetal1", 1320.760, 1394.82],
  ["TopMetal1", 1396.360, 34.02],
  ["TopMetal1", 1396.360, 109.62],
  ["TopMetal1", 1396.360, 185.22],
  ["TopMetal1", 1396.360, 260.82],
  ["TopMetal1", 1396.360, 336.42],
  ["TopMetal1", 1396.360, 412.02],
  ["TopMetal1", 1396.360, 487.62],
  ["TopMetal1", 1396.360, 563.22],
  ["TopMetal1", 1396.360, 638.82],
  ["TopMetal1", 1396.360, 714.42],
  ["TopMetal1", 1396.360, 790.02],
  ["TopMetal1", 1396.360, 865.62],
  ["TopMetal1", 1396.360, 941.22],
  ["TopMetal1", 1396.360, 1016.82],
  ["TopMetal1", 1396.360, 1092.42],
  ["TopMetal1", 1396.360, 1168.02],
  ["TopMetal1", 1396.360, 1243.62],
  ["TopMetal1", 1396.360, 1319.22],
  ["TopMetal1", 1396.360, 1394.82],
  ["TopMetal1", 1471.960, 34.02],
  ["TopMetal1", 1471.960, 109.62],
  ["TopMetal1", 1471.960, 185.22],
  ["TopMetal1", 1471.960, 260.82],
  ["TopMetal1", 1471.960, 336.42],
  ["TopMetal1", 1471.960, 412.02],
  ["TopMetal1", 1471.960, 487.62],
  ["TopMetal1", 1471.960, 563.22],
  ["TopMetal1", 1471.960, 638.82],
  ["TopMetal1", 1471.960, 714.42],
  ["TopMetal1", 1471.960, 790.02],
  ["TopMetal1", 1471.960, 865.62],
  ["TopMetal1", 1471.960, 941.22],
  ["TopMetal1", 1471.960, 1016.82],
  ["TopMetal1", 1471.960, 1092.42],
  ["TopMetal1", 1471.960, 1168.02],
  ["TopMetal1", 1471.960, 1243.62],
  ["TopMetal1", 1471.960, 1319.22],
  ["TopMetal1", 1471.960, 1394.82],
  ["TopMetal1", 1547.560, 34.02],
  ["TopMetal1", 1547.560, 109.62],
  ["TopMetal1", 1547.560, 185.22],
  ["TopMetal1", 1547.560, 260.82],
  ["TopMetal1", 1547.560, 336.42],
  ["TopMetal1", 1547.560, 412.02],
  ["TopMetal1", 1547.560, 487.62],
  ["TopMetal1", 1547.560, 563.22],
  ["TopMetal1", 1547.560, 638.82],
  ["TopMetal1", 1547.560, 714.42],
  ["TopMetal1", 1547.560, 790.02],
  ["TopMetal1", 1547.560, 865.62],
  ["TopMetal1", 1547.560, 941.22],
  ["TopMetal1", 1547.560, 1016.82],
  ["TopMetal1", 1547.560, 1092.42],
  ["TopMetal1", 1547.560, 1168.02],
  ["TopMetal1", 1547.560, 1243.62],
  ["TopMetal1", 1547.560, 1319.22],
  ["TopMetal1", 1547.560, 1394.82],
  ["TopMetal1", 1623.160, 34.02],
  ["TopMetal1", 1623.160, 109.62],
  ["TopMetal1", 1623.160, 185.22],
  ["TopMetal1", 1623.160, 260.82],
  ["TopMetal1", 1623.160, 336.42],
  ["TopMetal1", 1623.160, 412.02],
  ["TopMetal1", 1623.160, 487.62],
  ["TopMetal1", 1623.160, 563.22],
  ["TopMetal1", 1623.160, 638.82],
  ["TopMetal1", 1623.160, 714.42],
  ["TopMetal1", 1623.160, 790.02],
  ["TopMetal1", 1623.160, 865.62],
  ["TopMetal1", 1623.160, 941.22],
  ["TopMetal1", 1623.160, 1016.82],
  ["TopMetal1", 1623.160, 1092.42],
  ["TopMetal1", 1623.160, 1168.02],
  ["TopMetal1", 1623.160, 1243.62],
  ["TopMetal1", 1623.160, 1319.22],
  ["TopMetal1", 1623.160, 1394.82],
  ["TopMetal1", 1698.760, 34.02],
  ["TopMetal1", 1698.760, 109.62],
  ["TopMetal1", 1698.760, 185.22],
  ["TopMetal1", 1698.760, 260.82],
  ["TopMetal1", 1698.760, 336.42],
  ["TopMetal1", 1698.760, 412.02],
  ["TopMetal1", 1698.760, 487.62],
  ["TopMetal1", 1698.760, 563.22],
  ["TopMetal1", 1698.760, 638.82],
  ["TopMetal1", 1698.760, 714.42],
  ["TopMetal1", 1698.760, 790.02],
  ["TopMetal1", 1698.760, 865.62],
  ["TopMetal1", 1698.760, 941.22],
  ["TopMetal1", 1698.760, 1016.82],
  ["TopMetal1", 1698.760, 1092.42],
  ["TopMetal1", 1698.760, 1168.02],
  ["TopMetal1", 1698.760, 1243.62],
  ["TopMetal1", 1698.760, 1319.22],
  ["TopMetal1", 1698.760, 1394.82],
  ["TopMetal1", 1774.360, 34.02],
  ["TopMetal1", 1774.360, 109.62],
  ["TopMetal1", 1774.360, 185.22],
  ["TopMetal1", 1774.360, 260.82],
  ["TopMetal1", 1774.360, 336.42],
  ["TopMetal1", 1774.360, 412.02],
  ["TopMetal1", 1774.360, 487.62],
  ["TopMetal1", 1774.360, 563.22],
  ["TopMetal1", 1774.360, 638.82],
  ["TopMetal1", 1774.360, 714.42],
  ["TopMetal1", 1774.360, 790.02],
  ["TopMetal1", 1774.360, 865.62],
  ["TopMetal1", 1774.360, 941.22],
  ["TopMetal1", 1774.360, 1016.82],
  ["TopMetal1", 1774.360, 1092.42],
  ["TopMetal1", 1774.360, 1168.02],
  ["TopMetal1", 1774.360, 1243.62],
  ["TopMetal1", 1774.360, 1319.22],
  ["TopMetal1", 1774.360, 1394.82],
  ["TopMetal1", 1849.960, 34.02],
  ["TopMetal1", 1849.960, 109.62],
  ["TopMetal1", 1849.960, 185.22],
  ["TopMetal1", 1849.960, 260.82],
  ["TopMetal1", 1849.960, 336.42],
  ["TopMetal1", 1849.960, 412.02],
  ["TopMetal1", 1849.960, 487.62],
  ["TopMetal1", 1849.960, 563.22],
  ["TopMetal1", 1849.960, 638.82],
  ["TopMetal1", 1849.960, 714.42],
  ["TopMetal1", 1849.960, 790.02],
  ["TopMetal1", 1849.960, 865.62],
  ["TopMetal1", 1849.960, 941.22],
  ["TopMetal1", 1849.960, 1016.82],
  ["TopMetal1", 1849.960, 1092.42],
  ["TopMetal1", 1849.960, 1168.02],
  ["TopMetal1", 1849.960, 1243.62],
  ["TopMetal1", 1849.960, 1319.22],
  ["TopMetal1", 1849.960, 1394.82],
  ["TopMetal1", 1925.560, 34.02],
  ["TopMetal1", 1925.560, 109.62],
  ["TopMetal1", 1925.560, 185.22],
  ["TopMetal1", 1925.560, 260.82],
  ["TopMetal1", 1925.560, 336.42],
  ["TopMetal1", 1925.560, 412.02],
  ["TopMetal1", 1925.560, 487.62],
  ["TopMetal1", 1925.560, 563.22],
  ["TopMetal1", 1925.560, 638.82],
  ["TopMetal1", 1925.560, 714.42],
  ["TopMetal1", 1925.560, 790.02],
  ["TopMetal1", 1925.560, 865.62],
  ["TopMetal1", 1925.560, 941.22],
  ["TopMetal1", 1925.560, 1016.82],
  ["TopMetal1", 1925.560, 1092.42],
  ["TopMetal1", 1925.560, 1168.02],
  ["TopMetal1", 1925.560, 1243.62],
  ["TopMetal1", 1925.560, 1319.22],
  ["TopMetal1", 1925.560, 1394.82],
  ["TopMetal1", 2001.160, 34.02],
  ["TopMetal1", 2001.160, 109.62],
  ["TopMetal1", 2001.160, 185.22],
  ["TopMetal1", 2001.160, 260.82],
  ["TopMetal1", 2001.160, 336.42],
  ["TopMetal1", 2001.160, 412.02],
  ["TopMetal1", 2001.160, 487.62],
  ["TopMetal1", 2001.160, 563.22],
  ["TopMetal1", 2001.160, 638.82],
  ["TopMetal1", 2001.160, 714.42],
  ["TopMetal1", 2001.160, 790.02],
  ["TopMetal1", 2001.160, 865.62],
  ["TopMetal1", 2001.160, 941.22],
  ["TopMetal1", 2001.160, 1016.82],
  ["TopMetal1", 2001.160, 1092.42],
  ["TopMetal1", 2001.160, 1168.02],
  ["TopMetal1", 2001.160, 1243.62],
  ["TopMetal1", 2001.160, 1319.22],
  ["TopMetal1", 2001.160, 1394.82],
  ["TopMetal1", 2076.760, 34.02],
  ["TopMetal1", 2076.760, 109.62],
  ["TopMetal1", 2076.760, 185.22],
  ["TopMetal1", 2076.760, 260.82],
  ["TopMetal1", 2076.760, 336.42],
  ["TopMetal1", 2076.760, 412.02],
  ["TopMetal1", 2076.760, 487.62],
  ["TopMetal1", 2076.760, 563.22],
  ["TopMetal1", 2076.760, 638.82],
  ["TopMetal1", 2076.760, 714.42],
  ["TopMetal1", 2076.760, 790.02],
  ["TopMetal1", 2076.760, 865.62],
  ["TopMetal1", 2076.760, 941.22],
  ["TopMetal1", 2076.760, 1016.82],
  ["TopMetal1", 2076.760, 1092.42],
  ["TopMetal1", 2076.760, 1168.02],
  ["TopMetal1", 2076.760, 1243.62],
  ["TopMetal1", 2076.760, 1319.22],
  ["TopMetal1", 2076.760, 1394.82],
  ["TopMetal1", 2152.360, 34.02],
  ["TopMetal1", 2152.360, 109.62],
  ["TopMetal1", 2152.360, 185.22],
  ["TopMetal1", 2152.360, 260.82],
  ["TopMetal1", 2152.360, 336.42],
  ["TopMetal1", 2152.360, 412.02],
  ["TopMetal1", 2152.360, 487.62],
  ["TopMetal1", 2152.360, 563.22],
  ["TopMetal1", 2152.360, 638.82],
  ["TopMetal1", 2152.360, 714.42],
  ["TopMetal1", 2152.360, 790.02],
  ["TopMetal1", 2152.360, 865.62],
  ["TopMetal1", 2152.360, 941.22],
  ["TopMetal1", 2152.360, 1016.82],
  ["TopMetal1", 2152.360, 1092.42],
  ["TopMetal1", 2152.360, 1168.02],
  ["TopMetal1", 2152.360, 1243.62],
  ["TopMetal1", 2152.360, 1319.22],
  ["TopMetal1", 2152.360, 1394.82],
  ["TopMetal1", 2227.960, 34.02],
  ["TopMetal1", 2227.960, 109.62],
  ["TopMetal1", 2227.960, 185.22],
  ["TopMetal1", 2227.960, 260.82],
  ["TopMetal1", 2227.960, 336.42],
  ["TopMetal1", 2227.960, 412.02],
  ["TopMetal1", 2227.960, 487.62],
  ["TopMetal1", 2227.960, 563.22],
  ["TopMetal1", 2227.960, 638.82],
  ["TopMetal1", 2227.960, 714.42],
  ["TopMetal1", 2227.960, 790.02],
  ["TopMetal1", 2227.960, 865.62],
  ["TopMetal1", 2227.960, 941.22],
  ["TopMetal1", 2227.960, 1016.82],
  ["TopMetal1", 2227.960, 1092.42],
  ["TopMetal1", 2227.960, 1168.02],
  ["TopMetal1", 2227.960, 1243.62],
  ["TopMetal1", 2227.960, 1319.22],
  ["TopMetal1", 2227.960, 1394.82],
]
sources.VSS = [
  ["TopMetal1", 23.360, 71.82],
  ["TopMetal1", 23.360, 147.42],
  ["TopMetal1", 23.360, 223.02],
  ["TopMetal1", 23.360, 298.62],
  ["TopMetal1", 23.360, 374.22],
  ["TopMetal1", 23.360, 449.82],
  ["TopMetal1", 23.360, 525.42],
  ["TopMetal1", 23.360, 601.02],
  ["TopMetal1", 23.360, 676.62],
  ["TopMetal1", 23.360, 752.22],
  ["TopMetal1", 23.360, 827.82],
  ["TopMetal1", 23.360, 903.42],
  ["TopMetal1", 23.360, 979.02],
  ["TopMetal1", 23.360, 1054.62],
  ["TopMetal1", 23.360, 1130.22],
  ["TopMetal1", 23.360, 1205.82],
  ["TopMetal1", 23.360, 1281.42],
  ["TopMetal1", 23.360, 1357.02],
  ["TopMetal1", 98.960, 71.82],
  ["TopMetal1", 98.960, 147.42],
  ["TopMetal1", 98.960, 223.02],
  ["TopMetal1", 98.960, 298.62],
  ["TopMetal1", 98.960, 374.22],
  ["TopMetal1", 98.960, 449.82],
  ["TopMetal1", 98.960, 525.42],
  ["TopMetal1", 98.960, 601.02],
  ["TopMetal1", 98.960, 676.62],
  ["TopMetal1", 98.960, 752.22],
  ["TopMetal1", 98.960, 827.82],
  ["TopMetal1", 98.960, 903.42],
  ["TopMetal1", 98.960, 979.02],
  ["TopMetal1", 98.960, 1054.62],
  ["TopMetal1", 98.960, 1130.22],
  ["TopMetal1", 98.960, 1205.82],
  ["TopMetal1", 98.960, 1281.42],
  ["TopMetal1", 98.960, 1357.02],
  ["TopMetal1", 174.560, 71.82],
  ["TopMetal1", 174.560, 147.42],
  ["TopMetal1", 174.560, 223.02],
  ["TopMetal1", 174.560, 298.62],
  ["TopMetal1", 174.560, 374.22],
  ["TopMetal1", 174.560, 449.82],
  ["TopMetal1", 174.560, 525.42],
  ["TopMetal1", 174.560, 601.02],
  ["TopMetal1", 174.560, 676.62],
  ["TopMetal1", 174.560, 752.22],
  ["TopMetal1", 174.560, 827.82],
  ["TopMetal1", 174.560, 903.42],
  ["TopMetal1", 174.560, 979.02],
  ["TopMetal1", 174.560, 1054.62],
  ["TopMetal1", 174.560, 1130.22],
  ["TopMetal1", 174.560, 1205.82],
  ["TopMetal1", 174.560, 1281.42],
  ["TopMetal1", 174.560, 1357.02],
  ["TopMetal1", 250.160, 71.82],
  ["TopMetal1", 250.160, 147.42],
  ["TopMetal1", 250.160, 223.02],
  ["TopMetal1", 250.160, 298.62],
  ["TopMetal1", 250.160, 374.22],
  ["TopMetal1", 250.160, 449.82],
  ["TopMetal1", 250.160, 525.42],
  ["TopMetal1", 250.160, 601.02],
  ["TopMetal1", 250.160, 676.62],
  ["TopMetal1", 250.160, 752.22],
  ["TopMetal1", 250.160, 827.82],
  ["TopMetal1", 250.160, 903.42],
  ["TopMetal1", 250.160, 979.02],
  ["TopMetal1", 250.160, 1054.62],
  ["TopMetal1", 250.160, 1130.22],
  ["TopMetal1", 250.160, 1205.82],
  ["TopMetal1", 250.160, 1281.42],
  ["TopMetal1", 250.160, 1357.02],
  ["TopMetal1", 325.760, 71.82],
  ["TopMetal1", 325.760, 147.42],
  ["TopMetal1", 325.760, 223.02],
  ["TopMetal1", 325.760, 298.62],
  ["TopMetal1", 325.760, 374.22],
  ["TopMetal1", 325.760, 449.82],
  ["TopMetal1", 325.760, 525.42],
  ["TopMetal1", 325.760, 601.02],
  ["TopMetal1", 325.760, 676.62],
  ["TopMetal1", 325.760, 752.22],
  ["TopMetal1", 325.760, 827.82],
  ["TopMetal1", 325.760, 903.42],
  ["TopMetal1", 325.760, 979.02],
  ["TopMetal1", 325.760, 1054.62],
  ["TopMetal1", 325.760, 1130.22],
  ["TopMetal1", 325.760, 1205.82],
  ["TopMetal1", 325.760, 1281.42],
  ["TopMetal1", 325.760, 1357.02],
  ["TopMetal1", 401.360, 71.82],
  ["TopMetal1", 401.360, 147.42],
  ["TopMetal1", 401.360, 223.02],
  ["TopMetal1", 401.360, 298.62],
  ["TopMetal1", 401.360, 374.22],
  ["TopMetal1", 401.360, 449.82],
  ["TopMetal1", 401.360, 525.42],
  ["TopMetal1", 401.360, 601.02],
  ["TopMetal1", 401.360, 676.62],
  ["TopMetal1", 401.360, 752.22],
  ["TopMetal1", 401.360, 827.82],
  ["TopMetal1", 401.360, 903.42],
  ["TopMetal1", 401.360, 979.02],
  ["TopMetal1", 401.360, 1054.62],
  ["TopMetal1", 401.360, 1130.22],
  ["TopMetal1", 401.360, 1205.82],
  ["TopMetal1", 401.360, 1281.42],
  ["TopMetal1", 401.360, 1357.02],
  ["TopMetal1", 476.960, 71.82],
  ["TopMetal1", 476.960, 147.42],
  ["TopMetal1", 476.960, 223.02],
  ["TopMetal1", 476.960, 298.62],
  ["TopMetal1", 476.960, 374.22],
  ["TopMetal1", 476.960, 449.82],
  ["TopMetal1", 476.960, 525.42],
  ["TopMetal1", 476.960, 601.02],
  ["TopMetal1", 476.960, 676.62],
  ["TopMetal1", 476.960, 752.22],
  ["TopMetal1", 476.960, 827.82],
  ["TopMetal1", 476.960, 903.42],
  ["TopMetal1", 476.960, 979.02],
  ["TopMetal1", 476.960, 1054.62],
  ["TopMetal1", 476.960, 1130.22],
  ["TopMetal1", 476.960, 1205.82],
  ["TopMetal1", 476.960, 1281.42],
  ["TopMetal1", 476.960, 1357.02],
  ["TopMetal1", 552.560, 71.82],
  ["TopMetal1", 552.560, 147.42],
  ["TopMetal1", 552.560, 223.02],
  ["TopMetal1", 552.560, 298.62],
  ["TopMetal1", 552.560, 374.22],
  ["TopMetal1", 552.560, 449.82],
  ["TopMetal1", 552.560, 525.42],
  ["TopMetal1", 552.560, 601.02],
  ["TopMetal1", 552.560, 676.62],
  ["TopMetal1", 552.560, 752.22],
  ["TopMetal1", 552.560, 827.82],
  ["TopMetal1", 552.560, 903.42],
  ["TopMetal1", 552.560, 979.02],
  ["TopMetal1", 552.560, 1054.62],
  ["TopMetal1", 552.560, 1130.22],
  ["TopMetal1", 552.560, 1205.82],
  ["TopMetal1", 552.560, 1281.42],
  ["TopMetal1", 552.560, 1357.02],
  ["TopMetal1", 628.160, 71.82],
  ["TopMetal1", 628.160, 147.42],
  ["TopMetal1", 628.160, 223.02],
  ["TopMetal1", 628.160, 298.62],
  ["TopMetal1", 628.160, 374.22],
  ["TopMetal1", 628.160, 449.82],
  ["TopMetal1", 628.160, 525.42],
  ["TopMetal1", 628.160, 601.02],
  ["TopMetal1", 628.160, 676.62],
  ["TopMetal1", 628.160, 752.22],
  ["TopMetal1", 628.160, 827.82],
  ["TopMetal1", 628.160, 903.42],
  ["TopMetal1", 628.160, 979.02],
  ["TopMetal1", 628.160, 1054.62],
  ["TopMetal1", 628.160, 1130.22],
  ["TopMetal1", 628.160, 1205.82],
  ["TopMetal1", 628.160, 1281.42],
  ["TopMetal1", 628.160, 1357.02],
  ["TopMetal1", 703.760, 71.82],
  ["TopMetal1", 703.760, 147.42],
  ["TopMetal1", 703.760, 223.02],
  ["TopMetal1", 703.760, 298.62],
  ["TopMetal1", 703.760, 374.22],
  ["TopMetal1", 703.760, 449.82],
  ["TopMetal1", 703.760, 525.42],
  ["TopMetal1", 703.760, 601.02],
  ["TopMetal1", 703.760, 676.62],
  ["TopMetal1", 703.760, 752.22],
  ["TopMetal1", 703.760, 827.82],
  ["TopMetal1", 703.760, 903.42],
  ["TopMetal1", 703.760, 979.02],
  ["TopMetal1", 703.760, 1054.62],
  ["TopMetal1", 703.760, 1130.22],
  ["TopMetal1", 703.760, 1205.82],
  ["TopMetal1", 703.760, 1281.42],
  ["TopMetal1", 703.760, 1357.02],
  ["TopMetal1", 779.360, 71.82],
  ["TopMetal1", 779.360, 147.42],
  ["TopMetal1", 779.360, 223.02],
  ["TopMetal1", 779.360, 298.62],
  ["TopMetal1", 779.360, 374.22],
  ["TopMetal1", 779.360, 449.82],
  ["TopMetal1", 779.360, 525.42],
  ["TopMetal1", 779.360, 601.02],
  ["TopMetal1", 779.360, 676.62],
  ["TopMetal1", 779.360, 752.22],
  ["TopMetal1", 779.360, 827.82],
  ["TopMetal1", 779.360, 903.42],
  ["TopMetal1", 779.360, 979.02],
  ["TopMetal1", 779.360, 1054.62],
  ["TopMetal1", 779.360, 1130.22],
  ["TopMetal1", 779.360, 1205.82],
  ["TopMetal1", 779.360, 1281.42],
  ["TopMetal1", 779.360, 1357.02],
  ["TopMetal1", 854.960, 71.82],
  ["TopMetal1", 854.960, 147.42],
  ["TopMetal1", 854.960, 223.02],
  ["TopMetal1", 854.960, 298.62],
  ["TopMetal1", 854.960, 374.22],
  ["TopMetal1", 854.960, 449.82],
  ["TopMetal1", 854.960, 525.42],
  ["TopMetal1", 854.960, 601.02],
  ["TopMetal1", 854.960, 676.62],
  ["TopMetal1", 854.960, 752.22],
  ["TopMetal1", 854.960, 827.82],
  ["TopMetal1", 854.960, 903.42],
  ["TopMetal1", 854.960, 979.02],
  ["TopMetal1", 854.960, 1054.62],
  ["TopMetal1", 854.960, 1130.22],
  ["TopMetal1", 854.960, 1205.82],
  ["TopMetal1", 854.960, 1281.42],
  ["TopMetal1", 854.960, 1357.02],
  ["TopMetal1", 930.560, 71.82],
  ["TopMetal1", 930.560, 147.42],
  ["TopMetal1", 930.560, 223.02],
  ["TopMetal1", 930.560, 298.62],
  ["TopMetal1", 930.560, 374.22],
  ["TopMetal1", 930.560, 449.82],
  ["TopMetal1", 930.560, 525.42],
  ["TopMetal1", 930.560, 601.02],
  ["TopMetal1", 930.560, 676.62],
  ["TopMetal1", 930.560, 752.22],
  ["TopMetal1", 930.560, 827.82],
  ["TopMetal1", 930.560, 903.42],
  ["TopMetal1", 930.560, 979.02],
  ["TopMetal1", 930.560, 1054.62],
  ["TopMetal1", 930.560, 1130.22],
  ["TopMetal1", 930.560, 1205.82],
  ["TopMetal1", 930.560, 1281.42],
  ["TopMetal1", 930.560, 1357.02],
  ["TopMetal1", 1006.160, 71.82],
  ["TopMetal1", 1006.160, 147.42],
  ["TopMetal1", 1006.160, 223.02],
  ["TopMetal1", 1006.160, 298.62],
  ["TopMetal1", 1006.160, 374.22],
  ["TopMetal1", 1006.160, 449.82],
  ["TopMetal1", 1006.160, 525.42],
  ["TopMetal1", 1006.160, 601.02],
  ["TopMetal1", 1006.160, 676.62],
  ["TopMetal1", 1006.160, 752.22],
  ["TopMetal1", 1006.160, 827.82],
  ["TopMetal1", 1006.160, 903.42],
  ["TopMetal1", 1006.160, 979.02],
  ["TopMetal1", 1006.160, 1054.62],
  ["TopMetal1", 1006.160, 1130.22],
  ["TopMetal1", 1006.160, 1205.82],
  ["TopMetal1", 1006.160, 1281.42],
  ["TopMetal1", 1006.160, 1357.02],
  ["TopMetal1", 1081.760, 71.82],
  ["TopMetal1", 1081.760, 147.42],
  ["TopMetal1", 1081.760, 223.02],
  ["TopMetal1", 1081.760, 298.62],
  ["TopMetal1", 1081.760, 374.22],
  ["TopMetal1", 1081.760, 449.82],
  ["TopMetal1", 1081.760, 525.42],
  ["TopMetal1", 1081.760, 601.02],
  ["TopMetal1", 1081.760, 676.62],
  ["TopMetal1", 1081.760, 752.22],
  ["TopMetal1", 1081.760, 827.82],
  ["TopMetal1", 1081.760, 903.42],
  ["TopMetal1", 1081.760, 979.02],
  ["TopMetal1", 1081.760, 1054.62],
  ["TopMetal1", 1081.760, 1130.22],
  ["TopMetal1", 1081.760, 1205.82],
  ["TopMetal1", 1081.760, 1281.42],
  ["TopMetal1", 1081.760, 1357.02],
  ["TopMetal1", 1157.360, 71.82],
  ["TopMetal1", 1157.360, 147.42],
  ["TopMetal1", 1157.360, 223.02],
  ["TopMetal1", 1157.360, 298.62],
  ["TopMetal1", 1157.360, 374.22],
  ["TopMetal1", 1157.360, 449.82],
  ["TopMetal1", 1157.360, 525.42],
  ["TopMetal1", 1157.360, 601.02],
  ["TopMetal1", 1157.360, 676.62],
  ["TopMetal1", 1157.360, 752.22],
  ["TopMetal1", 1157.360, 827.82],
  ["TopMetal1", 1157.360, 903.42],
  ["TopMetal1", 1157.360, 979.02],
  ["TopMetal1", 1157.360, 1054.62],
  ["TopMetal1", 1157.360, 1130.22],
  ["TopMetal1", 1157.360, 1205.82],
  ["TopMetal1", 1157.360, 1281.42],
  ["TopMetal1", 1157.360, 1357.02],
  ["TopMetal1", 1232.960, 71.82],
  ["TopMetal1", 1232.960, 147.42],
  ["TopMetal1", 1232.960, 223.02],
  ["TopMetal1", 1232.960, 298.62],
  ["TopMetal1", 1232.960, 374.22],
  ["TopMetal1", 1232.960, 449.82],
  ["TopMetal1", 1232.960, 525.42],
  ["TopMetal1", 1232.960, 601.02],
  ["TopMetal1", 1232.960, 676.62],
  ["TopMetal1", 1232.960, 752.22],
  ["TopMetal1", 1232.960, 827.82],
  ["TopMetal1", 1232.960, 903.42],
  ["TopMetal1", 1232.960, 979.02],
  ["TopMetal1", 1232.960, 1054.62],
  ["TopMetal1", 1232.960, 1130.22],
  ["TopMetal1", 1232.960, 1205.82],
  ["TopMetal1", 1232.960, 1281.42],
  ["TopMetal1", 1232.960, 1357.02],
  ["TopMetal1", 1308.560, 71.82],
  ["TopMetal1", 1308.560, 147.42],
  ["TopMetal1", 1308.560, 223.02],
  ["TopMetal1", 1308.560, 298.62],
  ["TopMetal1", 1308.560, 374.22],
  ["TopMetal1", 1308.560, 449.82],
  ["TopMetal1", 1308.560, 525.42],
  ["TopMetal1", 1308.560, 601.02],
  ["TopMetal1", 1308.560, 676.62],
  ["TopMetal1", 1308.560, 752.22],
  ["TopMetal1", 1308.560, 827.82],
  ["TopMetal1", 1308.560, 903.42],
  ["TopMetal1", 1308.560, 979.02],
  ["TopMetal1", 1308.560, 1054.62],
  ["TopMetal1", 1308.560, 1130.22],
  ["TopMetal1", 1308.560, 1205.82],
  ["TopMetal1", 1308.560, 1281.42],
  ["TopMetal1", 1308.560, 1357.02],
  ["TopMetal1", 1384.160, 71.82],
  ["TopMetal1", 1384.160, 147.42],
  ["TopMetal1", 1384.160, 223.02],
  ["TopMetal1", 1384.160, 298.62],
  ["TopMetal1", 1384.160, 374.22],
  ["TopMetal1", 1384.160, 449.82],
  ["TopMetal1", 1384.160, 525.42],
  ["TopMetal1", 1384.160, 601.02],
  ["TopMetal1", 1384.160, 676.62],
  ["TopMetal1", 1384.160, 752.22],
  ["TopMetal1", 1384.160, 827.82],
  ["TopMetal1", 1384.160, 903.42],
  ["TopMetal1", 1384.160, 979.02],
  ["TopMetal1", 1384.160, 1054.62],
  ["TopMetal1", 1384.160, 1130.22],
  ["TopMetal1", 1384.160, 1205.82],
  ["TopMetal1", 1384.160, 1281.42],
  ["TopMetal1", 1384.160, 1357.02],
  ["TopMetal1", 1459.760, 71.82],
  ["TopMetal1", 1459.760, 147.42],
  ["TopMetal1", 1459.760, 223.02],
  ["TopMetal1", 1459.760, 298.62],
  ["TopMetal1", 1459.760, 374.22],
  ["TopMetal1", 1459.760, 449.82],
  ["TopMetal1", 1459.760, 525.42],
  ["TopMetal1", 1459.760, 601.02],
  ["TopMetal1", 1459.760, 676.62],
  ["TopMetal1", 1459.760, 752.22],
  ["TopMetal1", 1459.760, 827.82],
  ["TopMetal1", 1459.760, 903.42],
  ["TopMetal1", 1459.760, 979.02],
  ["TopMetal1", 1459.760, 1054.62],
  ["TopMetal1", 1459.760, 1130.22],
  ["TopMetal1", 1459.760, 1205.82],
  ["TopMetal1", 1459.760, 1281.42],
  ["TopMetal1", 1459.760, 1357.02],
  ["TopMetal1", 1535.360, 71.82],
  ["TopMetal1", 1535.360, 147.42],
  ["TopMetal1", 1535.360, 223.02],
  ["TopMetal1", 1535.360, 298.62],
  ["TopMetal1", 1535.360, 374.22],
  ["TopMetal1", 1535.360, 449.82],
  ["TopMetal1", 1535.360, 525.42],
  ["TopMetal1", 1535.360, 601.02],
  ["TopMetal1", 1535.360, 676.62],
  ["TopMetal1", 1535.360, 752.22],
  ["TopMetal1", 1535.360, 827.82],
  ["TopMetal1", 1535.360, 903.42],
  ["TopMetal1", 1535.360, 979.02],
  ["TopMetal1", 1535.360, 1054.62],
  ["TopMetal1", 1535.360, 1130.22],
  ["TopMetal1", 1535.360, 1205.82],
  ["TopMetal1", 1535.360, 1281.42],
  ["TopMetal1", 1535.360, 1357.02],
  ["TopMetal1", 1610.960, 71.82],
  ["TopMetal1", 1610.960, 147.42],
  ["TopMetal1", 1610.960, 223.02],
  ["TopMetal1", 1610.960, 298.62],
  ["TopMetal1", 1610.960, 374.22],
  ["TopMetal1", 1610.960, 449.82],
  ["TopMetal1", 1610.960, 525.42],
  ["TopMetal1", 1610.960, 601.02],
  ["TopMetal1", 1610.960, 676.62],
  ["TopMetal1", 1610.960, 752.22],
  ["TopMetal1", 1610.960, 827.82],
  ["TopMetal1", 1610.960, 903.42],
  ["TopMetal1", 1610.960, 979.02],
  ["TopMetal1", 1610.960, 1054.62],
  ["TopMetal1", 1610.960, 1130.22],
  ["TopMetal1", 1610.960, 1205.82],
  ["TopMetal1", 1610.960, 1281.42],
  ["TopMetal1", 1610.960, 1357.02],
  ["TopMetal1", 1686.560, 71.82],
  ["TopMetal1", 1686.560, 147.42],
  ["TopMetal1", 1686.560, 223.02],
  ["TopMetal1", 1686.560, 298.62],
  ["TopMetal1", 1686.560, 374.22],
  ["TopMetal1", 1686.560, 449.82],
  ["TopMetal1", 1686.560, 525.42],
  ["TopMetal1", 1686.560, 601.02],
  ["TopMetal1", 1686.560, 676.62],
  ["TopMetal1", 1686.560, 752.22],
  ["TopMetal1", 1686.560, 827.82],
  ["TopMetal1", 1686.560, 903.42],
  ["TopMetal1", 1686.560, 979.02],
  ["TopMetal1", 1686.560, 1054.62],
  ["TopMetal1", 1686.560, 1130.22],
  ["TopMetal1", 1686.560, 1205.82],
  ["TopMetal1", 1686.560, 1281.42],
  ["TopMetal1", 1686.560, 1357.02],
  ["TopMetal1", 1762.160, 71.82],
  ["TopMetal1", 1762.160, 147.42],
  ["TopMetal1", 1762.160, 223.02],
  ["TopMetal1", 1762.160, 298.62],
  ["TopMetal1", 1762.160, 374.22],
  ["TopMetal1", 1762.160, 449.82],
  ["TopMetal1", 1762.160, 525.42],
  ["TopMetal1", 1762.160, 601.02],
  ["TopMetal1", 1762.160, 676.62],
  ["TopMetal1", 1762.160, 752.22],
  ["TopMetal1", 1762.160, 827.82],
  ["TopMetal1", 1762.160, 903.42],
  ["TopMetal1", 1762.160, 979.02],
  ["TopMetal1", 1762.160, 1054.62],
  ["TopMetal1", 1762.160, 1130.22],
  ["TopMetal1", 1762.160, 1205.82],
  ["TopMetal1", 1762.160, 1281.42],
  ["TopMetal1", 1762.160, 1357.02],
  ["TopMetal1", 1837.760, 71.82],
  ["TopMetal1", 1837.760, 147.42],
  ["TopMetal1", 1837.760, 223.02],
  ["TopMetal1", 1837.760, 298.62],
  ["TopMetal1", 1837.760, 374.22],
  ["TopMetal1", 1837.760, 449.82],
  ["TopMetal1", 1837.760, 525.42],
  ["TopMetal1", 1837.760, 601.02],
  ["TopMetal1", 1837.760, 676.62],
  ["TopMetal1", 1837.760, 752.22],
  ["TopMetal1", 1837.760, 827.82],
  ["TopMetal1", 1837.760, 903.42],
  ["TopMetal1", 1837.760, 979.02],
  ["TopMetal1", 1837.760, 1054.62],
  ["TopMetal1", 1837.760, 1130.22],
  ["TopMetal1", 1837.760, 1205.82],
  ["TopMetal1", 1837.760, 1281.42],
  ["TopMetal1", 1837.760, 1357.02],
  ["TopMetal1", 1913.360, 71.82],
  ["TopMetal1", 1913.360, 147.42],
  ["TopMetal1", 1913.360, 223.02],
  ["TopMetal1", 1913.360, 298.62],
  ["TopMetal1", 1913.360, 374.22],
  ["TopMetal1", 1913.360, 449.82],
  ["TopMetal1", 1913.360, 525.42],
  ["TopMetal1", 1913.360, 601.02],
  ["TopMetal1", 1913.360, 676.62],
  ["TopMetal1", 1913.360, 752.22],
  ["TopMetal1", 1913.360, 827.82],
  ["TopMetal1", 1913.360, 903.42],
  ["TopMetal1", 1913.360, 979.02],
  ["TopMetal1", 1913.360, 1054.62],
  ["TopMetal1", 1913.360, 1130.22],
  ["TopMetal1", 1913.360, 1205.82],
  ["TopMetal1", 1913.360, 1281.42],
  ["TopMetal1", 1913.360, 1357.02],
  ["TopMetal1", 1988.960, 71.82],
  ["TopMetal1", 1988.960, 147.42],
  ["TopMetal1", 1988.960, 223.02],
  ["TopMetal1", 1988.960, 298.62],
  ["TopMetal1", 1988.960, 374.22],
  ["TopMetal1", 1988.960, 449.82],
  ["TopMetal1", 1988.960, 525.42],
  ["TopMetal1", 1988.960, 601.02],
  ["TopMetal1", 1988.960, 676.62],
  ["TopMetal1", 1988.960, 752.22],
  ["TopMetal1", 1988.960, 827.82],
  ["TopMetal1", 1988.960, 903.42],
  ["TopMetal1", 1988.960, 979.02],
  ["TopMetal1", 1988.960, 1054.62],
  ["TopMetal1", 1988.960, 1130.22],
  ["TopMetal1", 1988.960, 1205.82],
  ["TopMetal1", 1988.960, 1281.42],
  ["TopMetal1", 1988.960, 1357.02],
  ["TopMetal1", 2064.560, 71.82],
  ["TopMetal1", 2064.560, 147.42],
  ["TopMetal1", 2064.560, 223.02],
  ["TopMetal1", 2064.560, 298.62],
  ["TopMetal1", 2064.560, 374.22],
  ["TopMetal1", 2064.560, 449.82],
  ["TopMetal1", 2064.560, 525.42],
  ["TopMetal1", 2064.560, 601.02],
  ["TopMetal1", 2064.560, 676.62],
  ["TopMetal1", 2064.560, 752.22],
  ["TopMetal1", 2064.560, 827.82],
  ["TopMetal1", 2064.560, 903.42],
  ["TopMetal1", 2064.560, 979.02],
  ["TopMetal1", 2064.560, 1054.62],
  ["TopMetal1", 2064.560, 1130.22],
  ["TopMetal1", 2064.560, 1205.82],
  ["TopMetal1", 2064.560, 1281.42],
  ["TopMetal1", 2064.560, 1357.02],
  ["TopMetal1", 2140.160, 71.82],
  ["TopMetal1", 2140.160, 147.42],
  ["TopMetal1", 2140.160, 223.02],
  ["TopMetal1", 2140.160, 298.62],
  ["TopMetal1", 2140.160, 374.22],
  ["TopMetal1", 2140.160, 449.82],
  ["TopMetal1", 2140.160, 525.42],
  ["TopMetal1", 2140.160, 601.02],
  ["TopMetal1", 2140.160, 676.62],
  ["TopMetal1", 2140.160, 752.22],
  ["TopMetal1", 2140.160, 827.82],
  ["TopMetal1", 2140.160, 903.42],
  ["TopMetal1", 2140.160, 979.02],
  ["TopMetal1", 2140.160, 1054.62],
  ["TopMetal1", 2140.160, 1130.22],
  ["TopMetal1", 2140.160, 1205.82],
  ["TopMetal1", 2140.160, 1281.42],
  ["TopMetal1", 2140.160, 1357.02],
  ["TopMetal1", 2215.760, 71.82],
  ["TopMetal1", 2215.760, 147.42],
  ["TopMetal1", 2215.760, 223.02],
  ["TopMetal1", 2215.760, 298.62],
  ["TopMetal1", 2215.760, 374.22],
  ["TopMetal1", 2215.760, 449.82],
  ["TopMetal1", 2215.760, 525.42],
  ["TopMetal1", 2215.760, 601.02],
  ["TopMetal1", 2215.760, 676.62],
  ["TopMetal1", 2215.760, 752.22],
  ["TopMetal1", 2215.760, 827.82],
  ["TopMetal1", 2215.760, 903.42],
  ["TopMetal1", 2215.760, 979.02],
  ["TopMetal1", 2215.760, 1054.62],
  ["TopMetal1", 2215.760, 1130.22],
  ["TopMetal1", 2215.760, 1205.82],
  ["TopMetal1", 2215.760, 1281.42],
  ["TopMetal1", 2215.760, 1357.02],
]
