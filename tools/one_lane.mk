#------------------------------------------------------------------------------
# one_lane.mk: das_top at one lane, with poppy
#------------------------------------------------------------------------------

ONE_LANE_BUILD   := build/one_lane
ONE_LANE_BENCH   := tests/one_lane/one_lane_tb.sv
ONE_LANE_RELEASE := 893c0e5

ONE_LANE_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ONE_LANE_CELLS   := $(ONE_LANE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(ONE_LANE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(ONE_LANE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                    $(ONE_LANE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: one-lane one-lane-fails clean-one-lane

# $(call one_lane_run,FOLDER,SOURCE ROOT): the kit's models, the design files
# that the root's design.json lists and the bench. The bench's watchdog ends
# a hung run, and the time limit covers a simulator that hangs before it.
define one_lane_run
	@rm -rf $(1) && mkdir -p $(1)
	@{ printf '%s\n' $(ONE_LANE_CELLS); \
	   python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(2)/design.json \
	       | sed 's|^|$(abspath $(2))/|'; \
	   echo $(abspath $(ONE_LANE_BENCH)); } > $(1)/files.f
	@cd $(1) && { timeout 600 poppy sim -f files.f --top one_lane_tb -nospecify +define+DAS_LANES=1 --threads 1 --seed 1 \
	                  > run.log 2>&1; echo $$? > exit; }
endef

# $(call one_lane_verdict,FOLDER): the bench's last verdict line, or nothing
one_lane_verdict = grep -E '^BENCH (PASS|FAIL)' $(1)/run.log | tail -1

#------------------------------------------------------------------------------
# Current RTL
#------------------------------------------------------------------------------

ONE_LANE_CURRENT := $(ONE_LANE_BUILD)/current

one-lane:
	$(call one_lane_run,$(ONE_LANE_CURRENT),.)
	@verdict=$$($(call one_lane_verdict,$(ONE_LANE_CURRENT))); status=$$(cat $(ONE_LANE_CURRENT)/exit); \
	if [ "$$verdict" = "BENCH PASS" ] && [ "$$status" = 0 ]; then \
	    echo "one-lane: PASS, $$verdict"; exit 0; fi; \
	grep '^ERROR' $(ONE_LANE_CURRENT)/run.log | head -10; \
	if [ -z "$$verdict" ]; then tail -20 $(ONE_LANE_CURRENT)/run.log; verdict="no verdict"; fi; \
	echo "one-lane: FAIL, $$verdict (exit $$status, log $(ONE_LANE_CURRENT)/run.log)"; exit 1

#------------------------------------------------------------------------------
# Release 2.0's RTL must fail
#------------------------------------------------------------------------------

# Release 2.0 built its partitions at two lanes under a one-lane top.
ONE_LANE_OLD := $(ONE_LANE_BUILD)/release_2_0

one-lane-fails:
	@git cat-file -e $(ONE_LANE_RELEASE)^{commit} \
	    || { echo "$@: commit $(ONE_LANE_RELEASE) of release 2.0 is not in this clone"; exit 1; }
	@rm -rf $(ONE_LANE_OLD) && mkdir -p $(ONE_LANE_OLD)
	@git archive $(ONE_LANE_RELEASE) rtl design.json | tar -x -C $(ONE_LANE_OLD)
	$(call one_lane_run,$(ONE_LANE_OLD)/run,$(ONE_LANE_OLD))
	@verdict=$$($(call one_lane_verdict,$(ONE_LANE_OLD)/run)); \
	case "$$verdict" in \
	    "BENCH FAIL"*) echo "$$verdict"; \
	                   echo "$@: PASS, release 2.0's RTL fails the bench, as it must";; \
	    "BENCH PASS")  echo "$@: FAIL, release 2.0's RTL passed the bench"; exit 1;; \
	    *)             tail -20 $(ONE_LANE_OLD)/run/run.log; \
	                   echo "$@: FAIL, release 2.0's run gave no verdict"; exit 1;; \
	esac

clean-one-lane:
	rm -rf $(ONE_LANE_BUILD)

CLEAN_TARGETS += clean-one-lane
