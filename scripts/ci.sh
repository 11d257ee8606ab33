#!/usr/bin/env bash
# The checks of every landing, in order; each step's log is kept under build/ci.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s)"
        tail -20 "build/ci/$name.log"
    fi
}


signoff_step() {
    local name=$1
    shift
    step "$name" bash -c "signoff run $* && exit 0; exit 1"
}

# The layout flow needs none of the checks ahead of it, so it runs beside them from the start; its
# step is counted where the layout checks need it. It keeps its own thread count (the Makefile's),
# so its results are the same as in a run alone. The early sign-off check of the placed design
# starts as soon as placement is done.
flow_start=$SECONDS
make final > build/ci/flow.log 2>&1 &
flow_pid=$!
(
    # the clock tree stage stamps its inputs once placement is written
    while [ ! -f build/prd/cts/inputs.sha ]; do
        kill -0 $flow_pid 2>/dev/null || exit 1
        sleep 20
    done
    signoff run signoff/prd.toml --early build/prd/place/prd.def --out build/signoff/ci_early_prd \
        > build/ci/early_prd.log 2>&1
) &
early_pid=$!

step model python3 model/check_model.py
step cases_reproduce python3 scripts/check_cases.py
signoff_step function_prd signoff/prd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_prd
step same_cycle make same-cycle
step x_check make x-check
step long_run make long-run
step weak_run make weak-run
step report_unit make report-unit
step report_mutants make report-mutants
step estimator_probe make estimator-probe
step synth_ihp make synth-ihp
signoff_step function_prd_ihp signoff/prd_ihp.toml --only lock,design,bench,size --out build/signoff/ci_function_prd_ihp

# counts a background step by its exit status
collect() {
    local name=$1 pid=$2 start=$3
    if wait "$pid"; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - start)) s from its start)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - start)) s from its start)"
        tail -20 "build/ci/$name.log"
    fi
}

collect early_prd $early_pid $flow_start
collect flow $flow_pid $flow_start

# These go through the stages' content stamps, which two makes at once would both rewrite.
step floorplan_check make check-floorplan
step clock_budgets make clock-budgets
step power_sources make power-sources-check

# The other layout checks read the finished layout and write nothing that another one reads, so
# they run side by side.
layout_start=$SECONDS
declare -A layout_pids
run_layout() {
    local name=$1
    shift
    "$@" > "build/ci/$name.log" 2>&1 &
    layout_pids[$name]=$!
}
run_layout scan_shift make scan-shift CHECK_NETLIST=build/prd/final/prd.v
run_layout x_check_final make x-check CHECK_NETLIST=build/prd/final/prd.v
run_layout equivalence make equivalence
run_layout layout_prd signoff run signoff/prd.toml --only size,constrained,exceptions,sdc,placement,macros,grid,routing,antenna,slack,electrical -j 8 --out build/signoff/ci_layout_prd
for name in scan_shift x_check_final equivalence layout_prd; do
    collect "$name" "${layout_pids[$name]}" $layout_start
done
echo "ci: $((SECONDS / 60)) min in all"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
