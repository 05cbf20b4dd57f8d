#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
exec 3>&1

database=${DATABASE:-build/flow/7_finish.odb}
chains=${CHAINS:-build/flow/scan_chains.txt}
out_dir=${SCAN_DIR:-build/scan}

fail() {
  echo "$1"
  echo "check_scan: FAIL"
  exit 1
}

# Commands are echoed on the terminal even when their output goes to a log.
run() {
  echo "+ $*" >&3
  "$@"
}

# TOOLS AND INPUTS
for tool in openroad yosys verilator; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done
[ -f "$database" ] || fail "database $database not found"
[ -f "$chains" ] || fail "chain file $chains not found"
[ -n "${LIBS_SS:-}" ] || fail "LIBS_SS is not set: run from make, which reads flow/config.mk"
for lib in $LIBS_SS; do
  [ -f "$lib" ] || fail "Liberty $lib not found"
done
kit_ram="${PLATFORM_DIR:-}/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (PLATFORM_DIR is '${PLATFORM_DIR:-}')"
clock_gate=tests/xprop/ICGx1_ASAP7_75t_L.sv
[ -f "$clock_gate" ] || fail "clock gate model $clock_gate not found"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
rm -rf "$out_dir/peel_cfo.v" "$out_dir/scan_chains.svh" "$out_dir/cells.ys" "$out_dir/cells.v" "$out_dir/ICGx1_ASAP7_75t_SL.sv" "$out_dir/obj/scan" "$out_dir/simulation.log"

# NETLIST
run env DATABASE="$database" CHAINS="$chains" SCAN_DIR="$out_dir" \
  openroad -no_init -exit scripts/write_netlist.tcl > "$out_dir/netlist.log" 2>&1
status=$?
grep -E "^(netlist|chain [0-9]+):" "$out_dir/netlist.log"
grep -E "^Error|ERROR" "$out_dir/netlist.log" | head -n 5
[ "$status" -eq 0 ] || fail "openroad failed with status $status, see $out_dir/netlist.log"
grep -q "^write_netlist: done" "$out_dir/netlist.log" || fail "the netlist was not written, see $out_dir/netlist.log"

# CELL MODELS
# The models are built from the Liberty functions. Their flops update by
# nonblocking assignment behind a clock tree of continuous assignments, so
# in zero-delay simulation every flop samples SI before any QN moves.
# read_liberty leaves out the clock gates, and the project's own gate model
# stands in, also under the SLVT name that the clock tree gives the gates.
for lib in $LIBS_SS; do
  echo "read_liberty -ignore_miss_func $lib"
done > "$out_dir/cells.ys"
echo "write_verilog -noattr $out_dir/cells.v" >> "$out_dir/cells.ys"
sed 's/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_SL/' "$clock_gate" > "$out_dir/ICGx1_ASAP7_75t_SL.sv"
run yosys -q -l "$out_dir/cells.log" -s "$out_dir/cells.ys" > /dev/null 2>&1
status=$?
[ "$status" -eq 0 ] || fail "yosys failed with status $status, see $out_dir/cells.log"

# BUILD
# The simulation takes under a second, so the C++ is compiled without
# optimization to shorten the build.
run verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module peel_scan_tb --Mdir "$out_dir/obj" -o scan -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
  -I"$out_dir" \
  tb/scan/peel_scan_tb.sv \
  "$out_dir/peel_cfo.v" \
  "$out_dir/cells.v" \
  "$clock_gate" \
  "$out_dir/ICGx1_ASAP7_75t_SL.sv" \
  tb/macros/fakeram7_128x64.sv \
  "$kit_ram" > "$out_dir/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { grep -E "^%Error" "$out_dir/build.log" | head -n 10; fail "verilator failed with status $status, see $out_dir/build.log"; }

# SIMULATE
run timeout 300 "$out_dir/obj/scan" > "$out_dir/simulation.log" 2>&1
status=$?
grep -E "^(chain [0-9]+ |scan shift)" "$out_dir/simulation.log"
[ "$status" -eq 0 ] || fail "the simulation failed with status $status, see $out_dir/simulation.log"
expected=$(grep -c "^chain [0-9]*:" "$out_dir/netlist.log")
passed=$(grep -c "^chain [0-9]* PASS " "$out_dir/simulation.log")
failed=$(grep -c "^chain [0-9]* FAIL " "$out_dir/simulation.log")
[ "$failed" -eq 0 ] || fail "$failed of $expected chains failed the shift"
[ "$expected" -gt 0 ] && [ "$passed" -eq "$expected" ] || fail "$passed of $expected chains reported a pass"
[ "$(grep "^scan shift:" "$out_dir/simulation.log")" = "scan shift: PASS" ] \
  || fail "the simulation did not end with 'scan shift: PASS', see $out_dir/simulation.log"

echo "check_scan: PASS"
