#!/bin/bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

started=$(date +%s)
mkdir -p build/ci
rm -f build/ci/*.result

# Run one step, record its result and keep going
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name started"
    local begin=$(date +%s)
    if "$@" > "$log" 2>&1; then
        echo "$name passed $(( $(date +%s) - begin ))" > build/ci/$name.result
        echo "ci: $name passed in $(( $(date +%s) - begin )) s"
    else
        echo "$name FAILED $(( $(date +%s) - begin ))" > build/ci/$name.result
        echo "ci: $name FAILED in $(( $(date +%s) - begin )) s, last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

# Check that a sign-off run ended with the verdict that a partial run may give
verdict() {
    local config=$1
    shift
    signoff run "$config" "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
}

# Run the bench through sign-off beside the layout steps
# The mutants take most of the bench lane, and the partition's layout most of the other, so the two
# lanes run side by side, the simulations and the partition's early sign-off in the bench lane. Each
# sign-off run keeps its own folder, and the early runs take folders of their own so that they never
# meet the bench lane's. The partition's early sign-off waits for its placement from the other lane.
wait_for() {
    local name=$1
    local waited=0
    while [ ! -f build/ci/$name.result ] && [ $waited -lt 3600 ]; do
        sleep 5
        waited=$((waited + 5))
    done
    grep -q " passed " build/ci/$name.result 2>/dev/null
}

bench_lane() {
    step lock signoff lock
    step bench-xbar verdict signoff/xbar.toml --only lock,design,bench,coverage,mutants
    step bench-port verdict signoff/port.toml --only lock,design,bench,coverage
    step reset-x make reset-x
    step reset-x-bad-input make test-reset-x
    step grant-latency make grant-latency
    step grant-latency-bad-input make test-grant-latency
    step lock-probe make lock-probe
    step early-port bash -c "$(declare -f wait_for verdict); wait_for place-port && \
        verdict signoff/port.toml --early build/port/place.def --out build/signoff/port_early"
}

layout_lane() {
    step place-port make place-port
    step equiv-port make equiv-port
    step synth-xbar make synth-xbar
    step early-xbar verdict signoff/xbar.toml --early build/xbar/synth/fragaria_xbar.v --out build/signoff/xbar_early
    step scan-shift-port make scan-shift-port
    step scan-shift-bad-input make test-scan-shift
    step floorplan-port make check-floorplan-port
    step floorplan-bad-input make test-check-floorplan
}

bench_lane &
bench_pid=$!
layout_lane &
layout_pid=$!
wait $bench_pid $layout_pid

# Count the results, a step without one as failed
passed=0
failed=0
for name in lock bench-xbar bench-port reset-x reset-x-bad-input grant-latency grant-latency-bad-input lock-probe place-port \
        equiv-port early-port synth-xbar early-xbar scan-shift-port scan-shift-bad-input floorplan-port floorplan-bad-input; do
    if [ -f build/ci/$name.result ] && grep -q " passed " build/ci/$name.result; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: failed: $name"
    fi
done
echo "ci: $(( $(date +%s) - started )) s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
