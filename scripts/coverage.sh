#!/usr/bin/env bash
# Line and branch coverage of the RTL over every bench run, from Verilator's
# line coverage (--coverage-line). Verilator puts one point on each statement
# block and one on each arm of a decision, and the type in the point's key
# sorts them. Type "line" covers statement blocks, case items (default
# included) and the arms of an if/else-if chain. Type "branch" covers both
# arms of a plain if, the empty else included, and both arms of every ?:.
# The figures are read from the merged .dat. A point counts once per source
# position and is covered when any instance of its module reached it.
# Usage: [COVERAGE_OUT=DIR] [COVERAGE_MIN=PERCENT] scripts/coverage.sh
set -euo pipefail

cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
out=${COVERAGE_OUT:-build/coverage}
minimum=${COVERAGE_MIN:-90}

if [ ! -f "$design" ]; then
  echo "coverage: $design not found" >&2
  exit 1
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
mapfile -t runs < <(json 'print("\n".join(d["bench"]["plusargs"]))')

models=()
for model in tb/models/*.sv; do
  case " ${bench_files[*]} " in
    *" $model "*) ;;
    *) models+=("$model") ;;
  esac
done

rm -rf "$out/runs" "$out/annotated" "$out/coverage.dat" "$out/summary.txt" "$out/misses.txt"
mkdir -p "$out/runs" "$out/logs"

# Only the RTL is measured, so the bench and the models are built without
# coverage points. This leaves every RTL point in place.
vlt="$out/bench_off.vlt"
{
  echo '`verilator_config'
  for file in "${bench_files[@]}" "${models[@]}"; do
    echo "coverage_off -file \"$file\""
  done
} > "$vlt"

# build
options=(--binary --timing -j 2 -Wno-fatal --coverage-line --top-module "$top" -Mdir "$out/obj")
[ -n "$timescale" ] && options+=(--timescale "$timescale")
for dir in "${inc_dirs[@]}"; do [ -n "$dir" ] && options+=("-I$dir"); done
for define in "${defines[@]}"; do [ -n "$define" ] && options+=("-D$define"); done
echo "coverage: building $top with line coverage"
if ! verilator "${options[@]}" "$vlt" "${rtl_files[@]}" "${bench_files[@]}" "${models[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" || tail -20 "$out/build.log"
  echo "coverage: build failed, see $out/build.log"
  exit 1
fi

# runs, one coverage file each
failed_runs=""
for entry in "${runs[@]}"; do
  read -r -a words <<< "$entry"
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/$name.log"
  data="$out/runs/$name.dat"
  start=$(date +%s.%N)
  set +e
  timeout 600 "$out/obj/V$top" "${words[@]}" "+period_ns=$period" "+verilator+coverage+file+$data" > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  last=$(grep -v '^- ' "$log" | tail -1)
  bad=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$bad" ] && [ -s "$data" ]; then
    verdict=PASS
  else
    verdict=FAIL
    failed_runs="$failed_runs $name"
  fi
  printf '%s  %-28s %6.2f s\n' "$verdict" "$name" "$seconds"
  if [ "$verdict" = FAIL ]; then
    [ "$status" -ne 0 ] && echo "      exit status $status"
    [ -s "$data" ] || echo "      no coverage file written"
    grep -m 3 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" | sed 's/^/      /' || true
    echo "      log: $log"
  fi
done

# merge and annotate; the figures of a failed run still count, but the
# summary says so and the script fails
shopt -s nullglob
written=("$out"/runs/*.dat)
shopt -u nullglob
if [ "${#written[@]}" -eq 0 ]; then
  echo "coverage: no run wrote a coverage file"
  exit 1
fi
verilator_coverage --write "$out/coverage.dat" "${written[@]}"
verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-points "$out/coverage.dat" \
  > "$out/annotate.log" 2>&1

# figures
python3 - "$out/coverage.dat" "$out/summary.txt" "$out/misses.txt" "$minimum" "${#runs[@]}" \
  "$failed_runs" "${rtl_files[@]}" <<'EOF'
import sys

data_path, summary_path, misses_path, minimum, run_count, failed_runs = sys.argv[1:7]
rtl_files = sys.argv[7:]
failed_runs = failed_runs.split()
minimum = float(minimum)

# one entry per source point, summed over instances
points = {}
with open(data_path) as data:
    for text in data:
        if not text.startswith("C '"):
            continue
        key, count = text[3:].rsplit("' ", 1)
        fields = dict(item.split("\x02", 1) for item in key.split("\x01") if item)
        if fields.get("f") not in rtl_files:
            continue
        kind = fields.get("t")
        if kind not in ("line", "branch"):
            sys.exit(f"coverage: point of unknown type {kind!r} in {fields.get('f')}")
        where = (fields["f"], int(fields["l"]), int(fields.get("n", 0)), kind, fields.get("o", ""))
        points[where] = points.get(where, 0) + int(count)

totals = {"line": [0, 0], "branch": [0, 0]}
per_file = {name: {"line": [0, 0], "branch": [0, 0]} for name in rtl_files}
misses = []
for (name, line, column, kind, comment), count in sorted(points.items()):
    for figures in (totals[kind], per_file[name][kind]):
        figures[1] += 1
        figures[0] += count > 0
    if count == 0:
        misses.append(f"{name}:{line}  {kind:6s} {comment}")

for kind, (covered, total) in totals.items():
    if total == 0:
        sys.exit(f"coverage: no {kind} points found in {data_path}")


def percent(figures):
    covered, total = figures
    return f"{100.0 * covered / total:6.1f}%" if total else "      -"


width = max(len(name) for name in rtl_files)
rows = [f"Coverage of the RTL over {run_count} bench runs, from {data_path}",
        f"(Verilator line coverage, points of type line and branch, threshold {minimum:g}%)",
        "",
        f"{'file':{width}s}  {'lines':>15s} {'':7s}  {'branches':>15s}",
        ]
for name in rtl_files:
    line, branch = per_file[name]["line"], per_file[name]["branch"]
    rows.append(f"{name:{width}s}  {line[0]:7d} / {line[1]:<5d} {percent(line)}"
                f"  {branch[0]:7d} / {branch[1]:<5d} {percent(branch)}")
line, branch = totals["line"], totals["branch"]
rows.append(f"{'total':{width}s}  {line[0]:7d} / {line[1]:<5d} {percent(line)}"
            f"  {branch[0]:7d} / {branch[1]:<5d} {percent(branch)}")
rows.append("")

under = [kind for kind, (covered, total) in totals.items() if 100.0 * covered < minimum * total]
for kind, title in (("line", "lines"), ("branch", "branches")):
    covered, total = totals[kind]
    verdict = "UNDER" if kind in under else "met"
    rows.append(f"{title} {100.0 * covered / total:.1f}% of {total}, threshold {minimum:g}%: {verdict}")
if failed_runs:
    rows.append(f"INCOMPLETE: {len(failed_runs)} of {run_count} runs failed ({' '.join(failed_runs)})")

with open(summary_path, "w") as summary:
    summary.write("\n".join(rows) + "\n")
with open(misses_path, "w") as listing:
    listing.write("\n".join(misses) + ("\n" if misses else ""))
print("\n".join(rows))
sys.exit(1 if under or failed_runs else 0)
EOF
