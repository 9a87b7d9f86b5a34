#!/usr/bin/env bash
# Times routed layouts at another functional period, without laying anything
# out again: both levels' SDCs are copied with the period replaced, and flat
# timing (flow/flat/timing.tcl) and the slice alone (flow/flat/alone.tcl) run
# at the slow corner for setup and the fast corner for hold, each session
# followed by the list of its endpoints below ENDPOINTS_SLACK_MAX (0) and
# their groups (scripts/endpoint_groups.py). RETIME_SDC_DIR names the folder
# whose SDCs are copied (constraints/ by default), so that an older release's
# budgets can be timed as they were.
#   PNR_RUN=... scripts/retime.sh PERIOD_PS OUT TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF
# make retime runs it with the router's command line.
set -euo pipefail
cd "$(dirname "$0")/.."
: "${PNR_RUN:?retime: PNR_RUN is not set}"
period=$1 out=$2
export TOP_NETLIST=$3 TOP_SPEF=$4 SLICE_NETLIST=$5 SLICE_SPEF=$6
for file in "$TOP_NETLIST" "$TOP_SPEF" "$SLICE_NETLIST" "$SLICE_SPEF"; do
  [ -s "$file" ] || { echo "retime: $file is missing or empty" >&2; exit 1; }
done
mkdir -p "$out"
for level in dsb_top dsb_slice; do
  sed "s/create_clock -name clk -period [0-9.]* \[get_ports clk\]$/create_clock -name clk -period $period [get_ports clk]/" \
    "${RETIME_SDC_DIR:-constraints}/$level.sdc" > "$out/$level.sdc"
  # A copy whose period did not change would time the old period silently.
  grep -q "^  create_clock -name clk -period $period \[get_ports clk\]$" "$out/$level.sdc" \
    || { echo "retime: no functional clock replaced in $out/$level.sdc" >&2; exit 1; }
done
export SDC=$out/dsb_top.sdc SLICE_SDC=$out/dsb_slice.sdc SIGNOFF_MODE=func
run() {
  local name=$1 corner=$2 session=$3
  env FLAT_CORNER=$corner FLAT_REPORT=$out/$name.rpt ENDPOINTS_REPORT=$out/${name}_endpoints.rpt \
    ENDPOINTS_SESSION=$session $PNR_RUN flow/flat/endpoints.tcl > "$out/$name.log" 2>&1 || { tail -20 "$out/$name.log"; exit 1; }
  python3 scripts/endpoint_groups.py "$out/${name}_endpoints.rpt" > "$out/${name}_groups.rpt"
  echo "$name: $(tail -1 "$out/${name}_groups.rpt")"
}
run flat_slow slow timing.tcl
run flat_fast fast timing.tcl
run alone_slow slow alone.tcl
run alone_fast fast alone.tcl
