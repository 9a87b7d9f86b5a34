#!/usr/bin/env bash
# Runs the CI steps in three lanes side by side, keeps each log, and ends on a count of passes and failures.
set -u
cd "$(dirname "$0")/.."

# Each lane pins its own thread count, so that the layout repeats whatever
# else runs beside it.
FUNCTION_THREADS="${FUNCTION_THREADS:-5}"
LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
start_all=$SECONDS

# A step writes its log and a result line, pass or FAIL with its time.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name started"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    echo "pass $((SECONDS - start))" > "$LOGS/$name.result"
  else
    echo "FAIL $((SECONDS - start))" > "$LOGS/$name.result"
  fi
  echo "== $name $(cut -d' ' -f1 "$LOGS/$name.result") ($((SECONDS - start)) s)"
}

# FUNCTION
function_lane() {
  step slice-function signoff run signoff/dsb_slice.toml -j "$FUNCTION_THREADS" \
    --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/dsb_slice.function
  step top-function signoff run signoff/dsb_top.toml -j "$FUNCTION_THREADS" \
    --only "${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" --out build/signoff/dsb_top.function
  step depth-6-and-14 make test-depth
}

# SLICE CHECKS
# These read the routed slice only, and run while the top is laid out.
slice_lane() {
  step slice-early make slice-early
  step slice-slack python3 scripts/check_slack.py build/slice/reports/3_place_wns.rpt dsb_slice_place_slack
  step slice-routed-slack python3 scripts/check_slack.py build/slice/reports/6_final_summary.rpt dsb_slice_final_slack
  step slice-route-check make slice-route-check
  step route-check-probe make route-check-probe
  step slice-slvt python3 scripts/check_vt.py build/slice/6_final.def dsb_slice
  step slice-equiv make slice-equiv
  step scan-sim-slice make scan-sim-slice
  step xprop-slice make xprop-slice
}

# LAYOUT AT FULL SIZE, AS FAR AS EACH LEVEL GOES
layout_lane() {
  step slice-layout make slice slice-final
  slice_lane &
  local slice_checks=$!
  step top-layout make top-final top-images top-sources
  step top-sources git diff --exit-code signoff/dsb_top.sources.toml
  step top-early make top-early
  step top-slack python3 scripts/check_slack.py build/top/reports/3_place_wns.rpt dsb_top_place_slack
  step top-routed-slack python3 scripts/check_slack.py build/top/reports/6_final_summary.rpt dsb_top_final_slack
  step top-route-check make top-route-check
  step top-slvt python3 scripts/check_vt.py build/top/6_final.def dsb_top
  step top-equiv make top-equiv
  step scan-sim-top make scan-sim-top
  step xprop-top make xprop-top
  wait "$slice_checks"

  # Checks of both levels, and the probes
  step floorplan-check make floorplan-check
  step floorplan-check-probe make floorplan-check-probe
  step slvt-check-probe bash tests/cases/slvt_probe.sh build/top/3_place.def
  step slack-check-probe python3 scripts/check_slack_probe.py
  step scan-sim-probe make scan-sim-probe
  step xprop-probe make xprop-probe

  # FLAT TIMING
  step flat-check make flat-timing flat-check
  step flat-check-probe make flat-check-probe
}

function_lane > "$LOGS/function_lane.out" 2>&1 &
function_pid=$!
layout_lane
wait "$function_pid"
cat "$LOGS/function_lane.out"

# SUMMARY
steps=(slice-function top-function depth-6-and-14
  slice-layout slice-early slice-slack slice-routed-slack slice-route-check route-check-probe slice-slvt
  slice-equiv scan-sim-slice xprop-slice
  top-layout top-sources top-early top-slack top-routed-slack top-route-check top-slvt top-equiv
  scan-sim-top xprop-top floorplan-check floorplan-check-probe slvt-check-probe slack-check-probe
  scan-sim-probe xprop-probe flat-check flat-check-probe)
passed=0
failed=0
failures=()
for name in "${steps[@]}"; do
  if [ ! -f "$LOGS/$name.result" ]; then
    result="FAIL (did not run)"
  else
    result=$(cat "$LOGS/$name.result")
  fi
  echo "== $name: $result"
  if [[ $result == pass* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
    if [ -f "$LOGS/$name.log" ]; then
      echo "   last lines of $LOGS/$name.log:"
      tail -25 "$LOGS/$name.log" | sed 's/^/   | /'
    fi
  fi
  if [ -f "$LOGS/$name.log" ]; then
    grep -E "^(PASS|FAIL|OPEN|SIGNOFF) " "$LOGS/$name.log" | head -40 | sed 's/^/   /'
  fi
done

echo "ci: ${passed} passed, ${failed} failed in $((SECONDS - start_all)) s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
