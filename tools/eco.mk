#------------------------------------------------------------------------------
# eco.mk: metal-only ECO builds on release 1.1 with gatesyn and laypnr
#------------------------------------------------------------------------------

# An ECO leaves rtl/, tb/, tests/ and model/ as the release has them. Its
# patches in eco/ go onto a copy, whose RTL is synthesized for equivalence,
# and its stage scripts change the release's routed databases.
ECO         ?= eco1
ECO_SRC     := build/$(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)_*.patch))
ECO_COPIED  := $(shell find rtl tb tests model -type f -not -path '*__pycache__*' 2>/dev/null)
ECO_FIBER   := build/das_fiber_$(ECO)
ECO_TOP     := build/das_top_$(ECO)
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The release's builds, which the ECO starts from
ECO_FIBER_START := build/das_fiber
ECO_TOP_START   := build/das_top

# Settings of each level's sub-make
ECO_FIBER_VARS := FIBER_BUILD=$(ECO_FIBER) FIBER_DESIGN=designs/das_fiber_$(ECO).json FIBER_ECO=$(ECO)
ECO_TOP_VARS   := $(ECO_FIBER_VARS) FIBER_VIEWS=$(ECO_FIBER)/views TOP_BUILD=$(ECO_TOP) \
                  TOP_JSON=designs/das_top_$(ECO).json TOP_ECO=$(ECO)
ECO_CHECK_VARS := $(ECO_TOP_VARS) SIM_BUILD=build/netlist_checks/$(ECO) \
                  EQ_ROOT=$(realpath build)/netlist_checks/$(ECO)

.PHONY: eco-src eco-fiber eco-top eco-route eco-route-fiber eco-route-top eco-synth-fiber eco-synth-top eco-timing-top \
        eco-metal-only eco-metal-only-fiber eco-metal-only-top eco-metal-only-fails eco-rerouted picture-eco-fiber

#------------------------------------------------------------------------------
# Patched copy
#------------------------------------------------------------------------------

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/patched

#------------------------------------------------------------------------------
# Level targets
#------------------------------------------------------------------------------

# Each level is built by its own make file in the ECO's folders, from the
# release's routed database at the same level.
eco-synth-fiber: eco-src
	$(MAKE) --no-print-directory $(ECO_FIBER_VARS) synth-fiber

eco-route-fiber: fiber-gds eco-src
	$(MAKE) --no-print-directory $(ECO_FIBER_VARS) $(ECO_FIBER)/12_final.odb

eco-fiber: fiber-gds eco-synth-fiber
	$(MAKE) --no-print-directory $(ECO_FIBER_VARS) fiber-gds views-fiber

eco-synth-top: eco-fiber
	$(MAKE) --no-print-directory $(ECO_TOP_VARS) synth-top

eco-route-top: top-gds eco-fiber
	$(MAKE) --no-print-directory $(ECO_TOP_VARS) $(ECO_TOP)/8_final.odb

eco-top: top-gds eco-synth-top
	$(MAKE) --no-print-directory $(ECO_TOP_VARS) top-gds eco-timing-top

eco-route: eco-route-fiber eco-route-top

#------------------------------------------------------------------------------
# Partition stage
#------------------------------------------------------------------------------

ifneq ($(FIBER_ECO),)

# The terms that the change needs, found by function in the release's
# final netlist
$(eval $(call fiber_stamp,eco_terms,scripts/eco_nets.py $(ECO_FIBER_START)/12_final.v,$(FIBER_ECO)))

$(FIBER_BUILD)/eco_terms.tsv: $(FIBER_STAMPS)/eco_terms.sha
	python3 scripts/eco_nets.py --netlist $(ECO_FIBER_START)/12_final.v --liberty $(ECO_LIBERTY) --output $@

$(eval $(call fiber_stage,12_final,$(FIBER_ECO),$(ECO_FIBER_START)/12_final.odb,$(FIBER_SHARED)/parasitics.tcl $(FIBER_SHARED)/eco.tcl $(FIBER_BUILD)/eco_terms.tsv))

# Fill stays as the release drew it, but in the tiles around changed wires.
$(eval $(call fiber_stamp,fill,flow/common/eco_fill.py flow/common/fill.py scripts/density_table.py $(ECO_FIBER_START)/12_final.gds $(ECO_FIBER_START)/13_fill.boxes.txt $(FIBER_FINAL).gds,fill))

$(FIBER_FILLED).gds: $(FIBER_STAMPS)/fill.sha
	@mkdir -p $(FIBER_BUILD)/logs
	$${PYTHON_EXE:-python3} flow/common/eco_fill.py --before $(ECO_FIBER_START)/12_final.gds \
	    --before-boxes $(ECO_FIBER_START)/13_fill.boxes.txt --after $(FIBER_FINAL).gds --top $(FIBER_TOP) \
	    --macro 'RM_IHPSG13_*' --output $@ --boxes $(FIBER_FILLED).boxes.txt \
	    > $(FIBER_BUILD)/logs/13_fill.log 2>&1 || { tail -30 $(FIBER_BUILD)/logs/13_fill.log; exit 1; }
	@tail -5 $(FIBER_BUILD)/logs/13_fill.log

endif

#------------------------------------------------------------------------------
# Top stage
#------------------------------------------------------------------------------

ifneq ($(TOP_ECO),)

$(eval $(call top_stamp,eco_terms,scripts/eco_nets.py $(ECO_TOP_START)/8_final.v,$(TOP_ECO)))

$(TOP_BUILD)/eco_terms.tsv: $(TOP_STAMPS)/eco_terms.sha
	python3 scripts/eco_nets.py --netlist $(ECO_TOP_START)/8_final.v --liberty $(ECO_LIBERTY) --output $@

$(eval $(call top_stage,8_final,$(TOP_ECO),$(ECO_TOP_START)/8_final.odb,$(TOP_SHARED)/parasitics.tcl $(TOP_SHARED)/eco.tcl $(TOP_BUILD)/eco_terms.tsv))

# Worst slacks of the changed top at both corners, as the detailed route
# stage reports them
$(eval $(call top_stamp,eco_timing,$(TOP_FLOW)/timing.tcl $(TOP_COMMON) $(TOP_FINAL).odb,timing))

$(TOP_BUILD)/logs/timing.log: $(TOP_STAMPS)/eco_timing.sha
	FLOW_INPUT=$(TOP_FINAL).odb FLOW_OUTPUT=$(TOP_BUILD)/reports/8_final_timing $(TOP_ENV) \
	    $(TOP_LAYPNR) $(TOP_FLOW)/timing.tcl > $@.part 2>&1 || { tail -30 $@.part; exit 1; }
	mv $@.part $@
	@grep "^worst slack" $@

eco-timing-top: $(TOP_BUILD)/logs/timing.log

$(eval $(call top_stamp,fill,flow/common/eco_fill.py flow/common/fill.py scripts/density_table.py $(ECO_TOP_START)/8_final.gds $(ECO_TOP_START)/9_fill.boxes.txt $(TOP_FINAL).gds,fill))

$(TOP_FILLED).gds: $(TOP_STAMPS)/fill.sha
	@mkdir -p $(TOP_BUILD)/logs
	$${PYTHON_EXE:-python3} flow/common/eco_fill.py --before $(ECO_TOP_START)/8_final.gds \
	    --before-boxes $(ECO_TOP_START)/9_fill.boxes.txt --after $(TOP_FINAL).gds --top $(TOP_DESIGN) \
	    --outside das_fiber --output $@ --boxes $(TOP_FILLED).boxes.txt \
	    > $(TOP_BUILD)/logs/9_fill.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/9_fill.log; exit 1; }
	@tail -5 $(TOP_BUILD)/logs/9_fill.log

endif

#------------------------------------------------------------------------------
# Own checks on the ECO's design
#------------------------------------------------------------------------------

# eco-check-NAME makes NAME in the ECO's folders: equivalence, scan shift,
# reset, latencies, flat timing, bus plan and port budgets.
ECO_STEP_VARS := $(ECO_CHECK_VARS) FLAT_BUILD=build/flat_$(ECO) BUDGET_BUILD=build/budgets_$(ECO) \
                 BUDGET_TOP_FINAL=$(ECO_TOP)/8_final BUDGET_FIBER_VIEWS=$(ECO_FIBER)/views \
                 BENCH_FLAT_SOURCES=$(ECO_SRC) BENCH_FLAT_TESTS=ring,test_mode,frame_error

eco-check-%:
	$(MAKE) --no-print-directory $(ECO_STEP_VARS) $*

#------------------------------------------------------------------------------
# Metal-only comparison of the filled GDS
#------------------------------------------------------------------------------

# Only Metal1 to Metal4 and Via1 to Via3 may differ from the release. The
# release's GDS is no prerequisite, so that no release file is rebuilt here.
METAL_ONLY  := $${PYTHON_EXE:-python3} scripts/gds_metal_only.py
ECO_PLANTED := build/$(ECO)/metal_only_planted

eco-metal-only-fiber:
	$(METAL_ONLY) $(ECO_FIBER_START)/13_fill.gds $(ECO_FIBER)/13_fill.gds

eco-metal-only-top:
	$(METAL_ONLY) $(ECO_TOP_START)/9_fill.gds $(ECO_TOP)/9_fill.gds

eco-metal-only: eco-metal-only-fiber eco-metal-only-top

# The check must refuse a copy of the partition with a box added on Metal5
# and one on Activ, and name both layers. Any other exit fails here.
eco-metal-only-fails:
	@test -s $(ECO_FIBER_START)/13_fill.gds
	@mkdir -p $(ECO_PLANTED)
	$${PYTHON_EXE:-python3} tests/cases/gds_add_shape.py $(ECO_FIBER_START)/13_fill.gds $(ECO_PLANTED)/13_fill.gds
	@$(METAL_ONLY) $(ECO_FIBER_START)/13_fill.gds $(ECO_PLANTED)/13_fill.gds > $(ECO_PLANTED)/check.log; \
	status=$$?; verdict=$$(grep '^gds_metal_only: FAIL' $(ECO_PLANTED)/check.log); \
	if [ $$status -eq 1 ] && echo "$$verdict" | grep -q ' 1/0 Activ' && echo "$$verdict" | grep -q ' 67/0 Metal5'; then \
	    echo "eco-metal-only-fails: the planted copy was refused on Activ and Metal5, as it must be"; \
	else \
	    cat $(ECO_PLANTED)/check.log; \
	    echo "eco-metal-only-fails: exit $$status, the planted copy was not refused on both layers"; exit 1; \
	fi

#------------------------------------------------------------------------------
# Nets that the change rerouted
#------------------------------------------------------------------------------

eco-rerouted:
	@mkdir -p build/$(ECO)
	python3 scripts/eco_rerouted.py $(ECO_FIBER_START)/12_final.def $(ECO_FIBER)/12_final.def \
	    > build/$(ECO)/rerouted_das_fiber.txt
	python3 scripts/eco_rerouted.py $(ECO_TOP_START)/8_final.def $(ECO_TOP)/8_final.def \
	    > build/$(ECO)/rerouted_das_top.txt
	@tail -qn 1 build/$(ECO)/rerouted_das_fiber.txt build/$(ECO)/rerouted_das_top.txt

#------------------------------------------------------------------------------
# Picture of the change
#------------------------------------------------------------------------------

# The wires that the change added around the partition's ring node, alone
ECO_PICTURE_WINDOW := 20,45,200,125

picture-eco-fiber:
	@mkdir -p build/$(ECO)
	$${PYTHON_EXE:-python3} scripts/gds_changes.py --before $(ECO_FIBER_START)/12_final.gds \
	    --after $(ECO_FIBER)/12_final.gds --top das_fiber --window $(ECO_PICTURE_WINDOW) \
	    --output build/$(ECO)/changes_das_fiber.gds
	$${PYTHON_EXE:-python3} scripts/gds_picture.py --gds build/$(ECO)/changes_das_fiber.gds \
	    --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --window $(ECO_PICTURE_WINDOW) \
	    --output build/$(ECO)/changes_das_fiber.png
