#------------------------------------------------------------------------------
# sizes.mk: gatesyn runs per unit and the size table
#------------------------------------------------------------------------------

SIZES_BUILD   := build/sizes
SIZES_THREADS := 4
SIZES_TABLE   := $(SIZES_BUILD)/size_table.rst

SIZES_FIBER_UNITS := fiber_input gauge_delay conj_product spatial_avg cordic_atan phase_engine \
                     fiber_output ring_node fiber_regs sram_512x64
SIZES_TOP_UNITS   := sample_register ref_subtract ring_node top_regs
SIZES_LANES_UNITS := fiber_input gauge_delay conj_product spatial_avg cordic_atan sample_register

SIZES_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SIZES_LEFS     := $(SIZES_PLATFORM)/lef/sg13g2_stdcell.lef \
                  $(SIZES_PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                  $(FIBER_VIEWS)/das_fiber.lef

.PHONY: sizes sizes-fails clean-sizes

#------------------------------------------------------------------------------
# One synthesis
#------------------------------------------------------------------------------

# Each run gets the options of its level's own synthesis. The runs are
# chained by order-only prerequisites, so that even under make -j only one
# gatesyn is running at a time.
# $(call sizes_run,RUN,TOP,RTL FILES,OPTIONS[,TCL BEFORE THE SCRIPT[,FILES READ]])
SIZES_RUNS :=
SIZES_LAST :=

define sizes_run
$(SIZES_BUILD)/$(1)/cells.rpt: $(3) tools/synth.tcl tools/sizes.mk | $(SIZES_LAST)
	$(if $(6),@for file in $(6); do test -s $$$$file || { echo "sizes: $$$$file is missing"; exit 1; }; done)
	@mkdir -p $$(@D) $(SIZES_BUILD)/logs
	@rm -f $$(@D)/*.rpt
	printf '%s\n' $(3) > $$(@D)/rtl.f
	gatesyn -e $(if $(5),'$(5)') 'set argv {-top $(2) -files $$(@D)/rtl.f -out $$(@D) -threads $(SIZES_THREADS) $(4)}' \
	    'source tools/synth.tcl' > $(SIZES_BUILD)/logs/$(subst /,_,$(1)).log 2>&1 \
	    || { tail -20 $(SIZES_BUILD)/logs/$(subst /,_,$(1)).log; exit 1; }
	@printf '%-28s %s\n' $(1) "$$$$(grep -h '^cells\|^area' $$(@D)/results.rpt | paste -sd' ')"

SIZES_RUNS += $(SIZES_BUILD)/$(1)/cells.rpt
SIZES_LAST := $(SIZES_BUILD)/$(1)/cells.rpt
endef

sizes_lanes = $(if $(filter $(1),$(SIZES_LANES_UNITS)),-parameter LANES=$(FIBER_LANES))

#------------------------------------------------------------------------------
# Partition
#------------------------------------------------------------------------------

SIZES_FIBER := -sdc $(FIBER_SDC) -period $(FIBER_SYNTH_PERIOD)

$(foreach unit,$(SIZES_FIBER_UNITS),$(eval $(call sizes_run,das_fiber/$(unit),$(unit),$(FIBER_RTL),\
    $(SIZES_FIBER) $(call sizes_lanes,$(unit)))))

# With every unit boxed, only the partition's own logic is left.
$(eval $(call sizes_run,das_fiber/own,das_fiber,$(FIBER_RTL),\
    $(SIZES_FIBER) -parameter LANES=$(FIBER_LANES) $(addprefix -blackbox ,$(SIZES_FIBER_UNITS))))

$(eval $(call sizes_run,das_fiber/whole,das_fiber,$(FIBER_RTL),\
    $(SIZES_FIBER) -parameter LANES=$(FIBER_LANES)))

# The same partition with registers left free, which measures what the
# register keep of the synthesis script costs. Its netlist is used nowhere.
$(eval $(call sizes_run,das_fiber/whole_free,das_fiber,$(FIBER_RTL),\
    $(SIZES_FIBER) -parameter LANES=$(FIBER_LANES),proc set_register_policy {args} {}; proc set_keep_registers {args} {}))

#------------------------------------------------------------------------------
# Top
#------------------------------------------------------------------------------

# The top is synthesized as in top.mk, at the SDC's period with the
# partition boxed by its views. The views are read, never rebuilt here.
SIZES_TOP := -sdc $(TOP_SDC)
SIZES_BOX := -blackbox das_fiber -box_lef $(FIBER_LEF) -box_lib $(FIBER_LIB)

$(foreach unit,$(SIZES_TOP_UNITS),$(eval $(call sizes_run,das_top/$(unit),$(unit),$(TOP_RTL),\
    $(SIZES_TOP) $(call sizes_lanes,$(unit)))))

$(eval $(call sizes_run,das_top/own,das_top,$(TOP_RTL),\
    $(SIZES_TOP) $(SIZES_BOX) $(addprefix -blackbox ,$(SIZES_TOP_UNITS)),,$(FIBER_LEF) $(FIBER_LIB)))

$(eval $(call sizes_run,das_top/whole,das_top,$(TOP_RTL),$(SIZES_TOP) $(SIZES_BOX),,$(FIBER_LEF) $(FIBER_LIB)))

#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------

# The final DEFs and views have rules of their own flows, so they are checked
# here and not named as prerequisites.
SIZES_FINAL := $(FIBER_BUILD)/12_final.def $(TOP_BUILD)/8_final.def $(SIZES_LEFS) \
               $(FIBER_BUILD)/synth/cells.rpt

$(SIZES_TABLE): $(SIZES_RUNS) scripts/size_table.py
	@for file in $(SIZES_FINAL); do test -s $$file || { echo "sizes: $$file is missing"; exit 1; }; done
	python3 scripts/size_table.py --reports $(SIZES_BUILD) --fiber-def $(FIBER_BUILD)/12_final.def \
	    --top-def $(TOP_BUILD)/8_final.def $(addprefix --lef ,$(SIZES_LEFS)) \
	    --flow-report $(FIBER_BUILD)/synth/cells.rpt --out $@

sizes: $(SIZES_TABLE)
	@cat $(SIZES_TABLE)

# The table must refuse a missing unit report and an unreadable one.
SIZES_BAD := $(SIZES_BUILD)/bad

sizes-fails: $(SIZES_RUNS)
	@rm -rf $(SIZES_BAD) && mkdir -p $(SIZES_BAD)
	cp -r $(SIZES_BUILD)/das_fiber $(SIZES_BUILD)/das_top $(SIZES_BAD)/
	rm $(SIZES_BAD)/das_fiber/cordic_atan/cells.rpt
	@if python3 scripts/size_table.py --reports $(SIZES_BAD) --fiber-def $(FIBER_BUILD)/12_final.def \
	    --top-def $(TOP_BUILD)/8_final.def $(addprefix --lef ,$(SIZES_LEFS)) \
	    --out $(SIZES_BAD)/missing.rst > $(SIZES_BAD)/missing.log 2>&1; then \
	    echo "sizes-fails: a missing unit report passed"; exit 1; fi
	@grep "^FAIL .*cordic_atan" $(SIZES_BAD)/missing.log
	cp $(SIZES_BUILD)/das_fiber/cordic_atan/cells.rpt $(SIZES_BAD)/das_fiber/cordic_atan/
	sed -i '0,/sg13g2_dfrbpq_1/s/^\( *\)[0-9]\+\( .*sg13g2_dfrbpq_1\)/\1x\2/' $(SIZES_BAD)/das_top/top_regs/cells.rpt
	@if python3 scripts/size_table.py --reports $(SIZES_BAD) --fiber-def $(FIBER_BUILD)/12_final.def \
	    --top-def $(TOP_BUILD)/8_final.def $(addprefix --lef ,$(SIZES_LEFS)) \
	    --out $(SIZES_BAD)/unreadable.rst > $(SIZES_BAD)/unreadable.log 2>&1; then \
	    echo "sizes-fails: an unreadable unit report passed"; exit 1; fi
	@grep "^FAIL .*top_regs" $(SIZES_BAD)/unreadable.log
	@echo "sizes-fails: the missing and the unreadable report were refused"

clean-sizes:
	rm -rf $(SIZES_BUILD)

CLEAN_TARGETS += clean-sizes
