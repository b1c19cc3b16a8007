#------------------------------------------------------------------------------
# handoff.mk: hand-off views of das_top and das_fiber with laypnr
#------------------------------------------------------------------------------

HANDOFF         := build/handoff
HANDOFF_WORK    := build/handoff_work
HANDOFF_TOP     := $(HANDOFF)/das_top
HANDOFF_FIBER   := $(HANDOFF)/das_fiber
HANDOFF_STAMPS  := $(HANDOFF_WORK)/stamps
HANDOFF_LOGS    := $(HANDOFF_WORK)/logs
HANDOFF_THREADS := 4
HANDOFF_LAYPNR  := laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

# Signed-off databases of both levels, only ever read here
HANDOFF_TOP_FINAL   := build/das_top/8_final
HANDOFF_TOP_GDS     := build/das_top/9_fill.gds
HANDOFF_FIBER_FINAL := build/das_fiber/12_final
HANDOFF_FIBER_VIEWS := build/das_fiber/views
HANDOFF_BUDGETS     := build/budgets
HANDOFF_BUDGET_VARS := BUDGET_BUILD=$(HANDOFF_BUDGETS) BUDGET_TOP_FINAL=$(HANDOFF_TOP_FINAL) \
                       BUDGET_FIBER_VIEWS=$(HANDOFF_FIBER_VIEWS)

.PHONY: handoff handoff-budgets-rule handoff-readback handoff-readback-fails handoff-abstract-fails \
        handoff-sdc-fails handoff-manifest-fails clean-handoff FORCE
FORCE:

#------------------------------------------------------------------------------
# Stamps, copies and timed steps
#------------------------------------------------------------------------------

# The final databases are summed into the stamps but never named as
# prerequisites, so that a hand-off can't start a layout run over a
# signed-off level. A missing one stops the step instead. Files of this
# include that a step reads go in the fourth argument.
# $(call handoff_stamp,NAME,FILES,WORDS[,MADE HERE])
define handoff_stamp
$(HANDOFF_STAMPS)/$(1).sha: FORCE $(4)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(4) > $$@.new || { rm -f $$@.new; \
	    echo "handoff: an input of $(1) is missing, and the hand-off builds no layout (make top)"; exit 1; }
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# A copy is rewritten only when its source differs.
# $(call handoff_copy,TARGET,SOURCE)
define handoff_copy
$(1): FORCE
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "handoff: $(2) is missing or empty"; exit 1; }
	@cmp -s $(2) $$@ || { cp $(2) $$@.part && mv $$@.part $$@ && echo "handoff: $$@ from $(2)"; }
endef

# A tool step with its log, its time printed and kept in times.log.
# $(call handoff_run,LOG,COMMAND)
handoff_run = start=$$EPOCHREALTIME; \
    $(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }; \
    seconds=$$(awk -v a=$$start -v b=$$EPOCHREALTIME 'BEGIN { printf "%.1f", b - a }'); \
    printf 'handoff: %-40s %6s s  %s\n' $(notdir $(1:.log=)) $$seconds $(1) | tee -a $(HANDOFF_LOGS)/times.log

#------------------------------------------------------------------------------
# das_top abstract
#------------------------------------------------------------------------------

$(eval $(call handoff_stamp,abstract,flow/top/abstract.tcl scripts/handoff_abstract.py \
    $(HANDOFF_TOP_FINAL).odb $(HANDOFF_TOP_FINAL).def,abstract))

# The abstract is held against the final DEF before it is handed off.
$(HANDOFF_TOP)/das_top.lef: $(HANDOFF_STAMPS)/abstract.sha
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)/abstract $(@D)
	@$(call handoff_run,$(HANDOFF_LOGS)/abstract.log,FLOW_INPUT=$(HANDOFF_TOP_FINAL).odb \
	    FLOW_OUTPUT=$(HANDOFF_WORK)/abstract/das_top $(HANDOFF_LAYPNR) flow/top/abstract.tcl)
	python3 scripts/handoff_abstract.py --lef $(HANDOFF_WORK)/abstract/das_top.lef --def $(HANDOFF_TOP_FINAL).def
	cp $(HANDOFF_WORK)/abstract/das_top.lef $@

#------------------------------------------------------------------------------
# das_top timing views
#------------------------------------------------------------------------------

# As for the partition, the views are written from the SDC without its
# set_driving_cell line, which would count the slow corner's driver into
# every arc.
HANDOFF_VIEW_SDC := $(HANDOFF_WORK)/views_sdc/das_top.sdc
HANDOFF_TOP_FLOW := flow/top/views.tcl flow/top/settings.tcl flow/top/load.tcl flow/common/open.tcl flow/common/annotation.tcl

$(HANDOFF_VIEW_SDC): constraints/das_top.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	@! grep -n "set_driving_cell" $@

# $(call handoff_view,CORNER)
define handoff_view
$(eval $(call handoff_stamp,view_$(1),$(HANDOFF_TOP_FLOW) $(HANDOFF_TOP_FINAL).odb \
    $(HANDOFF_TOP_FINAL).$(1).spef $(HANDOFF_FIBER_VIEWS)/das_fiber.lef $(HANDOFF_FIBER_VIEWS)/das_fiber_$(1).lib,$(1),$(HANDOFF_VIEW_SDC)))

$(HANDOFF_TOP)/das_top_$(1).lib: $(HANDOFF_STAMPS)/view_$(1).sha
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)/views $$(@D)
	@$$(call handoff_run,$(HANDOFF_LOGS)/view_$(1).log,SIGNOFF_MODE=func FLOW_CORNER=$(1) \
	    FLOW_SPEF=$(HANDOFF_TOP_FINAL).$(1).spef FLOW_INPUT=$(HANDOFF_TOP_FINAL).odb \
	    FLOW_OUTPUT=$(HANDOFF_WORK)/views/das_top_$(1) FLOW_SDC=$(HANDOFF_VIEW_SDC) \
	    FIBER_VIEWS=$(HANDOFF_FIBER_VIEWS) $(HANDOFF_LAYPNR) flow/top/views.tcl)
	@test -s $(HANDOFF_WORK)/views/das_top_$(1).lib
	cp $(HANDOFF_WORK)/views/das_top_$(1).lib $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view,$(corner))))

#------------------------------------------------------------------------------
# Standalone constraints
#------------------------------------------------------------------------------

# Each level's SDC is read at all three corners on its final database and
# written out with every object and value resolved, for one mode. The
# written file is read back in a session of its own, and the worst slacks
# of both must agree.
HANDOFF_SETTINGS_das_top    := flow/top/settings.tcl
HANDOFF_SETTINGS_das_fiber  := flow/fiber/settings.tcl
HANDOFF_SOURCE_das_top      := constraints/das_top.sdc
HANDOFF_SOURCE_das_fiber    := constraints/das_fiber.sdc
HANDOFF_FINAL_das_top       := $(HANDOFF_TOP_FINAL)
HANDOFF_FINAL_das_fiber     := $(HANDOFF_FIBER_FINAL)
HANDOFF_VIEW_LIBS_das_top   := $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_FIBER_VIEWS)/das_fiber_$(corner).lib)
HANDOFF_VIEW_LIBS_das_fiber :=

handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_FINAL_$(1)).$(corner).spef)
handoff_sdc_env = HANDOFF_SETTINGS=$(HANDOFF_SETTINGS_$(1)) HANDOFF_DB=$(HANDOFF_FINAL_$(1)).odb \
    HANDOFF_SPEFS="$(call handoff_spefs,$(1))" HANDOFF_VIEW_LIBS="$(HANDOFF_VIEW_LIBS_$(1))"

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
$(eval $(call handoff_stamp,sdc_$(1)_$(2),scripts/handoff_sdc.tcl $(HANDOFF_SETTINGS_$(1)) $(HANDOFF_SOURCE_$(1)) \
    $(HANDOFF_FINAL_$(1)).odb $(filter-out $(HANDOFF_CORNERS),$(call handoff_spefs,$(1)) $(HANDOFF_VIEW_LIBS_$(1))),$(2)))

$(HANDOFF)/$(1)/$(1)_$(2).sdc: $(HANDOFF_STAMPS)/sdc_$(1)_$(2).sha
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)/sdc $$(@D)
	@$$(call handoff_run,$(HANDOFF_LOGS)/sdc_$(1)_$(2).log,$(call handoff_sdc_env,$(1)) SIGNOFF_MODE=$(2) \
	    HANDOFF_SDC=$(HANDOFF_SOURCE_$(1)) HANDOFF_SUMMARY=$(HANDOFF_WORK)/sdc/$(1)_$(2).source.txt \
	    HANDOFF_OUTPUT=$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc $(HANDOFF_LAYPNR) scripts/handoff_sdc.tcl)
	@$$(call handoff_run,$(HANDOFF_LOGS)/sdc_$(1)_$(2)_readback.log,$(call handoff_sdc_env,$(1)) SIGNOFF_MODE=$(2) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/sdc/$(1)_$(2).sdc HANDOFF_SUMMARY=$(HANDOFF_WORK)/sdc/$(1)_$(2).standalone.txt \
	    $(HANDOFF_LAYPNR) scripts/handoff_sdc.tcl)
	@diff $(HANDOFF_WORK)/sdc/$(1)_$(2).source.txt $(HANDOFF_WORK)/sdc/$(1)_$(2).standalone.txt \
	    || { echo "handoff: $(1)_$(2).sdc does not time as $(HANDOFF_SOURCE_$(1)) does"; exit 1; }
	@! grep -n "^ *source " $(HANDOFF_WORK)/sdc/$(1)_$(2).sdc
	cp $(HANDOFF_WORK)/sdc/$(1)_$(2).sdc $$@
endef

$(foreach level,das_top das_fiber,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

#------------------------------------------------------------------------------
# Copies of the final views
#------------------------------------------------------------------------------

$(eval $(call handoff_copy,$(HANDOFF_TOP)/das_top.gds,$(HANDOFF_TOP_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/das_top.v,$(HANDOFF_TOP_FINAL).v))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(HANDOFF_TOP)/das_top_$(corner).spef,$(HANDOFF_TOP_FINAL).$(corner).spef)))

HANDOFF_FIBER_VIEW_NAMES := das_fiber.gds das_fiber.lef das_fiber.v \
                            $(foreach corner,$(HANDOFF_CORNERS),das_fiber_$(corner).lib das_fiber_$(corner).spef)
$(foreach name,$(HANDOFF_FIBER_VIEW_NAMES), \
    $(eval $(call handoff_copy,$(HANDOFF_FIBER)/$(name),$(HANDOFF_FIBER_VIEWS)/$(name))))

# The bus plan is copied as committed, never regenerated here.
$(eval $(call handoff_copy,$(HANDOFF)/bus_plan.rst,doc/bus_plan.rst))

#------------------------------------------------------------------------------
# Port budgets
#------------------------------------------------------------------------------

# port-budgets comes from tools/budgets.mk. The set starts with these
# files, so that a missing rule stops the hand-off before any session. The
# question to make is put to the makefiles that it was given, which read
# the includes again.
handoff-budgets-rule:
	@mkdir -p $(HANDOFF_WORK)
	@$(MAKE) --no-print-directory $(addprefix -f ,$(filter-out tools/%.mk,$(MAKEFILE_LIST))) -q port-budgets \
	    > $(HANDOFF_WORK)/budgets_rule.log 2>&1 || test $$? -ne 2 \
	    || { cat $(HANDOFF_WORK)/budgets_rule.log; \
	         echo "handoff: no rule makes port-budgets, which must write $(HANDOFF_BUDGETS)/port_budgets.tsv and .rst"; \
	         exit 1; }

HANDOFF_BUDGET_FILES := $(HANDOFF)/port_budgets.tsv $(HANDOFF)/port_budgets.rst

$(HANDOFF_BUDGET_FILES): handoff-budgets-rule
	@$(MAKE) --no-print-directory $(HANDOFF_BUDGET_VARS) port-budgets
	@mkdir -p $(@D)
	@test -s $(HANDOFF_BUDGETS)/$(@F) || { echo "handoff: port-budgets wrote no $(HANDOFF_BUDGETS)/$(@F)"; exit 1; }
	@cmp -s $(HANDOFF_BUDGETS)/$(@F) $@ || { cp $(HANDOFF_BUDGETS)/$(@F) $@ && echo "handoff: $@ from $(HANDOFF_BUDGETS)/$(@F)"; }

#------------------------------------------------------------------------------
# Hand-off set and manifest
#------------------------------------------------------------------------------

HANDOFF_SET := $(HANDOFF_BUDGET_FILES) \
               $(addprefix $(HANDOFF_TOP)/das_top,.gds .lef .v \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
               $(addprefix $(HANDOFF_FIBER)/,$(HANDOFF_FIBER_VIEW_NAMES) \
                   $(foreach mode,$(HANDOFF_MODES),das_fiber_$(mode).sdc)) \
               $(HANDOFF)/bus_plan.rst

$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_SET) scripts/handoff_manifest.py
	@mkdir -p $(HANDOFF_LOGS)
	@$(call handoff_run,$(HANDOFF_LOGS)/manifest.log,python3 scripts/handoff_manifest.py --root $(HANDOFF) --out $@)
	@tail -1 $(HANDOFF_LOGS)/manifest.log

handoff: $(HANDOFF)/MANIFEST.tsv

# The manifest must refuse a set with a file missing and one too many.
handoff-manifest-fails: $(HANDOFF)/MANIFEST.tsv
	@rm -rf $(HANDOFF_WORK)/bad_set
	@mkdir -p $(HANDOFF_WORK)/bad_set
	cut -f1 $(HANDOFF)/MANIFEST.tsv | tail -n +2 | grep -v '^das_top/das_top_typ.lib$$' \
	    | while read -r path; do mkdir -p $(HANDOFF_WORK)/bad_set/$$(dirname $$path); echo x > $(HANDOFF_WORK)/bad_set/$$path; done
	echo x > $(HANDOFF_WORK)/bad_set/das_top/das_top.def
	@if python3 scripts/handoff_manifest.py --root $(HANDOFF_WORK)/bad_set --out $(HANDOFF_WORK)/bad_set/MANIFEST.tsv \
	        > $(HANDOFF_WORK)/bad_set.log 2>&1; then \
	    cat $(HANDOFF_WORK)/bad_set.log; echo "handoff-manifest-fails: the bad set passed"; exit 1; fi
	@cat $(HANDOFF_WORK)/bad_set.log
	@grep -q "^FAIL missing das_top/das_top_typ.lib" $(HANDOFF_WORK)/bad_set.log
	@grep -q "^FAIL not part of the set: das_top/das_top.def" $(HANDOFF_WORK)/bad_set.log
	@echo "handoff-manifest-fails: the missing and the extra file were refused"

#------------------------------------------------------------------------------
# Abstract and constraint checks on damaged copies
#------------------------------------------------------------------------------

# The abstract check must refuse a copy without VSS, with clk moved off the
# west edge and with TopMetal1 left open.
HANDOFF_BAD_LEF := $(HANDOFF_WORK)/bad_abstract.lef

handoff-abstract-fails: $(HANDOFF_TOP)/das_top.lef
	sed -e '/^  PIN VSS$$/,/^  END VSS$$/d' \
	    -e '/^  PIN clk$$/,/^  END clk$$/s/RECT  0 /RECT  1 /' \
	    -e '/^  OBS$$/,/^  END$$/{/LAYER TopMetal1 ;/{N;d}}' $< > $(HANDOFF_BAD_LEF)
	@if python3 scripts/handoff_abstract.py --lef $(HANDOFF_BAD_LEF) --def $(HANDOFF_TOP_FINAL).def \
	        > $(HANDOFF_WORK)/bad_abstract.log 2>&1; then \
	    cat $(HANDOFF_WORK)/bad_abstract.log; echo "handoff-abstract-fails: the bad abstract passed"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_WORK)/bad_abstract.log
	@grep -q "^FAIL supply pin VSS is missing" $(HANDOFF_WORK)/bad_abstract.log
	@grep -q "^FAIL clk has" $(HANDOFF_WORK)/bad_abstract.log
	@grep -q "^FAIL no obstruction over the whole die on TopMetal1" $(HANDOFF_WORK)/bad_abstract.log
	@echo "handoff-abstract-fails: the missing supply, the moved pin and the open layer were refused"

# The constraint check must see that a copy of the func file without the
# case analysis of test_mode no longer times as the project's SDC.
handoff-sdc-fails: $(HANDOFF_TOP)/das_top_func.sdc
	sed '/^set_case_analysis 0 \[get_ports {test_mode}\]$$/d' $< > $(HANDOFF_WORK)/sdc/bad_func.sdc
	@! cmp -s $< $(HANDOFF_WORK)/sdc/bad_func.sdc || { echo "handoff-sdc-fails: nothing was removed"; exit 1; }
	@$(call handoff_run,$(HANDOFF_LOGS)/sdc_bad.log,$(call handoff_sdc_env,das_top) SIGNOFF_MODE=func \
	    HANDOFF_SDC=$(HANDOFF_WORK)/sdc/bad_func.sdc HANDOFF_SUMMARY=$(HANDOFF_WORK)/sdc/bad_func.txt \
	    $(HANDOFF_LAYPNR) scripts/handoff_sdc.tcl)
	@if diff $(HANDOFF_WORK)/sdc/das_top_func.source.txt $(HANDOFF_WORK)/sdc/bad_func.txt; then \
	    echo "handoff-sdc-fails: the copy without the case analysis timed as the project's SDC"; exit 1; fi
	@echo "handoff-sdc-fails: the copy without the case analysis of test_mode was told apart"

#------------------------------------------------------------------------------
# Read-back against the flat run
#------------------------------------------------------------------------------

# Both levels flat at each corner, with the ports as the views see them:
# no driving cell, no port delay, no clock uncertainty and the test
# controls free.
HANDOFF_FLAT     := $(HANDOFF_WORK)/flat
HANDOFF_FLAT_SDC := $(HANDOFF_FLAT)/das_top.sdc
HANDOFF_READBACK := $(HANDOFF_WORK)/readback
HANDOFF_WRAPPER  := $(HANDOFF_READBACK)/das_top_wrapper.v

$(HANDOFF_FLAT_SDC): constraints/das_top.sdc
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_input_delay /d' -e '/^set_output_delay /d' $< > $@
	@! grep -n "^set_driving_cell\|^set_input_delay\|^set_output_delay" $@

# $(call handoff_flat,CORNER)
define handoff_flat
$(eval $(call handoff_stamp,flat_$(1),scripts/handoff_flat.tcl scripts/flat_design.tcl flow/common/annotation.tcl scripts/handoff_ports.tcl flow/top/settings.tcl \
    $(HANDOFF_TOP_FINAL).v $(HANDOFF_TOP_FINAL).$(1).spef \
    $(HANDOFF_FIBER_VIEWS)/das_fiber.v $(HANDOFF_FIBER_VIEWS)/das_fiber_$(1).spef,$(1),$(HANDOFF_FLAT_SDC)))

$(HANDOFF_FLAT)/das_top_$(1).tsv: $(HANDOFF_STAMPS)/flat_$(1).sha
	@mkdir -p $(HANDOFF_LOGS) $$(@D)
	@$$(call handoff_run,$(HANDOFF_LOGS)/flat_$(1).log,FLAT_CORNER=$(1) FLAT_OUTPUT=$$@ FLAT_SDC=$(HANDOFF_FLAT_SDC) \
	    FLAT_TOP_NETLIST=$(HANDOFF_TOP_FINAL).v FLAT_TOP_SPEF=$(HANDOFF_TOP_FINAL).$(1).spef \
	    FLAT_FIBER_NETLIST=$(HANDOFF_FIBER_VIEWS)/das_fiber.v FLAT_FIBER_SPEF=$(HANDOFF_FIBER_VIEWS)/das_fiber_$(1).spef \
	    $(HANDOFF_LAYPNR) scripts/handoff_flat.tcl)
endef

$(HANDOFF_WRAPPER): $(HANDOFF_TOP)/das_top.lef scripts/handoff_readback.py
	@mkdir -p $(@D)
	python3 scripts/handoff_readback.py wrapper --lef $< --out $@

# A fresh session a corner with the kit's LEFs and Liberty, the hand-off
# abstract and timing view, and the wrapper linked over them.
# $(call handoff_readback_run,CORNER,LIBERTY,OUTPUT)
handoff_readback_run = $(call handoff_run,$(HANDOFF_LOGS)/readback_$(notdir $(3:.tsv=.log)),READBACK_CORNER=$(1) READBACK_LIB=$(2) \
    READBACK_LEF=$(HANDOFF_TOP)/das_top.lef READBACK_SDC=$(HANDOFF_TOP)/das_top_func.sdc \
    READBACK_WRAPPER=$(HANDOFF_WRAPPER) READBACK_OUTPUT=$(3) $(HANDOFF_LAYPNR) scripts/handoff_readback.tcl)

HANDOFF_READBACK_INPUTS := $(HANDOFF_TOP)/das_top.lef $(HANDOFF_TOP)/das_top_func.sdc $(HANDOFF_WRAPPER) \
                           scripts/handoff_readback.tcl scripts/handoff_ports.tcl flow/top/settings.tcl

# $(call handoff_readback,CORNER)
define handoff_readback
$(eval $(call handoff_flat,$(1)))

$(HANDOFF_READBACK)/das_top_$(1).tsv: $(HANDOFF_TOP)/das_top_$(1).lib $(HANDOFF_READBACK_INPUTS)
	@mkdir -p $(HANDOFF_LOGS) $$(@D)
	@$$(call handoff_readback_run,$(1),$(HANDOFF_TOP)/das_top_$(1).lib,$$@)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_readback,$(corner))))

# $(call handoff_compare,SLOW TABLE,FAST TABLE,RESULT TABLE)
handoff_compare = python3 scripts/handoff_readback.py compare --lef $(HANDOFF_TOP)/das_top.lef \
    --liberty $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_TOP)/das_top_$(corner).lib) \
    --flat $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_FLAT)/das_top_$(corner).tsv) \
    --readback slow=$(1) typ=$(HANDOFF_READBACK)/das_top_typ.tsv fast=$(2) --table $(3)

HANDOFF_COMPARED := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_FLAT)/das_top_$(corner).tsv \
                                                        $(HANDOFF_READBACK)/das_top_$(corner).tsv)

handoff-readback: $(HANDOFF_COMPARED) scripts/handoff_readback.py
	$(call handoff_compare,$(HANDOFF_READBACK)/das_top_slow.tsv,$(HANDOFF_READBACK)/das_top_fast.tsv,$(HANDOFF_READBACK)/readback.tsv)

# The read-back must refuse a slow view whose late clock-to-output arc of
# res0_valid is scaled by 1.1, and a fast view that lost the hold arc of
# raw_in[7].
HANDOFF_BAD := $(HANDOFF_WORK)/readback_bad

handoff-readback-fails: $(HANDOFF_COMPARED) scripts/handoff_readback.py
	@mkdir -p $(HANDOFF_BAD)
	python3 scripts/handoff_readback.py damage --liberty $(HANDOFF_TOP)/das_top_slow.lib --pin res0_valid \
	    --type rising_edge --scale 1.1 --out $(HANDOFF_BAD)/scaled_slow.lib
	python3 scripts/handoff_readback.py damage --liberty $(HANDOFF_TOP)/das_top_fast.lib --pin 'raw_in[7]' \
	    --type hold_rising --drop --out $(HANDOFF_BAD)/dropped_fast.lib
	@$(call handoff_readback_run,slow,$(HANDOFF_BAD)/scaled_slow.lib,$(HANDOFF_BAD)/scaled_slow.tsv)
	@$(call handoff_readback_run,fast,$(HANDOFF_BAD)/dropped_fast.lib,$(HANDOFF_BAD)/dropped_fast.tsv)
	@if $(call handoff_compare,$(HANDOFF_BAD)/scaled_slow.tsv,$(HANDOFF_READBACK)/das_top_fast.tsv,$(HANDOFF_BAD)/scaled.tsv) \
	        > $(HANDOFF_BAD)/scaled.log 2>&1; then \
	    cat $(HANDOFF_BAD)/scaled.log; echo "handoff-readback-fails: the scaled arc passed"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_BAD)/scaled.log
	@grep -q "^FAIL slow res0 res0_valid: late" $(HANDOFF_BAD)/scaled.log
	@if $(call handoff_compare,$(HANDOFF_READBACK)/das_top_slow.tsv,$(HANDOFF_BAD)/dropped_fast.tsv,$(HANDOFF_BAD)/dropped.tsv) \
	        > $(HANDOFF_BAD)/dropped.log 2>&1; then \
	    cat $(HANDOFF_BAD)/dropped.log; echo "handoff-readback-fails: the dropped arc passed"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_BAD)/dropped.log
	@grep -q "^FAIL fast raw_in raw_in\[7\]: no hold figure" $(HANDOFF_BAD)/dropped.log
	@echo "handoff-readback-fails: the scaled arc and the dropped arc were refused"

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)

CLEAN_TARGETS += clean-handoff
