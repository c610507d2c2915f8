#!/bin/bash
# Damaged copies of the hand-off views, each of which the views check must fail
# Usage: damage_views.sh OUT, in the environment of the views check (tools/flow.mk)
set -u

out=$1
good=$TPK_VIEWS
script=$(cd "$(dirname "$0")" && pwd)/check_views.tcl
[ -f "$good/work/lytham_tpk.layout" ] || { echo "damage: no views in $good, run make views first" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# folder NAME of links to the good views, with FILE a copy to damage
copy() {
  local folder=$out/$1
  mkdir -p "$folder/work"
  for file in "$good"/*; do
    [ -f "$file" ] && ln -s "$file" "$folder/"
  done
  for file in "$good"/work/*; do
    [ -f "$file" ] && ln -s "$file" "$folder/work/"
  done
  rm "$folder/$2"
  cp "$good/$2" "$folder/$2"
  echo "$folder/$2"
}

cases=0
caught=0

# the check on copy NAME, of KIND and for SDC alone if given, must fail
check() {
  local folder=$out/$1
  cases=$((cases + 1))
  TPK_VIEWS=$folder TPK_CHECK_ONLY=$2 TPK_CHECK_SDC_FILES=${3:-} \
    openroad -no_init -exit -threads 1 "$script" > "$folder/check.log" 2>&1
  local status=$?
  echo "== $1: $(sed -n 1p "$folder/what")"
  grep -E '^FAIL' "$folder/check.log"
  if [ $status -ne 0 ] && grep -q '^FAIL' "$folder/check.log"; then
    caught=$((caught + 1))
    echo "   check failed as it must (exit $status)"
  else
    echo "   MISSED: the check passed this copy (exit $status)"
  fi
}

# constraints: the block outputs lose their delays
file=$(copy sdc_outputs lytham_tpk_func_ss.sdc)
sed -i '/blk_valid blk_last blk_data/d' "$file"
echo "lytham_tpk_func_ss.sdc without the output delays of blk_valid, blk_last and blk_data" > "$out/sdc_outputs/what"
check sdc_outputs sdc lytham_tpk_func_ss.sdc

# constraints: a late arrival 20 ps off the layout's
file=$(copy sdc_figure lytham_tpk_shift_tt.sdc)
awk '/^set core_clk_late / { $3 = sprintf("%.3f", $3 + 20) } { print }' "$good/lytham_tpk_shift_tt.sdc" > "$file"
echo "lytham_tpk_shift_tt.sdc with core_clk's late arrival 20 ps later: $(grep '^set core_clk_late' "$file")" > "$out/sdc_figure/what"
check sdc_figure sdc lytham_tpk_shift_tt.sdc

# constraints: a pin that is not there
file=$(copy sdc_pin lytham_tpk_model_ff.sdc)
sed -i -e 's#u_cfg.copy_q\*/D#u_cfg.kopy_q*/D#' "$file"
echo "lytham_tpk_model_ff.sdc that names u_cfg.kopy_q*/D" > "$out/sdc_pin/what"
check sdc_pin sdc lytham_tpk_model_ff.sdc

# constraints: a file sourced
file=$(copy sdc_helper lytham_tpk_func_tt.sdc)
sed -i '/^set_propagated_clock/i source lytham_tpk_helper.tcl' "$file"
echo "lytham_tpk_func_tt.sdc that sources a helper file" > "$out/sdc_helper/what"
check sdc_helper sdc lytham_tpk_func_tt.sdc

# timing model: one output renamed
file=$(copy liberty lytham_tpk_tt.lib)
sed -i 's/pin("blk_valid")/pin("blk_vaild")/' "$file"
echo "lytham_tpk_tt.lib with pin blk_valid renamed blk_vaild" > "$out/liberty/what"
check liberty liberty

# timing model: cut short
file=$(copy liberty_cut lytham_tpk_ff.lib)
head -c 2000000 "$good/lytham_tpk_ff.lib" > "$file"
echo "lytham_tpk_ff.lib cut off after 2 MB" > "$out/liberty_cut/what"
check liberty_cut liberty

# abstract: the M3 obstruction gone and one pin moved into the notch
file=$(copy abstract lytham_tpk.lef)
awk '/^  OBS/ { obs = 1 } obs && /LAYER M3 ;/ { skip = 3 } skip { skip--; next } { print }' "$good/lytham_tpk.lef" > "$file"
notch=$(sed -n 's/^notch //p' "$good/work/lytham_tpk.layout")
set -- $notch
awk -v x="$1" -v y="$2" '/PIN ring_out\[0\]/ { pin = 1 } pin && /^ *RECT / && !done {
    printf "        RECT  %.3f %.3f %.3f %.3f ;\n", x + 5, y + 5, x + 5.032, y + 5.2; done = 1; next }
  { print }' "$file" > "$file.new" && mv "$file.new" "$file"
echo "lytham_tpk.lef without the M3 obstruction, with ring_out[0] moved into the notch" > "$out/abstract/what"
check abstract abstract

# netlist: one input made an output, one cell gone
file=$(copy netlist lytham_tpk.v)
sed -i -e 's/^ input blk_ready;$/ output blk_ready;/' "$file"
awk '/^ [A-Za-z]/ && /_ASAP7_75t_/ && !done { skip = 1; done = 1 } skip { if (/;$/) skip = 0; next } { print }' "$file" > "$file.new" && mv "$file.new" "$file"
echo "lytham_tpk.v with blk_ready declared an output and its first cell taken out" > "$out/netlist/what"
check netlist netlist

echo "damage: $caught of $cases damaged copies failed the check"
[ "$caught" -eq "$cases" ]
