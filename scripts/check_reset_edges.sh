#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
exec 3>&1

# RTL_DIR and BENCH_SOURCES (the folder that holds tb/ and tests/) select
# other sources, such as the patched copies of an ECO.
rtl_dir=${RTL_DIR:-rtl}
bench=${BENCH_SOURCES:+$BENCH_SOURCES/}
out_dir=build/verif/reset_edges
while getopts "r:o:" option; do
  case "$option" in
    r) rtl_dir=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    *) echo "usage: $0 [-r rtl_folder] [-o output_folder]"; echo "check_reset_edges: FAIL usage"; exit 2 ;;
  esac
done

fail() {
  echo "check_reset_edges: FAIL $1"
  exit 1
}

# Commands are echoed on the terminal even when their output goes to a log.
run() {
  echo "+ $*" >&3
  "$@"
}

cases=(core_idle_early core_idle_middle core_idle_late core_capture core_run core_retune_held core_cand_held
       ring_idle_early ring_idle_middle ring_cand_held
       both_idle both_cand_held both_retune_held
       core_then_ring ring_then_core core_within_ring ring_within_core)

# TOOLS AND MODELS
command -v iverilog >/dev/null || fail "iverilog is not on PATH"
command -v vvp >/dev/null || fail "vvp is not on PATH"
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (FLOW_HOME is '${FLOW_HOME:-}')"
rtl_files=("$rtl_dir"/*.sv)
[ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# Icarus rejects the delay-free edge path in the kit model's specify block,
# and the model ORs a write into the old word. The copy goes without the
# block and writes the word, as in the four-state check.
ram_copy="$out_dir/fakeram_256x64.v"
sed -e '/^ *specify/,/^ *endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$kit_ram" > "$ram_copy" || fail "cannot copy $kit_ram"
grep -q "specify" "$ram_copy" && fail "the specify block of $kit_ram was not removed"
grep -q "mem\[addr_in\] <= wd_in;" "$ram_copy" || fail "the write of $kit_ram was not corrected"

# COMPILE
run iverilog -g2012 -s peel_reset_edges_tb -o "$out_dir/reset_edges.vvp" \
  "${bench}tests/reset_edges/peel_edge_check.sv" \
  "${bench}tests/reset_edges/peel_reset_edges_tb.sv" \
  "${bench}tests/xprop/ICGx1_ASAP7_75t_L.sv" \
  "$ram_copy" \
  "${bench}tb/macros/fakeram7_128x64.sv" \
  "${rtl_files[@]}" > "$out_dir/compile.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { grep -v "constant selects in always_\* processes" "$out_dir/compile.log" | tail -n 20;
                         fail "iverilog failed with status $status, see $out_dir/compile.log"; }

# SIMULATE
log="$out_dir/simulation.log"
run timeout 300 vvp -n "$out_dir/reset_edges.vvp" > "$log" 2>&1
status=$?
sed -n 's/^RESET_EDGES \(case .*\)$/\1/p' "$log"
[ "$status" -eq 0 ] || fail "vvp failed with status $status, see $log"

# VERDICT
missing=()
for name in "${cases[@]}"; do
  grep -q "^RESET_EDGES case $name (" "$log" || missing+=("$name")
done
[ "${#missing[@]}" -eq 0 ] || fail "no line for case ${missing[*]}, see $log"
failed=$(grep -c "^RESET_EDGES case .*: FAIL$" "$log")
faults=$(grep -c "^RESET_EDGES FAIL stimulus" "$log")
if [ "$failed" -ne 0 ] || [ "$faults" -ne 0 ]; then
  grep "^RESET_EDGES FAIL " "$log" | head -n 20
  fail "$failed of ${#cases[@]} cases, $faults stimulus faults, see $log"
fi
[ "$(grep "^RESET_EDGES" "$log" | tail -n 1)" = "RESET_EDGES PASS" ] \
  || fail "the simulation did not end with RESET_EDGES PASS, see $log"

echo "check_reset_edges: PASS"
