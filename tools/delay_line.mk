#------------------------------------------------------------------------------
# delay_line.mk: delay line beside release 1.2's, with poppy
#------------------------------------------------------------------------------

# DELAY_LINE_RTL names the delay line under test, so another copy can be
# compared without touching rtl/.
DELAY_LINE_RTL    ?= rtl/gauge_delay.sv
DELAY_LINE_SEED   ?= 1
DELAY_LINE_CYCLES ?= 1000000
DELAY_LINE_BUILD  := build/delay_line

DELAY_LINE_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
DELAY_LINE_FILES  := $(DELAY_LINE_CELLS)/sg13g2_udp.v $(DELAY_LINE_CELLS)/sg13g2_stdcell.v rtl/clock_gate.sv \
                     rtl/fiber_input.sv tests/delay_line/gauge_delay_reference.sv tests/delay_line/delay_line_tb.sv

.PHONY: delay-line delay-line-fails clean-delay-line

# $(call delay_line_run,FOLDER,DELAY LINE SOURCE)
define delay_line_run
	@rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(abspath $(DELAY_LINE_FILES) $(2)) > $(1)/files.f
	cd $(1) && { poppy sim -f files.f --top delay_line_tb -nospecify --threads 1 --seed $(DELAY_LINE_SEED) \
	    +seed=$(DELAY_LINE_SEED) +cycles=$(DELAY_LINE_CYCLES) > run.log 2>&1; echo $$? > exit; }
	@grep -v "^ERROR" $(1)/run.log | tail -5
endef

delay-line:
	$(call delay_line_run,$(DELAY_LINE_BUILD)/run,$(DELAY_LINE_RTL))
	@test "$$(cat $(DELAY_LINE_BUILD)/run/exit)" = 0 && grep -q "^DELAY LINE PASS" $(DELAY_LINE_BUILD)/run/run.log \
	    || { echo "delay-line: $(DELAY_LINE_RTL) differs from release 1.2's, see $(DELAY_LINE_BUILD)/run/run.log"; \
	         exit 1; }

# A copy that reads G = 27 at the offset of G = 26 must fail on a difference.
DELAY_LINE_PLANTED := $(DELAY_LINE_BUILD)/planted_source/gauge_delay.sv

delay-line-fails:
	@mkdir -p $(dir $(DELAY_LINE_PLANTED))
	sed -f tests/delay_line/gauge_27_offset.sed $(DELAY_LINE_RTL) > $(DELAY_LINE_PLANTED)
	@! cmp -s $(DELAY_LINE_RTL) $(DELAY_LINE_PLANTED) || { echo "delay-line-fails: nothing was planted"; exit 1; }
	$(call delay_line_run,$(DELAY_LINE_BUILD)/planted,$(DELAY_LINE_PLANTED))
	@if test "$$(cat $(DELAY_LINE_BUILD)/planted/exit)" = 0; then \
	    echo "delay-line-fails: the planted offset passed"; exit 1; fi
	@grep -q "^DELAY LINE FAIL: .* differences" $(DELAY_LINE_BUILD)/planted/run.log \
	    || { echo "delay-line-fails: the run failed, but not on a difference"; exit 1; }
	@echo "delay-line-fails: the planted offset was found, as it must be"

clean-delay-line:
	rm -rf $(DELAY_LINE_BUILD)

CLEAN_TARGETS += clean-delay-line
