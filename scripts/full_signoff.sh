#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

RUN_DIR=$1
SIGNOFF=${SIGNOFF:-signoff}
THREADS=${THREADS:-4}
MAKE_RUN=${MAKE_RUN:-make}
LOGS=$RUN_DIR/logs
passed=0
failed=0
failures=()

# A step passes on exit 0. A sign-off step also needs the verdict SIGNOFF PASS,
# since OPEN and PARTIAL end with exit 0 too.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local log=$LOGS/$name.log
  echo "== $name"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -oE '^SIGNOFF [A-Z]+' "$log" | tail -1)
  if [ "$status" -eq 0 ] && { [ "${name#signoff-}" = "$name" ] || [ "$verdict" = "SIGNOFF PASS" ]; }; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s, exit $status${verdict:+, $verdict}), last lines of $log:"
    tail -15 "$log" | sed 's/^/   | /'
  fi
}

in_tree() {
  (cd "$TREE" && "$@")
}

# CLEAN CHECKOUT
# The clone stands beside this tree rather than inside it, so that sign-off's
# lock check finds the same locked limits for it as for this tree.
TREE=$(cd .. && pwd)/$(basename "$PWD")-signoff
rm -rf "$RUN_DIR" "$TREE"
mkdir -p "$LOGS"
exec > >(tee "$RUN_DIR/summary.log") 2>&1
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
echo "commit $commit, $changed tracked files changed and left out"
step checkout git clone --quiet --no-checkout . "$TREE"
step checkout-commit git -C "$TREE" checkout --quiet --detach "$commit"

# LAYOUT OF BOTH LEVELS TO GDS
step slice-layout in_tree "$MAKE_RUN" slice slice-final
step top-layout in_tree "$MAKE_RUN" top-final build/top/dsb_top.sources.toml

# OWN CHECKS
step floorplan-check in_tree "$MAKE_RUN" floorplan-check
step scan-sim-slice in_tree "$MAKE_RUN" scan-sim-slice
step scan-sim-top in_tree "$MAKE_RUN" scan-sim-top
step xprop-slice in_tree "$MAKE_RUN" xprop-slice
step xprop-top in_tree "$MAKE_RUN" xprop-top
step flat-check in_tree "$MAKE_RUN" flat-timing flat-check
step slice-equiv in_tree "$MAKE_RUN" slice-equiv
step top-equiv in_tree "$MAKE_RUN" top-equiv

# SIGN-OFF
# The slice runs first, because the top's check of its levels reads the
# slice's verdict from build/signoff/dsb_slice. With nothing left in
# tb/pending the release bars apply, and the figures are compared with
# the committed runs/signoff.csv. Otherwise each run writes its figures to the
# clone's copy of it.
bars=(--record)
if ! grep -qvE '^[[:space:]]*(#|$)' "$TREE/tb/pending"; then
  bars=(--release)
fi
echo "sign-off options: ${bars[*]}"
step signoff-slice in_tree "$SIGNOFF" run signoff/dsb_slice.toml -j "$THREADS" "${bars[@]}" --out build/signoff/dsb_slice
step signoff-top in_tree "$SIGNOFF" run signoff/dsb_top.toml -j "$THREADS" "${bars[@]}" --out build/signoff/dsb_top

echo "signoff: ${passed} passed, ${failed} failed, commit $commit, ${SECONDS} s"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
