#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."
root=$(pwd)
exec 3>&1

commit=5082366
new_rtl=rtl
out_dir=build/verif/ports
mutation=""
min_core_edges=1000
while getopts "c:r:o:m:n:" option; do
  case "$option" in
    c) commit=$OPTARG ;;
    r) new_rtl=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    m) mutation=$OPTARG ;;
    n) min_core_edges=$OPTARG ;;
    *) echo "usage: $0 [-c reference_commit] [-r rtl_folder] [-o output_folder] [-m port] [-n core_edges]"
       echo "check_ports: FAIL usage"; exit 2 ;;
  esac
done

# The comparison of an ECO (scripts/check_eco_ports.sh) sets these: a folder
# of reference RTL in place of a commit's rtl/, monitors bound into both
# builds, plusargs for every run, and a command that judges the traces of a
# run folder in place of the comparison below. The judge prints the COUNTS
# line of that comparison, with the differing edges that it cannot explain.
reference_rtl=${PORTS_REFERENCE_RTL:-}
read -r -a monitors <<< "${PORTS_MONITORS:-}"
extra_plusargs=${PORTS_PLUSARGS:-}
judge=${PORTS_JUDGE:-}

fail() {
  echo "check_ports: FAIL $1"
  exit 1
}

# Commands are echoed on the terminal even when their output goes to a log.
run() {
  echo "+ $*" >&3
  "$@"
}

[[ "$min_core_edges" =~ ^[0-9]+$ ]] && [ "$min_core_edges" -gt 0 ] || fail "-n takes a positive number, not '$min_core_edges'"

# ring_clk runs 11 to 12 times slower than core_clk at either grade.
min_ring_edges=$((min_core_edges / 20))
[ "$min_ring_edges" -gt 0 ] || min_ring_edges=1

# TOOLS AND MODELS
command -v git >/dev/null || fail "git is not on PATH"
command -v verilator >/dev/null || fail "verilator is not on PATH"
command -v python3 >/dev/null || fail "python3 is not on PATH"
kit_ram="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
[ -f "$kit_ram" ] || fail "kit model $kit_ram not found (FLOW_HOME is '${FLOW_HOME:-}')"
new_files=("$new_rtl"/*.sv)
[ -f "${new_files[0]}" ] || fail "no RTL in $new_rtl"
[ -n "$out_dir" ] || fail "empty output folder"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)

# REFERENCE RTL
if [ -n "$reference_rtl" ]; then
  reference_files=("$reference_rtl"/*.sv)
  [ -f "${reference_files[0]}" ] || fail "no RTL in $reference_rtl"
  rm -rf "$out_dir/reference" "$out_dir/new" "$out_dir/runs" || fail "cannot clear $out_dir"
  mkdir -p "$out_dir/reference/rtl" "$out_dir/new/rtl" "$out_dir/runs" || fail "cannot create folders in $out_dir"
  cp "${reference_files[@]}" "$out_dir/reference/rtl/" || fail "cannot copy $reference_rtl"
  reference_name=$reference_rtl
  echo "reference: $reference_rtl, ${#reference_files[@]} files"
else
  git rev-parse --is-inside-work-tree >/dev/null 2>&1 || fail "$root is not a git checkout"
  git rev-parse --verify -q "$commit^{commit}" >/dev/null || fail "commit $commit is not in this repository"
  rm -rf "$out_dir/reference" "$out_dir/new" "$out_dir/runs" || fail "cannot clear $out_dir"
  mkdir -p "$out_dir/reference" "$out_dir/new/rtl" "$out_dir/runs" || fail "cannot create folders in $out_dir"
  git archive "$commit" rtl | tar -x -C "$out_dir/reference" || fail "cannot extract rtl/ of $commit"
  reference_files=("$out_dir/reference/rtl"/*.sv)
  [ -f "${reference_files[0]}" ] || fail "commit $commit has no RTL in rtl/"
  reference_name="rtl/ of $commit"
  echo "reference: rtl/ of $(git rev-parse --short "$commit^{commit}"), ${#reference_files[@]} files"
fi
for monitor in "${monitors[@]}"; do
  [ -f "$monitor" ] || fail "monitor $monitor not found"
done

# NEW RTL
cp "${new_files[@]}" "$out_dir/new/rtl/" || fail "cannot copy $new_rtl"
echo "new: $new_rtl, ${#new_files[@]} files"
if diff -rq "$out_dir/reference/rtl" "$out_dir/new/rtl" >/dev/null; then
  echo "note: the new RTL equals the reference"
fi

# MUTATION
# A bad input for the check itself: one handshake output of the new copy
# passes through one more flop of its own clock.
if [ -n "$mutation" ]; then
  case "$mutation" in
    s_axis_tready|peak_ready|cand_valid|retune_valid) mutation_clock=core_clk ;;
    ring_out_valid) mutation_clock=ring_clk ;;
    *) fail "-m takes s_axis_tready, peak_ready, cand_valid, retune_valid or ring_out_valid, not '$mutation'" ;;
  esac
  top="$out_dir/new/rtl/peel_cfo.sv"
  sed -i -e "s/^  assign $mutation = \(.*\);\$/  logic ${mutation}_delayed;\n  always_ff @(posedge $mutation_clock) ${mutation}_delayed <= \1;\n  assign $mutation = ${mutation}_delayed;/" \
    "$top" || fail "cannot edit $top"
  [ "$(grep -c "${mutation}_delayed" "$top")" -eq 3 ] || fail "the mutation of $mutation did not apply to $top"
  echo "mutation: $mutation delayed by one $mutation_clock edge in the new copy"
  grep -n "${mutation}_delayed" "$top"
fi

# RUNS
# The runs and periods are those that the sign-off bench uses: the plusargs
# of the design file, with +period_ns of its first clock added last.
bench_runs() {
  python3 - "$1" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
print(design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
EOF
}

grades=(1v0 1v1)
declare -A design_file=([1v0]=design.json [1v1]=design_1v1.json)
declare -A period
runs=()
for grade in "${grades[@]}"; do
  mapfile -t lines < <(bench_runs "${design_file[$grade]}") || fail "cannot read ${design_file[$grade]}"
  [ "${#lines[@]}" -ge 2 ] || fail "no bench runs in ${design_file[$grade]}"
  [[ "${lines[0]}" =~ ^[0-9.]+$ ]] || fail "no core_clk period in ${design_file[$grade]}"
  period[$grade]=${lines[0]}
  if [ "$grade" = "${grades[0]}" ]; then
    runs=("${lines[@]:1}")
  elif [ "${lines[*]:1}" != "${runs[*]}" ]; then
    fail "the bench runs of ${design_file[$grade]} differ from those of ${design_file[${grades[0]}]}"
  fi
done
echo "periods: 1v0 ${period[1v0]} ns, 1v1 ${period[1v1]} ns"

# Every test of the bench's own list must be among the runs.
mapfile -t tests < <(sed -n 's/^ *"\([a-z_0-9]*\)": test_.*$/\1/p' tb/peel_cfo_tb.sv)
grep -q 'test_name == "both_resets"' tb/peel_cfo_tb.sv && tests+=(both_resets)
[ "${#tests[@]}" -gt 0 ] || fail "no test list found in tb/peel_cfo_tb.sv"
for test in "${tests[@]}"; do
  printf '%s\n' "${runs[@]}" | grep -q -- "+test=$test\( \|\$\)" || fail "test $test of the bench has no run"
done
echo "runs: ${#runs[@]} at each grade, tests ${tests[*]}"

# The kit model ORs a write into the old word. The copy in the output folder
# writes it, as the sign-off tool corrects it.
ram_copy="$out_dir/fakeram_256x64.v"
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_ram" > "$ram_copy" \
  || fail "cannot copy $kit_ram"
grep -q "mem\[addr_in\] <= wd_in;" "$ram_copy" || fail "the write of $kit_ram was not corrected"

# BUILD
# As the sign-off bench, flops without a reset start from zero, or from
# random values in the runs that ask for it.
for side in reference new; do
  run verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module peel_cfo_tb --Mdir "$out_dir/$side/obj" -o bench \
    tests/xprop/ICGx1_ASAP7_75t_L.sv \
    "$ram_copy" \
    tb/macros/fakeram7_128x64.sv \
    "$out_dir/$side/rtl"/*.sv \
    tb/peel_tb_ring_master.sv tb/peel_tb_stream_source.sv tb/peel_tb_peak_source.sv tb/peel_tb_result_sink.sv \
    tb/peel_cfo_tb.sv \
    tests/ports/peel_port_monitor.sv "${monitors[@]}" > "$out_dir/$side/build.log" 2>&1
  status=$?
  [ "$status" -eq 0 ] || { tail -n 20 "$out_dir/$side/build.log"; fail "verilator failed on the $side RTL with status $status, see $out_dir/$side/build.log"; }
  [ -x "$out_dir/$side/obj/bench" ] || fail "no bench binary in $out_dir/$side/obj"
done

# SIMULATE
# A run is named as the sign-off bench names it, after its plusargs.
simulate() {
  local side=$1 grade=$2 plusargs=$3 name=$4
  local folder="$out_dir/runs/$grade/$name"
  # shellcheck disable=SC2086
  timeout 300 "$out_dir/$side/obj/bench" +verilator+seed+1 $plusargs $extra_plusargs +period_ns=${period[$grade]} \
    +ports_trace="$folder/$side.trace" > "$folder/$side.log" 2>&1
  echo $? > "$folder/$side.status"
}

jobs_running=0
for grade in "${grades[@]}"; do
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    mkdir -p "$out_dir/runs/$grade/$name" || fail "cannot create $out_dir/runs/$grade/$name"
    for side in reference new; do
      if [ "$jobs_running" -ge 4 ]; then
        wait -n
        jobs_running=$((jobs_running - 1))
      fi
      simulate "$side" "$grade" "$plusargs" "$name" &
      jobs_running=$((jobs_running + 1))
    done
  done
done
wait

# COMPARE
# Lines that start with '#' are the trace's header, its marks and the edges
# before the end of the first reset, and are counted but not compared. The
# header names the columns of a line after a leading '#'.
compare() {
  awk -v reference="$1" -v new="$2" '
    function next_line(file, side,    line, fields) {
      while ((getline line < file) > 0) {
        if (line ~ /^# clock /) { header[side] = line; continue }
        if (line ~ /^# settled /) { settled[side] = line; continue }
        if (line ~ /^# end /) { ended[side] = 1; continue }
        if (line ~ /^# (core|ring) /) {
          split(line, fields, " ")
          skipped[side, fields[2]]++
          early[side, ++early_lines[side]] = substr(line, 3)
          continue
        }
        if (line ~ /^(core|ring) /) { return line }
        unparsed[side] = line
        return ""
      }
      return ""
    }
    BEGIN {
      while (1) {
        a = next_line(reference, "reference")
        b = next_line(new, "new")
        if (a == "" || b == "") break
        if (columns == 0) columns = split(header["reference"], names, " ")
        split(a, x, " ")
        split(b, y, " ")
        if (x[1] != y[1] || x[2] != y[2] || x[3] != y[3]) {
          steps = sprintf("%s edge %s at %s ns in the reference, %s edge %s at %s ns in the new RTL", x[1], x[2], x[3], y[1], y[2], y[3])
          break
        }
        compared[x[1]]++
        if (a != b) {
          differing++
          for (i = 4; i < columns; i++) {
            port = names[i + 1]
            if (x[i] != y[i] && !(port in first)) {
              first[port] = sprintf("%s_clk edge %s (%s ns): %s in the reference, %s in the new RTL", x[1], x[2], x[3], x[i], y[i])
              order[++ports] = port
            }
          }
        }
      }
      # Read on to the end marks, counting the edges that one trace has beyond the other.
      if (a != "") { extra["reference"] = 1; while (next_line(reference, "reference") != "") extra["reference"]++ }
      if (b != "") { extra["new"] = 1; while (next_line(new, "new") != "") extra["new"]++ }
      faults = 0
      for (s = 1; s <= 2; s++) {
        side = s == 1 ? "reference" : "new"
        if (!(side in header)) { print "FAULT " side " trace has no header"; faults++ }
        if (!(side in settled)) { print "FAULT " side " trace never reached the end of the first reset"; faults++ }
        if (!(side in ended)) { print "FAULT " side " trace has no end mark (the run stopped early)"; faults++ }
        if (side in unparsed) { print "FAULT " side " trace line not read: " unparsed[side]; faults++ }
      }
      if (header["reference"] != header["new"]) { print "FAULT the traces have different headers"; faults++ }
      if (steps != "") { print "FAULT traces out of step: " steps; faults++ }
      else if (extra["reference"] + extra["new"] > 0) {
        print "FAULT " (extra["new"] > 0 ? "the reference" : "the new") " trace ends first, after " compared["core"] + 0 \
          " core_clk edges, and the other has " extra["reference"] + extra["new"] " edges more"
        faults++
      }
      sub(/^# settled at /, "", settled["reference"])
      printf "COUNTS core %d ring %d skipped_core %d skipped_ring %d differing %d faults %d from %s\n", compared["core"], compared["ring"],
        skipped["reference", "core"], skipped["reference", "ring"], differing, faults, settled["reference"]
      for (i = 1; i <= ports; i++) print "DIFF " order[i] " first at " first[order[i]]

      # Edges before the end of the first reset are not compared, but a
      # difference there is named, because the bench draws its stimulus from
      # one random sequence and may draw it differently afterwards.
      for (n = 1; n <= early_lines["reference"] && n <= early_lines["new"]; n++) {
        if (early["reference", n] == early["new", n]) continue
        split(early["reference", n], x, " ")
        split(early["new", n], y, " ")
        for (i = 4; i < columns && x[i] == y[i]; i++);
        printf "EARLY %s at %s_clk edge %s (%s ns): %s in the reference, %s in the new RTL\n", names[i + 1], x[1], x[2], x[3], x[i], y[i]
        break
      }
    }'
}

passed=0
failed=0
total_core=0
total_ring=0
for grade in "${grades[@]}"; do
  for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    folder="$out_dir/runs/$grade/$name"
    problems=()
    for side in reference new; do
      status=$(cat "$folder/$side.status" 2>/dev/null)
      [ "$status" = "0" ] || problems+=("$side run exit status ${status:-missing}, see $folder/$side.log")
      # The judge weighs the verdict of the new run against the differences.
      if [ "$side" = reference ] || [ -z "$judge" ]; then
        [ "$(grep -E "^BENCH (PASS|FAIL)" "$folder/$side.log" 2>/dev/null | tail -n 1)" = "BENCH PASS" ] \
          || problems+=("$side run did not end with BENCH PASS")
      fi
      [ -s "$folder/$side.trace" ] || problems+=("$side trace missing")
    done
    if [ -s "$folder/reference.trace" ] && [ -s "$folder/new.trace" ]; then
      if [ -n "$judge" ]; then
        # shellcheck disable=SC2086
        $judge "$folder" > "$folder/compare.txt" 2>&1 || problems+=("the judge failed, see $folder/compare.txt")
      else
        compare "$folder/reference.trace" "$folder/new.trace" > "$folder/compare.txt" 2>&1 \
          || problems+=("comparison failed, see $folder/compare.txt")
      fi
      counts=$(grep "^COUNTS " "$folder/compare.txt")
      if [ -z "$counts" ]; then
        problems+=("no counts from the comparison, see $folder/compare.txt")
      else
        read -r _ _ core _ ring _ skipped_core _ skipped_ring _ differing _ faults _ from <<< "$counts"
        echo "$grade $name: compared $core core_clk and $ring ring_clk edges from $from," \
             "skipped $skipped_core core_clk and $skipped_ring ring_clk edges before the end of the first reset"
        total_core=$((total_core + core))
        total_ring=$((total_ring + ring))
        [ "$differing" -eq 0 ] || problems+=("$differing compared edges differ${judge:+ without an explanation}")
        [ "$faults" -eq 0 ] || problems+=("$faults trace faults")
        [ "$core" -ge "$min_core_edges" ] || problems+=("$core core_clk edges compared, fewer than $min_core_edges")
        [ "$ring" -ge "$min_ring_edges" ] || problems+=("$ring ring_clk edges compared, fewer than $min_ring_edges")
      fi
      grep -E "^(DIFF|FAULT|EXPLAINED|NOTE) " "$folder/compare.txt" | sed "s|^|  |"
      sed -n "s|^EARLY \(.*\)\$|  note: the traces differ before the end of the first reset (not compared), first \1|p" "$folder/compare.txt"
    fi
    if [ "${#problems[@]}" -eq 0 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      printf '  %s\n' "${problems[@]}"
      echo "$grade $name: FAIL"
    fi
  done
done

# VERDICT
total=$((passed + failed))
[ "$total" -eq $((${#runs[@]} * ${#grades[@]})) ] || fail "$total runs judged, $((${#runs[@]} * ${#grades[@]})) expected"
[ "$failed" -eq 0 ] || fail "$failed of $total runs differ or could not be compared, see $out_dir/runs"
echo "compared $total_core core_clk and $total_ring ring_clk edges in $total runs, at least $min_core_edges and $min_ring_edges in each"
if [ -n "$judge" ]; then
  echo "check_ports: PASS $passed runs, every difference from $reference_name explained"
else
  echo "check_ports: PASS $passed runs equal to rtl/ of $commit"
fi
