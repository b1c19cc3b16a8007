#------------------------------------------------------------------------------
# port_trace.mk: das_top ports beside release 1.2's, with poppy
#------------------------------------------------------------------------------

# Release 1.2's RTL is taken from the first commit of this release, which
# already holds the FRAME_ERROR flag.
PORT_TRACE_RELEASE := e82032c
PORT_TRACE_BUILD   := build/port_trace
PORT_TRACE_JOBS    := 4

# The test_mode folder is no run of its own, because the bench's test-mode
# test replays it.
PORT_TRACE_CASES := $(filter-out test_mode,$(notdir $(patsubst %/case.txt,%,$(wildcard tests/cases/*/case.txt))))
PORT_TRACE_TESTS := ring test_mode frame_error
PORT_TRACE_RUNS  := $(PORT_TRACE_CASES) $(addprefix test_,$(PORT_TRACE_TESTS))

PORT_TRACE_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PORT_TRACE_CELLS := $(PORT_TRACE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(PORT_TRACE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(PORT_TRACE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(PORT_TRACE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

PORT_TRACE_COMPARE := python3 tests/port_trace/compare_ports.py

# The model of release 2.0 still cancels a beat when a slot reads one bank in
# two consecutive cycles, as release 1.2 does. Only the beats in which it and
# the current model disagree may differ between the two RTL copies.
PORT_TRACE_MODEL   := 893c0e5
PORT_TRACE_LATENCY := 34

.PHONY: port-trace port-trace-fails clean-port-trace

#------------------------------------------------------------------------------
# Runs
#------------------------------------------------------------------------------

# $(call port_trace_release,FOLDER)
define port_trace_release
	@git cat-file -e $(PORT_TRACE_RELEASE)^{commit} \
	    || { echo "$@: commit $(PORT_TRACE_RELEASE) of release 1.2 is not in this clone"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	git archive $(PORT_TRACE_RELEASE) rtl design.json | tar -x -C $(1)
endef

# $(call port_trace_beats,FOLDER): the old model's case folders for the
# release's runs, and the beats of each run that the two models give apart
define port_trace_beats
	@git cat-file -e $(PORT_TRACE_MODEL)^{commit} \
	    || { echo "$@: commit $(PORT_TRACE_MODEL) of the old model is not in this clone"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/source
	git archive $(PORT_TRACE_MODEL) model tests/cases | tar -x -C $(1)/source
	python3 scripts/dropped_beats.py --old-model $(1)/source/model --old-cases $(1)/source/tests/cases \
	    --latency $(PORT_TRACE_LATENCY) --reference-cases $(1)/tests/cases --out $(1)/beats $(PORT_TRACE_RUNS)
endef

# $(call port_trace_files,FOLDER,SOURCE ROOT,TESTS): the kit's models, the
# design files that the root's design.json lists, the bench and the dump. Each
# run reads its cases from TESTS.
define port_trace_files
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '%s\n' $(PORT_TRACE_CELLS); \
	   python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2)/design.json \
	       | sed 's|^|$(abspath $(2))/|'; \
	   printf '%s\n' $(abspath tb/das_top_tb.sv tests/port_trace/port_dump.sv); } > $(1)/files.f
	@for run in $(PORT_TRACE_RUNS); do \
	    mkdir -p $(1)/$$run && ln -s $(abspath $(3)) $(1)/$$run/tests; \
	    case $$run in test_*) echo +test=$${run#test_};; *) echo +case=$$run;; esac > $(1)/$$run/plusargs; \
	done
endef

# $(call port_trace_simulate,FOLDERS): every run of every folder, four at a
# time. A run's exit status is kept beside its log.
define port_trace_simulate
	@for folder in $(1); do for run in $(PORT_TRACE_RUNS); do echo $$folder/$$run; done; done \
	    | xargs -P $(PORT_TRACE_JOBS) -I RUN sh -c 'cd RUN && poppy sim -f ../files.f --top das_top_tb --top port_dump \
	          -nospecify --threads 1 --seed 1 $$(cat plusargs) > run.log 2>&1; echo $$? > exit'
endef

#------------------------------------------------------------------------------
# RTL against release 1.2
#------------------------------------------------------------------------------

# Release 1.2 runs on the old model's folders, so that its bench passes and
# runs the whole case. A bench that fails stops 100 cycles after its first
# error and would leave the rest of the dump unchecked.
PORT_TRACE_EQUAL := $(PORT_TRACE_BUILD)/rtl

port-trace:
	$(call port_trace_release,$(PORT_TRACE_EQUAL)/source_1_2)
	$(call port_trace_beats,$(PORT_TRACE_EQUAL)/model)
	$(call port_trace_files,$(PORT_TRACE_EQUAL)/release_1_2,$(PORT_TRACE_EQUAL)/source_1_2,$(PORT_TRACE_EQUAL)/model/tests)
	$(call port_trace_files,$(PORT_TRACE_EQUAL)/rtl,.,tests)
	$(call port_trace_simulate,$(PORT_TRACE_EQUAL)/release_1_2 $(PORT_TRACE_EQUAL)/rtl)
	$(PORT_TRACE_COMPARE) --reference $(PORT_TRACE_EQUAL)/release_1_2 --candidate $(PORT_TRACE_EQUAL)/rtl \
	    --beats $(PORT_TRACE_EQUAL)/model/beats $(PORT_TRACE_RUNS)

#------------------------------------------------------------------------------
# Planted changes
#------------------------------------------------------------------------------

# The first planted copy loads the result phase on every clock, so resN_phase
# changes while resN_valid is low and the bench still passes. Every run that
# passes unplanted must fail on those ports alone, each difference with its
# valid low, also where a phase after a changed beat may differ.
#
# The second plant flips bit 0 of the phase in the dump of the unplanted RTL,
# once at a listed beat and once at the next beat of that fiber, which no
# listed beat explains. Each must fail on that phase alone, at both edges of
# the beat.
PORT_TRACE_PLANTED := $(PORT_TRACE_BUILD)/planted
PORT_TRACE_PLANT   := $(PORT_TRACE_PLANTED)/source/fiber_output.sv
PORT_TRACE_TWIN    := gaps

port-trace-fails:
	$(call port_trace_release,$(PORT_TRACE_PLANTED)/source_1_2)
	$(call port_trace_beats,$(PORT_TRACE_PLANTED)/model)
	@mkdir -p $(dir $(PORT_TRACE_PLANT))
	sed -f tests/port_trace/phase_every_clock.sed rtl/fiber_output.sv > $(PORT_TRACE_PLANT)
	@! cmp -s rtl/fiber_output.sv $(PORT_TRACE_PLANT) || { echo "$@: nothing was planted"; exit 1; }
	$(call port_trace_files,$(PORT_TRACE_PLANTED)/release_1_2,$(PORT_TRACE_PLANTED)/source_1_2,$(PORT_TRACE_PLANTED)/model/tests)
	$(call port_trace_files,$(PORT_TRACE_PLANTED)/rtl,.,tests)
	$(call port_trace_files,$(PORT_TRACE_PLANTED)/planted,.,tests)
	sed -i 's|^$(abspath rtl/fiber_output.sv)$$|$(abspath $(PORT_TRACE_PLANT))|' $(PORT_TRACE_PLANTED)/planted/files.f
	@grep -qx '$(abspath $(PORT_TRACE_PLANT))' $(PORT_TRACE_PLANTED)/planted/files.f \
	    || { echo "$@: the planted copy is not in the file list"; exit 1; }
	$(call port_trace_simulate,$(PORT_TRACE_PLANTED)/release_1_2 $(PORT_TRACE_PLANTED)/rtl $(PORT_TRACE_PLANTED)/planted)

	@# Runs that pass unplanted
	$(PORT_TRACE_COMPARE) --reference $(PORT_TRACE_PLANTED)/release_1_2 --candidate $(PORT_TRACE_PLANTED)/rtl \
	    --beats $(PORT_TRACE_PLANTED)/model/beats $(PORT_TRACE_RUNS) > $(PORT_TRACE_PLANTED)/unplanted.log || true
	@sed -n 's/^PASS  \([a-z0-9_]*\):.*/\1/p' $(PORT_TRACE_PLANTED)/unplanted.log > $(PORT_TRACE_PLANTED)/passing
	@test -s $(PORT_TRACE_PLANTED)/passing || { echo "$@: no run passes unplanted"; exit 1; }
	@grep -qx '$(PORT_TRACE_TWIN)' $(PORT_TRACE_PLANTED)/passing \
	    || { echo "$@: $(PORT_TRACE_TWIN) fails unplanted, so the second plant cannot be judged"; exit 1; }
	@echo "$@: $$(wc -l < $(PORT_TRACE_PLANTED)/passing) of $(words $(PORT_TRACE_RUNS)) runs pass unplanted and are judged"

	@# Phase loaded on every clock
	@if $(PORT_TRACE_COMPARE) --reference $(PORT_TRACE_PLANTED)/release_1_2 --candidate $(PORT_TRACE_PLANTED)/planted \
	        --beats $(PORT_TRACE_PLANTED)/model/beats $$(cat $(PORT_TRACE_PLANTED)/passing) > $(PORT_TRACE_PLANTED)/result.log; then \
	    cat $(PORT_TRACE_PLANTED)/result.log; echo "$@: the planted phase change passed"; exit 1; \
	fi
	@cat $(PORT_TRACE_PLANTED)/result.log
	@! grep '^PASS ' $(PORT_TRACE_PLANTED)/result.log || { echo "$@: a run passed with the phase planted"; exit 1; }
	@grep -q '^DIFF .* res[0-3]_phase differs at' $(PORT_TRACE_PLANTED)/result.log \
	    || { echo "$@: no result phase differs"; exit 1; }
	@! grep '^ERROR' $(PORT_TRACE_PLANTED)/result.log || { echo "$@: a run failed on more than a difference"; exit 1; }
	@! grep '^DIFF ' $(PORT_TRACE_PLANTED)/result.log | grep -v '^DIFF  [a-z0-9_]*: res[0-3]_phase ' \
	    || { echo "$@: a port besides the result phases differs"; exit 1; }
	@! grep '^DIFF .* res[0-3]_phase differs at' $(PORT_TRACE_PLANTED)/result.log | grep -v ', 0 of them with ' \
	    || { echo "$@: a result phase differs while its valid is high"; exit 1; }
	@echo "$@: the planted phase change was found on the result phases alone, as it must be"

	@# One result beat altered, listed and not listed
	@for where in listed unlisted; do \
	    folder=$(PORT_TRACE_PLANTED)/beat_$$where; \
	    rm -rf $$folder && mkdir -p $$folder/$(PORT_TRACE_TWIN) \
	    && cp $(PORT_TRACE_PLANTED)/rtl/$(PORT_TRACE_TWIN)/run.log $(PORT_TRACE_PLANTED)/rtl/$(PORT_TRACE_TWIN)/exit \
	          $$folder/$(PORT_TRACE_TWIN)/ \
	    && python3 tests/port_trace/plant_beat.py --dump $(PORT_TRACE_PLANTED)/rtl/$(PORT_TRACE_TWIN)/ports.trace \
	           --beats $(PORT_TRACE_PLANTED)/model/beats/$(PORT_TRACE_TWIN).beats --where $$where \
	           --out $$folder/$(PORT_TRACE_TWIN)/ports.trace || exit 1; \
	    if $(PORT_TRACE_COMPARE) --reference $(PORT_TRACE_PLANTED)/release_1_2 --candidate $$folder \
	            --beats $(PORT_TRACE_PLANTED)/model/beats $(PORT_TRACE_TWIN) > $$folder/result.log; then \
	        cat $$folder/result.log; echo "$@: the $$where beat plant passed"; exit 1; \
	    fi; \
	    cat $$folder/result.log; \
	    test "$$(grep -c '^DIFF .* differs at' $$folder/result.log)" = 1 \
	        && grep -q '^DIFF  $(PORT_TRACE_TWIN): res[0-3]_phase differs at 2 of [0-9]* edges, 2 of them with res[0-3]_valid high$$' \
	               $$folder/result.log \
	        && ! grep -q '^ERROR' $$folder/result.log \
	        || { echo "$@: the $$where beat plant was not found on its phase alone"; exit 1; }; \
	done
	@echo "$@: both altered beats were found on their phase alone, as they must be"

clean-port-trace:
	rm -rf $(PORT_TRACE_BUILD)

CLEAN_TARGETS += clean-port-trace
