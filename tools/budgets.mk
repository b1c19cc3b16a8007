#------------------------------------------------------------------------------
# budgets.mk: partition port budgets in the four placed copies
#------------------------------------------------------------------------------

BUDGET_BUILD   := build/budgets
BUDGET_STAMPS  := $(BUDGET_BUILD)/stamps
BUDGET_FAILS   := $(BUDGET_BUILD)/fails
BUDGET_CONFIG  := signoff/das_fiber.common.toml
BUDGET_MODES   := func shift
BUDGET_CORNERS := slow fast
BUDGET_THREADS := 4
BUDGET_LAYPNR  := laypnr -threads $(BUDGET_THREADS) -no_splash -exit

# Signed-off databases of both levels, only ever read here
BUDGET_TOP_FINAL   := build/das_top/8_final
BUDGET_FIBER_VIEWS := build/das_fiber/views

BUDGET_REPORTS := $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(BUDGET_BUILD)/$(mode)_$(corner).rpt))
BUDGET_TABLE   := $(BUDGET_BUILD)/port_budgets.tsv
BUDGET_RST     := $(BUDGET_BUILD)/port_budgets.rst
BUDGET_COMPARE := python3 scripts/port_budgets.py --budgets

.PHONY: port-budgets port-budgets-fails clean-budgets FORCE
FORCE:

#------------------------------------------------------------------------------
# Input stamps
#------------------------------------------------------------------------------

# The final databases are summed into the stamps but never named as
# prerequisites, so that this check can't start a layout run over a
# signed-off level. A missing one stops the session instead.
# $(call budget_stamp,NAME,FILES,WORDS)
define budget_stamp
$(BUDGET_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; \
	    echo "port-budgets: an input of $(1) is missing, and this check builds no layout (make top-gds views-fiber)"; exit 1; }
	@echo '$(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

#------------------------------------------------------------------------------
# Flat sessions
#------------------------------------------------------------------------------

# Both levels flat as in flat-timing, one session for each mode and corner.
# $(call budget_session,MODE,CORNER)
define budget_session
$(eval $(call budget_stamp,$(1)_$(2),scripts/port_budgets.tcl scripts/flat_design.tcl flow/common/annotation.tcl flow/top/settings.tcl constraints/das_top.sdc \
    $(BUDGET_TOP_FINAL).v $(BUDGET_TOP_FINAL).$(2).spef \
    $(BUDGET_FIBER_VIEWS)/das_fiber.v $(BUDGET_FIBER_VIEWS)/das_fiber_$(2).spef,$(1) $(2)))

$(BUDGET_BUILD)/$(1)_$(2).rpt: $(BUDGET_STAMPS)/$(1)_$(2).sha
	@mkdir -p $(BUDGET_BUILD)
	SIGNOFF_MODE=$(1) BUDGET_CORNER=$(2) BUDGET_OUTPUT=$(BUDGET_BUILD)/$(1)_$(2) BUDGET_SDC=constraints/das_top.sdc \
	BUDGET_TOP_NETLIST=$(BUDGET_TOP_FINAL).v BUDGET_TOP_SPEF=$(BUDGET_TOP_FINAL).$(2).spef \
	BUDGET_FIBER_NETLIST=$(BUDGET_FIBER_VIEWS)/das_fiber.v BUDGET_FIBER_SPEF=$(BUDGET_FIBER_VIEWS)/das_fiber_$(2).spef \
	    $(BUDGET_LAYPNR) scripts/port_budgets.tcl > $(BUDGET_BUILD)/$(1)_$(2).log 2>&1 \
	    || { tail -30 $(BUDGET_BUILD)/$(1)_$(2).log; exit 1; }
	@test -s $$@
endef

$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call budget_session,$(mode),$(corner)))))

#------------------------------------------------------------------------------
# Budget table
#------------------------------------------------------------------------------

# The comparison runs every time and writes both tables before it fails,
# so that a copy outside its budget can be read in them.
port-budgets: $(BUDGET_REPORTS)
	$(BUDGET_COMPARE) $(BUDGET_CONFIG) --tsv $(BUDGET_TABLE) --rst $(BUDGET_RST) --made-by "make port-budgets" \
	    $(BUDGET_REPORTS) > $(BUDGET_BUILD)/port_budgets.log 2>&1 \
	    || { tail -40 $(BUDGET_BUILD)/port_budgets.log; exit 1; }
	@cat $(BUDGET_BUILD)/port_budgets.log

# The comparison must refuse a sample budget tighter than every copy's
# latest arrival, and a sample pin of one copy left without a timed path.
port-budgets-fails: $(BUDGET_REPORTS)
	@mkdir -p $(BUDGET_FAILS)
	sed -f tests/cases/das_fiber_tight_budget.sed $(BUDGET_CONFIG) > $(BUDGET_FAILS)/tight.toml
	@! cmp -s $(BUDGET_CONFIG) $(BUDGET_FAILS)/tight.toml || { echo "port-budgets-fails: nothing was tightened"; exit 1; }
	@if $(BUDGET_COMPARE) $(BUDGET_FAILS)/tight.toml $(BUDGET_REPORTS) > $(BUDGET_FAILS)/tight.log 2>&1; then \
	    echo "port-budgets-fails: the tight sample budget passed"; exit 1; fi
	@for inst in u_fiber0 u_fiber1 u_fiber2 u_fiber3; do \
	    grep "^FAIL $$inst smp\* func latest: .* against 0.0 ns" $(BUDGET_FAILS)/tight.log \
	        || { echo "port-budgets-fails: $$inst's samples were not refused"; exit 1; }; done
	sed 's/^pin \(u_fiber2 smp_iq\[3\] input\) .* drivers \(.*\)$$/untimed \1 drivers \2/' \
	    $(BUDGET_BUILD)/func_slow.rpt > $(BUDGET_FAILS)/func_slow.rpt
	@! cmp -s $(BUDGET_BUILD)/func_slow.rpt $(BUDGET_FAILS)/func_slow.rpt || { echo "port-budgets-fails: no pin was cut"; exit 1; }
	@if $(BUDGET_COMPARE) $(BUDGET_CONFIG) $(BUDGET_FAILS)/func_slow.rpt $(filter-out %/func_slow.rpt,$(BUDGET_REPORTS)) \
	        > $(BUDGET_FAILS)/untimed.log 2>&1; then \
	    echo "port-budgets-fails: a sample pin without a timed path passed"; exit 1; fi
	@grep "^FAIL u_fiber2 smp\* func latest: no timed path at u_fiber2/smp_iq\[3\]" $(BUDGET_FAILS)/untimed.log
	@echo "port-budgets-fails: the tight budget and the untimed pin were refused"

clean-budgets:
	rm -rf $(BUDGET_BUILD)

CLEAN_TARGETS += clean-budgets
