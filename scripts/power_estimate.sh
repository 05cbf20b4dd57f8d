#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
exec 3>&1

database=${DATABASE:-build/flow/5_cts.odb}
out_dir=${OUT:-build/verif/power_estimate}
started=$SECONDS

fail() {
  echo "$1"
  echo "power_estimate: FAIL"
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
[ -n "${LIBS_TT:-}" ] && [ -n "${MACRO_LIBS:-}" ] || fail "LIBS_TT or MACRO_LIBS is not set: run from make, which reads flow/config.mk"
for lib in $LIBS_TT $MACRO_LIBS; do
  [ -f "$lib" ] || fail "Liberty $lib not found"
done
[[ "${CORE_PERIOD_PS:-}" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "CORE_PERIOD_PS is '${CORE_PERIOD_PS:-}', not a period in ps"
period_ns=$(awk -v ps="$CORE_PERIOD_PS" 'BEGIN { printf "%.4f", ps / 1000 }')
kit_ram="${PLATFORM_DIR:-}/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (PLATFORM_DIR is '${PLATFORM_DIR:-}')"
clock_gate=tests/xprop/ICGx1_ASAP7_75t_L.sv
[ -f "$clock_gate" ] || fail "clock gate model $clock_gate not found"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
rm -rf "$out_dir"/{netlist.v,cells.ys,cells.v,ICGx1_ASAP7_75t_SL.sv,fakeram_256x64.v,power_trace.sv,power_main.cpp,coverage.vlt,obj,coverage.dat} \
  "$out_dir"/{netlist,cells,build,simulation,power}.log "$out_dir"/{instances,registers}.tsv

# NETLIST
run env DATABASE="$database" OUT="$out_dir" openroad -no_init -exit scripts/power_estimate.tcl > "$out_dir/netlist.log" 2>&1
status=$?
grep -E "^netlist:" "$out_dir/netlist.log"
[ "$status" -eq 0 ] || { grep -E "^Error|ERROR" "$out_dir/netlist.log" | head -n 5; fail "openroad failed with status $status, see $out_dir/netlist.log"; }
grep -q "^power_estimate: netlist done" "$out_dir/netlist.log" || fail "the netlist was not written, see $out_dir/netlist.log"

# CELL MODELS
# The models are built from the typical Liberty functions. read_liberty
# leaves out the clock gates, and the project's own gate model stands in,
# also under the SLVT name that the clock tree gives the gates.
for lib in $LIBS_TT; do
  echo "read_liberty -ignore_miss_func $lib"
done > "$out_dir/cells.ys"
echo "write_verilog -noattr $out_dir/cells.v" >> "$out_dir/cells.ys"
sed 's/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_SL/' "$clock_gate" > "$out_dir/ICGx1_ASAP7_75t_SL.sv"
run yosys -q -l "$out_dir/cells.log" -s "$out_dir/cells.ys" > /dev/null 2>&1
status=$?
[ "$status" -eq 0 ] || fail "yosys failed with status $status, see $out_dir/cells.log"

# The kit model ORs a write into the old word. The copy in the output folder
# writes it, as the sign-off tool corrects it, or the bench fails.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$out_dir/fakeram_256x64.v" \
  || fail "cannot copy $kit_ram"
grep -q "mem\[addr_in\] <= wd_in;" "$out_dir/fakeram_256x64.v" || fail "the write of $kit_ram was not corrected"

# TOGGLE COUNTS
# Verilator 5.046 stops with an internal error (V3Localize) when it traces
# this bench, so the activity comes from its toggle coverage instead. The
# bench files and the SRAM models are left out of the count. A top above
# the locked bench prints the run's length.
cat > "$out_dir/power_trace.sv" <<EOF
module power_trace;
  peel_cfo_tb bench ();
  final \$display("POWER_TRACE end_ns %0.3f", \$realtime);
endmodule
EOF
{
  echo '`verilator_config'
  for file in tb/*.sv tb/macros/fakeram7_128x64.sv "$out_dir/fakeram_256x64.v"; do
    echo "coverage_off -file \"$file\""
  done
} > "$out_dir/coverage.vlt"

# The main of --binary, with counts kept per instance. By default the
# coverage file adds up the instances of a module into one count.
cat > "$out_dir/power_main.cpp" <<'EOF'
#include "verilated.h"
#include "verilated_cov.h"
#include "Vpower_trace.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->coveragep()->forcePerInstance(true);
    const std::unique_ptr<Vpower_trace> top{new Vpower_trace{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        VL_PRINTF("power_trace: no events left before $finish\n");
        return 1;
    }

    top->final();
    context->coveragep()->write();
    return 0;
}
EOF

# BUILD
run verilator --cc --exe --build --timing -j 4 --coverage-toggle --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module power_trace --Mdir "$out_dir/obj" -o workload \
  --output-split 20000 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "$out_dir/coverage.vlt" \
  tb/peel_tb_ring_master.sv tb/peel_tb_stream_source.sv tb/peel_tb_peak_source.sv tb/peel_tb_result_sink.sv tb/peel_cfo_tb.sv \
  "$out_dir/power_trace.sv" \
  "$out_dir/netlist.v" \
  "$out_dir/cells.v" \
  "$clock_gate" \
  "$out_dir/ICGx1_ASAP7_75t_SL.sv" \
  tb/macros/fakeram7_128x64.sv \
  "$out_dir/fakeram_256x64.v" \
  "$out_dir/power_main.cpp" > "$out_dir/build.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { grep -E "^%Error" "$out_dir/build.log" | head -n 10; fail "verilator failed with status $status, see $out_dir/build.log"; }
echo "power_estimate: built in $((SECONDS - started)) s"

# SIMULATE
run timeout 3600 "$out_dir/obj/workload" +test=workload +period_ns="$period_ns" \
  +verilator+coverage+file+"$out_dir/coverage.dat" > "$out_dir/simulation.log" 2>&1
status=$?
grep -E "^(INFO test|FIGURE candidate_cycles|BENCH)" "$out_dir/simulation.log"
[ "$status" -eq 0 ] || fail "the simulation failed with status $status, see $out_dir/simulation.log"
grep -q "^BENCH PASS$" "$out_dir/simulation.log" || fail "the bench did not end with 'BENCH PASS', see $out_dir/simulation.log"
duration_ns=$(awk '/^POWER_TRACE end_ns/ { print $3 }' "$out_dir/simulation.log")
[[ "$duration_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no run length in $out_dir/simulation.log"
[ -s "$out_dir/coverage.dat" ] || fail "no toggle counts in $out_dir/coverage.dat"
echo "power_estimate: simulated $duration_ns ns in $((SECONDS - started)) s, toggle counts $(du -h "$out_dir/coverage.dat" | cut -f1)"

# POWER
run env DATABASE="$database" OUT="$out_dir" COVERAGE="$out_dir/coverage.dat" DURATION_NS="$duration_ns" \
  SCOPE=power_trace.bench.dut openroad -no_init -exit scripts/power_estimate.tcl > "$out_dir/power.log" 2>&1
status=$?
grep -E "^(power_estimate|WARNING|annotated|clock gate|registers)" "$out_dir/power.log"
[ "$status" -eq 0 ] || { grep -E "^Error|ERROR" "$out_dir/power.log" | head -n 5; fail "openroad failed with status $status, see $out_dir/power.log"; }
grep -q "^power_estimate: done" "$out_dir/power.log" || fail "the power was not reported, see $out_dir/power.log"
echo "power_estimate: $((SECONDS - started)) s in all, per instance in $out_dir/instances.tsv"
