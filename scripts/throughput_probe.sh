#!/usr/bin/env bash
# Throughput probe: writes the leaf classes of tests/throughput_probe.py,
# builds tb/throughput_tb.sv with the RTL in Verilator (as
# scripts/run_bench.sh builds, with assertions on), runs every class and
# seed back to back at full rate with blk_ready high, and prints one line
# per class: cycles per leaf at the vertex port, the bank loads, and how
# the dedup's start cycles compare with the probe's queue model.
#
# Usage: scripts/throughput_probe.sh [CLASS ...]
#   THROUGHPUT_OUT   build folder (build/throughput by default)
#   THROUGHPUT_JOBS  processes at a time, for the generator, the build
#                    and the runs (4 by default)
#   THROUGHPUT_LEAVES leaves per run for most classes (128 by default)
set -euo pipefail

out=${THROUGHPUT_OUT:+$(realpath -m "$THROUGHPUT_OUT")}
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=${out:-build/throughput}
jobs=${THROUGHPUT_JOBS:-4}
leaves=${THROUGHPUT_LEAVES:-128}

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

start=$(date +%s)
rm -rf "$out/cases"
mkdir -p "$out"
python3 tests/throughput_probe.py --out "$out/cases" --jobs "$jobs" --leaves "$leaves" "$@"

# build, unless the binary is newer than every source
binary="$out/obj/Vthroughput_tb"
sources=("${rtl_files[@]}" tb/throughput_tb.sv tb/models/*.sv)
stale=1
if [ -x "$binary" ]; then
  stale=0
  for file in "${sources[@]}"; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ $stale -eq 1 ]; then
  echo "throughput_probe: building throughput_tb"
  if ! verilator --binary --timing --assert -j "$jobs" -Wno-fatal --timescale 1ns/1ps \
      --top-module throughput_tb -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
    echo "throughput_probe: build failed, see $out/build.log"
    exit 1
  fi
fi

# runs, one per case folder
grep -v '^#' "$out/cases/index.txt" | awk '{print $1}' \
  | xargs -P "$jobs" -I{} sh -c "timeout 300 '$binary' +case_dir='$out/cases/{}' +period_ns=$period +dump > '$out/cases/{}/run.log' 2>&1 || true"

status=0
python3 tests/throughput_probe.py --out "$out/cases" --report || status=$?
echo "throughput_probe: $(( $(date +%s) - start )) s in all, logs under $out/cases"
exit $status
