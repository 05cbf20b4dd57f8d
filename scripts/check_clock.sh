#!/usr/bin/env bash
# Usage: DATABASE=... SPEF=... bash scripts/check_clock.sh (through make, which exports the libraries)
set -u -o pipefail

cd "$(dirname "$0")/.."

export DATABASE=${DATABASE:-build/flow/7_finish.odb}
export SPEF=${SPEF-build/flow/7_finish.spef}
out_dir=${CLOCK_OUT:-build/clock}
corners=(SS TT FF)

fail() {
  echo "$1"
  echo "check_clock: FAIL"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not on PATH"
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# CORNERS
# One session per corner, each on one thread, all three at once, and a
# fourth that extracts the database again when a SPEF is given.
declare -A jobs
for corner in "${corners[@]}"; do
  CORNER=$corner timeout 1800 openroad -no_init -exit -threads 1 scripts/check_clock.tcl \
    > "$out_dir/check_clock_$corner.log" 2>&1 &
  jobs[$corner]=$!
done
extracted=$out_dir/check_clock_extracted.spef
if [ -n "$SPEF" ]; then
  rm -f "$extracted"
  EXTRACT=$extracted timeout 1800 openroad -no_init -exit -threads 1 scripts/check_clock.tcl \
    > "$out_dir/check_clock_extract.log" 2>&1 &
  extract_job=$!
fi

# RESULTS
# A corner passes only on a zero exit, its summary line and its own PASS.
failed=0
for corner in "${corners[@]}"; do
  wait "${jobs[$corner]}"
  status=$?
  log="$out_dir/check_clock_$corner.log"
  summary=$(grep "^core_clk at $corner: [0-9]* sinks" "$log")
  if [ -n "$summary" ]; then echo "$summary"; else echo "core_clk at $corner: no result, see $log"; fi
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || ! grep -q "^check_clock $corner: PASS$" "$log"; then
    [ "$status" -eq 124 ] && echo "core_clk at $corner: timed out"
    failed=1
  fi
done

# SPEF AGAINST THE DATABASE
# The SPEF must equal a new extraction of the database net by net, with
# only its date line free, so that the parasitics of another layout are
# refused. File dates say nothing after a checkout, and a sink moved after
# extraction leaves every net annotated. An empty SPEF asks for the
# placement estimate and has nothing to compare.
if [ -n "$SPEF" ]; then
  wait "$extract_job"
  status=$?
  if [ "$status" -ne 0 ] || [ ! -s "$extracted" ]; then
    echo "SPEF $SPEF: no extraction of $DATABASE to compare with, see $out_dir/check_clock_extract.log"
    failed=1
  elif ! awk -v extracted="$extracted" -v spef="$SPEF" -v database="$DATABASE" '
    FNR == 1 { part = "header"; line = 0 }
    /^\*DATE / { next }
    /^\*D_NET / { part = $2 }
    part == "header" {
      line++
      if (FILENAME == extracted) {
        header[line] = $0
        header_lines = line
      } else {
        if (header[line] != $0) header_differs = 1
        spef_header_lines = line
      }
      if (NF == 2 && $1 ~ /^\*[0-9]+$/ && !($1 in name)) name[$1] = $2
      next
    }
    FILENAME == extracted {
      if (!(part in ours)) order[++nets] = part
      ours[part] = ours[part] $0 "\n"
      next
    }
    {
      if (!(part in theirs)) spef_order[++spef_nets] = part
      theirs[part] = theirs[part] $0 "\n"
    }
    END {
      if (spef_header_lines != header_lines) header_differs = 1
      for (i = 1; i <= nets; i++) {
        part = order[i]
        if (part in theirs && theirs[part] == ours[part]) continue
        differ[++differ_count] = part
        split(ours[part], ours_pins, /\*CAP/)
        split(theirs[part], spef_pins, /\*CAP/)
        if (ours_pins[1] != spef_pins[1]) pins[++pin_count] = part
      }
      for (i = 1; i <= spef_nets; i++) {
        part = spef_order[i]
        if (part in ours) continue
        differ[++differ_count] = part
        pins[++pin_count] = part
      }
      if (!header_differs && !differ_count) {
        printf "SPEF %s: the same as an extraction of %s, %d nets\n", spef, database, nets
        exit 0
      }
      if (header_differs) printf "SPEF %s: header or name map differs from an extraction of %s\n", spef, database
      if (differ_count) {
        first = ""
        for (i = 1; i <= 5 && i <= (pin_count ? pin_count : differ_count); i++) {
          part = pin_count ? pins[i] : differ[i]
          first = first " " (part in name ? name[part] : part)
        }
        printf "SPEF %s: %d of %d nets differ from an extraction of %s, %d of them in their pins, first%s\n", \
          spef, differ_count, nets, database, pin_count + 0, first
      }
      exit 1
    }' "$extracted" "$SPEF"; then
    failed=1
  fi
else
  echo "SPEF none: parasitics estimated from placement"
fi

# DETAILS
for corner in "${corners[@]}"; do
  log="$out_dir/check_clock_$corner.log"
  grep -v "^core_clk at $corner: [0-9]* sinks" "$log" | grep "^core_clk at $corner: \|^ring_clk at $corner: "
  grep "^Error" "$log"
done

if [ "$failed" -ne 0 ]; then
  echo "check_clock: FAIL"
  exit 1
fi
echo "check_clock: PASS"
