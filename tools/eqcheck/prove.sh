#!/bin/bash
# Proves a level's synthesized netlist equal to its RTL with eqcheck.
#
#   tools/eqcheck/prove.sh LEVEL SYNTH_DIR SOURCE_LIST OUT_DIR [BLACKBOX ..]
#
# Environment: SYNTH_REF, EQUIV, EQUIV_THREADS, EQUIV_BUDGET_S. Exits with
# eqcheck's status, so only 0 passes.
set -euo pipefail

level=$1
synth_dir=$2
source_list=$3
out=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one folder below.
rm -rf "$out"
mkdir -p "$out/ref" "$out/net"
out=$(realpath "$out")

# reference, read as synthesis reads it
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
blackbox_options=()
for box in "$@"; do
  blackbox_options+=(--blackbox "$box")
done
mapfile -t sources < "$source_list"
$SYNTH_REF --top "$level" "${library_options[@]}" "${blackbox_options[@]}" --ignore-assertions \
  --findings "$out/ref/findings.txt" -o "$out/ref/$level.v" "${sources[@]}"

# An x of the reference (a case without a default) must hold whatever value
# it takes; where that fails, the findings name the place.
grep -E '^(x|undriven|full_case|parallel_case) ' "$out/ref/findings.txt" || true

# netlist and the hints of the same run
cp "$synth_dir/$level.v" "$out/net/"
cp -r "$synth_dir/hints" "$out/net/hints"

sed -e "s|@PDK_ROOT@|$PDK_ROOT|g" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
  "$(dirname "$0")/$level.yaml" > "$out/job.yaml"

cd "$out"
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -5 run.log
exit "${status:-0}"
