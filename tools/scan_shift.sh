#!/usr/bin/env bash
# Scan shift of the layout's netlist in poppy, four states, zero delay.
# Usage: tools/scan_shift.sh [NETLIST [CHAIN_LIST]]
set -euo pipefail

netlist=${1:+$(realpath -m "$1")}
chains=${2:+$(realpath -m "$2")}
out=${SCAN_SHIFT_OUT:+$(realpath -m "$SCAN_SHIFT_OUT")}
cd "$(dirname "$0")/.."
layout=${TPK_OUT:-build/lytham_tpk}/orfs
netlist=${netlist:-$layout/results/asap7/lytham_tpk/base/6_final.v}
chains=${chains:-$layout/reports/asap7/lytham_tpk/base/scan_chains.txt}
out=${out:-build/scan_shift}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

missing=0
for file in "$netlist" "$chains" "$cells/empty.v"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: $file not found"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  echo "scan_shift: FAIL"
  exit 1
fi

# chain list against the netlist's SI wiring, ahead of the simulation
set +e
python3 - "$netlist" "$chains" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
flops = {}
source = {}
for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", body)}
    if cell.startswith("SDFH"):
        flops[name.lstrip("\\")] = pins
    elif set(pins) == {"A", "Y"}:
        source[pins["Y"]] = pins["A"]
for port, net in re.findall(r"assign\s+(\S+)\s*=\s*(\S+);", text):
    source[port] = net
driver = {pins["QN"]: name for name, pins in flops.items()}

def origin(net):
    # through buffers and inverters to a flop's QN or a port
    for _ in range(100):
        if net in driver:
            return driver[net]
        if net not in source:
            return net
        net = source[net]
    return net

chains = {}
current = None
for line in open(sys.argv[2]):
    if line.startswith("chain "):
        current = int(line.split()[1])
        chains[current] = []
    elif line.startswith(" ") and current is not None:
        # the layout database escapes the brackets of flattened names
        chains[current].append(re.sub(r"\\(.)", r"\1", line.strip()))

errors = 0
def error(message):
    global errors
    errors += 1
    if errors <= 10:
        print("scan_shift: " + message)

seen = set()
for chain, members in sorted(chains.items()):
    previous = "scan_in[%d]" % chain
    for flop in members:
        if flop not in flops:
            error("chain %d lists %s, which is no scan flop of the netlist" % (chain, flop))
            previous = None
            continue
        if flop in seen:
            error("%s is listed twice" % flop)
        seen.add(flop)
        found = origin(flops[flop]["SI"])
        if previous is not None and found != previous:
            error("chain %d: SI of %s comes from %s, the list says %s" % (chain, flop, found, previous))
        previous = flop
    found = origin("scan_out[%d]" % chain)
    if previous is not None and found != previous:
        error("chain %d: scan_out comes from %s, the list says %s" % (chain, found, previous))
unlisted = len(set(flops) - seen)
if unlisted:
    error("%d scan flops of the netlist are on no listed chain" % unlisted)
print("scan_shift: %d scan flops in the netlist, %d listed on %d chains, %d wiring errors"
      % (len(flops), len(seen), len(chains), errors))
sys.exit(1 if errors else 0)
EOF
wiring=$?
set -e

# The kit's models are RVT only, so the LVT cells get renamed copies. The
# primitives in them are guarded by ifdef and are read once.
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
  echo tb/scan_shift_tb.sv
} > "$out/files.f"

echo "scan_shift: $netlist with $chains"
start=$SECONDS
set +e
poppy sim -f "$out/files.f" --top scan_shift_tb -nospecify --threads 2 --build-threads 2 \
  "+chains=$chains" > "$out/sim.log" 2>&1
status=$?
set -e
echo "scan_shift: simulator exit status $status after $((SECONDS - start)) s"

grep -E '^scan_shift_tb:|^SCAN SHIFT' "$out/sim.log" || true
errors=$(grep -cE '^(ERROR|Error|%Error)' "$out/sim.log" || true)
if [ "$errors" -gt 0 ]; then
  echo "scan_shift: $errors error messages in the run, the first ones:"
  grep -m 10 -E '^(ERROR|Error|%Error)' "$out/sim.log"
fi
if [ "$wiring" -ne 0 ] || [ "$status" -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  echo "scan_shift: FAIL (log in $out/sim.log)"
  exit 1
fi
echo "scan_shift: PASS"
