#!/bin/bash
# Proves a level's placed, scan-stitched netlist equal to its RTL with eqcheck.
#
#   tools/eqcheck/prove_placed.sh LEVEL NETLIST HINTS SOURCE_LIST OUT_DIR
#
# Environment: SYNTH_REF, EQUIV, EQUIV_THREADS, EQUIV_BUDGET_S. The proof is
# in functional mode (scan_en held low), with the scan outputs taken off both
# sides. Exits with eqcheck's status, so only 0 passes.
set -euo pipefail

level=$1
netlist=$2
hints=$3
source_list=$4
out=$5
scan_outputs=(scan_out)

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one folder below.
rm -rf "$out"
mkdir -p "$out/ref" "$out/net"
out=$(realpath "$out")

# reference without the scan outputs, which the RTL ties low
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
port_options=()
for port in "${scan_outputs[@]}"; do
  port_options+=(--remove-port "$port")
done
mapfile -t sources < "$source_list"
$SYNTH_REF --top "$level" "${library_options[@]}" "${port_options[@]}" --ignore-assertions \
  --findings "$out/ref/findings.txt" -o "$out/ref/$level.v" "${sources[@]}"
grep -E '^(x|undriven|full_case|parallel_case) ' "$out/ref/findings.txt" || true

# Copy of the netlist with the scan outputs made internal wires. Their
# buffers then drive nothing, and the chains stay in place.
cp "$netlist" "$out/net/$level.v"
for port in "${scan_outputs[@]}"; do
  sed -i -E \
    -e "/^ *$port,\$/d" \
    -e "s/^( *)output( +\[[0-9]+:[0-9]+\])? +$port;/\1wire\2 $port;/" \
    "$out/net/$level.v"
  if grep -q -E "^ *(output|input)( +\[[0-9]+:[0-9]+\])? +$port;|^ *$port[,)]" "$out/net/$level.v"; then
    echo "prove_placed: port $port is still in the netlist copy" >&2
    exit 5
  fi
done
cp -r "$hints" "$out/net/hints"

sed -e "s|@PDK_ROOT@|$PDK_ROOT|g" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
  "$(dirname "$0")/${level}_placed.yaml" > "$out/job.yaml"

cd "$out"
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -5 run.log
exit "${status:-0}"
