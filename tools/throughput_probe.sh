#!/usr/bin/env bash
# Throughput probe: the leaf classes of tests/throughput_probe.py, each run
# in the simulator at full rate, then one line per class.
# Usage: tools/throughput_probe.sh [CLASS ...]
set -euo pipefail

out=${THROUGHPUT_OUT:+$(realpath -m "$THROUGHPUT_OUT")}
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=${out:-build/throughput}
jobs=${THROUGHPUT_JOBS:-4}
leaves=${THROUGHPUT_LEAVES:-128}

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
start=$(date +%s)
rm -rf "$out/cases"
mkdir -p "$out"
python3 tests/throughput_probe.py --out "$out/cases" --jobs "$jobs" --leaves "$leaves" "$@"

{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  ls tb/models/*.sv
  echo tb/throughput_tb.sv
} > "$out/files.f"

# one run a case folder; a failed run leaves its log for the report
grep -v '^#' "$out/cases/index.txt" | awk '{print $1}' \
  | xargs -P "$jobs" -I{} sh -c "timeout 300 poppy sim -f '$out/files.f' --top throughput_tb --seed 1 --threads 1 --build-threads 1 \
      +case_dir='$out/cases/{}' +period_ns=$period +dump > '$out/cases/{}/run.log' 2>&1 || true"

status=0
python3 tests/throughput_probe.py --out "$out/cases" --report || status=$?
echo "throughput_probe: $(( $(date +%s) - start )) s in all, logs under $out/cases"
exit $status
