#!/usr/bin/env bash
# Build the testbench in Verilator and run its bench entries, one run each.
# Usage: scripts/run_bench.sh ['+test=NAME [+seed=N]' ...]
set -euo pipefail

cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=${BENCH_OUT:-build/bench}
time_budget=40

if [ ! -f "$design" ]; then
  echo "run_bench: $design not found" >&2
  exit 2
fi

json() {
  python3 -c "import json, sys
d = json.load(open(sys.argv[1]))
$1" "$design"
}

top=$(json 'print(d["bench"]["top"])')
period=$(json 'print(d["clocks"][0]["period_ns"])')
timescale=$(json 'print(d["bench"].get("timescale") or "")')
mapfile -t rtl_files < <(json 'print("\n".join(d["files"]))')
mapfile -t bench_files < <(json 'print("\n".join(d["bench"]["files"]))')
mapfile -t inc_dirs < <(json 'print("\n".join((d.get("inc") or []) + (d["bench"].get("inc") or [])))')
mapfile -t defines < <(json '
for source in (d.get("defines"), d["bench"].get("defines")):
    if isinstance(source, dict):
        for key, value in source.items():
            print(key if value is None else "%s=%s" % (key, value))
    elif source:
        for item in source:
            print(item)')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(json 'print("\n".join(d["bench"]["plusargs"]))')
fi

# models of the macros and the clock gate, unless the bench lists them
models=()
for model in tb/models/*.sv; do
  case " ${bench_files[*]} " in
    *" $model "*) ;;
    *) models+=("$model") ;;
  esac
done

# build
options=(--binary --timing -j 2 -Wno-fatal --top-module "$top" -Mdir "$out/obj")
[ -n "$timescale" ] && options+=(--timescale "$timescale")
for dir in "${inc_dirs[@]}"; do [ -n "$dir" ] && options+=("-I$dir"); done
for define in "${defines[@]}"; do [ -n "$define" ] && options+=("-D$define"); done
mkdir -p "$out/logs"
echo "run_bench: building $top"
if ! verilator "${options[@]}" "${rtl_files[@]}" "${bench_files[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "run_bench: build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# runs
passed=0
failed=0
total=0
for entry in "${runs[@]}"; do
  read -r -a words <<< "$entry"
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g; s|/|_|g')
  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  set +e
  timeout 300 "$out/obj/V$top" "${words[@]}" "+period_ns=$period" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Verilator's closing report lines start with "- " and follow the verdict
  last=$(grep -v '^- ' "$log" | tail -1)
  bad=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$bad" ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%s  %-28s %6.2f s  %s\n' "$verdict" "$name" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    [ "$status" -ne 0 ] && echo "      exit status $status"
    grep -m 3 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" | sed 's/^/      /' || true
    echo "      log: $log"
  fi
done

printf 'run_bench: %.1f s of simulation in all (at most %d s)\n' "$total" "$time_budget"
over=$(echo "$total > $time_budget" | bc)
[ "$over" -eq 1 ] && echo "run_bench: the runs together are over the time budget"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$over" -eq 0 ]
