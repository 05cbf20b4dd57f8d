#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
exec 3>&1

# RTL_DIR and BENCH_SOURCES (the folder that holds tb/ and tests/) select
# other sources, such as the patched copies of an ECO.
rtl_dir=${RTL_DIR:-rtl}
bench=${BENCH_SOURCES:+$BENCH_SOURCES/}
out_dir=build/verif/xprop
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
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (FLOW_HOME is '${FLOW_HOME:-}')"
rtl_files=("$rtl_dir"/*.sv)
[ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# Icarus rejects the edge-sensitive path in the kit model's specify block,
# which carries no delay, so a copy in the output folder goes without it. The
# copy also writes instead of ORing into the old word, as the sign-off tool
# corrects it, because an OR into the X start leaves every stored 0 unknown.
ram_copy="$out_dir/fakeram_256x64.v"
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_ram" > "$ram_copy" || fail "cannot copy $kit_ram"
grep -q "specify" "$ram_copy" && fail "the specify block of $kit_ram was not removed"
grep -q "mem\[addr_in\] <= wd_in;" "$ram_copy" || fail "the write of $kit_ram was not corrected"

# COMPILE
run iverilog -g2012 -s peel_cfo_xprop_tb -o "$out_dir/xprop.vvp" \
  "${bench}tests/xprop/peel_cfo_xprop_tb.sv" \
  "${bench}tests/xprop/ICGx1_ASAP7_75t_L.sv" \
  "$ram_copy" \
  "${bench}tb/macros/fakeram7_128x64.sv" \
  "${rtl_files[@]}" > "$out_dir/compile.log" 2>&1
status=$?
grep -v "constant selects in always_\* processes" "$out_dir/compile.log"
[ "$status" -eq 0 ] || fail "iverilog failed with status $status, see $out_dir/compile.log"

# SIMULATE
run timeout 300 vvp -n "$out_dir/xprop.vvp" > "$out_dir/simulation.log" 2>&1
status=$?
grep "^XPROP" "$out_dir/simulation.log"
[ "$status" -eq 0 ] || fail "vvp failed with status $status, see $out_dir/simulation.log"
grep -q "^XPROP FAIL" "$out_dir/simulation.log" && fail "unknown control outputs, see $out_dir/simulation.log"
[ "$(grep "^XPROP" "$out_dir/simulation.log" | tail -n 1)" = "XPROP PASS" ] \
  || fail "the simulation did not end with XPROP PASS, see $out_dir/simulation.log"

echo "PASS"
