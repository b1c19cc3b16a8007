#------------------------------------------------------------------------------
# flow.mk: das_fiber synthesis and layout with gatesyn and laypnr
#------------------------------------------------------------------------------

FIBER_TOP     := das_fiber
FIBER_BUILD   ?= build/das_fiber
FIBER_DESIGN  ?= designs/das_fiber.json
# One LANES for the partition and the top, so that the top's partitions
# are hardened at the top's own lane count
LANES         ?= 2
FIBER_LANES   := $(LANES)
FIBER_SDC     := constraints/das_fiber.sdc
FIBER_FLOW    := flow/fiber
FIBER_THREADS := 8

# Synthesis builds for a shorter clock than the SDC's 8 ns, because at 8 ns it
# chooses ripple adders that leave the layout short. At 7 ns placement keeps
# 0.4 ns of setup with about 830 cells fewer than at 6 ns.
FIBER_SYNTH_PERIOD ?= 7.0

FIBER_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FIBER_DESIGN))

GATESYN := gatesyn
LAYPNR  := laypnr -threads $(FIBER_THREADS) -no_splash -exit

FIBER_STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_grid 6_global 7_scan_stitch 8_place 8_1_spares
FIBER_SHARED := flow/common
FIBER_COMMON := $(FIBER_FLOW)/settings.tcl $(FIBER_FLOW)/load.tcl $(FIBER_SHARED)/open.tcl $(FIBER_SDC)
FIBER_STAMPS := $(FIBER_BUILD)/stamps

.PHONY: synth-fiber floorplan-fiber place-fiber fiber report-fiber check-floorplan-fiber \
        check-floorplan-fiber-fails pictures-fiber clean-fiber route-fiber fiber-gds timing-fiber \
        views-fiber picture-route-fiber fill-timing-fiber FORCE
FORCE:

#------------------------------------------------------------------------------
# Input stamps
#------------------------------------------------------------------------------

# A stamp holds the sums of a step's inputs and is rewritten only when one
# of them changes, so a step reruns on a change of content, never of date.
# $(call fiber_stamp,NAME,FILES,WORDS)
define fiber_stamp
$(FIBER_STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

FIBER_NETLIST := $(FIBER_BUILD)/synth/$(FIBER_TOP).v

$(eval $(call fiber_stamp,synth,$(FIBER_RTL) $(FIBER_SDC) tools/synth.tcl,LANES=$(FIBER_LANES) PERIOD=$(FIBER_SYNTH_PERIOD) $(FIBER_RTL)))

$(FIBER_NETLIST): $(FIBER_STAMPS)/synth.sha
	@mkdir -p $(FIBER_BUILD)/synth $(FIBER_BUILD)/logs
	printf '%s\n' $(FIBER_RTL) > $(FIBER_BUILD)/synth/rtl.f
	$(GATESYN) tools/synth.tcl -top $(FIBER_TOP) -files $(FIBER_BUILD)/synth/rtl.f \
	    -sdc $(FIBER_SDC) -out $(FIBER_BUILD)/synth -parameter LANES=$(FIBER_LANES) \
	    -period $(FIBER_SYNTH_PERIOD) -threads $(FIBER_THREADS) \
	    > $(FIBER_BUILD)/logs/0_synth.log 2>&1 || { tail -20 $(FIBER_BUILD)/logs/0_synth.log; exit 1; }
	@grep -h "^cells\|^area\|worst slack" $(FIBER_BUILD)/synth/results.rpt

synth-fiber: $(FIBER_NETLIST)

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------

# Each stage reads the database of the one before it, runs its script and
# saves a database and a DEF under the stage's name.
# $(call fiber_stage,STAGE,SCRIPT,INPUT[,SHARED SCRIPTS])
define fiber_stage
$(eval $(call fiber_stamp,$(1),$(FIBER_FLOW)/$(2).tcl $(FIBER_COMMON) $(3) $(4),$(1)))

$(FIBER_BUILD)/$(1).odb: $(FIBER_STAMPS)/$(1).sha
	@mkdir -p $(FIBER_BUILD)/logs
	FLOW_INPUT=$(3) FLOW_OUTPUT=$(FIBER_BUILD)/$(1) FLOW_SDC=$(FIBER_SDC) \
	FLOW_REPORTS=$(FIBER_BUILD)/reports \
	    $(LAYPNR) $(FIBER_FLOW)/$(2).tcl > $(FIBER_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -30 $(FIBER_BUILD)/logs/$(1).log; exit 1; }
	@test -s $(FIBER_BUILD)/$(1).def
endef

$(eval $(call fiber_stage,1_floorplan,floorplan,$(FIBER_NETLIST)))
$(eval $(call fiber_stage,2_macros,macros,$(FIBER_BUILD)/1_floorplan.odb))
$(eval $(call fiber_stage,3_pins,pins,$(FIBER_BUILD)/2_macros.odb,$(FIBER_FLOW)/pin_places.txt))
$(eval $(call fiber_stage,4_scan_swap,scan_swap,$(FIBER_BUILD)/3_pins.odb,$(FIBER_SHARED)/scan.tcl))
$(eval $(call fiber_stage,5_grid,grid,$(FIBER_BUILD)/4_scan_swap.odb))
$(eval $(call fiber_stage,6_global,global,$(FIBER_BUILD)/5_grid.odb))
$(eval $(call fiber_stage,7_scan_stitch,scan_stitch,$(FIBER_BUILD)/6_global.odb,$(FIBER_SHARED)/scan.tcl))
$(eval $(call fiber_stage,8_place,place,$(FIBER_BUILD)/7_scan_stitch.odb))
$(eval $(call fiber_stage,8_1_spares,spares,$(FIBER_BUILD)/8_place.odb,$(FIBER_SHARED)/spares.tcl))
$(eval $(call fiber_stage,9_cts,cts,$(FIBER_BUILD)/8_1_spares.odb))
$(eval $(call fiber_stage,10_groute,groute,$(FIBER_BUILD)/9_cts.odb,$(FIBER_SHARED)/repair.tcl))
$(eval $(call fiber_stage,11_droute,droute,$(FIBER_BUILD)/10_groute.odb))

$(eval $(call fiber_stage,12_final,final,$(FIBER_BUILD)/11_droute.odb,$(FIBER_SHARED)/parasitics.tcl))

# The final stage also writes the netlist, the abstract, the GDS and the
# parasitics of each corner beside its database.
FIBER_FINAL := $(FIBER_BUILD)/12_final
FIBER_FINAL_FILES := $(addprefix $(FIBER_FINAL),.v .lef .gds .slow.spef .typ.spef .fast.spef)

$(FIBER_FINAL_FILES): $(FIBER_FINAL).odb
	@test -s $@

# Fill goes into the top cell of the final GDS only, and the database stays
# as routed. The banks' own layout keeps fill off the layers they use.
FIBER_FILLED := $(FIBER_BUILD)/13_fill

$(eval $(call fiber_stamp,fill,flow/common/fill.py $(FIBER_FLOW)/strap_fill.py $(FIBER_FLOW)/settings.tcl $(FIBER_FINAL).gds,fill))

$(FIBER_FILLED).gds: $(FIBER_STAMPS)/fill.sha
	@mkdir -p $(FIBER_BUILD)/logs
	$${PYTHON_EXE:-python3} flow/common/fill.py --gds $(FIBER_FINAL).gds --top $(FIBER_TOP) \
	    --macro 'RM_IHPSG13_*' --output $(FIBER_FILLED)_layers.gds --boxes $(FIBER_FILLED).boxes.txt \
	    > $(FIBER_BUILD)/logs/13_fill.log 2>&1 || { tail -30 $(FIBER_BUILD)/logs/13_fill.log; exit 1; }
	$${PYTHON_EXE:-python3} $(FIBER_FLOW)/strap_fill.py --gds $(FIBER_FILLED)_layers.gds --top $(FIBER_TOP) \
	    --settings $(FIBER_FLOW)/settings.tcl --output $@ --boxes $(FIBER_FILLED).boxes.txt \
	    >> $(FIBER_BUILD)/logs/13_fill.log 2>&1 || { tail -30 $(FIBER_BUILD)/logs/13_fill.log; exit 1; }
	@sed -n '/^Layer/,$$p' $(FIBER_BUILD)/logs/13_fill.log

$(FIBER_FILLED).boxes.txt: $(FIBER_FILLED).gds
	@test -s $@

floorplan-fiber: $(FIBER_BUILD)/5_grid.odb
place-fiber: $(FIBER_BUILD)/8_place.odb report-fiber
fiber: place-fiber
route-fiber: $(FIBER_BUILD)/11_droute.odb
fiber-gds: $(FIBER_FINAL_FILES) $(FIBER_FILLED).gds timing-fiber

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

FIBER_REPORTED := 8_place

$(eval $(call fiber_stamp,report,$(FIBER_FLOW)/report.tcl $(FIBER_COMMON) $(FIBER_BUILD)/$(FIBER_REPORTED).odb,$(FIBER_REPORTED)))

$(FIBER_BUILD)/reports/$(FIBER_REPORTED).timing.rpt: $(FIBER_STAMPS)/report.sha
	@mkdir -p $(FIBER_BUILD)/reports $(FIBER_BUILD)/logs
	FLOW_INPUT=$(FIBER_BUILD)/$(FIBER_REPORTED).odb FLOW_OUTPUT=$(FIBER_BUILD)/reports/$(FIBER_REPORTED) \
	FLOW_SDC=$(FIBER_SDC) \
	    $(LAYPNR) $(FIBER_FLOW)/report.tcl > $(FIBER_BUILD)/logs/report_$(FIBER_REPORTED).log 2>&1 \
	    || { tail -30 $(FIBER_BUILD)/logs/report_$(FIBER_REPORTED).log; exit 1; }
	@grep -h "^summary" $(FIBER_BUILD)/reports/$(FIBER_REPORTED).summary.rpt

report-fiber: $(FIBER_BUILD)/reports/$(FIBER_REPORTED).timing.rpt

# Timing of the final layout on its extracted wires, one session for each mode
# and corner, as sign-off times it.
# $(call fiber_timing,MODE,CORNER)
define fiber_timing
$(eval $(call fiber_stamp,timing_$(1)_$(2),$(FIBER_FLOW)/timing.tcl $(FIBER_COMMON) $(FIBER_FINAL).odb $(FIBER_FINAL).$(2).spef,$(1) $(2)))

$(FIBER_BUILD)/reports/12_final_$(1)_$(2).summary.rpt: $(FIBER_STAMPS)/timing_$(1)_$(2).sha
	@mkdir -p $(FIBER_BUILD)/reports $(FIBER_BUILD)/logs
	SIGNOFF_MODE=$(1) FLOW_CORNER=$(2) FLOW_SPEF=$(FIBER_FINAL).$(2).spef \
	FLOW_INPUT=$(FIBER_FINAL).odb FLOW_OUTPUT=$(FIBER_BUILD)/reports/12_final_$(1)_$(2) FLOW_SDC=$(FIBER_SDC) \
	    $(LAYPNR) $(FIBER_FLOW)/timing.tcl > $(FIBER_BUILD)/logs/timing_$(1)_$(2).log 2>&1 \
	    || { tail -30 $(FIBER_BUILD)/logs/timing_$(1)_$(2).log; exit 1; }
	@grep -h "^summary" $$@
endef

FIBER_TIMED :=
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call fiber_timing,$(mode),$(corner))) \
    $(eval FIBER_TIMED += $(FIBER_BUILD)/reports/12_final_$(mode)_$(corner).summary.rpt)))

timing-fiber: $(FIBER_TIMED)

#------------------------------------------------------------------------------
# Timing with metal fill
#------------------------------------------------------------------------------

# The fill is in the GDS only. Its boxes join the ground net for one more
# extraction, and each corner's report sets the slack with fill beside the
# slack without.
FIBER_FILL_BOXES ?= $(FIBER_FILLED).boxes.txt
FIBER_FILL       := $(FIBER_BUILD)/fill

# $(call fiber_fill_timing,CORNER)
define fiber_fill_timing
$(eval $(call fiber_stamp,fill_$(1),$(FIBER_SHARED)/fill_parasitics.tcl $(FIBER_SHARED)/parasitics.tcl $(FIBER_COMMON) $(FIBER_FINAL).odb $(FIBER_FINAL).$(1).spef $(FIBER_FILL_BOXES),$(1)))

$(FIBER_FILL)/12_final_fill_$(1).fill.rpt: $(FIBER_STAMPS)/fill_$(1).sha
	@test -f "$(FIBER_FILL_BOXES)" || { echo "fill-timing-fiber: FIBER_FILL_BOXES names no boxes file"; exit 1; }
	@mkdir -p $(FIBER_FILL) $(FIBER_BUILD)/logs
	FLOW_LEVEL=fiber FLOW_CORNER=$(1) FLOW_SPEF=$(FIBER_FINAL).$(1).spef FILL_BOXES=$(FIBER_FILL_BOXES) \
	FLOW_INPUT=$(FIBER_FINAL).odb FLOW_OUTPUT=$(FIBER_FILL)/12_final_fill_$(1) FLOW_SDC=$(FIBER_SDC) \
	    $(LAYPNR) $(FIBER_SHARED)/fill_parasitics.tcl > $(FIBER_BUILD)/logs/fill_$(1).log 2>&1 \
	    || { tail -30 $(FIBER_BUILD)/logs/fill_$(1).log; exit 1; }
	@grep -h "^summary" $$@
endef

$(foreach corner,slow fast,$(eval $(call fiber_fill_timing,$(corner))))

fill-timing-fiber: $(FIBER_FILL)/12_final_fill_slow.fill.rpt $(FIBER_FILL)/12_final_fill_fast.fill.rpt

#------------------------------------------------------------------------------
# Views for the top
#------------------------------------------------------------------------------

# The timing views are written from the SDC without its set_driving_cell
# line, which names the slow library and would count the port's driver into
# every arc at every corner.
FIBER_VIEWS    := $(FIBER_BUILD)/views
FIBER_VIEW_SDC := $(FIBER_BUILD)/views_sdc/$(FIBER_TOP).sdc

$(FIBER_VIEW_SDC): $(FIBER_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -n "set_driving_cell" $@

# $(call fiber_view,CORNER)
define fiber_view
$(eval $(call fiber_stamp,view_$(1),$(FIBER_FLOW)/views.tcl $(FIBER_COMMON) $(FIBER_VIEW_SDC) $(FIBER_FINAL).odb $(FIBER_FINAL).$(1).spef,$(1)))

$(FIBER_VIEWS)/$(FIBER_TOP)_$(1).lib: $(FIBER_STAMPS)/view_$(1).sha
	@mkdir -p $(FIBER_VIEWS) $(FIBER_BUILD)/logs
	SIGNOFF_MODE=func FLOW_CORNER=$(1) FLOW_SPEF=$(FIBER_FINAL).$(1).spef \
	FLOW_INPUT=$(FIBER_FINAL).odb FLOW_OUTPUT=$(FIBER_VIEWS)/$(FIBER_TOP)_$(1) FLOW_SDC=$(FIBER_VIEW_SDC) \
	    $(LAYPNR) $(FIBER_FLOW)/views.tcl > $(FIBER_BUILD)/logs/view_$(1).log 2>&1 \
	    || { tail -30 $(FIBER_BUILD)/logs/view_$(1).log; exit 1; }
	@test -s $$@

$(FIBER_VIEWS)/$(FIBER_TOP)_$(1).spef: $(FIBER_FINAL).$(1).spef
	@mkdir -p $(FIBER_VIEWS)
	cp $$< $$@
endef

$(foreach corner,slow typ fast,$(eval $(call fiber_view,$(corner))))

# The top takes the filled GDS.
$(FIBER_VIEWS)/$(FIBER_TOP).gds: $(FIBER_FILLED).gds
	@mkdir -p $(FIBER_VIEWS)
	cp $< $@

$(FIBER_VIEWS)/$(FIBER_TOP).%: $(FIBER_FINAL).%
	@mkdir -p $(FIBER_VIEWS)
	cp $< $@

views-fiber: $(addprefix $(FIBER_VIEWS)/$(FIBER_TOP),.lef .gds .v _slow.lib _typ.lib _fast.lib \
                                                    _slow.spef _typ.spef _fast.spef)

#------------------------------------------------------------------------------
# Floorplan targets
#------------------------------------------------------------------------------

FIBER_LEFS  := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
               --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
FIBER_CHECK := python3 scripts/check_floorplan.py --settings $(FIBER_FLOW)/settings.tcl $(FIBER_LEFS)

check-floorplan-fiber: $(FIBER_BUILD)/8_place.odb
	$(FIBER_CHECK) $(FIBER_BUILD)/8_place.def

# The check must refuse the placed partition once a bank is flipped and a
# pin is moved, and say so for both.
FIBER_BAD := $(FIBER_BUILD)/bad_floorplan

check-floorplan-fiber-fails: $(FIBER_BUILD)/8_place.odb
	sed -f tests/cases/das_fiber_bad_floorplan.sed $(FIBER_BUILD)/8_place.def > $(FIBER_BAD).def
	@if $(FIBER_CHECK) $(FIBER_BAD).def > $(FIBER_BAD).log; then \
	    cat $(FIBER_BAD).log; echo "check-floorplan-fiber-fails: the bad floorplan passed"; exit 1; \
	fi
	@grep "^FAIL" $(FIBER_BAD).log
	@grep -q "^FAIL u_bank2.* orientation FS" $(FIBER_BAD).log
	@grep -q "^FAIL .* scan pins on the east edge.*scan_out\[0\]" $(FIBER_BAD).log
	@echo "check-floorplan-fiber-fails: the flipped bank and the moved pin were refused"

# OpenROAD draws the placement, since laypnr draws no pictures.
pictures-fiber: $(FIBER_BUILD)/8_place.odb
	@mkdir -p $(FIBER_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(FIBER_BUILD)/8_place.def FLOW_OUTPUT=$(FIBER_BUILD)/pictures/8_place \
	    openroad -no_splash -exit $(FIBER_FLOW)/picture.tcl > $(FIBER_BUILD)/logs/pictures.log 2>&1 \
	    || { tail -20 $(FIBER_BUILD)/logs/pictures.log; exit 1; }
	python3 scripts/density_map.py $(FIBER_LEFS) $(FIBER_BUILD)/8_place.def $(FIBER_BUILD)/pictures/8_place.density.png

# OpenROAD draws the routed partition.
picture-route-fiber: $(FIBER_FINAL).def
	@mkdir -p $(FIBER_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen FLOW_INPUT=$(FIBER_FINAL).def FLOW_OUTPUT=$(FIBER_BUILD)/pictures/12_final \
	    openroad -threads $(FIBER_THREADS) -no_splash -exit $(FIBER_FLOW)/picture_route.tcl > $(FIBER_BUILD)/logs/picture_route.log 2>&1 \
	    || { tail -20 $(FIBER_BUILD)/logs/picture_route.log; exit 1; }

clean-fiber:
	rm -rf $(FIBER_BUILD)

CLEAN_TARGETS += clean-fiber
