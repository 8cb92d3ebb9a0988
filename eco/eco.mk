# ============================================================================
# eco.mk
# Functional ECO stages on the routed layout
# ============================================================================

# ECO A patches the base layout, ECO B patches ECO A's. Each synthesizes its
# patched copy of the design with the base's settings, then copies the
# changed logic into the start layout and routes it (flow/eco.tcl).
ECO_START_a  := $(RESULTS)/6_final.odb
ECO_SOURCE_a := .
ECO_START_b  := build/eco_a/results/6_final.odb
ECO_SOURCE_b := build/eco_a/src

build/eco_a/eco.hash: $(BUILD)/final.done
build/eco_b/eco.hash: build/eco_a/eco.done

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(CURDIR)/build/eco_$*/orfs NUM_CORES=$(NUM_CORES)
ECO_ORFS_RESULTS = $(CURDIR)/build/eco_$*/orfs/results/ihp-sg13g2/dice/base
ECO_RTL = python3 -c 'import json, sys; print(" ".join("$(CURDIR)/" + f for f in json.load(open(sys.argv[1]))["files"]))'

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# As for the base stages, a stage is redone when the content of its inputs
# changes: the patches and register list, the source design, the scripts
# and the start layout.
ECO_FLOW = flow/eco.tcl flow/eco_patch.tcl flow/eco_hookup.tcl flow/extract.tcl flow/slack.tcl \
           flow/setrc.tcl flow/fastroute.tcl flow/dice.sdc constraints/func.sdc flow/config.mk \
           eco/apply.sh scripts/eco_netlist_names.py flow/split_nets.tcl flow/fill_check.tcl scripts/spef_split_nets.py
ECO_SOURCE_FILES = $(if $(filter .,$(ECO_SOURCE_$*)),$(RTL) design.json, \
                   $(wildcard $(ECO_SOURCE_$*)/rtl/*) $(ECO_SOURCE_$*)/design.json)

build/eco_%/eco.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard eco/$*/*.patch)) eco/$*/registers.tcl $(ECO_SOURCE_FILES) $(ECO_FLOW) \
	  $(ECO_START_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco-$* inputs changed"; fi

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
# Synthesis of the patched copy, the patch in the layout, the netlist with
# its registers named after the layout's (for the equivalence check), then
# the final report, GDS and extraction of the base's final stage.
build/eco_%/eco.done: build/eco_%/eco.hash
	eco/apply.sh $(ECO_SOURCE_$*) build/eco_$*/src eco/$*
	rm -rf build/eco_$*/orfs build/eco_$*/results build/eco_$*/reports
	mkdir -p build/eco_$*/results build/eco_$*/reports
	$(ECO_ORFS) VERILOG_FILES="$$($(ECO_RTL) build/eco_$*/src/design.json)" \
	  do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v build/eco_$*/results/1_synth_raw.v
	$(ECO_ORFS) DICE_ECO=$* DICE_ECO_START=$(CURDIR)/$(ECO_START_$*) \
	  DICE_ECO_NETLIST=$(ECO_ORFS_RESULTS)/1_synth.odb DICE_ECO_REGISTERS=$(CURDIR)/eco/$*/registers.tcl \
	  DICE_ECO_RESULTS=$(CURDIR)/build/eco_$*/results DICE_ECO_REPORTS=$(CURDIR)/build/eco_$*/reports \
	  DICE_ECO_OUT=$(ECO_ORFS_RESULTS)/6_1_fill.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco run
	cp build/eco_$*/orfs/logs/ihp-sg13g2/dice/base/eco.log build/eco_$*/reports/eco.log
	python3 scripts/eco_netlist_names.py build/eco_$*/results/1_synth_raw.v \
	  build/eco_$*/results/register_names.map build/eco_$*/results/1_synth.v
	cp $(dir $(ECO_START_$*))6_final.sdc $(ECO_ORFS_RESULTS)/6_1_fill.sdc
	$(ECO_ORFS) SKIP_REPORT_METRICS=1 do-6_report do-gds
	cp $(addprefix $(ECO_ORFS_RESULTS)/6_final.,odb gds v def) build/eco_$*/results/
	cp $(ECO_ORFS_RESULTS)/6_1_fill.sdc build/eco_$*/results/6_final.sdc
	DICE_EXTRACT_ODB=build/eco_$*/results/6_final.odb DICE_EXTRACT_SPEF=build/eco_$*/results/6_final.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl
	rm -f build/eco_$*/results/eco_*.odb
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: eco-a eco-b eco-c signoff-eco-a signoff-eco-b signoff-eco-c signoff-eco-a-run signoff-eco-b-run \
        signoff-eco-c-run signoff-eco-bc

eco-a: build/eco_a/eco.done
eco-b: build/eco_b/eco.done
eco-c: build/eco_c/eco.done

# Scan chains flushed through the ECO's final netlist, the four-state run on
# its netlist, the feed points against its grid, then every check of the
# sign-off tool and the ECO's size. ECO A and ECO B (third argument 'spares')
# also have their spare clusters checked against their start layout's, so
# that no spare is used, sized or moved: the start layout is dumped first.
# The reach is reported there, not judged, since it belongs to the base's
# plan and the ECOs add cells where the base had none.
define eco_spares
DICE_ODB=$(ECO_START_$(1)) DICE_SPARES_WORK=build/eco_$(1)/spares_start \
  openroad -exit -no_init scripts/check_spares.tcl > build/eco_$(1)/spares_start.log 2>&1; \
if [ -s build/eco_$(1)/spares_start/spares.csv ]; then \
  DICE_ODB=build/eco_$(1)/results/6_final.odb DICE_SPARES_WORK=build/eco_$(1)/spares \
  DICE_SPARES_REFERENCE=build/eco_$(1)/spares_start/spares.csv DICE_SPARES_REACH=reported \
  openroad -exit -no_init scripts/check_spares.tcl || failed="$$failed check-spares"; \
else echo "SPARES no dump of the start layout $(ECO_START_$(1))"; failed="$$failed check-spares"; fi;
endef

define eco_signoff
@failed=""; \
$(if $(filter spares,$(3)),$(call eco_spares,$(1))) \
python3 scripts/scan_shift.py --netlist build/eco_$(1)/results/6_final.v \
  --chains build/eco_$(1)/reports/scan_chains.rpt --work build/eco_$(1)/scan_shift || failed="$$failed scan-shift"; \
XCHECK_OUT=build/eco_$(1)/xcheck scripts/xcheck.sh build/eco_$(1)/results/1_synth.v || failed="$$failed xcheck"; \
scripts/check_resets.sh build/eco_$(1)/results/6_final.v || failed="$$failed check-resets"; \
RESET_RACE_OUT=build/eco_$(1)/reset_race scripts/reset_race.sh build/eco_$(1)/results/6_final.v \
  || failed="$$failed reset-race"; \
python3 scripts/power_sources.py --odb build/eco_$(1)/results/6_final.odb --config signoff/dice_eco_$(1).toml \
  --check || failed="$$failed power-sources"; \
$(call signoff_passes,dice_eco_$(1)); \
python3 scripts/eco_count.py build/signoff/dice_eco_$(1)/report.json $(if $(2),--limit $(2)) || failed="$$failed eco-count"; \
if [ -n "$$failed" ]; then echo "make signoff-eco-$(1): failed:$$failed"; exit 1; fi
endef

signoff-eco-a: build/eco_a/eco.done
	$(call eco_signoff,a,,spares)

signoff-eco-b: build/eco_b/eco.done
	$(call eco_signoff,b,,spares)

# The checks alone, on an ECO layout already built
signoff-eco-a-run:
	$(call eco_signoff,a,,spares)

signoff-eco-b-run:
	$(call eco_signoff,b,,spares)

# ============================================================================
# ECO C: metal only, on ECO B's layout
# ============================================================================
# The patched copy is synthesised whole for the equivalence check, and the
# mask module alone onto the spare gate types. flow/eco_metal.tcl then puts
# each of its cells on a spare, buffers the select with spares, reconnects
# pins and routes the changed nets, with no cell added, removed or moved.
ECO_C_START   := build/eco_b/results/6_final.odb
ECO_C_ORFS    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                WORK_HOME=$(CURDIR)/build/eco_c/orfs NUM_CORES=$(NUM_CORES)
ECO_C_RESULTS = $(CURDIR)/build/eco_c/orfs/results/ihp-sg13g2/dice/base
ECO_C_FLOW    = flow/eco_metal.tcl flow/spares.tcl flow/extract.tcl flow/setrc.tcl flow/fastroute.tcl \
                flow/dice.sdc constraints/func.sdc flow/config.mk eco/apply.sh scripts/eco_metal_synth.py \
                scripts/eco_netlist_names.py scripts/eco_numbered_map.py scripts/masked_slack.tcl \
                flow/split_nets.tcl flow/fill_check.tcl scripts/spef_split_nets.py
STDCELL_SLOW  = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

build/eco_c/eco.hash: build/eco_b/eco.done FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard eco/c/*.patch)) eco/c/hookup.tcl $(wildcard build/eco_b/src/rtl/*) \
	  build/eco_b/src/design.json build/eco_b/results/register_names.map $(ECO_C_FLOW) $(ECO_C_START) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco-c inputs changed"; fi

build/eco_c/eco.done: build/eco_c/eco.hash
	eco/apply.sh build/eco_b/src build/eco_c/src eco/c
	rm -rf build/eco_c/orfs build/eco_c/results build/eco_c/reports build/eco_c/patch
	mkdir -p build/eco_c/results build/eco_c/reports
	$(ECO_C_ORFS) VERILOG_FILES="$$($(ECO_RTL) build/eco_c/src/design.json)" \
	  do-yosys-canonicalize do-yosys do-1_synth
	cp $(ECO_C_RESULTS)/1_2_yosys.v build/eco_c/results/1_synth_raw.v
	python3 scripts/eco_metal_synth.py --rtl build/eco_c/src/rtl/dice_mask.sv --top dice_mask \
	  --liberty $(STDCELL_SLOW) --spares flow/spares.tcl --work build/eco_c/patch \
	  --out build/eco_c/results/metal_patch.tcl
	$(ECO_C_ORFS) DICE_ECO=c DICE_ECO_START=$(CURDIR)/$(ECO_C_START) \
	  DICE_METAL_PATCH=$(CURDIR)/build/eco_c/results/metal_patch.tcl DICE_ECO_HOOKUP=$(CURDIR)/eco/c/hookup.tcl \
	  DICE_ECO_RESULTS=$(CURDIR)/build/eco_c/results DICE_ECO_REPORTS=$(CURDIR)/build/eco_c/reports \
	  DICE_ECO_OUT=$(ECO_C_RESULTS)/6_1_fill.odb \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_metal.tcl RUN_LOG_NAME_STEM=eco run
	cp build/eco_c/orfs/logs/ihp-sg13g2/dice/base/eco.log build/eco_c/reports/eco.log
	rm -f build/eco_c/results/eco_split_*.odb
	python3 scripts/eco_numbered_map.py --netlist build/eco_c/results/1_synth_raw.v \
	  --layout build/eco_b/results/6_final.v --map build/eco_b/results/register_names.map \
	  --out build/eco_c/results/register_names.map
	cp build/eco_b/reports/scan_chains.rpt build/eco_c/reports/scan_chains.rpt
	python3 scripts/eco_netlist_names.py build/eco_c/results/1_synth_raw.v \
	  build/eco_c/results/register_names.map build/eco_c/results/1_synth.v
	cp build/eco_b/results/6_final.sdc $(ECO_C_RESULTS)/6_1_fill.sdc
	$(ECO_C_ORFS) SKIP_REPORT_METRICS=1 do-6_report do-gds
	cp $(addprefix $(ECO_C_RESULTS)/6_final.,odb gds v def) build/eco_c/results/
	cp $(ECO_C_RESULTS)/6_1_fill.sdc build/eco_c/results/6_final.sdc
	DICE_EXTRACT_ODB=build/eco_c/results/6_final.odb DICE_EXTRACT_SPEF=build/eco_c/results/6_final.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl
	for corner in slow fast; do \
	  DICE_ODB=build/eco_c/results/6_final.odb DICE_SPEF=build/eco_c/results/6_final.spef DICE_CORNER=$$corner \
	    openroad -exit -no_init scripts/masked_slack.tcl > build/eco_c/reports/masked_$$corner.log 2>&1 || exit 1; \
	  grep '^MASKED' build/eco_c/reports/masked_$$corner.log; \
	done
	touch $@

# ECO C changes no cell
signoff-eco-c: build/eco_c/eco.done
	$(call eco_signoff,c,0)

signoff-eco-c-run:
	$(call eco_signoff,c,0)

# ECO B's stage, then its sign-off beside ECO C's stage and sign-off
signoff-eco-bc: build/eco_b/eco.done
	@failed=""; \
	$(MAKE) --no-print-directory signoff-eco-b-run > build/signoff-eco-b.log 2>&1 & eco_b=$$!; \
	$(MAKE) --no-print-directory signoff-eco-c > build/signoff-eco-c.log 2>&1 & eco_c=$$!; \
	wait $$eco_b || failed="$$failed signoff-eco-b"; \
	wait $$eco_c || failed="$$failed signoff-eco-c"; \
	tail -n 3 build/signoff-eco-b.log build/signoff-eco-c.log; \
	if [ -n "$$failed" ]; then echo "make signoff-eco-bc: failed:$$failed"; exit 1; fi
