#------------------------------------------------------------------------------
# equivalence.mk: equivalence of the layout netlists with the RTL
#------------------------------------------------------------------------------

EQ_THREADS ?= 3
EQ_BUDGET  ?= 2400

# eqcheck refuses a path through a link and inputs in its working folder, so
# each job runs in the real build folder with its inputs in in/ below it.
EQ_ROOT = $(realpath build)/netlist_checks

EQ_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
EQ_CELL_LIB := $(EQ_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_SRAM_LIB := $(EQ_PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# The netlist of the last stage that CI builds at each level, where the top's
# flow takes the partition to its final stage for the views. The targets
# build nothing themselves: CI and the sign-off target run the flows first.
EQ_FIBER_STAGE ?= 12_final
EQ_TOP_STAGE   ?= 8_final

.PHONY: equivalence-fiber equivalence-top equivalence-fiber-fails equivalence-top-fails

#------------------------------------------------------------------------------
# One job
#------------------------------------------------------------------------------

# $(call eq_job,NAME,TOP,ODB,RTL FILES,SYNTHESIS OPTIONS,LIBERTY,REFERENCE OPTIONS,NETLIST EDIT,FLOW NETLIST)
# The netlist is written from the stage's database. Synthesis runs again
# with its stages kept, because the flow does not keep them and eqcheck needs
# them as hints; without them the partition's proof ended undecided. Scan
# outputs leave both sides, and scan_en is held at 0.
define eq_job
	@test -s $(3) || { echo "$(1): $(3) is missing"; exit 1; }
	@rm -rf $(EQ_ROOT)/$(1) && mkdir -p $(EQ_ROOT)/$(1)/in $(EQ_ROOT)/$(1)/synth
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(3)) $(EQ_ROOT)/$(1)/stage.v > $(EQ_ROOT)/$(1)/write_netlist.tcl
	laypnr -threads $(EQ_THREADS) -no_splash -exit $(EQ_ROOT)/$(1)/write_netlist.tcl > $(EQ_ROOT)/$(1)/write_netlist.log 2>&1 \
	    || { tail -20 $(EQ_ROOT)/$(1)/write_netlist.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\?scan_out;/ wire \1scan_out;/' $(8) \
	    $(EQ_ROOT)/$(1)/stage.v > $(EQ_ROOT)/$(1)/in/netlist.v
	@! grep -q '^ *output.* scan_out;' $(EQ_ROOT)/$(1)/in/netlist.v
	printf '%s\n' $(abspath $(4)) > $(EQ_ROOT)/$(1)/synth/rtl.f
	gatesyn -e 'rename synthesize synthesize_flow' \
	    'proc synthesize {args} {synthesize_flow -stages $(EQ_ROOT)/$(1)/in/stages {*}$$args}' \
	    'set argv {-top $(2) -files $(EQ_ROOT)/$(1)/synth/rtl.f -out $(EQ_ROOT)/$(1)/synth -threads $(EQ_THREADS) $(5)}' \
	    'source tools/synth.tcl' > $(EQ_ROOT)/$(1)/synth/synth.log 2>&1 \
	    || { tail -20 $(EQ_ROOT)/$(1)/synth/synth.log; exit 1; }
	@if cmp -s <(grep -v generated-by $(9)) <(grep -v generated-by $(EQ_ROOT)/$(1)/synth/$(2).v); then \
	    echo "$(1): the hints come from a netlist identical to the flow's"; \
	else \
	    echo "$(1): note: synthesis gave another netlist than the flow's, so the hints fit less well"; \
	fi
	gatesyn ref --top $(2) --lib $(EQ_CELL_LIB) $(addprefix --lib ,$(6)) --remove-port scan_out \
	    --threads $(EQ_THREADS) $(7) --findings $(EQ_ROOT)/$(1)/in/reference.findings \
	    -o $(EQ_ROOT)/$(1)/in/reference.v $(abspath $(4)) > $(EQ_ROOT)/$(1)/reference.log 2>&1 \
	    || { tail -20 $(EQ_ROOT)/$(1)/reference.log; exit 1; }
	sed -e 's/@TOP@/$(2)/' -e 's|@LIBERTY@|$(subst $(eq_space),$(comma) ,$(strip $(EQ_CELL_LIB) $(6)))|' \
	    -e "s|@HINTS@|'in/stages'|" -e 's/@THREADS@/$(EQ_THREADS)/' -e 's/@BUDGET@/$(EQ_BUDGET)/' \
	    tools/equivalence_job.yaml > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && eqcheck --config job.yaml > run.log 2>&1; echo $$? > $(EQ_ROOT)/$(1)/exit
	@grep -h "Verdict" $(EQ_ROOT)/$(1)/run.log | sed 's/.*\] //' | cut -c1-400
endef

comma    := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)

#------------------------------------------------------------------------------
# Partition
#------------------------------------------------------------------------------

EQ_FIBER_RTL = $(FIBER_RTL)
EQ_FIBER_SYNTH = -sdc $(abspath $(FIBER_SDC)) -parameter LANES=$(FIBER_LANES) -period $(FIBER_SYNTH_PERIOD)

# Only exit 0 passes. A proof that runs out of time or ends undecided (exit 2)
# fails like a difference.
equivalence-fiber:
	$(call eq_job,eqcheck_fiber,$(FIBER_TOP),$(FIBER_BUILD)/$(EQ_FIBER_STAGE).odb,$(EQ_FIBER_RTL),$(EQ_FIBER_SYNTH),$(EQ_SRAM_LIB),,,$(FIBER_NETLIST))
	@test "$$(cat $(EQ_ROOT)/eqcheck_fiber/exit)" = 0 || { tail -12 $(EQ_ROOT)/eqcheck_fiber/run.log; \
	    echo "equivalence-fiber: $(EQ_FIBER_STAGE) is not proved equal to the RTL"; exit 1; }
	@echo "equivalence-fiber: $(EQ_FIBER_STAGE) equals the RTL"

# One gate of the netlist is changed, which must end in a difference (exit 1).
equivalence-fiber-fails:
	$(call eq_job,eqcheck_fiber_bad,$(FIBER_TOP),$(FIBER_BUILD)/$(EQ_FIBER_STAGE).odb,$(EQ_FIBER_RTL),$(EQ_FIBER_SYNTH),$(EQ_SRAM_LIB),,-f tests/cases/netlist_gate_change.sed,$(FIBER_NETLIST))
	@test "$$(cat $(EQ_ROOT)/eqcheck_fiber_bad/exit)" = 1 || { tail -12 $(EQ_ROOT)/eqcheck_fiber_bad/run.log; \
	    echo "equivalence-fiber-fails: the changed gate was not found"; exit 1; }
	@echo "equivalence-fiber-fails: the changed gate was found, as it must be"

#------------------------------------------------------------------------------
# Top
#------------------------------------------------------------------------------

# The partition is a black box on both sides and is compared at its pins.
EQ_TOP_RTL = $(TOP_RTL)
EQ_TOP_SYNTH = -sdc $(abspath $(TOP_SDC)) -blackbox das_fiber -box_lef $(abspath $(FIBER_LEF)) \
               -box_lib $(abspath $(FIBER_LIB)) -parameter LANES=$(LANES)

equivalence-top:
	$(call eq_job,eqcheck_top,$(TOP_DESIGN),$(TOP_BUILD)/$(EQ_TOP_STAGE).odb,$(EQ_TOP_RTL),$(EQ_TOP_SYNTH),,--blackbox das_fiber,,$(TOP_NETLIST))
	@test "$$(cat $(EQ_ROOT)/eqcheck_top/exit)" = 0 || { tail -12 $(EQ_ROOT)/eqcheck_top/run.log; \
	    echo "equivalence-top: $(EQ_TOP_STAGE) is not proved equal to the RTL"; exit 1; }
	@echo "equivalence-top: $(EQ_TOP_STAGE) equals the RTL"

equivalence-top-fails:
	$(call eq_job,eqcheck_top_bad,$(TOP_DESIGN),$(TOP_BUILD)/$(EQ_TOP_STAGE).odb,$(EQ_TOP_RTL),$(EQ_TOP_SYNTH),,--blackbox das_fiber,-f tests/cases/netlist_gate_change.sed,$(TOP_NETLIST))
	@test "$$(cat $(EQ_ROOT)/eqcheck_top_bad/exit)" = 1 || { tail -12 $(EQ_ROOT)/eqcheck_top_bad/run.log; \
	    echo "equivalence-top-fails: the changed gate was not found"; exit 1; }
	@echo "equivalence-top-fails: the changed gate was found, as it must be"
