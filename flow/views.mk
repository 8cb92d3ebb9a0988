# ============================================================================
# views.mk
# Hand-off views of the base, ECO B and ECO C
# ============================================================================

VIEWS               ?= build/views
VIEWS_BASE_RESULTS  ?= $(RESULTS)
VIEWS_ECO_B_RESULTS ?= build/eco_b/results
VIEWS_ECO_C_RESULTS ?= build/eco_c/results
VIEWS_THREADS       ?= $(NUM_CORES)

VIEWS_RESULTS_base  = $(VIEWS_BASE_RESULTS)
VIEWS_RESULTS_eco_b = $(VIEWS_ECO_B_RESULTS)
VIEWS_RESULTS_eco_c = $(VIEWS_ECO_C_RESULTS)

# The base is built here when its results are the flow's own. ECO B and
# ECO C come from their own makefile and must be in place.
VIEWS_DEPS_base = $(if $(filter $(RESULTS),$(VIEWS_BASE_RESULTS)),$(BUILD)/final.done)

# Each session's time goes to work/times.txt, its output to work/STEP.log.
VIEWS_RUN = env time -a -o $$views/work/times.txt -f "$(1): %e s" env DICE_ROOT=$(CURDIR) \
            DICE_VIEWS_ODB=$$results/6_final.odb DICE_VIEWS_DIR=$$views \
            openroad -exit -no_init -threads $(VIEWS_THREADS) $(2) > $$views/work/$(3).log 2>&1 \
            || { tail -n 20 $$views/work/$(3).log; exit 1; }

.PHONY: views views-base views-eco_b views-eco_c check-views-sdc

views: views-base views-eco_b views-eco_c

# ----------------------------------------------------------------------------
# One revision
# ----------------------------------------------------------------------------
# Each step is an openroad session of its own. Parasitics are extracted once,
# with the slow and fast copies at the sign-off tool's capacitance scaling,
# and the nominal file serves the typical corner.
views-base: $(VIEWS_DEPS_base)

views-base views-eco_b views-eco_c: views-%:
	@results=$(VIEWS_RESULTS_$*); \
	for file in 6_final.odb 6_final.gds; do \
	  test -s $$results/$$file || { echo "views $*: no $$results/$$file" >&2; exit 1; }; \
	done
	rm -rf $(VIEWS)/$*
	mkdir -p $(VIEWS)/$*/work

	cp $(VIEWS_RESULTS_$*)/6_final.gds $(VIEWS)/$*/dice.gds

	results=$(VIEWS_RESULTS_$*); views=$(VIEWS)/$*; \
	DICE_EXTRACT_ODB=$$results/6_final.odb DICE_EXTRACT_SPEF=$$views/dice.spef \
	RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  $(call VIEWS_RUN,extract,flow/extract.tcl,extract)
	mv $(VIEWS)/$*/dice.spef $(VIEWS)/$*/dice_typ.spef

	results=$(VIEWS_RESULTS_$*); views=$(VIEWS)/$*; \
	for mode in func shift; do \
	  DICE_VIEWS_STEP=sdc DICE_VIEWS_MODE=$$mode $(call VIEWS_RUN,sdc $$mode,flow/views.tcl,sdc_$$mode); \
	done
	$(MAKE) --no-print-directory check-views-sdc VIEWS_SDC_FILES="$(VIEWS)/$*/dice_func.sdc $(VIEWS)/$*/dice_shift.sdc"

	results=$(VIEWS_RESULTS_$*); views=$(VIEWS)/$*; \
	for corner in slow typ fast; do \
	  DICE_VIEWS_STEP=liberty DICE_VIEWS_CORNER=$$corner \
	    $(call VIEWS_RUN,liberty $$corner,flow/views.tcl,liberty_$$corner); \
	done

	results=$(VIEWS_RESULTS_$*); views=$(VIEWS)/$*; \
	DICE_VIEWS_STEP=netlist $(call VIEWS_RUN,netlist,flow/views.tcl,netlist)

	cat $(VIEWS)/$*/work/times.txt
	ls -l $(VIEWS)/$*

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------
# The views' SDC must read without the sign-off installation: no path into it,
# no environment variable and no sourced file.
VIEWS_SDC_FILES ?= $(wildcard $(VIEWS)/*/dice_*.sdc)

check-views-sdc:
	@test -n "$(VIEWS_SDC_FILES)" || { echo "check-views-sdc: no SDC given" >&2; exit 1; }
	@for sdc in $(VIEWS_SDC_FILES); do \
	  test -s $$sdc || { echo "check-views-sdc: $$sdc missing or empty" >&2; exit 1; }; \
	  grep -q '^create_clock' $$sdc || { echo "check-views-sdc: $$sdc creates no clock" >&2; exit 1; }; \
	  if grep -n -e '/opt' -e '$$::env' -e '$$env' -e '^ *source ' $$sdc; then \
	    echo "check-views-sdc: $$sdc depends on the installation or the environment" >&2; exit 1; \
	  fi; \
	  echo "check-views-sdc: $$sdc stands alone"; \
	done
