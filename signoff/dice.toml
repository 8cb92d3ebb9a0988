# ----------------------------------------------------------------------------
# dice.toml : sign-off configuration of level dice
# ----------------------------------------------------------------------------
include = "signoff/dice.limits.toml"
design  = "design.json"
patience = 4

related_clocks = [["core_clk", "ctl_clk"]]

# ============================================================================
# Built files
# ============================================================================
[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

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

[[crossing]]
scheme = "synchroniser"
from   = ["core_in_reset", "ctl_in_reset"]
reason = "each domain's reset state enters the other domain through a two-flop synchronizer"

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement, after synthesis"
