#!/usr/bin/env bash
# Usage: bash scripts/gate_duty.sh [output_folder]   (GRADE from make, 1v0 or 1v1)
set -u -o pipefail
cd "$(dirname "$0")/.."
out_dir=${1:-build/verif/gate_duty}

fail() {
  echo "$1"
  echo "FAIL"
  exit 1
}

case "${GRADE:-1v0}" in
  1v0) design=design.json ;;
  1v1) design=design_1v1.json ;;
  *) fail "GRADE must be 1v0 or 1v1, not ${GRADE}" ;;
esac
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") \
  || fail "cannot read the core_clk period from $design"
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# The kit model ORs a write into the old word, and the copy writes it, as
# the sign-off tool corrects it.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$out_dir/fakeram_256x64.v"
grep -q "mem\[addr_in\] <= wd_in;" "$out_dir/fakeram_256x64.v" || fail "the write of $kit_ram was not corrected"

# BUILD AND RUN
verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --top-module peel_cfo_tb --Mdir "$out_dir/obj" -o bench \
  tests/xprop/ICGx1_ASAP7_75t_L.sv "$out_dir/fakeram_256x64.v" tb/macros/fakeram7_128x64.sv rtl/*.sv \
  tb/peel_tb_ring_master.sv tb/peel_tb_stream_source.sv tb/peel_tb_peak_source.sv tb/peel_tb_result_sink.sv \
  tb/peel_cfo_tb.sv tests/power/peel_gate_duty.sv > "$out_dir/build.log" 2>&1 \
  || fail "verilator failed, see $out_dir/build.log"
timeout 300 "$out_dir/obj/bench" +verilator+seed+1 +test=workload +period_ns="$period" > "$out_dir/workload.log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "the workload run failed with status $status, see $out_dir/workload.log"
grep -q "^BENCH PASS" "$out_dir/workload.log" || fail "the workload run did not pass, see $out_dir/workload.log"
gates=$(grep -c "^DUTY" "$out_dir/workload.log")
[ "$gates" -gt 0 ] || fail "no gate reported its edges, see $out_dir/workload.log"
grep "^DUTY" "$out_dir/workload.log" | sed 's/peel_cfo_tb\.dut\.//; s/\.u_duty//'
echo "gate_duty: $gates gates on the workload at $period ns"
