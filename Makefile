#------------------------------------------------------------------------------
# Makefile: Bixbyite-DAS build
#------------------------------------------------------------------------------

SHELL := /bin/bash

.PHONY: all clean ci signoff
all: fiber

CLEAN_TARGETS :=

include tools/flow.mk
-include tools/top.mk
-include tools/sim.mk
-include tools/equivalence.mk
-include tools/budgets.mk
-include tools/handoff.mk
-include tools/sizes.mk
-include tools/eco.mk

clean: $(CLEAN_TARGETS)

# The checks of every landing
ci:
	bash scripts/ci.sh

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# Release 1.1 at both levels to GDS with the sign-off command on each, then
# ECO 1 on its databases with the sign-off command on each of its levels,
# and the project's own checks on the ECO's design: equivalence, scan
# shift, reset, latencies, the bench flat, mutants of the new logic, flat
# timing, the bus plan, the partition budgets in their four copies, the
# metal-only comparison and the hand-off set of release 1.2 with its
# read-back. Every step runs even after a failure, and the summary lists
# them all.
SIGNOFF_OUT   := build/netlist_checks/signoff
SIGNOFF_STEPS := fiber-gds views-fiber top signoff-fiber signoff-top eco-fiber eco-top signoff-fiber-eco1 \
                 signoff-top-eco1 check-floorplan-fiber check-floorplan-top eco-check-equivalence-fiber \
                 eco-check-equivalence-top eco-check-scan-sim eco-check-reset-sim eco-check-latency-sim \
                 eco-check-bench-flat eco-mutants eco-check-flat-timing eco-check-bus-plan \
                 eco-check-port-budgets eco-metal-only handoff handoff-readback

.PHONY: signoff-fiber signoff-top signoff-fiber-eco1 signoff-top-eco1

# The top's levels check reads the partition's run where its configuration
# names it
signoff-fiber:
	signoff run signoff/das_fiber.toml --out build/das_fiber/signoff

signoff-top:
	signoff run signoff/das_top.toml --out $(SIGNOFF_OUT)/das_top

signoff-fiber-eco1:
	signoff run signoff/das_fiber_eco1.toml --out build/das_fiber_eco1/signoff

signoff-top-eco1:
	signoff run signoff/das_top_eco1.toml --out $(SIGNOFF_OUT)/das_top_eco1

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/summary.txt
	@for step in $(SIGNOFF_STEPS); do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/$$step.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    printf '%-4s  %-22s %5d s  %s\n' $$result $$step $$((SECONDS - start)) $(SIGNOFF_OUT)/$$step.log \
	        | tee -a $(SIGNOFF_OUT)/summary.txt; \
	done
	@echo "$$(grep -c '^PASS' $(SIGNOFF_OUT)/summary.txt) passed, $$(grep -c '^FAIL' $(SIGNOFF_OUT)/summary.txt) failed"
	@! grep -q '^FAIL' $(SIGNOFF_OUT)/summary.txt

#------------------------------------------------------------------------------
# The kit's extra DRC rules, standing in for the top's sign-off variant
#------------------------------------------------------------------------------

# The kit's own runner, hierarchical and split over processes, on release
# 1.2's filled GDS. The top takes hours, so it runs outside make signoff.
DRC_EXTRA_DIR       := build/drc_extra
DRC_EXTRA_PROCESSES := 4

.PHONY: drc-extra-fiber drc-extra-top drc-extra-fails

drc-extra-fiber:
	rm -rf $(DRC_EXTRA_DIR)/das_fiber
	scripts/drc_extra.sh build/das_fiber_eco1/13_fill.gds das_fiber $(DRC_EXTRA_DIR)/das_fiber $(DRC_EXTRA_PROCESSES)
	python3 scripts/drc_extra_summary.py $(DRC_EXTRA_DIR)/das_fiber

drc-extra-top:
	rm -rf $(DRC_EXTRA_DIR)/das_top
	scripts/drc_extra.sh build/das_top_eco1/9_fill.gds das_top $(DRC_EXTRA_DIR)/das_top $(DRC_EXTRA_PROCESSES)
	python3 scripts/drc_extra_summary.py $(DRC_EXTRA_DIR)/das_top

# The summary must refuse a run with one marker outside the SRAMs.
drc-extra-fails:
	@mkdir -p $(DRC_EXTRA_DIR)
	@if python3 scripts/drc_extra_summary.py tests/cases/drc_extra_bad > $(DRC_EXTRA_DIR)/bad.log 2>&1; then \
	    cat $(DRC_EXTRA_DIR)/bad.log; echo "drc-extra-fails: the planted marker passed"; exit 1; fi
	@grep "FAIL" $(DRC_EXTRA_DIR)/bad.log
	@echo "drc-extra-fails: the marker outside the SRAMs was refused, as it must be"
