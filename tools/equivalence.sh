#!/usr/bin/env bash
# Equivalence of a prd netlist with the RTL in functional mode: tools/equivalence.sh NETLIST RUN_DIR
#
# Seen to fail on a run-time copy of the placed netlist with one and2_1 made an or2_1
# (g_slice[0].u_slice/u_est/_05936_). eqcheck found no proof and ended INCONCLUSIVE (exit 2)
# after 230 s, naming that gate as the suspect, and the script printed FAIL and exited 1.
set -euo pipefail

netlist=$1
run_dir=$(realpath -m "$2")
budget=${EQCHECK_BUDGET:-1200}
threads=${THREADS:-4}
top=${DESIGN_TOP:-prd}

# eqcheck refuses any path through a symbolic link, and the build folder is one
netlist=$(realpath "$netlist")
hints=$(realpath -m "${SYNTH_DIR:-build/prd/synth}/hints")
libs=()
for lib in $SLOW_LIB $SRAM_KIT_LIBS; do
    libs+=("$(realpath "$lib")")
done

# The run folder may hold the netlist itself, so only the results of an earlier run go.
rm -rf "$run_dir/in"
rm -f "$run_dir"/{job.yaml,ref.log,eqcheck.out,eqcheck.log,report.json,time.txt}
mkdir -p "$run_dir/in"

# reference
# The SRAMs stay boxes, compared at their pins. scan_out is tied low in the RTL and carries the
# chains in layout, so it leaves both sides.
box_args=()
for name in $SRAM_NAMES; do
    box_args+=(--blackbox "$name")
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
    --threads "$threads" -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings" \
    $DESIGN_FILES > "$run_dir/ref.log" 2>&1 || { tail -20 "$run_dir/ref.log"; exit 1; }

# netlist copy without scan_out
python3 - "$netlist" "$run_dir/in/net.v" "$top" scan_out <<'EOF'
import re
import sys

source, target, top, port = sys.argv[1:5]
text = open(source).read()
header = re.search(r'^\s*module\s+' + re.escape(top) + r'\s*\(', text, re.M)
if not header:
    sys.exit(f'no module {top} in {source}')
end = text.index('endmodule', header.end())
ports_end = text.index(');', header.end())
ports = [name.strip() for name in text[header.end():ports_end].split(',')]
body, count = re.subn(r'\boutput(\s*(\[[^\]]*\])?\s*' + re.escape(port) + r'\s*;)', r'wire\1',
                      text[ports_end:end])
if port not in ports or count != 1:
    sys.exit(f'no output {port} on {top} in {source}')
ports.remove(port)
open(target, 'w').write(text[:header.end()] + ', '.join(ports) + body + text[end:])
EOF

# job
# Every power-up state of the netlist has to act as some power-up state of the RTL (mode
# replace). The scan and test-mode inputs are held low. With two clocks the pulse rule has to be off, so glitches and
# crossings stay unchecked here.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libs[@]}" | sed 's/, $//')"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'smp_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    if [ -d "$hints" ]; then
        echo "hints: ['$hints']"
    fi
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > "$run_dir/job.yaml"

# proof
# The job has to run from its own folder, with the inputs one folder below.
[ -d "$hints" ] || echo "note: no synthesis hints in $hints, the proof runs without them"
start=$SECONDS
status=0
(cd "$run_dir" && /usr/bin/time -f '%M' -o time.txt eqcheck --config job.yaml > eqcheck.out 2>&1) || status=$?
seconds=$((SECONDS - start))
memory=$(awk '/^[0-9]+$/ { printf "%.1f", $1 / 1048576 }' "$run_dir/time.txt" 2>/dev/null || true)
verdict=$(grep -o 'Verdict: [A-Z-]*' "$run_dir/eqcheck.out" | tail -1 | cut -d' ' -f2 || true)

# summary
# Only exit 0 is a proof. An undecided run (exit 2) fails like a difference.
if [ "$status" -eq 0 ]; then
    result=PASS
else
    result=FAIL
fi
echo "eqcheck: $result ${verdict:-no verdict} (exit $status) for $1 in ${seconds} s, ${memory:-?} GB; see $run_dir/eqcheck.out"
if [ "$status" -ne 0 ]; then
    grep -h -e 'Verdict:' -e 'diagnosis: suspect' "$run_dir/eqcheck.out" | sed 's/^.*\] //' | cut -c1-400 || true
    exit 1
fi
