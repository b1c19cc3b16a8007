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
-include tools/delay_line.mk
-include tools/port_trace.mk
-include tools/one_lane.mk

clean: $(CLEAN_TARGETS)

# The checks of every landing
ci:
	bash scripts/ci.sh

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# Both levels to GDS with the sign-off command's whole run on each, then its
# release run on each, and the project's own checks: floorplans,
# equivalence, scan shift, reset, latencies, the bench flat, mutants of
# changed lines, flat timing, the bus plan, the partition budgets in their
# four copies and the hand-off set with its read-back. Every step runs even
# after a failure, and the summary lists them all.
SIGNOFF_OUT   := build/netlist_checks/signoff
SIGNOFF_STEPS := fiber-gds views-fiber top signoff-fiber-runs signoff-top-runs \
                 check-floorplan-fiber check-floorplan-top equivalence-fiber equivalence-top scan-sim reset-sim \
                 latency-sim bench-flat cases-flat own-mutants flat-timing bus-plan port-budgets handoff handoff-readback

.PHONY: signoff-fiber signoff-top signoff-fiber-release signoff-top-release signoff-fiber-runs signoff-top-runs

# The top's runs read the partition's whole run, where its configuration
# names it. A release run has its own folder, since a run empties its own.
# A level's whole and release runs go side by side, four jobs each.
SIGNOFF_JOBS := 4

signoff-fiber:
	signoff run signoff/das_fiber.toml -j $(SIGNOFF_JOBS) --out build/das_fiber/signoff

signoff-top:
	signoff run signoff/das_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/das_top

signoff-fiber-release:
	signoff run signoff/das_fiber.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/das_fiber_release

signoff-top-release:
	signoff run signoff/das_top.toml -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_OUT)/das_top_release

signoff-fiber-runs:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-fiber signoff-fiber-release

signoff-top-runs:
	$(MAKE) --no-print-directory -j 2 --output-sync=target signoff-top signoff-top-release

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

# The kit's own runner, hierarchical and split over processes, on the
# filled GDS. The top takes over an hour, so it runs outside make signoff.
DRC_EXTRA_DIR       := build/drc_extra
DRC_EXTRA_PROCESSES := 4

.PHONY: drc-extra-fiber drc-extra-top drc-extra-fails

drc-extra-fiber:
	rm -rf $(DRC_EXTRA_DIR)/das_fiber
	scripts/drc_extra.sh build/das_fiber/13_fill.gds das_fiber $(DRC_EXTRA_DIR)/das_fiber $(DRC_EXTRA_PROCESSES)
	python3 scripts/drc_extra_summary.py $(DRC_EXTRA_DIR)/das_fiber

drc-extra-top:
	rm -rf $(DRC_EXTRA_DIR)/das_top
	scripts/drc_extra.sh build/das_top/9_fill.gds das_top $(DRC_EXTRA_DIR)/das_top $(DRC_EXTRA_PROCESSES)
	python3 scripts/drc_extra_summary.py $(DRC_EXTRA_DIR)/das_top

# The summary must refuse a run with one marker outside the SRAMs.
drc-extra-fails:
	@mkdir -p $(DRC_EXTRA_DIR)
	@if python3 scripts/drc_extra_summary.py tests/cases/drc_extra_bad > $(DRC_EXTRA_DIR)/bad.log 2>&1; then \
	    cat $(DRC_EXTRA_DIR)/bad.log; echo "drc-extra-fails: the planted marker passed"; exit 1; fi
	@grep "FAIL" $(DRC_EXTRA_DIR)/bad.log
	@echo "drc-extra-fails: the marker outside the SRAMs was refused, as it must be"

#------------------------------------------------------------------------------
# Power by group and by unit
#------------------------------------------------------------------------------

# Each level's whole sign-off run with its final DEF. The top counts every
# partition at the figure of the partition's own run.
POWER_DIR       := build/power
POWER_FIBER_RUN := build/das_fiber/signoff
POWER_FIBER_DEF := build/das_fiber/12_final.def
POWER_TOP_RUN   := $(SIGNOFF_OUT)/das_top
POWER_TOP_DEF   := build/das_top/8_final.def

.PHONY: power-table-fiber power-table-top power-table-fails

power-table-fiber:
	python3 scripts/power_table.py $(POWER_FIBER_RUN) --def $(POWER_FIBER_DEF) \
	    --rst $(POWER_DIR)/das_fiber.rst --csv $(POWER_DIR)/das_fiber

power-table-top:
	python3 scripts/power_table.py $(POWER_TOP_RUN) --def $(POWER_TOP_DEF) --partition $(POWER_FIBER_RUN) \
	    --rst $(POWER_DIR)/das_top.rst --csv $(POWER_DIR)/das_top

# The table must refuse a run whose instances do not add up to its power_mw.
power-table-fails:
	@mkdir -p $(POWER_DIR)
	@if python3 scripts/power_table.py tests/cases/power_table_bad --def tests/cases/power_table_bad/final.def \
	        --liberty tests/cases/power_table_bad/cells.lib > $(POWER_DIR)/bad.log 2>&1; then \
	    cat $(POWER_DIR)/bad.log; echo "power-table-fails: the planted total passed"; exit 1; fi
	@grep "FAIL" $(POWER_DIR)/bad.log
	@echo "power-table-fails: the planted total was refused, as it must be"
