#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/.."

# The patched sources come from make eco_sources. The runs are those of the
# locked bench (tb/ and design.json), on rtl/ against the patched RTL.
sources=${ECO_SOURCES:-build/eco/src}
new_rtl=$sources/rtl
out_dir=build/eco/verif/ports
options=()
while getopts "r:o:m:n:" option; do
  case "$option" in
    r) new_rtl=$OPTARG ;;
    o) out_dir=$OPTARG ;;
    m|n) options+=("-$option" "$OPTARG") ;;
    *) echo "usage: $0 [-r rtl_folder] [-o output_folder] [-m port] [-n core_edges]"
       echo "check_ports: FAIL usage"; exit 2 ;;
  esac
done

monitor=$sources/tests/ports/peel_start_monitor.sv
if [ ! -f "$monitor" ]; then
  echo "check_ports: FAIL $monitor not found (make eco_sources)"
  exit 1
fi

# The locked bench stops at its first error, and on the patched RTL its
# check that STATUS bits 31:19 read 0 fails at the first read of a saturated
# fit. A high error limit lets it run on, so that the rest of the run is
# compared too. It changes nothing else, and the reference run has no error.
export PORTS_REFERENCE_RTL=rtl
export PORTS_MONITORS=$monitor
export PORTS_PLUSARGS=+max_errors=1000000
export PORTS_JUDGE="python3 scripts/explain_eco_ports.py ${PORTS_JUDGE_OPTIONS:-}"
exec bash scripts/check_ports.sh -r "$new_rtl" -o "$out_dir" "${options[@]}"
