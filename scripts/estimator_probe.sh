#!/usr/bin/env bash
# Runs the bench with the estimator probe (tb/prd_estimator_tb.sv) on the RTL, in the four-state
# simulator, for the reenable and workload runs. The sign-off's mutant run reads the RTL flattened,
# where the probe's bind to the estimator matches nothing, so the probe runs here instead.
#
# Seen to fail, exit 1, on a copy of estimator.v whose block_done ignores the FFT output index
# (mutant 25 of the retimed RTL): both runs stopped on a block end with no block in flight.
set -euo pipefail
cd "$(dirname "$0")/.."
simulator=${SIM_RUN:?the simulator comes from tools/tools.mk: run make estimator-probe}
out=build/estimator_probe
mkdir -p "$out"
estimator=${ESTIMATOR_RTL:-rtl/estimator.v}
[ -f "$estimator" ] || { echo "estimator_probe: no file $estimator"; exit 2; }

models=$out/models
mkdir -p "$models"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$name.v" > "$models/$name.v"
done
files=$(python3 -c "import glob, json
design = json.load(open('designs/prd.json'))
print(' '.join(path for pattern in design['files'] for path in sorted(glob.glob(pattern))))")
files=${files/rtl\/estimator.v/$estimator}

status=0
for test in reenable workload; do
    $simulator -DFUNCTIONAL -DUNIT_DELAY= -v "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v" \
        -v "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
        -v "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" -v "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
        $files tb/prd_tb.sv tb/prd_estimator_tb.sv --top prd_estimator_tb "+test=$test" \
        > "$out/$test.log" 2>&1 || true
    if grep -q '^BENCH PASS' "$out/$test.log" && ! grep -q 'BENCH FAIL' "$out/$test.log" \
        && grep -q 'estimator probes bound' "$out/$test.log"; then
        echo "estimator_probe: $test passes"
    else
        echo "estimator_probe: $test FAILED (see $out/$test.log)"
        grep -m3 'BENCH FAIL' "$out/$test.log" || true
        status=1
    fi
done
[ $status -eq 0 ] && echo "estimator_probe: PASS"
exit $status
