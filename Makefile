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
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/dice/base
ORFS_LOGS    := $(ORFS_WORK)/logs/ihp-sg13g2/dice/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES)

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates:
# each .hash file is rewritten only when the digest of its inputs differs,
# and a stage's .done stamp depends on its .hash file alone.
INPUTS_synth     = $(RTL) constraints/func.sdc flow/dice.sdc flow/setrc.tcl flow/config.mk
INPUTS_floorplan = $(RESULTS)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl \
                   flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl flow/setrc.tcl \
                   flow/config.mk
INPUTS_place     = $(RESULTS)/2_floorplan.odb flow/capture.tcl flow/cordic_place.tcl flow/channels.tcl flow/site_room.tcl \
                   flow/scan_chains.tcl flow/spares.tcl flow/spare_plan.py flow/spares_dp.tcl \
                   flow/report.tcl flow/slack.tcl flow/clock_tree.tcl flow/connect.tcl \
                   constraints/func.sdc flow/config.mk
INPUTS_cts       = $(RESULTS)/3_place.odb flow/clock_macros.tcl flow/capture_split.tcl flow/clock_east.tcl flow/post_cts.tcl flow/site_room.tcl \
                   flow/clock_skew.tcl \
                   flow/clock_branches.tcl \
                   flow/clock_tree.tcl \
                   flow/clock_leaves.tcl flow/clock_groups.tcl flow/slack.tcl flow/report.tcl flow/connect.tcl flow/dice.sdc \
                   flow/spares.tcl flow/spare_plan.py \
                   constraints/func.sdc flow/config.mk
INPUTS_route     = $(RESULTS)/4_cts.odb flow/pre_route.tcl flow/post_grt.tcl flow/route_repair.tcl \
                   flow/spares.tcl flow/spare_plan.py flow/connect.tcl \
                   flow/clock_skew.tcl flow/clock_groups.tcl flow/clock_rebalance.tcl \
                   flow/extract.tcl flow/slack.tcl flow/setrc.tcl flow/config.mk
INPUTS_fix       = $(RESULTS)/5_route.odb flow/route_fix.tcl flow/fill_check.tcl \
                   flow/spares.tcl flow/spare_plan.py flow/connect.tcl flow/split_nets.tcl scripts/spef_split_nets.py \
                   flow/extract.tcl flow/slack.tcl flow/setrc.tcl \
                   constraints/func.sdc flow/config.mk
INPUTS_final     = $(RESULTS)/5_fix.odb flow/extract.tcl flow/report.tcl flow/slack.tcl flow/clock_leaves.tcl \
                   flow/clock_skew.tcl flow/clock_groups.tcl \
                   flow/clock_tree.tcl constraints/func.sdc flow/config.mk

# Of design.json only the keys that synthesis reads count, so that a change
# of the bench's runs does not start the flow again.
DIGEST_synth = python3 -c 'import json; d = json.load(open("design.json")); \
               print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "defines", "params")}, sort_keys=True))' \
               | sha256sum | sed 's/-$$/design.json (synthesis keys)/'

$(BUILD)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) && $(or $(DIGEST_$*),true); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(BUILD)/floorplan.hash: $(BUILD)/synth.done
$(BUILD)/place.hash: $(BUILD)/floorplan.done
$(BUILD)/cts.hash: $(BUILD)/place.done
$(BUILD)/route.hash: $(BUILD)/cts.done
$(BUILD)/fix.hash: $(BUILD)/route.done
$(BUILD)/final.hash: $(BUILD)/fix.done

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan place cts route fix final check-floorplan check-place check-eco-room early xcheck \
        cordic-equiv unit-map check-spares check-spares-bad check-spares-final report-spares-added \
        signoff-base signoff-base-run check-leaf-slots check-resets check-resets-bad reset-race split-nets-cases split-retie-case \
        model-test bench scan-shift signoff views test clean FORCE

all: final

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done
cts: $(BUILD)/cts.done
route: $(BUILD)/route.done
fix: $(BUILD)/fix.done
final: $(BUILD)/final.done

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
	grep -h '^Scan chain' $(ORFS_LOGS)/3_3_place_gp.log > $(REPORTS)/scan_chains.rpt
	cp $(ORFS_REPORTS)/spares.rpt $(REPORTS)/spares.rpt
	touch $@

# Clock tree with timing repair, then its timing on placement parasitics and
# the free leaf slots.
$(BUILD)/cts.done: $(BUILD)/cts.hash
	$(ORFS) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc $(RESULTS)/
	QT_QPA_PLATFORM=offscreen $(ORFS) DICE_ODB=$(CURDIR)/$(RESULTS)/4_cts.odb \
	  DICE_REPORTS=$(CURDIR)/$(REPORTS) DICE_STAGE=cts RUN_SCRIPT=$(CURDIR)/flow/report.tcl \
	  RUN_LOG_NAME_STEM=report_cts run
	cp $(ORFS_LOGS)/report_cts.log $(REPORTS)/cts.log
	cp $(ORFS_REPORTS)/spares.rpt $(REPORTS)/spares.rpt
	DICE_ROOT=$(CURDIR) DICE_ODB=$(RESULTS)/4_cts.odb DICE_REPORTS=$(REPORTS) \
	  openroad -exit -no_init flow/clock_leaves.tcl
	touch $@

# Global route with repair and antenna diodes, detailed route, then repair
# on extracted parasitics in a process of its own, fill.
$(BUILD)/route.done: $(BUILD)/route.hash
	$(ORFS) do-5_1_grt do-5_2_route
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_2_route_repair run
	grep -q '^Routed, after repair' $(ORFS_LOGS)/5_2_route_repair.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc $(RESULTS)/
	cp $(ORFS_REPORTS)/dice_grt_slack.rpt $(REPORTS)/grt.slack.rpt
	cp $(ORFS_REPORTS)/dice_grt_clock_groups.rpt $(REPORTS)/grt.clock_groups.rpt
	cp $(ORFS_REPORTS)/dice_route_clock_groups.rpt $(REPORTS)/route.clock_groups.rpt
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then \
	  cp $(ORFS_REPORTS)/congestion.rpt $(REPORTS)/grt.congestion.rpt; \
	else \
	  echo "No global-route overflow: the router wrote no congestion report." > $(REPORTS)/grt.congestion.rpt; \
	fi
	cp $(ORFS_REPORTS)/5_route_drc.rpt $(REPORTS)/route_drc.rpt
	cp $(ORFS_REPORTS)/drt_antennas.log $(REPORTS)/route_antennas.log
	touch $@

# The last load and setup misses, mended on the routed database with every
# other cell in place, and the changed nets routed again (flow/route_fix.tcl).
$(BUILD)/fix.done: $(BUILD)/fix.hash
	@mkdir -p $(BUILD)/fix $(REPORTS)
	$(ORFS) DICE_FIX_IN=$(CURDIR)/$(RESULTS)/5_route.odb DICE_FIX_OUT=$(CURDIR)/$(RESULTS)/5_fix.odb \
	  DICE_FIX_WORK=$(CURDIR)/$(BUILD)/fix \
	  RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_4_fix run
	cp $(ORFS_LOGS)/5_4_fix.log $(REPORTS)/fix.log
	cp $(ORFS_REPORTS)/fix_antennas.log $(REPORTS)/fix_antennas.log
	cp $(ORFS_REPORTS)/spares.rpt $(REPORTS)/spares.rpt
	touch $@

# Final database, extraction and GDS, then timing on the extracted
# parasitics at both corners and the free leaf slots.
$(BUILD)/final.done: $(BUILD)/final.hash
	cp $(RESULTS)/5_fix.odb $(ORFS_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	cp $(addprefix $(ORFS_RESULTS)/6_final.,odb sdc gds v def) $(RESULTS)/
	DICE_EXTRACT_ODB=$(RESULTS)/6_final.odb DICE_EXTRACT_SPEF=$(RESULTS)/6_final.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -exit -no_init -threads $(NUM_CORES) flow/extract.tcl
	QT_QPA_PLATFORM=offscreen $(ORFS) DICE_ODB=$(CURDIR)/$(RESULTS)/6_final.odb \
	  DICE_SPEF=$(CURDIR)/$(RESULTS)/6_final.spef DICE_REPORTS=$(CURDIR)/$(REPORTS) DICE_STAGE=final \
	  RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=report_final run
	cp $(ORFS_LOGS)/report_final.log $(REPORTS)/final.log
	DICE_ROOT=$(CURDIR) DICE_ODB=$(RESULTS)/6_final.odb DICE_REPORTS=$(REPORTS) \
	  openroad -exit -no_init flow/clock_leaves.tcl
	touch $@

# Hand-off views in build/views, for the base and ECO B
include flow/views.mk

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

# No register behind a macro pin or a crossing is cleared asynchronously; the
# bad case must fail and the good one pass
check-resets: $(BUILD)/synth.done
	scripts/check_resets.sh $(RESULTS)/1_synth.v

check-resets-bad:
	@if scripts/check_resets.sh tests/cases/resets/bad.v tests/cases/resets/bad.sdc > $(BUILD)/check_resets_bad.log 2>&1; then \
	  echo "check-resets-bad: the check passed tests/cases/resets/bad.v"; exit 1; fi
	@grep -q '^RESET CHECK FAIL: [0-9]* asynchronously cleared' $(BUILD)/check_resets_bad.log || \
	  { tail -n 5 $(BUILD)/check_resets_bad.log; echo "check-resets-bad: no rule failure on bad.v"; exit 1; }
	@scripts/check_resets.sh tests/cases/resets/good.v tests/cases/resets/good.sdc > $(BUILD)/check_resets_good.log 2>&1 || \
	  { tail -n 5 $(BUILD)/check_resets_good.log; echo "check-resets-bad: the good case failed"; exit 1; }
	@tail -n 1 $(BUILD)/check_resets_bad.log
	@tail -n 1 $(BUILD)/check_resets_good.log

# A core reset just ahead of the edge that ends a table write's grant, with
# the write enable's logic 300 ps slower than the address select
reset-race: $(BUILD)/synth.done
	RESET_RACE_OUT=$(BUILD)/reset_race scripts/reset_race.sh $(RESULTS)/1_synth.v

model-test:
	python3 -m pytest -q model

# The routing stages' split-net finder (flow/split_nets.tcl) on its test
# cases: a whole net, the same net with its wire in two pieces, and a
# missing file
split-nets-cases:
	DICE_ROOT=$(CURDIR) openroad -exit -no_init scripts/split_nets_cases.tcl

# The tie move of the split rounds and the fill check on a six-cell layout
split-retie-case:
	DICE_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init scripts/split_retie_case.tcl

# One-adder CORDIC stages against the two-iteration form of release 1.0
cordic-equiv:
	scripts/cordic_equiv.sh

# Function checks of the sign-off tool on the RTL and testbench
bench:
	signoff run signoff/dice.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES)

# Setup slack at the ECO A site and free area near the patched blocks
check-eco-room: $(BUILD)/final.done
	DICE_ODB=$(RESULTS)/6_final.odb DICE_SPEF=$(RESULTS)/6_final_slow.spef \
	  openroad -exit -no_init scripts/check_eco_room.tcl

# Free clock-leaf slots for the ECO B flops
check-leaf-slots: $(BUILD)/final.done
	DICE_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init scripts/check_leaf_slots.tcl

# Cells of the final layout coloured by unit (reports/units.png)
DIE_BOX = $(shell sed -n 's/^export DIE_AREA *= *//p' flow/config.mk | tr -s ' ' ',')
unit-map: $(BUILD)/final.done
	DICE_ODB=$(RESULTS)/6_final.odb DICE_UNITS_CSV=$(REPORTS)/units.csv \
	  openroad -exit -no_init scripts/unit_map.tcl
	python3 scripts/unit_map.py --csv $(REPORTS)/units.csv --png $(REPORTS)/units.png --width 1600 \
	  --die $(DIE_BOX)

# Spare clusters: count by type, reach, ties and hold (reports in
# build/flow/spares_place or _final); the bad-input case removes the cluster
# that alone reaches the most cells and wants the check to fail
check-spares: $(BUILD)/place.done
	DICE_ODB=$(RESULTS)/3_place.odb DICE_SPARES_WORK=$(BUILD)/spares_place \
	  openroad -exit -no_init scripts/check_spares.tcl

check-spares-bad: $(BUILD)/place.done
	scripts/check_spares_bad.sh $(RESULTS)/3_place.odb

check-spares-final: $(BUILD)/final.done
	DICE_ODB=$(RESULTS)/6_final.odb DICE_SPARES_WORK=$(BUILD)/spares_final \
	  openroad -exit -no_init scripts/check_spares.tcl

# Reach of the cells that came after the pass on the global routes, read on
# the spare check's dumps of the final layout (make check-spares-final first)
report-spares-added:
	DICE_ODB=$(ORFS_RESULTS)/5_1_grt.odb DICE_NAMES=$(BUILD)/spares_final/grt_names.txt \
	  openroad -exit -no_init scripts/spare_added.tcl
	python3 scripts/spare_added.py --work $(BUILD)/spares_final --names $(BUILD)/spares_final/grt_names.txt \
	  > $(REPORTS)/spares_added.rpt
	head -n 12 $(REPORTS)/spares_added.rpt

# Scan chains flushed through the final netlist in shift mode
scan-shift: $(BUILD)/final.done
	python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(REPORTS)/scan_chains.rpt \
	  --work $(BUILD)/scan_shift

# ----------------------------------------------------------------------------
# Sign-off: the project's own checks on the final layout, then every check
# of the sign-off tool, for the base, then ECO A and ECO B
# ----------------------------------------------------------------------------
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run. The sign-off
# tool writes the record only in a run of its own, and a --release run
# compares its figures with the record: with both --record and --release,
# each level's sign-off runs twice, first with --record (its report kept in
# build/signoff/NAME-record), then with --release.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)
SIGNOFF_PASSES = $(if $(and $(filter --record,$(SIGNOFF_ARGS)),$(filter --release,$(SIGNOFF_ARGS))),\
                   "$(filter-out --release,$(SIGNOFF_ARGS))" "$(filter-out --record,$(SIGNOFF_ARGS))",\
                   "$(SIGNOFF_ARGS)")

# signoff_passes,NAME: the sign-off tool's runs of one level
define signoff_passes
for args in $(SIGNOFF_PASSES); do \
  signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $$args || { failed="$$failed signoff"; break; }; \
  case " $$args " in *" --record "*) rm -rf build/signoff/$(1)-record; \
    cp -r build/signoff/$(1) build/signoff/$(1)-record;; esac; \
done
endef

# The base and ECO A are built first. Then the base's and ECO A's sign-offs
# run beside ECO B's stage, after which ECO B's sign-off runs beside ECO C's
# stage and sign-off, each sign-off with 4 jobs.
signoff:
	@$(MAKE) --no-print-directory final eco-a
	@failed=""; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=4 signoff-base-run > $(BUILD)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=4 signoff-eco-a-run > build/signoff-eco-a.log 2>&1 & eco_a=$$!; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=4 signoff-eco-bc > build/signoff-eco-bc.log 2>&1 & eco_bc=$$!; \
	wait $$base || failed="$$failed signoff-base"; \
	wait $$eco_a || failed="$$failed signoff-eco-a"; \
	wait $$eco_bc || failed="$$failed signoff-eco-bc"; \
	tail -n 3 $(BUILD)/signoff-base.log build/signoff-eco-a.log build/signoff-eco-bc.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-base: $(BUILD)/final.done
	@$(MAKE) --no-print-directory signoff-base-run

# The checks alone, on a final layout already built. No stage is checked
# for changed inputs here, since the ECO stages run beside it.
signoff-base-run:
	@failed=""; \
	python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(REPORTS)/scan_chains.rpt \
	  --work $(BUILD)/scan_shift || failed="$$failed scan-shift"; \
	scripts/xcheck.sh $(RESULTS)/1_synth.v || failed="$$failed xcheck"; \
	scripts/check_resets.sh $(RESULTS)/6_final.v || failed="$$failed check-resets"; \
	RESET_RACE_OUT=$(BUILD)/reset_race_final scripts/reset_race.sh $(RESULTS)/6_final.v || failed="$$failed reset-race"; \
	python3 scripts/check_floorplan.py --synth $(RESULTS)/1_synth.odb --placed $(RESULTS)/3_place.odb \
	  --config flow/config.mk || failed="$$failed check-floorplan"; \
	DICE_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init flow/place_check.tcl || failed="$$failed place-check"; \
	DICE_ODB=$(RESULTS)/6_final.odb DICE_SPEF=$(RESULTS)/6_final_slow.spef \
	  openroad -exit -no_init scripts/check_clocks.tcl || failed="$$failed check-clocks"; \
	DICE_ODB=$(RESULTS)/6_final.odb DICE_SPEF=$(RESULTS)/6_final_slow.spef \
	  openroad -exit -no_init scripts/check_eco_room.tcl || failed="$$failed check-eco-room"; \
	DICE_ODB=$(RESULTS)/6_final.odb openroad -exit -no_init scripts/check_leaf_slots.tcl \
	  || failed="$$failed check-leaf-slots"; \
	python3 scripts/power_sources.py --odb $(RESULTS)/6_final.odb --config signoff/dice.toml --check \
	  || failed="$$failed power-sources"; \
	DICE_ODB=$(RESULTS)/6_final.odb DICE_SPARES_WORK=$(BUILD)/spares_final \
	  openroad -exit -no_init scripts/check_spares.tcl || failed="$$failed check-spares"; \
	$(call signoff_passes,dice); \
	if [ -n "$$failed" ]; then echo "make signoff-base: failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Continuous integration: function, then the flow through placement
# ----------------------------------------------------------------------------
test: model-test cordic-equiv bench xcheck check-resets check-resets-bad reset-race check-place early check-floorplan check-spares \
      check-spares-bad split-nets-cases split-retie-case

clean:
	rm -rf $(BUILD)

include eco/eco.mk
