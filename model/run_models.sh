#!/bin/sh
# Protocol model runs

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
model_dir=$root/model
out=${MODEL_BUILD:-$root/build/model}
threads=4
limit=600
failures=0

# Check the tools
for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "model: $tool not found, no model can run" >&2
        exit 2
    fi
done
mkdir -p "$out" || exit 2

# Build one verifier: name, model file, deadlock mode, then sed edits
build() {
    name=$1
    source=$2
    deadlock=$3
    shift 3
    echo "model: building $name"
    cp "$model_dir/$source" "$out/$name.m" || return 1
    for edit in "$@"; do
        sed "$edit" "$out/$name.m" > "$out/$name.tmp" && mv "$out/$name.tmp" "$out/$name.m" || return 1
    done
    rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
        --pack-state off --set-capacity 1073741824 \
        --output "$out/$name.c" "$out/$name.m" || return 1
    cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || return 1
}

# Run one verifier and print its verdict
check() {
    name=$1
    echo "model: checking $name (log in $out/$name.log)"
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    awk '/error trace for the error/ { found = 1; next }
         found && NF { sub(/^[ \t]+/, ""); print "model:   " $0; exit }' "$out/$name.log"
    grep 'states, .* rules fired' "$out/$name.log" | sed 's/^[[:space:]]*/model:   /'
    if [ "$status" -eq 124 ]; then
        echo "model:   stopped after $limit s"
    fi
    return "$status"
}

# Expect a pass
expect_pass() {
    name=$1
    shift
    if build "$name" "$@" && check "$name" && grep -q 'No error found' "$out/$name.log"; then
        echo "model: $name PASS"
    else
        echo "model: $name FAIL"
        failures=$((failures + 1))
    fi
}

# Expect the named error, for a rule as first written
expect_error() {
    name=$1
    message=$2
    shift 2
    if ! build "$name" "$@"; then
        echo "model: $name FAIL (build)"
        failures=$((failures + 1))
        return
    fi
    check "$name"
    if grep -q "$message" "$out/$name.log"; then
        echo "model: $name reproduces \"$message\""
    else
        echo "model: $name FAIL (expected \"$message\")"
        failures=$((failures + 1))
    fi
}

timing='s/^  TIMING_RUN: false;/  TIMING_RUN: true;/'

expect_pass residency residency.m stuck
expect_pass swap_pipeline_data swap_pipeline.m stuttering
expect_pass swap_pipeline_timing swap_pipeline.m stuttering "$timing"
expect_pass swap_pipeline_three_tiles swap_pipeline.m stuttering "$timing" \
    's/^  STORES: true;/  STORES: false;/' \
    's/^  TILE_COUNT: 2;/  TILE_COUNT: 3;/' \
    's/^  THIRD_TILE_ACTIONS: 1;/  THIRD_TILE_ACTIONS: 12;/'

# Counterexamples on request
if [ "${1:-}" = counterexamples ]; then
    expect_error residency_save_empties_area "slot owner holds the slot" residency.m stuck \
        's/^  SAVE_EMPTIES_AREA: false;/  SAVE_EMPTIES_AREA: true;/'
    expect_error swap_pipeline_empty_buffer "swap request waits behind a later store" \
        swap_pipeline.m stuttering "$timing" \
        's/^  HOLD_LATER_REQUESTS: true;/  HOLD_LATER_REQUESTS: false;/'
    expect_error swap_pipeline_fixed_load "load writes the scratch before its data has arrived" \
        swap_pipeline.m stuttering "$timing" \
        's/^  LOAD_WAITS_FOR_DATA: true;/  LOAD_WAITS_FOR_DATA: false;/'
    expect_error swap_pipeline_read_limit "DMA response queue overflows" \
        swap_pipeline.m stuttering "$timing" \
        's/^  READS_LIMITED: true;/  READS_LIMITED: false;/'
fi

if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) failed"
    exit 1
fi
echo "model: all runs passed"
