#!/usr/bin/env bash
# ============================================================================
# drc_extra.sh -- kit DRC with extra rules, deep and split
# ============================================================================
set -euo pipefail

if (( $# < 3 || $# > 4 )); then
    echo "usage: $0 GDS TOP_CELL OUTPUT_FOLDER [PROCESSES]" >&2
    exit 2
fi
gds=$(realpath "$1")
top=$2
output=$3
processes=${4:-4}
hours=${DRC_EXTRA_HOURS:-16}
min_free_gb=${DRC_EXTRA_MIN_FREE_GB:-12}
runner=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

# With one process the runner checks the main deck as a single part, which
# the summary does not expect.
if (( processes < 2 )); then
    echo "drc_extra.sh: PROCESSES must be 2 or more" >&2
    exit 2
fi

# A report left from an earlier run would be merged or read as this one's.
mkdir -p "$output"
output=$(realpath "$output")
if [ -n "$(ls -A "$output")" ]; then
    echo "drc_extra.sh: $output is not empty" >&2
    exit 2
fi

# Kit runner
# Every rule deck sees --density_thr as its thread count, so it is held at
# one to keep the run to PROCESSES cores.
cd "$output"
printf '%s\n' "$gds" "$top" "$processes" "$(md5sum < "$gds")" > run.txt
timeout "${hours}h" /usr/bin/time -v -o time.txt \
    "$PYTHON_EXE" "$runner" \
        --path "$gds" \
        --topcell "$top" \
        --run_dir "$output" \
        --run_mode deep \
        --mp "$processes" \
        --density_thr 1 \
    > runner.out 2>&1 &
run=$!

# Memory guard
# timeout leads a process group of its own, which holds every KLayout
# process of the run, so the group is measured and stopped as one.
peak_kb=0
lowest_kb=$(awk '/^MemAvailable/ {print $2}' /proc/meminfo)
stopped=""
while kill -0 "$run" 2> /dev/null; do
    sleep 10
    rss_kb=$(ps -e -o pgid= -o rss= | awk -v group="$run" '$1 == group {sum += $2} END {print sum + 0}')
    available_kb=$(awk '/^MemAvailable/ {print $2}' /proc/meminfo)
    (( rss_kb > peak_kb )) && peak_kb=$rss_kb
    (( available_kb < lowest_kb )) && lowest_kb=$available_kb
    if [ -z "$stopped" ] && (( available_kb < min_free_gb * 1048576 )); then
        stopped="available memory $((available_kb / 1048576)) GB under $min_free_gb GB"
        echo "drc_extra.sh: stopping the run, $stopped" >&2
        kill -TERM -- "-$run" 2> /dev/null || true
    fi
done

set +e
wait "$run"
status=$?
set -e

# Run status
{
    printf 'exit_status       %s\n' "$status"
    printf 'stopped           %s\n' "${stopped:-no}"
    awk -v kb="$peak_kb" 'BEGIN {printf "peak_rss_gb       %.1f\n", kb / 1048576}'
    awk -v kb="$lowest_kb" 'BEGIN {printf "lowest_free_gb    %.1f\n", kb / 1048576}'
    grep -E 'Elapsed \(wall|Maximum resident' time.txt 2> /dev/null | sed 's/^\s*//' || true
} > status.txt
cat status.txt

# The runner exits with 1 on markers as well, so the verdict is the summary's.
if [ -n "$stopped" ] || (( status > 1 )); then
    exit 1
fi
