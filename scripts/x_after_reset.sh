#!/usr/bin/env bash
# Four-state check that rpt_valid is 0 in reset and known after it, from an unknown start.
#
# Seen to fail, exit 1, on a run-time copy of rtl/prd_report.v without the reset of rpt_valid
# (rpt_valid is x during reset and in the first cycles after it).
#
# Usage: scripts/x_after_reset.sh [FILE.v ...]   (default: the RTL of designs/prd.json; a final
# netlist can be given instead)
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/xcheck
simulator=${SIM_RUN:?the simulator comes from tools/tools.mk: run it through make}
time_limit=${XCHECK_TIME_LIMIT:-900}

fail() {
    echo "x_after_reset: $*"
    echo "x_after_reset: FAIL"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out"

# design files
if [ $# -gt 0 ]; then
    design=("$@")
else
    read -r -a design < <(python3 -c "import glob, json
design = json.load(open('designs/prd.json'))
print(' '.join(path for pattern in design['files'] for path in sorted(glob.glob(pattern))))") \
        || fail "cannot read the file list of designs/prd.json"
fi
[ "${#design[@]}" -gt 0 ] || fail "no design files"
for file in "${design[@]}"; do
    [ -f "$file" ] || fail "no such file: $file"
done

# run-time copies of the SRAM models, quietened
models=$out/models
mkdir -p "$models"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$name.v" > "$models/$name.v" \
        || fail "no model for $name"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

start=$SECONDS
timeout "$time_limit" $simulator -nospecify \
    -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    -v "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" -v "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "${design[@]}" tests/xcheck/x_after_reset_tb.sv --top x_after_reset_tb > "$out/simulation.log" 2>&1
result=$?
[ $result -eq 124 ] && fail "the simulation ran out of its $time_limit s (see $out/simulation.log)"
grep '^XCHECK' "$out/simulation.log" | grep -v '^XCHECK PASS' | sed 's/^XCHECK /x_after_reset: /'
echo "x_after_reset: simulation took $((SECONDS - start)) s, log in $out/simulation.log"
if [ $result -ne 0 ] || ! grep -q '^XCHECK PASS' "$out/simulation.log"; then
    grep -v '^XCHECK' "$out/simulation.log" | grep -m 5 -i 'error'
    echo "x_after_reset: FAIL"
    exit 1
fi
echo "x_after_reset: PASS"
