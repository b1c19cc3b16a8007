#------------------------------------------------------------------------------
# sim.mk: netlist simulations with poppy
#------------------------------------------------------------------------------

SIM_BUILD   := build/netlist_checks
SIM_THREADS := 1

# The scripts fill in {files}, {top} and {plusargs}. Cells run without their
# specify blocks, so every delay is zero and a netlist starts from X.
SIM_RUN := poppy sim -f {files} --top {top} -nospecify --threads $(SIM_THREADS) --seed 1 {plusargs}

SIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS   := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

SIM_OPTIONS := $(addprefix --liberty ,$(SIM_LIBERTY)) $(addprefix --cells ,$(SIM_CELLS)) \
               --simulator '$(SIM_RUN)'

#------------------------------------------------------------------------------
# Netlists by stage
#------------------------------------------------------------------------------

# Synthesis and the final stage write netlists. The placed ones are written
# here from the databases, which is the stage that CI reaches.
SIM_FIBER_synth  := $(FIBER_BUILD)/synth/$(FIBER_TOP).v
SIM_FIBER_placed := $(SIM_BUILD)/netlists/das_fiber_8_place.v
SIM_FIBER_final  := $(FIBER_BUILD)/12_final.v
SIM_TOP_synth    := $(TOP_BUILD)/synth/$(TOP_DESIGN).v
SIM_TOP_placed   := $(SIM_BUILD)/netlists/das_top_4_place.v
SIM_TOP_final    := $(TOP_BUILD)/8_final.v

# The top's final netlist goes with the partition netlist of its views.
SIM_PARTITION_synth  := $(SIM_FIBER_synth)
SIM_PARTITION_placed := $(SIM_FIBER_placed)
SIM_PARTITION_final  := $(FIBER_VIEWS)/das_fiber.v

$(SIM_BUILD)/netlists/das_fiber_8_place.v: FORCE
	@test -s $(FIBER_BUILD)/8_place.odb || { echo "no $(FIBER_BUILD)/8_place.odb"; exit 1; }
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(FIBER_BUILD)/8_place.odb $@ > $(@D)/das_fiber_8_place.tcl
	laypnr -threads $(SIM_THREADS) -no_splash -exit $(@D)/das_fiber_8_place.tcl > $(@D)/das_fiber_8_place.log 2>&1

$(SIM_BUILD)/netlists/das_top_4_place.v: FORCE
	@test -s $(TOP_BUILD)/4_place.odb || { echo "no $(TOP_BUILD)/4_place.odb"; exit 1; }
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(TOP_BUILD)/4_place.odb $@ > $(@D)/das_top_4_place.tcl
	laypnr -threads $(SIM_THREADS) -no_splash -exit $(@D)/das_top_4_place.tcl > $(@D)/das_top_4_place.log 2>&1

sim_present = @for file in $(1); do test -s $$file || { echo "$@: $$file is missing"; exit 1; }; done

.PHONY: bench-flat cases-flat cases-flat-fails own-mutants scan-sim scan-sim-fiber scan-sim-top scan-sim-fails reset-sim reset-sim-placed reset-sim-fails \
        latency-sim latency-sim-synth latency-sim-fails

#------------------------------------------------------------------------------
# Scan shift
#------------------------------------------------------------------------------

SCAN_EXPECT_FIBER := --expect 0:clk --expect 1:ring_clk --spare 'spare_*'
SCAN_EXPECT_TOP   := --expect 0:clk:u_fiber0 --expect 1:ring_clk:u_fiber0 --expect 2:clk:u_fiber1 \
                     --expect 3:ring_clk:u_fiber1 --expect 4:clk:u_fiber2 --expect 5:ring_clk:u_fiber2 \
                     --expect 6:clk:u_fiber3 --expect 7:ring_clk:u_fiber3 --expect 8:clk:- --expect 9:ring_clk:- \
                     --spare 'spare_*'

scan-sim-fiber:
	$(call sim_present,$(SIM_FIBER_final))
	python3 scripts/scan_shift.py --netlist $(SIM_FIBER_final) --top $(FIBER_TOP) $(SCAN_EXPECT_FIBER) \
	    --out $(SIM_BUILD)/scan_fiber $(SIM_OPTIONS)

scan-sim-top:
	$(call sim_present,$(SIM_TOP_final) $(SIM_PARTITION_final))
	python3 scripts/scan_shift.py --netlist $(SIM_TOP_final) --netlist $(SIM_PARTITION_final) \
	    --top $(TOP_DESIGN) $(SCAN_EXPECT_TOP) --out $(SIM_BUILD)/scan_top $(SIM_OPTIONS)

scan-sim: scan-sim-fiber scan-sim-top

# A copy of the final partition with one scan connection cut must fail.
scan-sim-fails:
	$(call sim_present,$(SIM_FIBER_final))
	@mkdir -p $(SIM_BUILD)/scan_cut
	sed -f tests/cases/das_fiber_scan_cut.sed $(SIM_FIBER_final) > $(SIM_BUILD)/scan_cut/das_fiber.v
	@! cmp -s $(SIM_FIBER_final) $(SIM_BUILD)/scan_cut/das_fiber.v || { echo "scan-sim-fails: nothing was cut"; exit 1; }
	@if python3 scripts/scan_shift.py --netlist $(SIM_BUILD)/scan_cut/das_fiber.v --top $(FIBER_TOP) \
	        $(SCAN_EXPECT_FIBER) --out $(SIM_BUILD)/scan_cut $(SIM_OPTIONS) > $(SIM_BUILD)/scan_cut/result.log; then \
	    cat $(SIM_BUILD)/scan_cut/result.log; echo "scan-sim-fails: the cut chain passed"; exit 1; \
	fi
	@cat $(SIM_BUILD)/scan_cut/result.log
	@grep -q "^FAIL chain 0:" $(SIM_BUILD)/scan_cut/result.log
	@echo "scan-sim-fails: the cut chain was refused, as it must be"

#------------------------------------------------------------------------------
# Reset from all X
#------------------------------------------------------------------------------

# $(call reset_run,NAME,NETLISTS,TOP)
define reset_run
reset-sim-$(1):
	$$(call sim_present,$(2))
	python3 scripts/reset_sim.py $(addprefix --netlist ,$(2)) --top $(3) --out $(SIM_BUILD)/reset_$(1) \
	    $$(SIM_OPTIONS)
endef

$(foreach stage,synth placed final,$(eval $(call reset_run,fiber-$(stage),$(SIM_FIBER_$(stage)),$(FIBER_TOP))))
$(foreach stage,synth placed final,$(eval $(call reset_run,top-$(stage),$(SIM_TOP_$(stage)) \
    $(SIM_PARTITION_$(stage)),$(TOP_DESIGN))))

reset-sim-fiber-placed: $(SIM_FIBER_placed)
reset-sim-top-placed: $(SIM_TOP_placed) $(SIM_FIBER_placed)

reset-sim: reset-sim-fiber-synth reset-sim-fiber-final reset-sim-top-synth reset-sim-top-final
reset-sim-placed: reset-sim-fiber-placed reset-sim-top-placed

# A copy of the synthesized partition whose result valid flop has no reset
# must fail.
reset-sim-fails:
	$(call sim_present,$(SIM_FIBER_synth))
	@mkdir -p $(SIM_BUILD)/reset_tied
	sed -f tests/cases/das_fiber_reset_tied.sed $(SIM_FIBER_synth) > $(SIM_BUILD)/reset_tied/das_fiber.v
	@! cmp -s $(SIM_FIBER_synth) $(SIM_BUILD)/reset_tied/das_fiber.v || { echo "reset-sim-fails: nothing was tied"; exit 1; }
	@if python3 scripts/reset_sim.py --netlist $(SIM_BUILD)/reset_tied/das_fiber.v --top $(FIBER_TOP) \
	        --out $(SIM_BUILD)/reset_tied $(SIM_OPTIONS) > $(SIM_BUILD)/reset_tied/result.log; then \
	    cat $(SIM_BUILD)/reset_tied/result.log; echo "reset-sim-fails: the tied reset passed"; exit 1; \
	fi
	@cat $(SIM_BUILD)/reset_tied/result.log
	@grep -q "^X res_valid" $(SIM_BUILD)/reset_tied/result.log
	@echo "reset-sim-fails: the unknown valid was found, as it must be"

#------------------------------------------------------------------------------
# Fixed latencies, flat
#------------------------------------------------------------------------------

latency-sim:
	$(call sim_present,$(SIM_TOP_final) $(SIM_PARTITION_final))
	python3 scripts/latency_sim.py --netlist $(SIM_TOP_final) --netlist $(SIM_PARTITION_final) \
	    --out $(SIM_BUILD)/latency_final $(SIM_OPTIONS)

latency-sim-synth:
	$(call sim_present,$(SIM_TOP_synth) $(SIM_PARTITION_synth))
	python3 scripts/latency_sim.py --netlist $(SIM_TOP_synth) --netlist $(SIM_PARTITION_synth) \
	    --out $(SIM_BUILD)/latency_synth $(SIM_OPTIONS)

# A synthesized top whose raw bit 0 skips a station must fail.
latency-sim-fails:
	$(call sim_present,$(SIM_TOP_synth) $(SIM_PARTITION_synth))
	@mkdir -p $(SIM_BUILD)/latency_bypass
	sed -f tests/cases/das_top_raw_bypass.sed $(SIM_TOP_synth) > $(SIM_BUILD)/latency_bypass/das_top.v
	@! cmp -s $(SIM_TOP_synth) $(SIM_BUILD)/latency_bypass/das_top.v || { echo "latency-sim-fails: nothing was changed"; exit 1; }
	@if python3 scripts/latency_sim.py --netlist $(SIM_BUILD)/latency_bypass/das_top.v \
	        --netlist $(SIM_PARTITION_synth) --out $(SIM_BUILD)/latency_bypass $(SIM_OPTIONS) \
	        > $(SIM_BUILD)/latency_bypass/result.log; then \
	    cat $(SIM_BUILD)/latency_bypass/result.log; echo "latency-sim-fails: the bypass passed"; exit 1; \
	fi
	@cat $(SIM_BUILD)/latency_bypass/result.log
	@grep -q "^FAIL raw_in to raw_out" $(SIM_BUILD)/latency_bypass/result.log
	@echo "latency-sim-fails: the short raw path was found, as it must be"

#------------------------------------------------------------------------------
# Bench on the flat netlists
#------------------------------------------------------------------------------

# The bench's own ring, test-mode and frame-error tests run on the final
# netlists of both levels together, every partition as its routed netlist.
BENCH_FLAT_TESTS   ?= ring,test_mode,frame_error
BENCH_FLAT         := $(SIM_BUILD)/bench_flat

bench-flat:
	$(call sim_present,$(SIM_TOP_final) $(SIM_PARTITION_final) tb/das_top_tb.sv)
	@rm -rf $(BENCH_FLAT) && mkdir -p $(BENCH_FLAT)
	printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_TOP_final) $(SIM_PARTITION_final) \
	    tb/das_top_tb.sv) > $(BENCH_FLAT)/files.f
	ln -s $(abspath tests) $(BENCH_FLAT)/tests
	cd $(BENCH_FLAT) && poppy sim -f files.f --top das_top_tb -nospecify --threads $(SIM_THREADS) --seed 1 \
	    +test=$(BENCH_FLAT_TESTS) > run.log 2>&1; echo $$? > exit
	@grep "^test \|^ring frames\|^BENCH" $(BENCH_FLAT)/run.log
	@test "$$(cat $(BENCH_FLAT)/exit)" = 0 && grep -q "^BENCH PASS" $(BENCH_FLAT)/run.log \
	    || { tail -20 $(BENCH_FLAT)/run.log; echo "bench-flat: the bench failed on the flat netlists"; exit 1; }

# The cases that the sign-off command runs as extra benches, on the RTL
# alone, run here on the same flat final netlists, one at a time. The
# partition's sources can be named by CASES_FLAT_PARTITION.
CASES_FLAT           ?= gauge_sweep window_start core_alone odd_pulses lone_channel
CASES_FLAT_RUN       ?= $(SIM_BUILD)/cases_flat
CASES_FLAT_PARTITION ?= $(abspath $(SIM_PARTITION_final))

cases-flat:
	$(call sim_present,$(SIM_TOP_final) $(SIM_PARTITION_final))
	@rm -rf $(CASES_FLAT_RUN) && mkdir -p $(CASES_FLAT_RUN)
	printf '%s\n' $(abspath $(SIM_CELLS) $(SIM_TOP_final)) $(CASES_FLAT_PARTITION) $(abspath tb/das_top_tb.sv) \
	    > $(CASES_FLAT_RUN)/files.f
	ln -s $(abspath tests) $(CASES_FLAT_RUN)/tests
	@result=0; for name in $(CASES_FLAT); do \
	    ( cd $(CASES_FLAT_RUN) && poppy sim -f files.f --top das_top_tb -nospecify --threads $(SIM_THREADS) \
	        --seed 1 +case=$$name > $$name.log 2>&1 ); status=$$?; \
	    verdict=$$(grep -h "^BENCH" $(CASES_FLAT_RUN)/$$name.log | tail -1); \
	    if [ $$status = 0 ] && echo "$$verdict" | grep -q "^BENCH PASS"; then echo "PASS  $$name: $$verdict"; \
	    else echo "FAIL  $$name: exit $$status, $${verdict:-no verdict, see $(CASES_FLAT_RUN)/$$name.log}"; result=1; fi; \
	done; exit $$result

# gauge_sweep must fail with the top's final netlist and the partition's
# RTL with the G = 27 offset error planted in its delay line.
CASES_FLAT_BAD := $(SIM_BUILD)/cases_flat_bad

cases-flat-fails:
	@rm -rf $(CASES_FLAT_BAD) && mkdir -p $(CASES_FLAT_BAD)
	sed -f tests/delay_line/gauge_27_offset.sed rtl/gauge_delay.sv > $(CASES_FLAT_BAD)/gauge_delay.sv
	@! cmp -s rtl/gauge_delay.sv $(CASES_FLAT_BAD)/gauge_delay.sv || { echo "cases-flat-fails: nothing was planted"; exit 1; }
	@if $(MAKE) --no-print-directory cases-flat CASES_FLAT=gauge_sweep CASES_FLAT_RUN=$(CASES_FLAT_BAD)/run \
	        CASES_FLAT_PARTITION="$$(python3 -c 'import json; print(" ".join(json.load(open("$(FIBER_DESIGN)"))["files"]))' \
	            | tr ' ' '\n' | sed 's|^|$(abspath .)/|; s|^$(abspath .)/rtl/gauge_delay.sv$$|$(abspath $(CASES_FLAT_BAD))/gauge_delay.sv|' \
	            | tr '\n' ' ')" > $(CASES_FLAT_BAD)/check.log 2>&1; then \
	    cat $(CASES_FLAT_BAD)/check.log; echo "cases-flat-fails: the planted offset passed"; exit 1; fi
	@grep -q "^FAIL  gauge_sweep: exit [0-9]*, BENCH FAIL" $(CASES_FLAT_BAD)/check.log \
	    || { cat $(CASES_FLAT_BAD)/check.log; echo "cases-flat-fails: the run failed, but not in the bench"; exit 1; }
	@grep "^FAIL" $(CASES_FLAT_BAD)/check.log | cut -c1-150
	@echo "cases-flat-fails: the planted offset was found, as it must be"

#------------------------------------------------------------------------------
# Mutants of changed lines
#------------------------------------------------------------------------------

# The sign-off command draws its mutants over the whole design, and its draw
# can miss a few changed lines. Each sed script in tests/cases/mutants/UNIT
# changes one of them in a copy of rtl/UNIT.sv, and the bench, run with the
# plusargs in that folder's file plusargs, must fail on every one, four at a
# time. The unchanged RTL must pass each folder's run.
#
# A mutant that only another case catches takes its plusargs from
# NAME.plusargs beside NAME.sed instead. The unchanged RTL then also runs
# with those plusargs, as the run NAME.clean, and must pass there too.
#
# The simulator exits with an error when an assertion in the RTL fires, which
# a mutant can cause, so only the bench's verdict in run.log counts.
#
# A mutant with NAME.equivalent beside it changes no output in any state
# that the design can reach, for the reason that file gives. It is run all
# the same, reported as a survivor with that reason, and fails the target if
# the bench catches it after all.
MUTANT_UNITS := $(notdir $(patsubst %/,%,$(sort $(dir $(wildcard tests/cases/mutants/*/*.sed)))))
MUTANT_RUN   := $(SIM_BUILD)/mutants
MUTANT_JOBS  := 4

# Every run also watches the banks for an access to pair 0's unused words
MUTANT_MONITOR := tests/engine/bank_monitor.sv

# Runs of one unit, the plusargs of one run, and whether it is unchanged
mutant_runs  = clean $$(ls tests/cases/mutants/$$unit | sed -n 's/\.plusargs$$/.clean/p;s/\.sed$$//p')
mutant_args  = tests/cases/mutants/$$unit/$$(test -s tests/cases/mutants/$$unit/$${mutant%.clean}.plusargs && echo $${mutant%.clean}.)plusargs
mutant_clean = { [ $$mutant = clean ] || [ $${mutant%.clean} != $$mutant ]; }

own-mutants:
	@rm -rf $(MUTANT_RUN) && mkdir -p $(MUTANT_RUN)
	@{ python3 -c 'import json; d = json.load(open("$(TOP_JSON)")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	   echo $(MUTANT_MONITOR); } | sed 's|^|$(abspath .)/|' > $(MUTANT_RUN)/design.f
	@for unit in $(MUTANT_UNITS); do \
	    test -s tests/cases/mutants/$$unit/plusargs || { echo "own-mutants: no plusargs for $$unit" >&2; exit 1; }; \
	    for mutant in $(mutant_runs); do \
	        run=$(MUTANT_RUN)/$$unit/$$mutant; mkdir -p $$run; \
	        { printf '%s\n' $(abspath $(SIM_CELLS)); cat $(MUTANT_RUN)/design.f; } > $$run/files.f; \
	        if ! $(mutant_clean); then \
	            sed -f tests/cases/mutants/$$unit/$$mutant.sed rtl/$$unit.sv > $$run/$$unit.sv; \
	            sed -i 's|^$(abspath .)/rtl/'$$unit'.sv$$|$(abspath $(MUTANT_RUN))/'$$unit/$$mutant/$$unit'.sv|' $$run/files.f; \
	        fi; \
	        cp $(mutant_args) $$run/plusargs; \
	        echo $$unit/$$mutant; \
	    done; \
	done | xargs -P $(MUTANT_JOBS) -I NAME sh -c 'cd $(MUTANT_RUN)/NAME && ln -s $(abspath tests) tests && \
	    poppy sim -f files.f --top das_top_tb --top bank_monitor --threads 1 --seed 1 $$(cat plusargs) > run.log 2>&1; true'
	@result=0; for unit in $(MUTANT_UNITS); do \
	    for mutant in $(mutant_runs); do \
	        run=$(MUTANT_RUN)/$$unit/$$mutant; verdict=$$(grep -h "^BENCH" $$run/run.log | tail -1); \
	        if ! $(mutant_clean) && cmp -s rtl/$$unit.sv $$run/$$unit.sv; then \
	            echo "FAIL  $$unit/$$mutant: the script changed nothing"; result=1; \
	        elif $(mutant_clean) && echo "$$verdict" | grep -q "^BENCH PASS"; then \
	            echo "PASS  $$unit/$$mutant, unchanged, $$(cat $$run/plusargs): $$verdict"; \
	        elif ! $(mutant_clean) && test -s tests/cases/mutants/$$unit/$$mutant.equivalent; then \
	            if echo "$$verdict" | grep -q "^BENCH PASS"; then \
	                echo "SURVIVES  $$unit/$$mutant, equivalent: $$(grep -v '^#' tests/cases/mutants/$$unit/$$mutant.equivalent | tr '\n' ' ')"; \
	            else echo "FAIL  $$unit/$$mutant: listed as equivalent, but $${verdict:-no verdict, see $$run/run.log}"; result=1; fi; \
	        elif ! $(mutant_clean) && echo "$$verdict" | grep -q "^BENCH FAIL"; then \
	            echo "PASS  $$unit/$$mutant caught: $$verdict" | cut -c1-160; \
	        else \
	            echo "FAIL  $$unit/$$mutant: $${verdict:-no verdict, see $$run/run.log}"; result=1; \
	        fi; \
	    done; \
	done; exit $$result
