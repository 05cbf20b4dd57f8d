#!/usr/bin/env bash
# Usage: bash tests/clock_gates/bad_enables.sh [output_folder]
# Runs the clock-gate bench on RTL copies that each lose one term of a gate's
# enable, and passes only if the bench fails on every copy.
set -u -o pipefail
cd "$(dirname "$0")/../.."
out_dir=${1:-build/verif/bad_enables}

# GATE, FILE, TEXT AND ITS BAD REPLACEMENT
cases=(
  "hold|peel_mixer_lane.sv|.enable      (cand_start \| last),|.enable      (last),"
  "sequencer|peel_sequencer.sv|correct_done) \| result_valid \| peak_store;|correct_done) \| result_valid;"
  "capture|peel_capture_writer.sv|.enable      ((s_axis_tready & storing) \| first_half \| second_half),|.enable      ((s_axis_tready & storing) \| first_half),"
  "status|peel_cdc_source.sv|.enable      (start),|.enable      (send & ~request & ~far_reset & ~rst),"
  "peak|peel_peak_interp.sv|.enable      (magnitude_valid \|\| scanned \|\| measured \|\| linear_done \|\| flat),|.enable      (magnitude_valid \|\| measured \|\| linear_done \|\| flat),"
  "snap|peel_raster_snap.sv|.enable      (rst \|\| start \|\| state != IDLE \|\| done),|.enable      (rst \|\| start \|\| state != IDLE),"
  "channel|peel_capture_channel.sv|.enable      (\|output_valid),|.enable      (\|bank_enable),"
  "zoom|peel_zoom_buffers.sv|.enable      (cand_start \| (\|lane_write)),|.enable      (\|lane_write),"
  "candidate|peel_fine_bin.sv|.enable      (cand_start \|\| read_enable),|.enable      (read_enable),"
  "tail|peel_back_end.sv|.enable      (bin_valid),|.enable      (bin_valid & bin_side),"
  "solver|peel_regression.sv|.enable      (rst \|\| solver_start \|\| solver_busy \|\| solve_done),|.enable      (solver_start \|\| solver_busy \|\| solve_done),"
)

missed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name file text bad <<< "$(printf '%s' "$entry" | sed 's/\\|/\x01/g')"
  text=${text//$'\x01'/|}
  bad=${bad//$'\x01'/|}
  copy="$out_dir/$name/rtl"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  before=$(md5sum < "$copy/$file")
  python3 - "$copy/$file" "$text" "$bad" <<'PY'
import sys
path, text, bad = sys.argv[1:4]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{path}: the enable text occurs {source.count(text)} times")
open(path, "w").write(source.replace(text, bad))
PY
  if [ "$(md5sum < "$copy/$file")" = "$before" ]; then
    echo "bad_enables: $name: the copy was not changed"
    missed=$((missed + 1))
    continue
  fi
  if bash scripts/check_clock_gates.sh -r "$copy" -o "$out_dir/$name" > "$out_dir/$name/gates.log" 2>&1; then
    echo "bad_enables: $name: the bench passed a bad enable"
    missed=$((missed + 1))
  else
    echo "bad_enables: $name: $(grep -m1 -E 'GATES FAIL|GATES stimulus|FAIL' "$out_dir/$name/gates.log")"
  fi
done
if [ "$missed" -eq 0 ]; then
  echo "bad_enables: PASS, the bench failed on all ${#cases[@]} copies"
else
  echo "bad_enables: FAIL, $missed of ${#cases[@]} copies were not caught"
  exit 1
fi
