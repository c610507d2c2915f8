#!/usr/bin/env bash
# Ring-reset testbench (tb/ring_reset_tb.sv) on the RTL in the simulator:
# both synchronizers in step, then each one late (+late=toggle, toggle2,
# reset). Passes only on RING RESET PASS and exit status 0 in every run.
# Usage: tools/ring_reset_test.sh [plusargs ...]
set -euo pipefail

out=${RING_RESET_OUT:+$(realpath -m "$RING_RESET_OUT")}
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=${out:-build/ring_reset}
if [ ! -f "$design" ]; then
  echo "ring_reset_test: $design not found" >&2
  exit 2
fi

mkdir -p "$out"
{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design"
  ls tb/models/*.sv
  echo tb/ring_reset_tb.sv
} > "$out/files.f"

failed=0
for late in none toggle toggle2 reset; do
  log="$out/run_$late.log"
  set +e
  poppy sim -f "$out/files.f" --top ring_reset_tb --seed 1 --threads 1 --build-threads 2 \
    "+late=$late" "$@" > "$log" 2>&1
  status=$?
  set -e
  grep -E '^(RING RESET|ring_reset_tb:)' "$log" || true
  if [ $status -ne 0 ] || ! grep -qx 'RING RESET PASS' "$log"; then
    echo "ring_reset_test: +late=$late FAIL (exit status $status), see $log"
    failed=$((failed + 1))
  fi
done
if [ $failed -ne 0 ]; then
  echo "ring_reset_test: FAIL, $failed of 4 runs"
  exit 1
fi
echo "ring_reset_test: PASS, 4 of 4 runs"
