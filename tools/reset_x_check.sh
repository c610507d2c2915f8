#!/usr/bin/env bash
# Four-state reset check of lytham_tpk in the simulator, on the RTL or on a
# netlist of the layout with the kit's cell models.
# Usage: tools/reset_x_check.sh [--netlist FILE] [+core_reset_cycles=N] [+ring_reset_cycles=N] [+seed=N]
set -euo pipefail

netlist=
seed=1
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist)
      netlist=$(realpath -m "${2:?--netlist needs a file}")
      shift 2
      continue
      ;;
    +seed=*) seed=${1#+seed=} ;;
  esac
  plusargs+=("$1")
  shift
done
out=${RESET_X_OUT:+$(realpath -m "$RESET_X_OUT")}

cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=${out:-build/reset_x}
mkdir -p "$out"
if [ -z "$netlist" ]; then
  if [ ! -f "$design" ]; then
    echo "reset_x_check: $design not found" >&2
    exit 2
  fi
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
  target=RTL
  options=()
else
  cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  for file in "$netlist" "$cells/empty.v"; do
    if [ ! -f "$file" ]; then
      echo "reset_x_check: $file not found"
      echo "reset_x_check: FAIL"
      exit 1
    fi
  done

  # The kit's models are RVT only, so the LVT cells get renamed copies. The
  # primitives in them are guarded by ifdef and are read once. The clock
  # gate comes from the kit here, not from tb/models.
  mkdir -p "$out/cells"
  models=("$cells"/asap7sc7p5t_*.v "$cells/empty.v")
  for file in "${models[@]}"; do
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$out/cells/lvt_$(basename "$file")"
  done
  {
    printf '%s\n' "${models[@]}"
    printf '%s\n' "$out"/cells/lvt_*.v
    printf '%s\n' tb/models/fakeram_*.sv
    echo "$netlist"
    echo tb/reset_x_tb.sv
  } > "$out/files.f"
  target="netlist $netlist,"
  options=(-nospecify +netlist)
fi

echo "reset_x_check: four-state run of reset_x_tb on the $target seed $seed"
start=$SECONDS
set +e
poppy sim -f "$out/files.f" --top reset_x_tb --seed "$seed" --threads 1 --build-threads 2 \
  "${options[@]}" "${plusargs[@]}" > "$out/sim.log" 2>&1
status=$?
set -e
echo "reset_x_check: simulator exit status $status after $((SECONDS - start)) s"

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
