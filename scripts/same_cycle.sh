#!/usr/bin/env bash
# Runs every bench case on the RTL with the sky130 and with the IHP memory mapping, in the
# four-state simulator, and fails unless both give every report in the same clk cycle.
#
# Seen to fail, exit 1, on a copy whose IHP 256x32 wrapper gave port 1 data a cycle late: the
# core_reset run failed with the IHP mapping and its reports differed from the sky130 ones.
set -euo pipefail
cd "$(dirname "$0")/.."
simulator=${SIM_RUN:?the simulator comes from tools/tools.mk: run make same-cycle}
# SAME_CYCLE_CASES names the runs (default: the bench's list), SAME_CYCLE_CASE_DIR a folder of
# case files other than tests/cases, and SAME_CYCLE_OUT the folder of the logs
out=${SAME_CYCLE_OUT:-build/same_cycle}
case_args=()
[ -z "${SAME_CYCLE_CASE_DIR:-}" ] || case_args=("+cases=$SAME_CYCLE_CASE_DIR")
mkdir -p "$out"

# run-time copies of the kits' models; the OpenRAM models print every access unless quietened
models=$out/models
mkdir -p "$models"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$name.v" > "$models/$name.v"
done
sky130_cells="-DFUNCTIONAL -DUNIT_DELAY= -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
ihp_sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ihp_cells="-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

design_files() {
    python3 -c "import glob, json, sys
design = json.load(open(sys.argv[1]))
print(' '.join(path for pattern in design['files'] for path in sorted(glob.glob(pattern))))" "$1"
}

cases=${SAME_CYCLE_CASES:-}
[ -n "$cases" ] || cases=$(python3 -c "import json
print(' '.join(arg.split('=', 1)[1] for arg in json.load(open('designs/prd.json'))['bench']['plusargs']))")
[ -n "$cases" ] || { echo "no bench runs found"; exit 1; }

status=0
for test in $cases; do
    $simulator $sky130_cells -v "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
        -v "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" $(design_files designs/prd.json) tb/prd_tb.sv \
        --top prd_tb "+test=$test" "${case_args[@]}" +trace > "$out/sky130_$test.log" 2>&1 || true
    $simulator $ihp_cells -v "$ihp_sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
        -v "$ihp_sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" -v "$ihp_sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        $(design_files designs/prd_ihp.json) tb/prd_tb.sv \
        --top prd_tb "+test=$test" "${case_args[@]}" +trace +period_ns=10 > "$out/ihp_$test.log" 2>&1 || true
    for kit in sky130 ihp; do
        if ! grep -q '^BENCH PASS' "$out/${kit}_$test.log" || grep -q 'BENCH FAIL' "$out/${kit}_$test.log"; then
            echo "same_cycle: $test does not pass with the $kit mapping (see $out/${kit}_$test.log)"
            status=1
        fi
    done
    grep '^REPORT' "$out/sky130_$test.log" > "$out/sky130_$test.reports" || true
    grep '^REPORT' "$out/ihp_$test.log" > "$out/ihp_$test.reports" || true
    reports=$(wc -l < "$out/sky130_$test.reports")
    if [ "$reports" -eq 0 ]; then
        echo "same_cycle: $test gave no report lines"
        status=1
    elif ! cmp -s "$out/sky130_$test.reports" "$out/ihp_$test.reports"; then
        echo "same_cycle: $test reports differ between the mappings:"
        diff "$out/sky130_$test.reports" "$out/ihp_$test.reports" | head -5
        status=1
    else
        echo "same_cycle: $test, $reports reports in the same cycles"
    fi
done
echo "same_cycle: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
