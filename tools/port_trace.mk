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

# $(call port_trace_files,FOLDER,SOURCE ROOT): the kit's models, the design
# files that the root's design.json lists, the bench and the dump
define port_trace_files
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '%s\n' $(PORT_TRACE_CELLS); \
	   python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2)/design.json \
	       | sed 's|^|$(abspath $(2))/|'; \
	   printf '%s\n' $(abspath tb/das_top_tb.sv tests/port_trace/port_dump.sv); } > $(1)/files.f
	@for run in $(PORT_TRACE_RUNS); do \
	    mkdir -p $(1)/$$run && ln -s $(abspath tests) $(1)/$$run/tests; \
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

PORT_TRACE_EQUAL := $(PORT_TRACE_BUILD)/rtl

port-trace:
	$(call port_trace_release,$(PORT_TRACE_EQUAL)/source_1_2)
	$(call port_trace_files,$(PORT_TRACE_EQUAL)/release_1_2,$(PORT_TRACE_EQUAL)/source_1_2)
	$(call port_trace_files,$(PORT_TRACE_EQUAL)/rtl,.)
	$(call port_trace_simulate,$(PORT_TRACE_EQUAL)/release_1_2 $(PORT_TRACE_EQUAL)/rtl)
	$(PORT_TRACE_COMPARE) --reference $(PORT_TRACE_EQUAL)/release_1_2 --candidate $(PORT_TRACE_EQUAL)/rtl \
	    $(PORT_TRACE_RUNS)

#------------------------------------------------------------------------------
# Planted phase change
#------------------------------------------------------------------------------

# The planted copy loads the result phase on every clock, so resN_phase
# changes while resN_valid is low and the bench still passes. The compare
# must fail on those ports alone, each difference with its valid low.
PORT_TRACE_PLANTED := $(PORT_TRACE_BUILD)/planted
PORT_TRACE_PLANT   := $(PORT_TRACE_PLANTED)/source/fiber_output.sv

port-trace-fails:
	$(call port_trace_release,$(PORT_TRACE_PLANTED)/source_1_2)
	@mkdir -p $(dir $(PORT_TRACE_PLANT))
	sed -f tests/port_trace/phase_every_clock.sed rtl/fiber_output.sv > $(PORT_TRACE_PLANT)
	@! cmp -s rtl/fiber_output.sv $(PORT_TRACE_PLANT) || { echo "$@: nothing was planted"; exit 1; }
	$(call port_trace_files,$(PORT_TRACE_PLANTED)/release_1_2,$(PORT_TRACE_PLANTED)/source_1_2)
	$(call port_trace_files,$(PORT_TRACE_PLANTED)/planted,.)
	sed -i 's|^$(abspath rtl/fiber_output.sv)$$|$(abspath $(PORT_TRACE_PLANT))|' $(PORT_TRACE_PLANTED)/planted/files.f
	@grep -qx '$(abspath $(PORT_TRACE_PLANT))' $(PORT_TRACE_PLANTED)/planted/files.f \
	    || { echo "$@: the planted copy is not in the file list"; exit 1; }
	$(call port_trace_simulate,$(PORT_TRACE_PLANTED)/release_1_2 $(PORT_TRACE_PLANTED)/planted)
	@if $(PORT_TRACE_COMPARE) --reference $(PORT_TRACE_PLANTED)/release_1_2 --candidate $(PORT_TRACE_PLANTED)/planted \
	        $(PORT_TRACE_RUNS) > $(PORT_TRACE_PLANTED)/result.log; then \
	    cat $(PORT_TRACE_PLANTED)/result.log; echo "$@: the planted phase change passed"; exit 1; \
	fi
	@cat $(PORT_TRACE_PLANTED)/result.log
	@grep -q '^DIFF .* res[0-3]_phase differs at' $(PORT_TRACE_PLANTED)/result.log \
	    || { echo "$@: no result phase differs"; exit 1; }
	@! grep '^ERROR' $(PORT_TRACE_PLANTED)/result.log || { echo "$@: a run failed on more than a difference"; exit 1; }
	@! grep '^DIFF ' $(PORT_TRACE_PLANTED)/result.log | grep -v '^DIFF  [a-z0-9_]*: res[0-3]_phase ' \
	    || { echo "$@: a port besides the result phases differs"; exit 1; }
	@! grep '^DIFF .* res[0-3]_phase differs at' $(PORT_TRACE_PLANTED)/result.log | grep -v ', 0 of them with ' \
	    || { echo "$@: a result phase differs while its valid is high"; exit 1; }
	@echo "$@: the planted phase change was found on the result phases alone, as it must be"

clean-port-trace:
	rm -rf $(PORT_TRACE_BUILD)

CLEAN_TARGETS += clean-port-trace
