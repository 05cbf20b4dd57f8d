#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
exec 3>&1

# RTL_DIR and BENCH_SOURCES (the folder that holds tb/ and tests/) select
# other sources, such as the patched copies of an ECO.
rtl_dir=${RTL_DIR:-rtl}
bench=${BENCH_SOURCES:+$BENCH_SOURCES/}
out_dir=build/verif/clock_gates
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
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (FLOW_HOME is '${FLOW_HOME:-}')"
rtl_files=("$rtl_dir"/*.sv)
[ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# The kit model ORs a write into the old word. The copy in the output folder
# writes it, as the sign-off tool corrects it.
ram_copy="$out_dir/fakeram_256x64.v"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$ram_copy" \
  || fail "cannot copy $kit_ram"
grep -q "mem\[addr_in\] <= wd_in;" "$ram_copy" || fail "the write of $kit_ram was not corrected"

# BUILD
run verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module peel_clock_gate_tb --Mdir "$out_dir/obj" -o clock_gates \
  "${bench}tests/clock_gates/peel_gate_check.sv" \
  "${bench}tests/clock_gates/peel_clock_gate_tb.sv" \
  "${bench}tests/xprop/ICGx1_ASAP7_75t_L.sv" \
  "$ram_copy" \
  "${bench}tb/macros/fakeram7_128x64.sv" \
  "${rtl_files[@]}" > "$out_dir/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { tail -n 20 "$out_dir/build.log"; fail "verilator failed with status $status, see $out_dir/build.log"; }

# SIMULATE
# The flops start from random values, so the reset is checked from an arbitrary state.
run timeout 120 "$out_dir/obj/clock_gates" +verilator+rand+reset+2 +verilator+seed+7 > "$out_dir/simulation.log" 2>&1
status=$?
grep "^GATES" "$out_dir/simulation.log"
[ "$status" -eq 0 ] || fail "the simulation failed with status $status, see $out_dir/simulation.log"
[ "$(grep "^GATES" "$out_dir/simulation.log" | tail -n 1)" = "GATES PASS" ] \
  || fail "the clock-gate bench did not end with GATES PASS, see $out_dir/simulation.log"
echo "PASS"
