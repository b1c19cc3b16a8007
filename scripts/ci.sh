#!/usr/bin/env bash
# ============================================================================
# ci.sh -- the checks that run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

# The port trace compares with release 1.2's RTL from the history, which a
# shallow clone lacks.
if [ "$(git rev-parse --is-shallow-repository 2>/dev/null)" = true ]; then
    git fetch --quiet --unshallow || echo "ci: could not deepen the clone, port_trace will fail"
fi
rm -f "$out"/*.result

# One check: its name, then the command. A check passes only on exit 0.
# Results go to a file a check, so that groups can run side by side.
check() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "PASS  $name  ($((SECONDS - start)) s)" | tee "$out/$name.result"
    else
        {
            echo "FAIL  $name  ($((SECONDS - start)) s, log $log)"
            tail -15 "$log" | sed 's/^/      /'
        } | tee "$out/$name.result"
    fi
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL, as its exit code says
signoff_only() {
    local config=$1
    local groups=$2
    local folder=$3
    signoff run "$config" --only "$groups" --out "$folder"
}

signoff_early() {
    local config=$1
    local def=$2
    local folder=$3
    signoff run "$config" --early "$def" --out "$folder"
}

#------------------------------------------------------------------------------
# Function and layout, side by side
#------------------------------------------------------------------------------

# The mutant runs are long and mostly single-threaded, so each level's
# function checks run beside the layout flows.
(
    check lock            signoff lock
    check model           python3 -m pytest model/tests -q
    check drc_extra_bad   make drc-extra-fails
    check top_function    signoff_only signoff/das_top.toml lock,design,bench,mutants,coverage $out/top_function
) &
(
    check fiber_function  signoff_only signoff/das_fiber.toml lock,design,bench,mutants,coverage $out/fiber_function
) &
(
    check own_mutants     make own-mutants
    check delay_line      make delay-line
    check delay_line_bad  make delay-line-fails
    check power_table_bad make power-table-fails
    check port_trace      make port-trace
    check port_trace_bad  make port-trace-fails
    check one_lane        make one-lane
    check one_lane_bad    make one-lane-fails
) &
(
    check fiber_flow           make fiber
    check fiber_floorplan      make check-floorplan-fiber
    check fiber_floorplan_bad  make check-floorplan-fiber-fails
    check fiber_early          signoff_early signoff/das_fiber.toml build/das_fiber/8_place.def $out/fiber_early
    check fiber_reset          make reset-sim-fiber-placed
    check fiber_reset_bad      make reset-sim-fails

    check top_flow             make top
    check fiber_views          make views-fiber
    check fiber_timing         make fiber-gds
    check top_floorplan        make check-floorplan-top
    check top_floorplan_bad    make check-floorplan-top-fails
    check top_early            signoff_early signoff/das_top.toml build/das_top/4_place.def $out/top_early
    check fiber_equivalence    make equivalence-fiber
    check fiber_equivalence_bad make equivalence-fiber-fails
    check top_equivalence      make equivalence-top
    check top_reset            make reset-sim-top-placed
    check scan_shift           make scan-sim
    check scan_shift_bad       make scan-sim-fails
    check latency              make latency-sim
    check latency_bad          make latency-sim-fails
    check bus_plan_bad         make bus-plan-fails
    check port_budgets         make port-budgets
    check port_budgets_bad     make port-budgets-fails
    check bench_flat           make bench-flat
    check cases_flat           make cases-flat
    check cases_flat_bad       make cases-flat-fails
    check handoff              make handoff
    check handoff_readback     make handoff-readback
    check handoff_readback_bad make handoff-readback-fails
    check handoff_abstract_bad make handoff-abstract-fails
    check handoff_sdc_bad      make handoff-sdc-fails
    check handoff_manifest_bad make handoff-manifest-fails
    check flat_timing          make flat-timing
    check flat_timing_bad      make flat-timing-fails
    check layout_results       python3 scripts/check_layout_results.py
    check layout_results_bad   bash -c '! python3 scripts/check_layout_results.py --build tests/cases/layout_results_bad'
) &
wait

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

passed=$(cat "$out"/*.result | grep -c '^PASS')
failed=$(cat "$out"/*.result | grep -c '^FAIL')
if [ "$failed" -gt 0 ]; then
    echo "failed: $(grep -l '^FAIL' "$out"/*.result | xargs -n1 basename | sed 's/.result$//' | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
