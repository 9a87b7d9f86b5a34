#!/usr/bin/env bash
# Runs every CI step in order, keeps each log, and ends on a count of passes and failures.
set -u
cd "$(dirname "$0")/.."

THREADS="${THREADS:-14}"
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -25 "$LOGS/$name.log" | sed 's/^/   | /'
  fi
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " "$LOGS/$name.log" | head -40 | sed 's/^/   /'
}

# FUNCTION
step slice-function signoff run signoff/dsb_slice.toml -j "$THREADS" --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out build/signoff/dsb_slice.function
step top-function signoff run signoff/dsb_top.toml -j "$THREADS" --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" \
  --out build/signoff/dsb_top.function

step depth-6-and-14 make test-depth

# LAYOUT AT FULL SIZE, AS FAR AS EACH LEVEL GOES
step slice-layout make slice slice-final
step slice-early make slice-early
step slice-slack python3 scripts/check_slack.py build/slice/reports/3_place_wns.rpt dsb_slice_place_slack
step slice-routed-slack python3 scripts/check_slack.py build/slice/reports/6_final_summary.rpt dsb_slice_final_slack
step slice-route-check make slice-route-check
step route-check-probe make route-check-probe
step top-layout make top-final top-images top-sources
step top-sources git diff --exit-code signoff/dsb_top.sources.toml
step top-early make top-early
step top-slack python3 scripts/check_slack.py build/top/reports/3_place_wns.rpt dsb_top_place_slack
step top-routed-slack python3 scripts/check_slack.py build/top/reports/6_final_summary.rpt dsb_top_final_slack
step top-route-check make top-route-check
step slice-equiv make slice-equiv
step top-equiv make top-equiv
step floorplan-check make floorplan-check
step slice-slvt python3 scripts/check_vt.py build/slice/6_final.def dsb_slice
step top-slvt python3 scripts/check_vt.py build/top/6_final.def dsb_top
step slvt-check-probe bash tests/cases/slvt_probe.sh build/top/3_place.def
step floorplan-check-probe make floorplan-check-probe
step slack-check-probe python3 scripts/check_slack_probe.py

# SIMULATION OF THE FINAL NETLISTS
step scan-sim-slice make scan-sim-slice
step scan-sim-top make scan-sim-top
step scan-sim-probe make scan-sim-probe
step xprop-slice make xprop-slice
step xprop-top make xprop-top
step xprop-probe make xprop-probe

# FLAT TIMING
step flat-check make flat-timing flat-check
step flat-check-probe make flat-check-probe

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
