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
-include tools/eqcheck.mk

clean: $(CLEAN_TARGETS)

# The checks of every landing
ci:
	bash scripts/ci.sh

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# Both levels to GDS, the sign-off command on each, then the floorplan and
# netlist checks and flat timing. Every step runs even after a failure, and
# the summary lists them all.
SIGNOFF_OUT   := build/netlist_checks/signoff
SIGNOFF_STEPS := fiber-gds views-fiber top signoff-fiber signoff-top lvs-top check-floorplan-fiber \
                 check-floorplan-top eqcheck-fiber eqcheck-top scan-sim reset-sim latency-sim flat-timing

.PHONY: signoff-fiber signoff-top

# The top's levels check reads the partition's run where its configuration
# names it
signoff-fiber:
	signoff run signoff/das_fiber.toml --out build/das_fiber/signoff

signoff-top:
	signoff run signoff/das_top.toml --out $(SIGNOFF_OUT)/das_top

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
# Top-level LVS
#------------------------------------------------------------------------------

# The top's own wiring in the final GDS against the nets of the final DEF.
# Standard cells and partitions are taken as their LEF pins, so the run takes
# about a minute where the sign-off command's LVS does not finish.
PYTHON_EXE   ?= python3
LVS_TOP_OUT  := build/lvs_top
LVS_TOP_ARGS := --def build/das_top/8_final.def \
                --gds build/das_top/8_final.gds \
                --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                --lef build/das_fiber/views/das_fiber.lef

.PHONY: lvs-top lvs-top-bad top-gds-merge-bad

lvs-top:
	$(PYTHON_EXE) scripts/top_lvs.py $(LVS_TOP_ARGS) --out $(LVS_TOP_OUT)

# Copies of the GDS with a via removed, two die pins joined and metal put
# inside a partition. Each must be refused with the fault it was given.
lvs-top-bad:
	$(PYTHON_EXE) tests/layout/top_lvs_bad.py $(LVS_TOP_ARGS) --out $(LVS_TOP_OUT)/bad

# A partition GDS whose copy of a kit cell differs must stop the top's merge.
top-gds-merge-bad:
	$(PYTHON_EXE) tests/layout/merge_gds_bad.py --top build/das_top/8_final_top_only.gds \
	    --block build/das_fiber/views/das_fiber.gds --out build/das_top/merge_bad
