# ============================================================================
# config.mk
# ORFS settings of dice in IHP SG13G2
# ============================================================================

DICE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DICE_ROOT

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dice
export DESIGN_NICKNAME = dice

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DICE_ROOT)/design.json)
export VERILOG_FILES = $(addprefix $(DICE_ROOT)/,$(RTL_FILES))
export SDC_FILE      = $(DICE_ROOT)/flow/dice.sdc

# ----------------------------------------------------------------------------
# Libraries: slow and fast corners, SRAMs from the kit
# ----------------------------------------------------------------------------
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist \
             RM_IHPSG13_2P_512x16_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS   = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_LIBS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export LOAD_ADDITIONAL_FILES = 0

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline targets read by floorplan.tcl and by the floorplan check.
export DICE_UTILIZATION = 48
export DICE_ASPECT      = 1.6

# Outline fixed at RTL freeze (specification, section 8.1)
export DIE_AREA  = 0 0 2268.00 1417.50
export CORE_AREA = 15.36 15.12 2252.64 1402.38

export PRE_FLOORPLAN_TCL     = $(DICE_ROOT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(DICE_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL         = $(DICE_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL    = $(DICE_ROOT)/flow/scan_replace.tcl
export MAKE_TRACKS           = $(DICE_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL         = $(DICE_ROOT)/flow/fastroute.tcl
export PDN_TCL               = $(DICE_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(DICE_ROOT)/flow/setrc.tcl

# ORFS marks this deprecated but still honours it: the floorplan drops ABC's
# buffers instead of repairing timing with them.
export REMOVE_ABC_BUFFERS = 1

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(DICE_ROOT)/flow/channels.tcl
export POST_GLOBAL_PLACE_TCL  = $(DICE_ROOT)/flow/scan_chains.tcl
export PRE_RESIZE_TCL         = $(DICE_ROOT)/flow/capture.tcl
export POST_DETAIL_PLACE_TCL  = $(DICE_ROOT)/flow/spares_dp.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too. Six sinks a leaf leave room
# for flops added after the netlist is frozen.
export CTS_CLUSTER_SIZE     = 6
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

# The SRAM clock pins leave the net for the tree builder and join register
# leaves after it. Timing is repaired in POST_CTS_TCL, once the constraints
# have been read again with the tree built. The flow unsets SDC_FILE before
# this step, so the constraints travel under a name of their own.
export PRE_CTS_TCL            = $(DICE_ROOT)/flow/clock_macros.tcl
export POST_CTS_TCL           = $(DICE_ROOT)/flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export DICE_SDC               = $(DICE_ROOT)/flow/dice.sdc

# Repair at both corners, with hold margin for the extraction to come. At
# 0.05 ns, rerouting after the last repair left two SRAM data pins 9 ps short
# at the fast corner.
export HOLD_SLACK_MARGIN = 0.12

# Detailed routing lengthened the coefficient capture nets past the global
# route's estimate (352 fF against the limit of 300 fF), so every repair of
# load and slew keeps a fifth in hand.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(DICE_ROOT)/flow/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(DICE_ROOT)/flow/post_grt.tcl

# Plain fill only: the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# Supply drop is judged at sign-off, against the chip's feed points.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
