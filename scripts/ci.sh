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
# so its results are the same as in a run alone.
flow_start=$SECONDS
make final > build/ci/flow.log 2>&1 &
flow_pid=$!

step model python3 model/check_model.py
step cases_reproduce python3 scripts/check_cases.py
signoff_step function_prd signoff/prd.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function_prd
step same_cycle make same-cycle
step x_check make x-check
step long_run make long-run
step synth_ihp make synth-ihp
signoff_step function_prd_ihp signoff/prd_ihp.toml --only lock,design,bench,size --out build/signoff/ci_function_prd_ihp
if wait $flow_pid; then
    passed=$((passed + 1))
    echo "ci: flow passed ($((SECONDS - flow_start)) s from the start)"
else
    failed=$((failed + 1))
    failures+=(flow)
    echo "ci: flow FAILED ($((SECONDS - flow_start)) s from the start)"
    tail -20 build/ci/flow.log
fi
signoff_step early_prd signoff/prd.toml --early build/prd/place/prd.def --out build/signoff/ci_early_prd
step floorplan_check make check-floorplan
step clock_budgets make clock-budgets
step scan_shift make scan-shift CHECK_NETLIST=build/prd/final/prd.v
step x_check_final make x-check CHECK_NETLIST=build/prd/final/prd.v
step equivalence make equivalence
signoff_step layout_prd signoff/prd.toml --only size,constrained,exceptions,sdc,placement,macros,grid,routing,antenna,slack,electrical -j 12 --out build/signoff/ci_layout_prd

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
