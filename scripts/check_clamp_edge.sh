#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
exec 3>&1

# RTL_DIR and BENCH_SOURCES (the folder that holds tb/, tests/ and model/)
# select the sources. Both default to the patched copies of the ECO.
bench_sources=${BENCH_SOURCES:-build/eco/src}
rtl_dir=${RTL_DIR:-$bench_sources/rtl}
out_dir=build/eco/verif/clamp_edge
while getopts "r:o:" option; do
  case "$option" in
    r) rtl_dir=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    *) echo "usage: $0 [-r rtl_folder] [-o output_folder]"; echo "FAIL"; exit 2 ;;
  esac
done

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

# Commands are echoed on the terminal even when their output goes to a log.
run() {
  echo "+ $*" >&3
  "$@"
}

# TOOLS AND MODELS
command -v verilator >/dev/null || fail "verilator is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (FLOW_HOME is '${FLOW_HOME:-}')"
rtl_files=("$rtl_dir"/*.sv)
[ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"
[ -f "$bench_sources/tb/peel_cfo_tb.sv" ] || fail "no bench in $bench_sources/tb (make eco_sources)"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# CASES
# The slopes of saturate_edge (positive) and saturate_edge_low (negative)
# must clamp while their magnitude stays in [2^29, 2^30), so that only bit 29
# of the solve's quotient sets the flag. The magnitude is taken as the RTL
# divides it, inverted when negative.
case_root=$(cd "$bench_sources/tests/cases" 2>/dev/null && pwd) || fail "no cases in $bench_sources/tests/cases"
for case_name in saturate_edge:1 saturate_edge_low:-1; do
sign=${case_name#*:}
case_name=${case_name%:*}
[ -d "$case_root/$case_name" ] || fail "case $case_name not found in $case_root"
run python3 - "$bench_sources/model" "$case_root/$case_name" "$sign" <<'EOF' > "$out_dir/case_$case_name.log" 2>&1
import sys
from pathlib import Path

sys.path.insert(0, sys.argv[1])
import peel_cfo_model as model

folder = Path(sys.argv[2])
beats, peaks, settings = ([int(word, 16) for word in (folder / name).read_text().split()]
                          for name in ("capture.hex", "peaks.hex", "config.hex"))
expected = [int(word, 16) for word in (folder / "expect_retune.hex").read_text().split()]
outcome = model.run(beats, peaks, settings[:7])
solve = outcome["trace"][-1]

fit = model.Regression()
for item in solve["candidates"]:
    fit.add(item["weight"], item["f"], item["residual"])
determinant = fit.s0 * fit.s2 - fit.s1 * fit.s1
numerator = fit.s0 * fit.t1 - fit.s1 * fit.t0
raw = (numerator << 30) // determinant
magnitude = raw if raw >= 0 else -raw - 1
print(f"raw slope {raw} ({raw / 2**29:+.4f} * 2^29), quotient {magnitude}, clamped to {solve['slope']}")
print(f"passes {outcome['passes']} no_fit {outcome['no_fit']} offset_only {outcome['offset_only']} "
      f"saturated {outcome['saturated']}, case file STATUS 0x{expected[2]:08x}")
ok = (outcome["passes"] == 1 and outcome["saturated"] and not outcome["no_fit"] and not outcome["offset_only"]
      and expected[2] & 0x80000 and 2**29 <= magnitude < 2**30 and (raw < 0) == (sys.argv[3] == "-1"))
print("CASE PASS" if ok else "CASE FAIL")
EOF
status=$?
cat "$out_dir/case_$case_name.log"
[ "$status" -eq 0 ] || fail "the model run of $case_name failed with status $status, see $out_dir/case_$case_name.log"
[ "$(tail -n 1 "$out_dir/case_$case_name.log")" = "CASE PASS" ] \
  || fail "case $case_name does not clamp the slope below 2^30 with the sign $sign in one solve, see $out_dir/case_$case_name.log"
done

# The kit model ORs a write into the old word. The copy in the output folder
# writes it, as the sign-off tool corrects it.
ram_copy="$out_dir/fakeram_256x64.v"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$ram_copy" \
  || fail "cannot copy $kit_ram"
grep -q "mem\[addr_in\] <= wd_in;" "$ram_copy" || fail "the write of $kit_ram was not corrected"

# BUILD
# As the sign-off bench, with flops that have no reset starting from zero.
tb=$bench_sources/tb
run verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module peel_cfo_tb --Mdir "$out_dir/obj" -o bench \
  "$bench_sources/tests/xprop/ICGx1_ASAP7_75t_L.sv" \
  "$ram_copy" \
  "$tb/macros/fakeram7_128x64.sv" \
  "${rtl_files[@]}" \
  "$tb/peel_tb_ring_master.sv" "$tb/peel_tb_stream_source.sv" "$tb/peel_tb_peak_source.sv" \
  "$tb/peel_tb_result_sink.sv" "$tb/peel_cfo_tb.sv" > "$out_dir/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { tail -n 20 "$out_dir/build.log"; fail "verilator failed with status $status, see $out_dir/build.log"; }
[ -x "$out_dir/obj/bench" ] || fail "no bench binary in $out_dir/obj"

# SIMULATE
# The bench's test of slopes clamped from bit 29 alone on both cases, at the
# core_clk period of the 1v0 grade. It compares STATUS bit 19 after each run
# with the case file and stops when a case does not clamp to its sign's limit
# in the model.
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  eco/design_1v0.json) || fail "no core_clk period in eco/design_1v0.json"
run timeout 300 "$out_dir/obj/bench" +verilator+seed+1 +test=saturation_edge \
  +clamp_edge_high=saturate_edge +clamp_edge_low=saturate_edge_low \
  +cases="$case_root" +period_ns="$period_ns" > "$out_dir/simulation.log" 2>&1
status=$?
grep -E "^(BENCH|INFO test)" "$out_dir/simulation.log"
[ "$status" -eq 0 ] || fail "the simulation failed with status $status, see $out_dir/simulation.log"
grep -q "^BENCH FAIL" "$out_dir/simulation.log" && fail "the bench failed, see $out_dir/simulation.log"
[ "$(grep "^BENCH" "$out_dir/simulation.log" | tail -n 1)" = "BENCH PASS" ] \
  || fail "the simulation did not end with BENCH PASS, see $out_dir/simulation.log"
echo "PASS"
