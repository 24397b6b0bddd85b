#!/bin/bash
# Compares two netlists of the top register by register with eqcheck, the
# registers paired by name. Both come from the same synthesis script, which
# keeps register names.
#
#   tools/eqcheck/prove_paired.sh JOB GOLDEN.v CANDIDATE.v BOXES.v OUT_DIR
#
# BOXES.v holds the black box of the partition, as the reference of
# prove_gates.sh writes it. Environment: EQUIV, EQUIV_THREADS,
# EQUIV_BUDGET_S. Exits with eqcheck's status: 0 equivalent, 1 not
# equivalent, 2 no answer, 3 to 5 refused or not run. The caller judges the
# report: check_report.py for a pass, differences.py for a difference.
set -euo pipefail

job=$(realpath "$1")
golden=$2
candidate=$3
boxes=$4
out=$5

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one folder below.
rm -rf "$out"
mkdir -p "$out/in/golden" "$out/in/candidate"
out=$(realpath "$out")
cp "$golden" "$out/in/golden/elnath_rcu.v"
cp "$candidate" "$out/in/candidate/elnath_rcu.v"
cp "$boxes" "$out/in/elnath_rcu.v.boxes"

sed -e "s|@PDK_ROOT@|$PDK_ROOT|g" -e "s|@THREADS@|$EQUIV_THREADS|" -e "s|@BUDGET@|$EQUIV_BUDGET_S|" \
  "$job" > "$out/job.yaml"

cd "$out"
status=0
$EQUIV --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict' run.log || tail -5 run.log
exit "$status"
