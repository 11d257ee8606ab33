#!/usr/bin/env bash
# Runs the long128 bench case (128 repetitions across the 40 ms pause) on the RTL with the sky130
# memory mapping, in the four-state simulator.
set -euo pipefail
cd "$(dirname "$0")/.."
simulator=${SIM_RUN:?the simulator comes from tools/tools.mk: run make long-run}
[ -n "${PDK_ROOT:-}" ] || { echo "long_run: PDK_ROOT is not set"; exit 1; }
out=build/long
test=long128
mkdir -p "$out"

# case files, which stay out of tests/cases
python3 model/generate_cases.py "$test" --out "$out/cases"

# run-time copies of the kit's models; the OpenRAM models print every access unless quietened
models=$out/models
mkdir -p "$models"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$name.v" > "$models/$name.v"
done
sky130_cells="-DFUNCTIONAL -DUNIT_DELAY= -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
    -v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
design_files=$(python3 -c "import glob, json
design = json.load(open('designs/prd.json'))
print(' '.join(path for pattern in design['files'] for path in sorted(glob.glob(pattern))))")

log=$out/$test.log
start=$SECONDS
$simulator $sky130_cells -v "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    -v "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" $design_files tb/prd_tb.sv \
    --top prd_tb "+test=$test" "+cases=$out/cases" +trace > "$log" 2>&1 || true
wall=$((SECONDS - start))

cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
echo "long_run: $test, ${cycles:-unknown} clk cycles, $wall s (log in $log)"
if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    grep -A 12 -m 1 '^Report mismatch\|^Missing reports\|^Watchdog\|^Extra report' "$log" || true
    grep -m 1 'BENCH FAIL' "$log" || tail -20 "$log"
    echo "long_run: FAIL"
    exit 1
fi
echo "long_run: PASS"
