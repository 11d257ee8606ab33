#!/usr/bin/env bash
# Runs the report path unit testbench for several seeds in the four-state simulator.
#
# Seen to fail, exit 1, on every mutated copy of prd_report in tests/cases/report_mutants but the
# one listed as equivalent (make report-mutants). A SIM_RUN of 'true', which prints no PASS line,
# fails as well.
set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)

if [ -z "${SIM_RUN:-}" ]; then
    echo "report_unit: SIM_RUN is not set, the simulator command comes from tools/tools.mk"
    exit 2
fi

# --rtl FILE, --out DIR (or REPORT_UNIT_OUT), --seeds "A B ..." and --cycles N, with paths taken
# from the caller's folder
rtl=$repo/rtl/prd_report.v
out=${REPORT_UNIT_OUT:-$repo/build/report_unit}
seeds="1 2 3 4 5 6"
cycles=200000
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl=$(realpath -m "$2"); shift 2 ;;
        --out) out=$(realpath -m "$2"); shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        --cycles) cycles=$2; shift 2 ;;
        *) echo "report_unit: unknown option $1"; exit 2 ;;
    esac
done
[ -f "$rtl" ] || { echo "report_unit: no RTL file $rtl"; exit 2; }
[ -n "$seeds" ] || { echo "report_unit: no seeds given"; exit 2; }
mkdir -p "$out"
out=$(realpath "$out")

# one run a seed, from the build folder so that whatever the simulator writes stays there
status=0
for seed in $seeds; do
    log=$out/seed_$seed.log
    code=0
    (cd "$out" && $SIM_RUN "$rtl" "$repo/tb/unit/report_tb.sv" --top report_tb "+seed=$seed" \
        "+cycles=$cycles") > "$log" 2>&1 || code=$?
    pass=$(grep -c '^report_tb: PASS' "$log" || true)
    if [ "$code" -eq 0 ] && [ "$pass" -eq 1 ] && ! grep -q 'ERROR\|FATAL\|report_tb: FAIL' "$log"; then
        echo "report_unit: seed $seed $(sed -n 's/^report_tb: PASS, seed [0-9]*, //p' "$log")"
    else
        echo "report_unit: seed $seed FAIL (log in $log)"
        grep -m 3 'ERROR\|FATAL' "$log" || tail -5 "$log"
        status=1
    fi
done
echo "report_unit: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
