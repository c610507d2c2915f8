#!/usr/bin/env bash
# Four-state reset check of lytham_tpk in the simulator.
# Usage: tools/reset_x_check.sh [+core_reset_cycles=N] [+ring_reset_cycles=N] [+seed=N]
set -euo pipefail

cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=build/reset_x
seed=1
for arg in "$@"; do
  case "$arg" in
    +seed=*) seed=${arg#+seed=} ;;
  esac
done

if [ ! -f "$design" ]; then
  echo "reset_x_check: $design not found" >&2
  exit 2
fi

mkdir -p "$out"
python3 - "$design" > "$out/files.f" <<'EOF'
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
for folder in design.get("inc") or []:
    print("+incdir+" + folder)
for name in design["files"]:
    print(name)
for name in sorted(glob.glob("tb/models/*.sv")):
    print(name)
print("tb/reset_x_tb.sv")
EOF

echo "reset_x_check: four-state run of reset_x_tb, seed $seed"
set +e
poppy sim -f "$out/files.f" --top reset_x_tb --seed "$seed" --threads 1 --build-threads 2 "$@" > "$out/sim.log" 2>&1
status=$?
set -e

grep -E '^reset_x_tb:|RESET X' "$out/sim.log" || true
other=$(grep -E '^(ERROR|Error|%Error)' "$out/sim.log" | grep -v 'tb/reset_x_tb.sv' || true)
if [ -n "$other" ]; then
  echo "reset_x_check: $(echo "$other" | wc -l) other error messages in the run, the first ones:"
  echo "$other" | sort | uniq -c | sort -rn | head -8
fi
if [ "$status" -ne 0 ] || ! grep -q '^RESET X PASS' "$out/sim.log"; then
  echo "reset_x_check: FAIL (exit status $status, log in $out/sim.log)"
  exit 1
fi
echo "reset_x_check: PASS"
