#!/usr/bin/env bash
# Usage: VIEWS=... DATABASE=... bash scripts/check_views.sh (through make, which exports the kit's libraries)
set -u -o pipefail

cd "$(dirname "$0")/.."

export DESIGN=${DESIGN:-peel_cfo}
export VIEWS=${VIEWS:-build/views}
export DATABASE=${DATABASE:-build/flow/7_finish.odb}
out_dir=${VIEWS_CHECK:-$VIEWS/logs/check}
corners=(SS TT FF)
modes=(func shift)

# Ports of each interface for the comparison of the Liberty model with flat
# timing: stream, peaks, results, retune word and register ring.
ports="s_axis_tdata[0] s_axis_tdata[127] s_axis_tvalid s_axis_tready
       peak_data[0] peak_data[31] peak_valid peak_ready
       cand_data[0] cand_data[95] cand_valid cand_ready
       retune_word[0] retune_word[31] retune_valid retune_ready
       ring_in_data[0] ring_in_valid ring_out_data[47] ring_out_valid"
tolerance=2.0   # ps between the model and flat timing, on every arc

fail() {
  echo "$1"
  echo "check_views: FAIL"
  exit 1
}

# TOOLS AND INPUTS
for tool in openroad sta timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -x "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE ('${PYTHON_EXE:-}') is no Python with the klayout module"
for name in LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS PLATFORM_DIR; do
  [ -n "${!name:-}" ] || fail "$name is not set: run from make, which reads flow/config.mk"
done
for file in "$DATABASE" "$VIEWS/$DESIGN.gds" "$VIEWS/$DESIGN.lef" "$VIEWS/$DESIGN.v" "$VIEWS/$DESIGN.spef" \
            "$VIEWS/${DESIGN}_func.sdc" "$VIEWS/${DESIGN}_shift.sdc" \
            "$VIEWS/${DESIGN}_SS.lib" "$VIEWS/${DESIGN}_TT.lib" "$VIEWS/${DESIGN}_FF.lib" \
            "$VIEWS/${DESIGN}_SS_min.lib" "$VIEWS/${DESIGN}_TT_min.lib" "$VIEWS/${DESIGN}_FF_min.lib"; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out_dir" || fail "cannot create $out_dir"
rm -f "$out_dir"/*.log "$out_dir"/*.tsv "$out_dir"/*.v

failed=0

# SESSIONS
# The pin check runs in openroad, every timing session in a fresh sta. At
# most four run at once, each on one thread.
declare -A pids
start() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do wait -n; done
  timeout 1800 "$@" > "$out_dir/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  wait "${pids[$1]}"
}

start pins env PIN_TABLE="$out_dir/pins.tsv" openroad -no_init -exit -threads 1 scripts/check_views_pins.tcl
for mode in "${modes[@]}"; do
  start "sdc_$mode" env MODE="$mode" LIBRARIES="$LIBS_SS $MACRO_LIBS" \
    sta -no_init -exit -threads 1 scripts/check_views_sdc.tcl
done
for corner in "${corners[@]}"; do
  libraries=LIBS_$corner
  for side in flat model; do
    start "${side}_$corner" env SIDE="$side" CORNER="$corner" LIBRARIES="${!libraries} $MACRO_LIBS" PORTS="$ports" \
      RESULT="$out_dir/${side}_$corner.tsv" sta -no_init -exit -threads 1 scripts/compare_views.tcl
  done
done

# PINS
# The LEF against the database and the Liberty, then against the GDS.
finish pins
status=$?
grep "^check_views_pins: " "$out_dir/pins.log"
grep "^Error" "$out_dir/pins.log"
if [ "$status" -ne 0 ] || ! grep -q "^check_views_pins: PASS$" "$out_dir/pins.log"; then
  echo "pins: openroad status $status, see $out_dir/pins.log"
  failed=1
fi
if [ -f "$out_dir/pins.tsv" ]; then
  "$PYTHON_EXE" scripts/check_views_gds.py "$VIEWS/$DESIGN.gds" "$out_dir/pins.tsv" "$DESIGN" > "$out_dir/gds.log" 2>&1
  status=$?
  cat "$out_dir/gds.log"
  if [ "$status" -ne 0 ] || ! grep -q "^check_views_gds: PASS$" "$out_dir/gds.log"; then failed=1; fi
else
  echo "gds: no pin table from the LEF, so the GDS was not compared"
  failed=1
fi

# SDC
# Every message while the SPEF and the SDC are read, and every warning of
# check_setup, is a failure: a name of the SDC or the SPEF that the netlist
# lacks shows up there.
for mode in "${modes[@]}"; do
  log="$out_dir/sdc_$mode.log"
  finish "sdc_$mode"
  status=$?
  messages=$(sed -n '/^check_views_sdc: reading /,/^check_views_sdc: checked$/p' "$log" | grep -c -E "^(Warning|Error)")
  parasitics=$(grep "^check_views_sdc: [0-9]* drivers without parasitics" "$log")
  summary=$(grep "^check_views_sdc: $mode mode" "$log")
  echo "${summary:-check_views_sdc: $mode mode: no result}"
  echo "${parasitics:-check_views_sdc: no count of the drivers without parasitics}"
  grep "^check_views_sdc: [0-9]* masters without Liberty\|^check_views_sdc: no parasitics\|^check_views_sdc: [0-9]* pins on" "$log"
  sed -n '/^check_views_sdc: reading /,/^check_views_sdc: checked$/p' "$log" | grep -E "^(Warning|Error)" | head -n 5
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "$messages" -ne 0 ] || ! echo "$parasitics" | grep -q ", 0 of them on a loaded net"; then
    echo "sdc $mode: status $status, $messages messages, see $log"
    failed=1
  fi
done

# LIBERTY AGAINST FLAT TIMING
for corner in "${corners[@]}"; do
  for side in flat model; do
    finish "${side}_$corner"
    status=$?
    if [ "$status" -ne 0 ] || [ ! -s "$out_dir/${side}_$corner.tsv" ]; then
      grep "^Error" "$out_dir/${side}_$corner.log" | head -n 3
      echo "compare: $side at $corner failed with status $status, see $out_dir/${side}_$corner.log"
      failed=1
    fi
  done
done
table="$out_dir/compare.tsv"
for corner in "${corners[@]}"; do
  [ -s "$out_dir/model_$corner.tsv" ] && [ -s "$out_dir/flat_$corner.tsv" ] || continue
  awk -F '\t' -v corner="$corner" -v tolerance="$tolerance" '
    NR == FNR { flat[$1 FS $3] = $4; next }
    $2 == $1 { printf "%s\t%s\t%s\t%s\t%.1f\t\t\n", corner, $1, $1, $3, $4; next }
    {
      key = $1 FS $3
      if (!(key in flat)) { printf "%s\t%s\t%s\t%s\t%.1f\tmissing\tFAIL\n", corner, $1, $2, $3, $4; next }
      difference = $4 - flat[key]
      verdict = (difference > tolerance || difference < -tolerance) ? "FAIL" : "pass"
      printf "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%+.1f %s\n", corner, $1, $2, $3, $4, flat[key], difference, verdict
    }' "$out_dir/flat_$corner.tsv" "$out_dir/model_$corner.tsv"
done > "$table"
echo "corner port clock arc model flat difference (ps)"
column -t -s $'\t' "$table"
compared=$(grep -c -E "(pass|FAIL)$" "$table")
off=$(grep -c "FAIL$" "$table")
expected=$(( $(echo $ports | wc -w) * 2 * ${#corners[@]} ))
echo "compare: $compared of $expected arcs compared, $off beyond $tolerance ps"
if [ "$compared" -ne "$expected" ] || [ "$off" -ne 0 ]; then failed=1; fi

if [ "$failed" -ne 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi
echo "check_views: PASS"
