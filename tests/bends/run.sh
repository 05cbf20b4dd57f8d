#!/usr/bin/env bash
# Self-test of scripts/check_bends.py: it must pass a clean GDS, fail each
# GDS with a bend with the expected count, and fail on a deck without rules.
set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
python=${PYTHON_EXE:-python3}
out=${1:-$here/../../build/tests/bends}
mkdir -p "$out"
"$python" "$here/cases.py" "$out" || { echo "test_bends: FAIL cannot write the cases"; exit 1; }
status=0
expect() {  # expect CASE RC MARKERS [DECK]
  local case=$1 rc=$2 markers=$3 deck=${4:-}
  local log="$out/$case.log"
  "$python" "$here/../../scripts/check_bends.py" "$out/$case.gds" $deck > "$log" 2>&1
  local got=$?
  local count
  count=$(sed -n 's/^check_bends: \(PASS\|FAIL\) \([0-9]*\) markers.*/\2/p' "$log")
  if [ "$got" -ne "$rc" ] || { [ -n "$markers" ] && [ "$count" != "$markers" ]; }; then
    echo "test_bends: FAIL $case${deck:+ with $deck}: exit $got, markers ${count:-none} (expected exit $rc, markers ${markers:-none})"
    sed 's/^/  /' "$log"
    status=1
  else
    echo "test_bends: $case${deck:+ with an empty deck}: exit $got as expected, $(tail -1 "$log")"
  fi
}
expect clean 0 0
expect cross 1 4
expect step 1 2
: > "$out/empty.lydrc"
expect clean 1 "" "$out/empty.lydrc"
[ $status -eq 0 ] && echo "test_bends: PASS" || echo "test_bends: FAIL"
exit $status
