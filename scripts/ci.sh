#!/usr/bin/env bash
# ============================================================================
# ci.sh -- the checks that run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# One check: its name, then the command. A check passes only on exit 0.
check() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($((SECONDS - start)) s, log $log)"
        tail -15 "$log" | sed 's/^/      /'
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
# Function
#------------------------------------------------------------------------------

check lock            signoff lock
check model           python3 -m pytest model/tests -q
check top_function    signoff_only signoff/das_top.toml lock,design,bench,mutants $out/top_function
check fiber_function  signoff_only signoff/das_fiber.toml lock,design,bench,mutants $out/fiber_function

#------------------------------------------------------------------------------
# Layout at full size
#------------------------------------------------------------------------------

check fiber_flow           make fiber
check fiber_floorplan      make check-floorplan-fiber
check fiber_floorplan_bad  make check-floorplan-fiber-fails
check fiber_early          signoff_early signoff/das_fiber.toml build/das_fiber/8_place.def $out/fiber_early

check top_flow             make top
check top_floorplan        make check-floorplan-top
check top_floorplan_bad    make check-floorplan-top-fails
check top_early            signoff_early signoff/das_top.toml build/das_top/4_place.def $out/top_early

#------------------------------------------------------------------------------
# Summary
#------------------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
