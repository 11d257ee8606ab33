#!/usr/bin/env bash
# Scan shift test of a prd netlist (or of a DEF, written out as Verilog first).
#
# Each chain is traced in the netlist, compared with the flop counts in the flow's log, and then
# simulated: a random pattern of L + 16 bits must come back at scan_out exactly L cycles later,
# where L is the chain's flop count. A lockup latch adds no cycle. It is open while the
# launching clock is low, so it takes the launched bit half a cycle later and holds it over the
# next rising edge, where the capturing flop samples it.
#
# Seen to fail, exit 1, on copies of the placed netlist with the first SCD of chain 5 tied low
# (never comes back) and with chain 6 skipping its first flop (back after 2534 cycles, not 2535).
#
# Usage: scripts/scan_shift.sh [NETLIST.v | LAYOUT.def]   (default: the placed DEF)
# SCAN_LOG names the log with the flow's 'scan: chain i holds N flops' lines.
set -uo pipefail
cd "$(dirname "$0")/.."
input=${1:-build/prd/place/prd.def}
scan_log=${SCAN_LOG:-build/prd/place/place.log}
out=build/scan
simulator=${SIM_RUN:?the simulator comes from tools/tools.mk: run it through make}
time_limit=${SCAN_TIME_LIMIT:-900}

fail() {
    echo "scan_shift: $*"
    echo "scan_shift: FAIL"
    exit 1
}

[ -f "$input" ] || fail "no such file: $input"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
mkdir -p "$out"

# Verilog from the layout
netlist=$input
if [[ $input == *.def ]]; then
    lefs=$(make --no-print-directory -s -f flow/prd.mk -f - print-lefs <<'EOF'
print-lefs:
	@echo $(TECH_LEF) $(CELL_LEF) $(or $(wildcard $(SRAM_LEFS)),$(SRAM_KIT_LEFS))
EOF
) || fail "cannot read the LEF list from flow/prd.mk"
    netlist=$out/$(basename "$input" .def).v
    {
        for lef in $lefs; do echo "read_lef $lef"; done
        echo "read_def $input"
        echo "write_verilog $netlist"
    } > "$out/write_verilog.tcl"
    timeout "$time_limit" openroad -no_init -no_splash -threads 4 -exit "$out/write_verilog.tcl" \
        > "$out/write_verilog.log" 2>&1 || fail "writing Verilog from $input failed (see $out/write_verilog.log)"
fi

# chains in the netlist: flops, lockup latches and inversion, through buffers and inverters
python3 - "$netlist" > "$out/chains.txt" <<'EOF' || fail "cannot trace the chains in $netlist"
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
statement = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.M | re.S)
connection = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)')
roles = [
    (r'sdf\w+', 'flop', 'SCD', 'Q'),
    (r'dlx\w+', 'latch', 'D', 'Q'),
    (r'buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*', 'buffer', 'A', 'X'),
    (r'inv|clkinv|clkinvlp|bufinv', 'inverter', 'A', 'Y'),
]
loads = defaultdict(list)
outputs = {}
kinds = {}
for cell, name, body in statement.findall(text):
    function = re.sub(r'^sky130_fd_sc_hd__|_\d+$', '', cell)
    for pattern, kind, input_pin, output_pin in roles:
        if re.fullmatch(pattern, function):
            kinds[name] = kind
            for pin, net in connection.findall(body):
                if pin == input_pin and net:
                    loads[net].append(name)
                elif pin == output_pin and net:
                    outputs[name] = net
            break

def scan_loads(net, port):
    found, reached, stack = [], None, [(net, 0)]
    while stack:
        net, parity = stack.pop()
        if net == port:
            reached = parity
        for name in loads.get(net, []):
            if kinds[name] in ('flop', 'latch'):
                found.append((name, parity))
            elif name in outputs:
                stack.append((outputs[name], parity ^ (kinds[name] == 'inverter')))
    return found, reached

for chain in range(8):
    net, port = f'scan_in[{chain}]', f'scan_out[{chain}]'
    count = {'flop': 0, 'latch': 0}
    parity, status = 0, 'ok'
    while True:
        found, reached = scan_loads(net, port)
        if len(found) == 1 and found[0][0] in outputs and sum(count.values()) < 100000:
            name, inverted = found[0]
            count[kinds[name]] += 1
            parity ^= inverted
            net = outputs[name]
        elif not found and reached is not None:
            parity ^= reached
            break
        else:
            status = f'broken after {count["flop"]} flops, {len(found)} scan loads on {net}'
            break
    print(chain, count['flop'], count['latch'], parity, status)
EOF

# flop counts that the flow reported when it stitched the chains
declare -A logged
if [ -f "$scan_log" ]; then
    while read -r chain flops; do
        logged[$chain]=$flops
    done < <(sed -n 's/^scan: chain \([0-9]*\) holds \([0-9]*\) flops$/\1 \2/p' "$scan_log")
else
    echo "scan_shift: no flow log $scan_log, lengths come from the netlist alone"
fi

status=0
plusargs=()
while read -r chain flops latches parity trace; do
    expected=${logged[$chain]:-$flops}
    line="chain $chain: $flops flops and $latches lockup latch$([ "$latches" = 1 ] || echo es) in the netlist"
    if [ "$trace" != ok ]; then
        line+=" ($trace)"
        status=1
    fi
    if [ -n "${logged[$chain]:-}" ] && [ "${logged[$chain]}" != "$flops" ]; then
        line+=", but the flow stitched ${logged[$chain]}"
        status=1
    fi
    [ "$parity" = 1 ] && line+=", inverted" && plusargs+=("+invert$chain")
    echo "scan_shift: $line"
    [ "$expected" -gt 0 ] || expected=1
    plusargs+=("+length$chain=$expected")
done < "$out/chains.txt"
[ "${#plusargs[@]}" -ge 8 ] || fail "the trace found no chains"

# run-time copies of the SRAM models, quietened; shifting never reads them
models=$out/models
mkdir -p "$models"
for name in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' \
        "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$name.v" > "$models/$name.v" \
        || fail "no model for $name"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# four-state simulation from an unknown start, both clocks on one 40 ns tester clock
start=$SECONDS
timeout "$time_limit" $simulator -nospecify \
    -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
    -v "$models/sky130_sram_2kbyte_1rw1r_32x512_8.v" -v "$models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$netlist" tests/scan/scan_shift_tb.sv --top scan_shift_tb "${plusargs[@]}" > "$out/simulation.log" 2>&1
result=$?
[ $result -eq 124 ] && fail "the simulation ran out of its $time_limit s (see $out/simulation.log)"
grep '^SCAN chain' "$out/simulation.log" | sed 's/^SCAN /scan_shift: /'
echo "scan_shift: simulation took $((SECONDS - start)) s, log in $out/simulation.log"
if [ $result -ne 0 ] || ! grep -q '^SCAN PASS' "$out/simulation.log"; then
    grep -v '^SCAN' "$out/simulation.log" | grep -m 5 -i 'error'
    status=1
fi

if [ $status -eq 0 ]; then
    echo "scan_shift: PASS"
else
    echo "scan_shift: FAIL"
fi
exit $status
