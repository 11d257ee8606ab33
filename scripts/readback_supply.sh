#!/usr/bin/env bash
# Read-back of the hand-off supply netlist of prd, connections first and then in the simulator
#
# Usage: scripts/readback_supply.sh SUPPLY_NETLIST PLAIN_NETLIST BLOCK_LEF WORK_DIR
# LEFS names the cell and SRAM LEFs, CELL_MODELS and SRAM_MODELS their Verilog models.
set -uo pipefail
cd "$(dirname "$0")/.."
simulator=${SIM_RUN:?the simulator comes from tools/tools.mk: run it through make}
time_limit=${SUPPLY_TIME_LIMIT:-1800}

fail() {
    echo "readback: supply FAILED: $*"
    exit 1
}

[ $# -eq 4 ] || fail "usage: $0 SUPPLY_NETLIST PLAIN_NETLIST BLOCK_LEF WORK_DIR"
supplied=$1
plain=$2
block_lef=$3
work=$4
read -r -a lefs <<< "${LEFS:-}"
read -r -a cell_models <<< "${CELL_MODELS:-}"
read -r -a sram_models <<< "${SRAM_MODELS:-}"
[ "${#lefs[@]}" -gt 0 ] && [ "${#cell_models[@]}" -gt 0 ] && [ "${#sram_models[@]}" -gt 0 ] \
    || fail "LEFS, CELL_MODELS and SRAM_MODELS must all be set"
for file in "$supplied" "$plain" "$block_lef" "${lefs[@]}" "${cell_models[@]}" "${sram_models[@]}"; do
    [ -f "$file" ] || fail "no such file: $file"
done
mkdir -p "$work/models" || fail "cannot make $work/models"

# connections
python3 scripts/readback_supply.py --pg-netlist "$supplied" --netlist "$plain" --block-lef "$block_lef" \
    --lef "${lefs[@]}" --models "${cell_models[@]}" "${sram_models[@]}" --bench "$work/supply_tb.sv" \
    || exit 1

# run-time copies of the SRAM models, quietened
models=()
for model in "${sram_models[@]}"; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$model" > "$work/models/$(basename "$model")" \
        || fail "cannot copy $model"
    models+=(-v "$work/models/$(basename "$model")")
done
for model in "${cell_models[@]}"; do
    models+=(-v "$model")
done

# simulation with power pins
timeout "$time_limit" $simulator -nospecify -DUSE_POWER_PINS -DFUNCTIONAL -DUNIT_DELAY= "${models[@]}" \
    "$supplied" "$work/supply_tb.sv" --top supply_tb > "$work/simulation.log" 2>&1
result=$?
[ $result -eq 124 ] && fail "the simulation ran out of its $time_limit s (see $work/simulation.log)"
if [ $result -ne 0 ] || ! grep -qx 'SUPPLY PASS' "$work/simulation.log"; then
    grep -h '^SUPPLY ' "$work/simulation.log" | head -5 | sed 's/^SUPPLY /readback: supply simulation: /'
    grep -v '^SUPPLY ' "$work/simulation.log" | grep -m 5 -i 'error' | sed 's/^/readback: supply simulation: /'
    fail "the simulation of $supplied with the power-pin models failed, exit $result (see $work/simulation.log)"
fi
samples=$(sed -n 's/^SUPPLY \([0-9]*\) samples of rpt_valid$/\1/p' "$work/simulation.log")
echo "readback: supply simulated with the kit's power-pin cell and SRAM models: rpt_valid 0 in reset" \
    "and after it, x with either supply port open ($samples samples)"
echo "readback: supply passed"
