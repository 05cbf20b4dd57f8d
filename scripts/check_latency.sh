#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
exec 3>&1

limit=${1:-21}
out_dir=${2:-build/verif/latency}

# RTL_DIR and BENCH_SOURCES (the folder that holds tb/ and tests/) select
# other sources, such as the patched copies of an ECO.
rtl_dir=${RTL_DIR:-rtl}
bench=${BENCH_SOURCES:+$BENCH_SOURCES/}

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

[[ "$limit" =~ ^[0-9]+$ ]] || fail "usage: $0 [limit_cycles] [output_folder]"

# TOOLS AND MODELS
command -v verilator >/dev/null || fail "verilator is not on PATH"
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (FLOW_HOME is '${FLOW_HOME:-}')"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# The kit model ORs a write into the old word. The copy in the output folder
# writes it, as the sign-off tool corrects it.
ram_copy="$out_dir/fakeram_256x64.v"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$ram_copy" \
  || fail "cannot copy $kit_ram"
grep -q "mem\[addr_in\] <= wd_in;" "$ram_copy" || fail "the write of $kit_ram was not corrected"

# BUILD
rtl_files=("$rtl_dir"/peel_front_end.sv "$rtl_dir"/peel_capture_writer.sv "$rtl_dir"/peel_capture_channel.sv
           "$rtl_dir"/peel_bank_ram.sv "$rtl_dir"/peel_mixer_lane.sv "$rtl_dir"/peel_clock_gate.sv "$rtl_dir"/peel_nco.sv
           "$rtl_dir"/peel_cordic_rotate.sv "$rtl_dir"/peel_cordic_stage.sv "$rtl_dir"/peel_decimator.sv
           "$rtl_dir"/peel_zoom_buffers.sv "$rtl_dir"/peel_buffer_ram.sv)
run verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module peel_latency_tb --Mdir "$out_dir/obj" -o latency \
  "${bench}tests/latency/peel_latency_tb.sv" \
  "${bench}tests/xprop/ICGx1_ASAP7_75t_L.sv" \
  "$ram_copy" \
  "${bench}tb/macros/fakeram7_128x64.sv" \
  "${rtl_files[@]}" > "$out_dir/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { tail -n 20 "$out_dir/build.log"; fail "verilator failed with status $status, see $out_dir/build.log"; }

# SIMULATE
run timeout 120 "$out_dir/obj/latency" > "$out_dir/simulation.log" 2>&1
status=$?
grep "^LATENCY" "$out_dir/simulation.log"
[ "$status" -eq 0 ] || fail "the simulation failed with status $status, see $out_dir/simulation.log"
grep -q "^LATENCY FAIL" "$out_dir/simulation.log" && fail "the latency bench failed, see $out_dir/simulation.log"
cycles=$(sed -n 's/^LATENCY cycles \([0-9][0-9]*\)$/\1/p' "$out_dir/simulation.log")
[ -n "$cycles" ] || fail "no latency measured, see $out_dir/simulation.log"

echo "measured ${cycles} cycles from capture read to decimator input, limit ${limit}"
[ "$cycles" -le "$limit" ] || fail "the mixer latency exceeds the limit"
echo "PASS"
