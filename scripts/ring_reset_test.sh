#!/usr/bin/env bash
# Build and run the ring-reset testbench (tb/ring_reset_tb.sv) on the RTL
# in design.json, with the simulation models of the macros and the clock
# gate. Passes only on the line RING RESET PASS and exit status 0.
# Four runs: +late=none, toggle, toggle2 and reset.
# Usage: scripts/ring_reset_test.sh [plusargs ...]
set -euo pipefail

cd "$(dirname "$0")/.."
out=${RING_RESET_OUT:-build/ring_reset}

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"
echo "ring_reset_test: building ring_reset_tb"
if ! verilator --binary --timing -j 2 -Wno-fatal --top-module ring_reset_tb --timescale 1ns/1ps \
     -Mdir "$out/obj" "${rtl_files[@]}" tb/models/*.sv tb/ring_reset_tb.sv > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "ring_reset_test: build failed, see $out/build.log"
  exit 1
fi

# four runs: both synchronizers in step, then each one late
failed=0
for late in none toggle toggle2 reset; do
  log="$out/run_$late.log"
  set +e
  timeout 600 "$out/obj/Vring_reset_tb" "+late=$late" "$@" > "$log" 2>&1
  status=$?
  set -e
  grep -E 'RING RESET|ring_reset_tb:' "$log" || true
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
