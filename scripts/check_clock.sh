#!/usr/bin/env bash
# Usage: DATABASE=... SPEF=... bash scripts/check_clock.sh (through make, which exports the libraries)
set -u -o pipefail

cd "$(dirname "$0")/.."

export DATABASE=${DATABASE:-build/flow/7_finish.odb}
export SPEF=${SPEF-build/flow/7_finish.spef}
out_dir=${CLOCK_OUT:-build/clock}
corners=(SS TT FF)

fail() {
  echo "$1"
  echo "check_clock: FAIL"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not on PATH"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# CORNERS
# One session per corner, each on one thread, all three at once.
declare -A jobs
for corner in "${corners[@]}"; do
  CORNER=$corner timeout 1800 openroad -no_init -exit -threads 1 scripts/check_clock.tcl \
    > "$out_dir/check_clock_$corner.log" 2>&1 &
  jobs[$corner]=$!
done

# RESULTS
# A corner passes only on a zero exit, its summary line and its own PASS.
failed=0
for corner in "${corners[@]}"; do
  wait "${jobs[$corner]}"
  status=$?
  log="$out_dir/check_clock_$corner.log"
  summary=$(grep "^core_clk at $corner: [0-9]* sinks" "$log")
  if [ -n "$summary" ]; then echo "$summary"; else echo "core_clk at $corner: no result, see $log"; fi
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || ! grep -q "^check_clock $corner: PASS$" "$log"; then
    [ "$status" -eq 124 ] && echo "core_clk at $corner: timed out"
    failed=1
  fi
done

# DETAILS
for corner in "${corners[@]}"; do
  log="$out_dir/check_clock_$corner.log"
  grep -v "^core_clk at $corner: [0-9]* sinks" "$log" | grep "^core_clk at $corner: \|^ring_clk at $corner: "
  grep "^Error" "$log"
done

if [ "$failed" -ne 0 ]; then
  echo "check_clock: FAIL"
  exit 1
fi
echo "check_clock: PASS"
