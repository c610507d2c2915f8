#!/usr/bin/env bash
# Equivalence of the layout's and the synthesized netlists with the RTL
# usage: [EQUIV_LAYOUT_DB=X.odb] [EQUIV_CHECKS="placed synthesized"] [EQUIV_TIE=INST/PIN=0|1]
#        tools/equivalence.sh OUT_DIR TECH_DIR SYNTH_DIR RESULTS_DIR THREADS RTL_FILES..
# The layout is the final database by default, else the one named.
# EQUIV_CHECKS picks the proofs. For a layout that an ECO changed after
# synthesis, the layout is proved with the hints of the synthesis it was
# built from, and the ECO's own synthesis alone against its RTL.
# EQUIV_TIE ties one input pin of the layout netlist's copy to a constant,
# to hold an internal control that eqcheck can only hold at a port.
set -euo pipefail

if [ $# -lt 6 ]; then
  echo "usage: tools/equivalence.sh OUT_DIR TECH_DIR SYNTH_DIR RESULTS_DIR THREADS RTL_FILES.." >&2
  exit 2
fi
out_dir=$1
tech_dir=$2
synth_dir=$3
results_dir=$4
threads=$5
shift 5
rtl_files=("$@")

top=lytham_tpk
budget_seconds=600
placed_db=${EQUIV_LAYOUT_DB:-$results_dir/6_final.odb}
synth_netlist=$synth_dir/$top.v
stages=$synth_dir/run/stages

fail() {
  echo "equivalence.sh: $*" >&2
  exit 2
}

# inputs of one synthesis run and the layout built from it
for file in "$placed_db" "$synth_netlist" "$stages/hints.lec" "$tech_dir/slow.libs"; do
  [ -e "$file" ] || fail "missing $file"
done
cmp -s "$synth_dir/run/$top.v" "$synth_netlist" \
  || fail "the stages in $stages come from another synthesis run than $synth_netlist"
checks=${EQUIV_CHECKS:-placed synthesized}
case " $checks " in
  *" placed "*)
    cmp -s "$results_dir/1_2_yosys.v" "$synth_netlist" \
      || fail "$placed_db was built from another synthesized netlist; run the layout flow first" ;;
esac
for check in $checks; do
  [[ $check == placed || $check == synthesized ]] || fail "unknown check $check in EQUIV_CHECKS"
done
tie=${EQUIV_TIE:-}
tie_inst= tie_pin= tie_value=
if [ -n "$tie" ]; then
  [[ $tie =~ ^([^/]+)/([^=]+)=([01])$ ]] || fail "EQUIV_TIE must read INST/PIN=0 or INST/PIN=1, not $tie"
  tie_inst=${BASH_REMATCH[1]} tie_pin=${BASH_REMATCH[2]} tie_value=${BASH_REMATCH[3]}
fi

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real path with its inputs in in/.
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
stages=$(realpath "$stages")
rm -rf "$out_dir/in" "$out_dir/placed" "$out_dir/synthesized"
mkdir -p "$out_dir/in"
cd "$out_dir"
start=$SECONDS

# layout netlist, without the scan outputs that the RTL ties low and
# without filler and decap cells
cat > in/write_placed.tcl <<EOF
read_db $placed_db
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {FILLER*} [[\$inst getMaster] getName]] || [string match {DECAP*} [[\$inst getMaster] getName]]} {
    odb::dbInst_destroy \$inst
  }
}
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out\[*} [\$bterm getName]]} {
    odb::dbBTerm_destroy \$bterm
    incr removed
  }
}
puts "scan outputs removed: \$removed"
if {"$tie_inst" ne ""} {
  set block [ord::get_db_block]
  set inst [\$block findInst {$tie_inst}]
  if {\$inst eq "NULL" || [\$inst findITerm {$tie_pin}] eq "NULL"} {
    error "no pin $tie_inst/$tie_pin to tie"
  }
  set iterm [\$inst findITerm {$tie_pin}]
  \$iterm disconnect
  set master [expr {$tie_value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set cell [odb::dbInst_create \$block [[ord::get_db] findMaster \$master] equivalence_tie]
  set net [odb::dbNet_create \$block equivalence_tie]
  [\$cell findITerm [expr {$tie_value ? "H" : "L"}]] connect \$net
  \$iterm connect \$net
  puts "tied: $tie_inst/$tie_pin to $tie_value"
}
write_verilog in/placed.v
EOF
laypnr -exit -no_init in/write_placed.tcl > in/write_placed.log 2>&1 \
  || { cat in/write_placed.log; fail "laypnr could not write the layout netlist"; }
grep -q '^scan outputs removed: 16$' in/write_placed.log \
  || { cat in/write_placed.log; fail "the layout netlist does not have exactly 16 scan outputs"; }
if [ -n "$tie" ]; then
  grep -qx "tied: $tie_inst/$tie_pin to $tie_value" in/write_placed.log \
    || { cat in/write_placed.log; fail "the layout netlist was not tied at $tie"; }
fi

cp "$synth_netlist" in/synthesized.v

# references, the one for the synthesized netlist with every port
lib_args=()
while read -r lib; do
  [ -n "$lib" ] && lib_args+=(--lib "$lib")
done < "$tech_dir/slow.libs"
gatesyn ref --top $top "${lib_args[@]}" --threads "$threads" --findings in/ref.findings \
  -o in/ref.v "${rtl_files[@]}" > in/ref.log 2>&1 \
  || { tail -20 in/ref.log; fail "gatesyn could not write the reference"; }
gatesyn ref --top $top "${lib_args[@]}" --threads "$threads" --remove-port scan_out \
  -o in/ref_no_scan.v "${rtl_files[@]}" > in/ref_no_scan.log 2>&1 \
  || { tail -20 in/ref_no_scan.log; fail "gatesyn could not write the reference without scan outputs"; }

liberty_list=$(sed "/^$/d; s/.*/'&'/" "$tech_dir/slow.libs" | paste -sd, | sed 's/,/, /g')

# Registers are free (mode replace), since the reference names its registers
# by cell and the netlist holds about 4% fewer register bits. The stages of
# synthesis guide the search, and without them no proof was found.
run_check() {
  local name=$1 reference=$2 netlist=$3
  mkdir -p "$name"
  cat > "$name/job.yaml" <<EOF
input_paths:
  - ['in/$reference', 'in/$reference.boxes']
  - ['in/$netlist', 'in/$reference.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
report_json: $name/report.json
log_file: $name/eqcheck.log
threads: $threads
budget_wall_s: $budget_seconds
EOF
  local check_start=$SECONDS status=0
  eqcheck --config "$name/job.yaml" > "$name/eqcheck.out" 2>&1 || status=$?
  echo "$status" > "$name/status"
  echo "$((SECONDS - check_start))" > "$name/seconds"
}

for check in $checks; do
  case $check in
    placed) run_check placed ref_no_scan.v placed.v ;;
    synthesized) run_check synthesized ref.v synthesized.v ;;
  esac
done

# summary, passing only on exit 0 with tap cells alone dropped
python3 - "$out_dir" "$((SECONDS - start))" "$placed_db" "$checks" "$tie" <<'EOF'
import json
import re
import sys
from pathlib import Path

out_dir = Path(sys.argv[1])
total_seconds = sys.argv[2]
passed = True

for name in sys.argv[4].split():
    folder = out_dir / name
    status = int((folder / "status").read_text())
    seconds = (folder / "seconds").read_text().strip()
    netlist = (out_dir / "in" / f"{name}.v").read_text()
    taps = len(re.findall(r"^ TAPCELL_\S+ ", netlist, re.M))
    source = f" (from {sys.argv[3]})" if name == "placed" else ""
    print(f"== {name} netlist{source}: eqcheck exit {status} in {seconds} s")
    report_path = folder / "report.json"
    if not report_path.exists():
        print(f"   no report; the end of {folder / 'eqcheck.out'}:")
        print("".join((folder / "eqcheck.out").read_text().splitlines(True)[-15:]))
        passed = False
        continue

    report = json.loads(report_path.read_text())
    counted = report["counted"]
    print(f"   verdict: {report['verdict']} {report.get('why') or ''}")
    print(f"   claim: {report['claim']}")
    print(f"   compared: {counted['outputs_compared']} output bits, "
          f"{counted['box_pins_compared']} macro pins, "
          f"register bits {counted['stores'][0]} in the RTL and {counted['stores'][1]} in the netlist")
    dropped = counted["instances_dropped"]
    if dropped != [0, taps]:
        print(f"   dropped instances {dropped} are not exactly the {taps} tap cells")
        passed = False
    if status != 0 or report["verdict"] != "EQUIVALENT":
        print(f"   see {folder / 'eqcheck.log'}")
        passed = False

if sys.argv[5]:
    pin, value = sys.argv[5].split("=")
    print(f"   held: the layout netlist's pin {pin} tied to {value}")
for name in ("placed", "synthesized"):
    if name not in sys.argv[4].split():
        print(f"== the {name} netlist was not compared here")
print("== left out")
print("   filler and decap cells; scan_out of the layout netlist (the chains), and scan shifting, since scan_en is held at 0")
print("   glitches on clocks and resets, and the core_clk and ring_clk crossings (control_rule off)")
print("   contents of the 20 memory macros, which are compared at their pins")
print("   power-up values: the RTL may start in whatever state matches the netlist")
timing = [line.split(" ", 1)[1] for line in (out_dir / "in/ref.findings").read_text().splitlines()
          if line.startswith("timing ")]
if timing:
    print("   reads where the simulator and synthesis differ (proved as synthesis reads them):")
    for line in timing:
        print(f"     {line}")

print(f"== equivalence {'PROVED' if passed else 'NOT PROVED'} in {total_seconds} s")
sys.exit(0 if passed else 1)
EOF
