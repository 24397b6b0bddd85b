#!/bin/bash
# Proves the top's synthesized netlist equal to an RTL with eqcheck, and passes
# only a finished proof that leaves no compare point open.
#
#   tools/eqcheck/prove_gates.sh JOB SOURCE_LIST NETLIST_DIR OUT_DIR
#
# Environment: SYNTH_REF, EQUIV, EQUIV_THREADS, EQUIV_BUDGET_S. Exits with
# eqcheck's status where it is not 0 (1 not equivalent, 2 no answer), and
# with 6 where its report is missing or leaves a point unproved.
set -euo pipefail

job=$(realpath "$1")
source_list=$2
netlist_dir=$3
out=$4
level=elnath_rcu
boxes=(rcu_channel)
check=$(realpath "$(dirname "$0")/check_report.py")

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

# reference
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
box_options=()
for box in "${boxes[@]}"; do
  box_options+=(--blackbox "$box")
done
mapfile -t sources < "$source_list"
$SYNTH_REF --top "$level" "${library_options[@]}" "${box_options[@]}" --ignore-assertions \
  --findings "$out/ref/findings.txt" -o "$out/ref/$level.v" "${sources[@]}" > "$out/ref/ref.log" 2>&1 \
  || { tail -20 "$out/ref/ref.log"; exit 4; }
grep -E '^(x|undriven|full_case|parallel_case) ' "$out/ref/findings.txt" || true

# netlist and the hints of its synthesis
cp "$netlist_dir/$level.v" "$out/net/"
cp -r "$netlist_dir/hints" "$out/net/hints"

sed -e "s|@PDK_ROOT@|$PDK_ROOT|g" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
  "$job" > "$out/job.yaml"

cd "$out"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Found difference for|Verdict' run.log || tail -5 run.log
if [ "$status" -ne 0 ]; then
  exit "$status"
fi
python3 "$check" report.json
