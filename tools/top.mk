#------------------------------------------------------------------------------
# top.mk: das_top synthesis and layout with gatesyn and laypnr
#------------------------------------------------------------------------------

TOP_DESIGN  := das_top
TOP_BUILD   ?= build/das_top
TOP_JSON    ?= design.json
TOP_SDC     := constraints/das_top.sdc
TOP_FLOW    := flow/top
TOP_THREADS := 4

FIBER_VIEWS ?= build/das_fiber/views
FIBER_LEF   ?= $(FIBER_VIEWS)/das_fiber.lef
FIBER_LIB   ?= $(wildcard $(FIBER_VIEWS)/das_fiber_slow.lib)

TOP_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON) 2>/dev/null)

# synth.tcl asks for eight threads, and the top is synthesized on four.
TOP_GATESYN := gatesyn -e 'rename set_thread_count set_script_thread_count' \
                          'proc set_thread_count {count} {set_script_thread_count $(TOP_THREADS)}'
TOP_LAYPNR  := laypnr -threads $(TOP_THREADS) -no_splash -exit
TOP_PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_splash -exit

TOP_COMMON  := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SDC) $(FIBER_LEF) $(FIBER_LIB)
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_ENV      = FLOW_SDC=$(TOP_SDC) FIBER_LEF=$(FIBER_LEF) FIBER_LIB=$(FIBER_LIB)

.PHONY: synth-top floorplan-top place-top report-top image-top top check-floorplan-top \
        check-floorplan-top-fails clean-top FORCE
FORCE:

#------------------------------------------------------------------------------
# Input stamps
#------------------------------------------------------------------------------

# A stamp holds the sums of a step's inputs and is rewritten only when one
# of them changes, so a step reruns on a change of content, never of date.
# $(call top_stamp,NAME,FILES,WORDS)
define top_stamp
$(TOP_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

# The partition is a black box here, known by its abstract and, once it is
# written, its slow-corner timing view.
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP_DESIGN).v

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FIBER_LEF) $(FIBER_LIB),$(TOP_RTL)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@test -n "$(TOP_RTL)" || { echo "synth-top: $(TOP_JSON) names no RTL files"; exit 1; }
	@mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/rtl.f
	$(TOP_GATESYN) 'set argv {-top $(TOP_DESIGN) -files $(TOP_BUILD)/synth/rtl.f -sdc $(TOP_SDC) \
	    -out $(TOP_BUILD)/synth -blackbox das_fiber -box_lef $(FIBER_LEF) $(addprefix -box_lib ,$(FIBER_LIB))}' \
	    'source tools/synth.tcl' > $(TOP_BUILD)/logs/0_synth.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/0_synth.log; exit 1; }
	@grep -h "^cells\|^area\|worst slack" $(TOP_BUILD)/synth/results.rpt

synth-top: $(TOP_NETLIST)

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------

# Each stage reads the database of the one before it, runs its script and
# saves a database and a DEF under the stage's name.
# $(call top_stage,STAGE,SCRIPT,INPUT)
define top_stage
$(eval $(call top_stamp,$(1),$(TOP_FLOW)/$(2).tcl $(TOP_COMMON) $(3),$(1)))

$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).sha
	@mkdir -p $(TOP_BUILD)/logs
	FLOW_INPUT=$(3) FLOW_OUTPUT=$(TOP_BUILD)/$(1) $(TOP_ENV) \
	    $(TOP_LAYPNR) $(TOP_FLOW)/$(2).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@test -s $(TOP_BUILD)/$(1).def
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2_pins,pins,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,3_grid,grid,$(TOP_BUILD)/2_pins.odb))
$(eval $(call top_stage,4_place,place,$(TOP_BUILD)/3_grid.odb))

floorplan-top: $(TOP_BUILD)/3_grid.odb
place-top: $(TOP_BUILD)/4_place.odb report-top
top: place-top image-top

#------------------------------------------------------------------------------
# Reports and picture
#------------------------------------------------------------------------------

TOP_REPORTED := 4_place

$(eval $(call top_stamp,report,$(TOP_FLOW)/report.tcl $(TOP_COMMON) $(TOP_BUILD)/$(TOP_REPORTED).odb,$(TOP_REPORTED)))

$(TOP_BUILD)/reports/$(TOP_REPORTED).timing.rpt: $(TOP_STAMPS)/report.sha
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	FLOW_INPUT=$(TOP_BUILD)/$(TOP_REPORTED).odb FLOW_OUTPUT=$(TOP_BUILD)/reports/$(TOP_REPORTED) $(TOP_ENV) \
	    $(TOP_LAYPNR) $(TOP_FLOW)/report.tcl > $(TOP_BUILD)/logs/report_$(TOP_REPORTED).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/report_$(TOP_REPORTED).log; exit 1; }
	@grep -h "^summary" $(TOP_BUILD)/reports/$(TOP_REPORTED).summary.rpt

report-top: $(TOP_BUILD)/reports/$(TOP_REPORTED).timing.rpt

$(eval $(call top_stamp,image,$(TOP_FLOW)/image.tcl $(FIBER_LEF) $(TOP_BUILD)/$(TOP_REPORTED).def,$(TOP_REPORTED)))

$(TOP_BUILD)/reports/$(TOP_REPORTED).png: $(TOP_STAMPS)/image.sha
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	IMAGE_DEF=$(TOP_BUILD)/$(TOP_REPORTED).def IMAGE_PNG=$@ FIBER_LEF=$(FIBER_LEF) \
	    $(TOP_PICTURE) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/logs/image_$(TOP_REPORTED).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/image_$(TOP_REPORTED).log; exit 1; }
	@test -s $@

image-top: $(TOP_BUILD)/reports/$(TOP_REPORTED).png

#------------------------------------------------------------------------------
# Floorplan targets
#------------------------------------------------------------------------------

TOP_CHECK := python3 scripts/check_floorplan_top.py --settings $(TOP_FLOW)/settings.tcl \
             --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

check-floorplan-top: $(TOP_BUILD)/4_place.odb
	$(TOP_CHECK) --lef $(FIBER_LEF) $(TOP_BUILD)/4_place.def

# The check must refuse a top whose partitions are flipped and spaced apart,
# with a result pin on the wrong edge and a stripe over a partition.
check-floorplan-top-fails:
	@if $(TOP_CHECK) --lef tests/cases/das_top_bad_floorplan.lef tests/cases/das_top_bad_floorplan.def; then \
	    echo "check-floorplan-top-fails: the bad floorplan passed"; exit 1; \
	else \
	    echo "check-floorplan-top-fails: the bad floorplan was refused, as it must be"; \
	fi

clean-top:
	rm -rf $(TOP_BUILD)

CLEAN_TARGETS += clean-top
