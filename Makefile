# ============================================================================
# Makefile
# Build targets of dice
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

BUILD   := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/dice/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# each .hash file is rewritten only when the digest of its inputs differs,
# and a stage's .done stamp depends on its .hash file alone.
INPUTS_synth     = design.json $(RTL) constraints/func.sdc flow/dice.sdc flow/setrc.tcl \
                   flow/config.mk
INPUTS_floorplan = $(RESULTS)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                   flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl flow/setrc.tcl \
                   flow/config.mk
INPUTS_place     = $(RESULTS)/2_floorplan.odb flow/capture.tcl flow/scan_chains.tcl flow/report.tcl \
                   flow/connect.tcl \
                   constraints/func.sdc flow/config.mk

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD)/floorplan.hash: $(BUILD)/synth.done
$(BUILD)/place.hash: $(BUILD)/floorplan.done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan place check-floorplan check-place early xcheck model-test bench test clean FORCE

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done

$(BUILD)/synth.done: $(BUILD)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(RESULTS)
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc $(RESULTS)/
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v || cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $(ORFS_WORK)/reports/ihp-sg13g2/dice/base/synth_stat.txt $(RESULTS)/
	touch $@

$(BUILD)/floorplan.done: $(BUILD)/floorplan.hash
	$(ORFS) do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(ORFS_RESULTS)/2_floorplan.sdc $(RESULTS)/
	touch $@

# Placement, then its timing at the slow corner, congestion and a picture.
$(BUILD)/place.done: $(BUILD)/place.hash
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc $(RESULTS)/
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen $(ORFS) DICE_ODB=$(CURDIR)/$(RESULTS)/3_place.odb \
	  DICE_REPORTS=$(CURDIR)/$(REPORTS) DICE_STAGE=place RUN_SCRIPT=$(CURDIR)/flow/report.tcl \
	  RUN_LOG_NAME_STEM=report_place run
	cp $(ORFS_WORK)/logs/ihp-sg13g2/dice/base/report_place.log $(REPORTS)/place.log
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-floorplan: $(BUILD)/place.done
	python3 scripts/check_floorplan.py --synth $(RESULTS)/1_synth.odb --placed $(RESULTS)/3_place.odb \
	  --config flow/config.mk

check-place: $(BUILD)/place.done
	DICE_ODB=$(RESULTS)/3_place.odb openroad -exit -no_init flow/place_check.tcl

early: $(BUILD)/place.done
	signoff run signoff/dice.toml --early $(RESULTS)/3_place.odb

xcheck: $(BUILD)/synth.done
	scripts/xcheck.sh $(RESULTS)/1_synth.v

model-test:
	python3 -m pytest -q model

# Function checks of the sign-off tool on the RTL and testbench
bench:
	signoff run signoff/dice.toml --only lock,design,bench,coverage,mutants

# ----------------------------------------------------------------------------
# Continuous integration: function, then the flow through placement
# ----------------------------------------------------------------------------
test: model-test bench xcheck check-place early check-floorplan

clean:
	rm -rf $(BUILD)
