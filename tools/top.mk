#------------------------------------------------------------------------------
# top.mk: das_top synthesis and layout with gatesyn and laypnr
#------------------------------------------------------------------------------

TOP_DESIGN  := das_top
TOP_BUILD   ?= build/das_top
TOP_JSON    ?= design.json
TOP_SDC     := constraints/das_top.sdc
TOP_FLOW    := flow/top
TOP_THREADS := 4

# The partition's hand-off views, which its own make rules build. The top's
# steps depend on these files, so a clean checkout builds the partition first.
FIBER_VIEWS      ?= build/das_fiber/views
FIBER_LEF        := $(FIBER_VIEWS)/das_fiber.lef
FIBER_LIB        := $(FIBER_VIEWS)/das_fiber_slow.lib
FIBER_LIBS       := $(addprefix $(FIBER_VIEWS)/das_fiber_,slow.lib typ.lib fast.lib)
FIBER_GDS        := $(FIBER_VIEWS)/das_fiber.gds

TOP_RTL ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON) 2>/dev/null)

TOP_LAYPNR  := laypnr -threads $(TOP_THREADS) -no_splash -exit
TOP_PICTURE := QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_splash -exit

TOP_SHARED  := flow/common
TOP_COMMON  := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/load.tcl $(TOP_SHARED)/open.tcl $(TOP_FLOW)/lanes.tcl $(TOP_SDC) \
               $(FIBER_LEF) $(FIBER_LIBS)
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_ENV      = FLOW_SDC=$(TOP_SDC) FIBER_VIEWS=$(FIBER_VIEWS)

.PHONY: synth-top floorplan-top place-top report-top image-top top check-floorplan-top \
        check-floorplan-top-fails clean-top route-top top-gds picture-route-top flat-timing \
        flat-timing-fails flat-reference bus-plan bus-plan-fails fill-timing-top FORCE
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

# The partition is a black box here, known by its abstract and its
# slow-corner timing view.
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP_DESIGN).v

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(FIBER_LEF) $(FIBER_LIB),LANES=$(LANES) $(TOP_RTL)))

$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@test -n "$(TOP_RTL)" || { echo "synth-top: $(TOP_JSON) names no RTL files"; exit 1; }
	@mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	printf '%s\n' $(TOP_RTL) > $(TOP_BUILD)/synth/rtl.f
	$(GATESYN) tools/synth.tcl -top $(TOP_DESIGN) -files $(TOP_BUILD)/synth/rtl.f -sdc $(TOP_SDC) \
	    -out $(TOP_BUILD)/synth -blackbox das_fiber -box_lef $(FIBER_LEF) -box_lib $(FIBER_LIB) \
	    -parameter LANES=$(LANES) -threads $(TOP_THREADS) > $(TOP_BUILD)/logs/0_synth.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/0_synth.log; exit 1; }
	@grep -h "^cells\|^area\|worst slack" $(TOP_BUILD)/synth/results.rpt

synth-top: $(TOP_NETLIST)

#------------------------------------------------------------------------------
# Layout stages
#------------------------------------------------------------------------------

# Each stage reads the database of the one before it, runs its script and
# saves a database and a DEF under the stage's name.
# $(call top_stage,STAGE,SCRIPT,INPUT[,MORE INPUTS])
define top_stage
$(eval $(call top_stamp,$(1),$(TOP_FLOW)/$(2).tcl $(TOP_COMMON) $(3) $(4),$(1)))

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
$(eval $(call top_stage,4_1_scan_swap,scan_swap,$(TOP_BUILD)/3_grid.odb,$(TOP_SHARED)/scan.tcl))
$(eval $(call top_stage,4_2_global,global,$(TOP_BUILD)/4_1_scan_swap.odb))
$(eval $(call top_stage,4_3_scan_stitch,scan_stitch,$(TOP_BUILD)/4_2_global.odb,$(TOP_SHARED)/scan.tcl))
$(eval $(call top_stage,4_place,place,$(TOP_BUILD)/4_3_scan_stitch.odb))
$(eval $(call top_stage,4_4_spares,spares,$(TOP_BUILD)/4_place.odb,$(TOP_SHARED)/spares.tcl))
$(eval $(call top_stage,5_cts,cts,$(TOP_BUILD)/4_4_spares.odb))
$(eval $(call top_stage,6_groute,groute,$(TOP_BUILD)/5_cts.odb,$(TOP_SHARED)/repair.tcl))
$(eval $(call top_stage,7_droute,droute,$(TOP_BUILD)/6_groute.odb))

$(eval $(call top_stage,8_final,final,$(TOP_BUILD)/7_droute.odb,$(TOP_SHARED)/parasitics.tcl))

# The final stage also writes the netlist and the parasitics of each corner.
TOP_FINAL := $(TOP_BUILD)/8_final
TOP_FINAL_FILES := $(addprefix $(TOP_FINAL),.v .slow.spef .typ.spef .fast.spef)

$(TOP_FINAL_FILES): $(TOP_FINAL).odb
	@test -s $@

# laypnr's writer gives the top with the kit's cells and an empty partition,
# and merge_gds.py adds the partition's own GDS.
$(eval $(call top_stamp,gds,tools/top_gds.tcl $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/merge_gds.py $(TOP_FINAL).odb $(FIBER_GDS),gds))

$(TOP_FINAL).gds: $(TOP_STAMPS)/gds.sha
	@mkdir -p $(TOP_BUILD)/logs
	GDS_INPUT=$(TOP_FINAL).odb GDS_OUTPUT=$(TOP_FINAL)_top_only.gds \
	    $(TOP_LAYPNR) tools/top_gds.tcl > $(TOP_BUILD)/logs/gds.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/gds.log; exit 1; }
	$${PYTHON_EXE:-python3} $(TOP_FLOW)/merge_gds.py --top $(TOP_FINAL)_top_only.gds \
	    --block $(FIBER_GDS) --name das_fiber --output $@ >> $(TOP_BUILD)/logs/gds.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@test -s $@

# The top fills its columns, channels and margins in its own cell, around
# the partitions, which carry their own fill.
TOP_FILLED := $(TOP_BUILD)/9_fill

$(eval $(call top_stamp,fill,flow/common/fill.py $(TOP_FINAL).gds,fill))

$(TOP_FILLED).gds: $(TOP_STAMPS)/fill.sha
	@mkdir -p $(TOP_BUILD)/logs
	$${PYTHON_EXE:-python3} flow/common/fill.py --gds $(TOP_FINAL).gds --top $(TOP_DESIGN) \
	    --outside das_fiber --output $@ --boxes $(TOP_FILLED).boxes.txt \
	    > $(TOP_BUILD)/logs/9_fill.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/9_fill.log; exit 1; }
	@sed -n '/^Layer/,/^fill: .* written/p' $(TOP_BUILD)/logs/9_fill.log

$(TOP_FILLED).boxes.txt: $(TOP_FILLED).gds
	@test -s $@

# Timing with the fill: its boxes join the ground net for one more
# extraction, and each corner's report sets the slack with fill beside the
# slack without.
TOP_FILL_BOXES ?= $(TOP_FILLED).boxes.txt
TOP_FILL       := $(TOP_BUILD)/fill

# $(call top_fill_timing,CORNER)
define top_fill_timing
$(eval $(call top_stamp,fill_$(1),$(TOP_SHARED)/fill_parasitics.tcl $(TOP_SHARED)/parasitics.tcl $(TOP_COMMON) $(TOP_FINAL).odb $(TOP_FINAL).$(1).spef $(TOP_FILL_BOXES),$(1)))

$(TOP_FILL)/8_final_fill_$(1).fill.rpt: $(TOP_STAMPS)/fill_$(1).sha
	@test -f "$(TOP_FILL_BOXES)" || { echo "fill-timing-top: TOP_FILL_BOXES names no boxes file"; exit 1; }
	@mkdir -p $(TOP_FILL) $(TOP_BUILD)/logs
	FLOW_LEVEL=top FLOW_CORNER=$(1) FLOW_SPEF=$(TOP_FINAL).$(1).spef FILL_BOXES=$(TOP_FILL_BOXES) \
	FLOW_INPUT=$(TOP_FINAL).odb FLOW_OUTPUT=$(TOP_FILL)/8_final_fill_$(1) $(TOP_ENV) \
	    $(TOP_LAYPNR) $(TOP_SHARED)/fill_parasitics.tcl > $(TOP_BUILD)/logs/fill_$(1).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/fill_$(1).log; exit 1; }
	@grep -h "^summary" $$@
endef

$(foreach corner,slow fast,$(eval $(call top_fill_timing,$(corner))))

fill-timing-top: $(TOP_FILL)/8_final_fill_slow.fill.rpt $(TOP_FILL)/8_final_fill_fast.fill.rpt

floorplan-top: $(TOP_BUILD)/3_grid.odb
place-top: $(TOP_BUILD)/4_place.odb report-top
route-top: $(TOP_BUILD)/7_droute.odb
top-gds: $(TOP_FINAL_FILES) $(TOP_FINAL).gds $(TOP_FILLED).gds
top: place-top image-top top-gds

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
	IMAGE_DEF=$(TOP_BUILD)/$(TOP_REPORTED).def IMAGE_PNG=$@ FIBER_VIEWS=$(FIBER_VIEWS) \
	    $(TOP_PICTURE) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/logs/image_$(TOP_REPORTED).log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/image_$(TOP_REPORTED).log; exit 1; }
	@test -s $@

image-top: $(TOP_BUILD)/reports/$(TOP_REPORTED).png

# The routed die, small enough for a run record.
$(TOP_BUILD)/reports/8_final.png: $(TOP_FINAL).def $(TOP_FLOW)/image.tcl
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	IMAGE_DEF=$(TOP_FINAL).def IMAGE_PNG=$@ IMAGE_WIDTH=1600 FIBER_VIEWS=$(FIBER_VIEWS) \
	    $(TOP_PICTURE) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/logs/image_8_final.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/logs/image_8_final.log; exit 1; }
	@test -s $@

picture-route-top: $(TOP_BUILD)/reports/8_final.png

#------------------------------------------------------------------------------
# Flat timing and bus plan
#------------------------------------------------------------------------------

# Both levels flat, one session a corner: the top's final netlist and
# parasitics, and the partition's under each of its four instances.
FLAT_BUILD := build/flat
FLAT_TABLE := $(FLAT_BUILD)/flat_timing.tsv

# The port delays are read from the hand-off SDCs, which the hand-off rules
# write from the same final database. Their reference register is the one
# nearest the top's own mean arrival over the three corners.
FLAT_HANDOFF   := build/handoff/das_top
FLAT_FUNC_SDC  := $(FLAT_BUILD)/das_top_func.sdc
FLAT_SHIFT_SDC := $(FLAT_BUILD)/das_top_shift.sdc

# The hand-off SDCs name the slow corner's library in set_driving_cell,
# which a session of the fast corner lacks. The copies drop that option, so
# that each corner drives the ports with its own sg13g2_buf_4.
$(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC): $(FLAT_BUILD)/%.sdc: $(FLAT_HANDOFF)/%.sdc
	@mkdir -p $(@D)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $< > $@
	@! grep -n "^set_driving_cell -library" $@

# $(call flat_corner,CORNER)
define flat_corner
$(eval $(call top_stamp,flat_$(1),scripts/flat_timing.tcl scripts/flat_design.tcl flow/common/annotation.tcl $(TOP_FLOW)/settings.tcl \
    $(TOP_FINAL).v $(TOP_FINAL).$(1).spef $(FIBER_VIEWS)/das_fiber.v $(FIBER_VIEWS)/das_fiber_$(1).spef $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC),$(1)))

$(FLAT_BUILD)/$(1).rpt: $(TOP_STAMPS)/flat_$(1).sha
	@mkdir -p $(FLAT_BUILD) $(TOP_BUILD)/logs
	FLAT_CORNER=$(1) FLAT_OUTPUT=$(FLAT_BUILD)/$(1) FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC) \
	FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).$(1).spef \
	FLAT_FIBER_NETLIST=$(FIBER_VIEWS)/das_fiber.v FLAT_FIBER_SPEF=$(FIBER_VIEWS)/das_fiber_$(1).spef \
	    $(TOP_LAYPNR) scripts/flat_timing.tcl > $(FLAT_BUILD)/$(1).log 2>&1 \
	    || { tail -30 $(FLAT_BUILD)/$(1).log; exit 1; }
endef

$(foreach corner,slow fast,$(eval $(call flat_corner,$(corner))))

# Every bus and stage is judged, and any negative figure fails the step. A
# failing table is left as flat_timing.tsv.part, so that the next make
# judges the reports again.
$(FLAT_TABLE): $(FLAT_BUILD)/slow.rpt $(FLAT_BUILD)/fast.rpt scripts/flat_timing.py
	@rm -f $@ $@.part
	python3 scripts/flat_timing.py --tsv $@.part $(FLAT_BUILD)/slow.rpt $(FLAT_BUILD)/fast.rpt
	@mv $@.part $@

flat-timing: $(FLAT_TABLE)

# The project's SDC read in the flat session, whose reference is the mean
# over every register there, against the hand-off reference, one session a
# corner (a report, not a check).
# $(call flat_reference,CORNER)
define flat_reference
$(eval $(call top_stamp,flat_reference_$(1),scripts/flat_reference.tcl scripts/flat_design.tcl flow/common/annotation.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) \
    $(TOP_FINAL).v $(TOP_FINAL).$(1).spef $(FIBER_VIEWS)/das_fiber.v $(FIBER_VIEWS)/das_fiber_$(1).spef $(FLAT_FUNC_SDC),$(1)))

$(FLAT_BUILD)/reference_$(1).rpt: $(TOP_STAMPS)/flat_reference_$(1).sha
	@mkdir -p $(FLAT_BUILD) $(TOP_BUILD)/logs
	FLAT_CORNER=$(1) FLAT_OUTPUT=$(FLAT_BUILD)/reference_$(1) FLAT_SDC=$(TOP_SDC) FLAT_HANDOFF_SDC=$(FLAT_FUNC_SDC) \
	FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_TOP_SPEF=$(TOP_FINAL).$(1).spef \
	FLAT_FIBER_NETLIST=$(FIBER_VIEWS)/das_fiber.v FLAT_FIBER_SPEF=$(FIBER_VIEWS)/das_fiber_$(1).spef \
	    $(TOP_LAYPNR) scripts/flat_reference.tcl > $(FLAT_BUILD)/reference_$(1).log 2>&1 \
	    || { tail -30 $(FLAT_BUILD)/reference_$(1).log; exit 1; }
	@grep -q '^complete' $$@
endef

$(foreach corner,slow fast,$(eval $(call flat_reference,$(corner))))

flat-reference: $(FLAT_BUILD)/reference_slow.rpt $(FLAT_BUILD)/reference_fast.rpt
	@cat $^

# The table must refuse a report that lacks a bus, has a figure it cannot
# read, has a negative hold figure or names no hand-off reference.
FLAT_BAD := $(FLAT_BUILD)/bad

flat-timing-fails: $(FLAT_BUILD)/slow.rpt $(FLAT_BUILD)/fast.rpt
	@mkdir -p $(FLAT_BAD)
	sed '/^section raw_a_to_b/,/^end raw_a_to_b/d' $(FLAT_BUILD)/slow.rpt > $(FLAT_BAD)/missing.rpt
	sed 's/^\(bus ring_hop_2 .* setup \) *[-0-9.]*/\1 NaN/' $(FLAT_BUILD)/fast.rpt > $(FLAT_BAD)/figure.rpt
	sed -f tests/cases/das_top_flat_hold.sed $(FLAT_BUILD)/fast.rpt > $(FLAT_BAD)/hold.rpt
	sed '/^section reference/,/^end reference/{/^reference clk /d}' $(FLAT_BUILD)/slow.rpt > $(FLAT_BAD)/reference.rpt
	@! cmp -s $(FLAT_BUILD)/fast.rpt $(FLAT_BAD)/hold.rpt || { echo "flat-timing-fails: no hold figure was planted"; exit 1; }
	@! cmp -s $(FLAT_BUILD)/slow.rpt $(FLAT_BAD)/reference.rpt || { echo "flat-timing-fails: no reference was removed"; exit 1; }
	@if python3 scripts/flat_timing.py $(FLAT_BAD)/missing.rpt $(FLAT_BUILD)/fast.rpt > $(FLAT_BAD)/missing.log 2>&1; then \
	    echo "flat-timing-fails: a report without raw_a_to_b passed"; exit 1; fi
	@grep "^FAIL .*no section raw_a_to_b" $(FLAT_BAD)/missing.log
	@if python3 scripts/flat_timing.py $(FLAT_BUILD)/slow.rpt $(FLAT_BAD)/figure.rpt > $(FLAT_BAD)/figure.log 2>&1; then \
	    echo "flat-timing-fails: a report with an unreadable figure passed"; exit 1; fi
	@grep "^FAIL .*ring_hop_2: unreadable figure" $(FLAT_BAD)/figure.log
	@if python3 scripts/flat_timing.py $(FLAT_BUILD)/slow.rpt $(FLAT_BAD)/hold.rpt > $(FLAT_BAD)/hold.log 2>&1; then \
	    echo "flat-timing-fails: a report with a negative hold figure passed"; exit 1; fi
	@grep -x "FAIL samples_2 fast hold -0.500" $(FLAT_BAD)/hold.log
	@grep -x "flat-timing: FAIL ([1-9][0-9]* figures negative)" $(FLAT_BAD)/hold.log
	@if python3 scripts/flat_timing.py $(FLAT_BAD)/reference.rpt $(FLAT_BUILD)/fast.rpt > $(FLAT_BAD)/reference.log 2>&1; then \
	    echo "flat-timing-fails: a report without the reference of clk passed"; exit 1; fi
	@grep "^FAIL .*no hand-off reference of clk$$" $(FLAT_BAD)/reference.log
	@echo "flat-timing-fails: the missing section, the unreadable figure, the negative hold and the missing reference were refused"

# The bus plan is generated from the flat table, the final DEF and the
# partition abstract.
BUS_PLAN := python3 scripts/bus_plan.py --table $(FLAT_TABLE) --fiber-lef $(FIBER_LEF)

doc/bus_plan.rst: $(FLAT_TABLE) $(TOP_FINAL).def $(FIBER_LEF) scripts/bus_plan.py
	$(BUS_PLAN) --def $(TOP_FINAL).def --out $@

bus-plan: doc/bus_plan.rst

# The plan must refuse a top whose scan_en buffer in front of u_fiber1 has
# lost its output. The final DEF is only read here, never remade, and the
# control nets are checked before the flat table is opened.
bus-plan-fails:
	@for file in $(TOP_FINAL).def $(FIBER_LEF); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@mkdir -p $(FLAT_BUILD)
	sed -f tests/cases/das_top_scan_en_cut.sed $(TOP_FINAL).def > $(FLAT_BUILD)/scan_en_cut.def
	@! cmp -s $(TOP_FINAL).def $(FLAT_BUILD)/scan_en_cut.def || { echo "bus-plan-fails: nothing was cut"; exit 1; }
	@if $(BUS_PLAN) --def $(FLAT_BUILD)/scan_en_cut.def --out $(FLAT_BUILD)/scan_en_cut.rst \
	        > $(FLAT_BUILD)/scan_en_cut.log 2>&1; then \
	    echo "bus-plan-fails: the cut scan_en tree passed"; exit 1; \
	fi
	@cat $(FLAT_BUILD)/scan_en_cut.log
	@grep -q "^bus_plan: scan_en: .*u_fiber1/scan_en" $(FLAT_BUILD)/scan_en_cut.log \
	    || { echo "bus-plan-fails: refused, but not for the cut scan_en buffer"; exit 1; }
	@echo "bus-plan-fails: the cut scan_en tree was refused, as it must be"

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
	rm -rf $(TOP_BUILD) $(FLAT_BUILD)

CLEAN_TARGETS += clean-top
