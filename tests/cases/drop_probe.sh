#!/bin/bash
# The drop check must fail on a top fed from one bump of each rail, and on
# reports with a figure cut out, a percentage lowered by hand, a slice power
# above what the top carries, or no report at all. Each case must fail for
# its own reason, since the real reports may fail too.
set -u
slice_report=$1
top_report=$2
one_bump_report=$3
probe_dir=$4
mkdir -p "$probe_dir"
missed=0

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  local output
  if output=$(python3 flow/power/check_drop.py --pending /dev/null "$@" 2>&1); then
    echo "FAIL the drop check passed $name"
    missed=$((missed + 1))
  elif ! grep -q -- "$pattern" <<< "$output"; then
    echo "FAIL the drop check failed on $name, but not with '$pattern':"
    sed 's/^/  /' <<< "$output"
    missed=$((missed + 1))
  else
    echo "PASS the drop check fails on $name"
  fi
}

# ONE BUMP
expect_fail "a top fed from one bump of each rail" "^FAIL dsb_top_ir_drop_VDD" "$slice_report" "$one_bump_report"

# FIGURE CUT OUT
grep -v "^drop level=slice map=R0 net=VSS " "$slice_report" > "$probe_dir/slice_cut.rpt"
expect_fail "a slice report without its R0 VSS line" "has no VSS line" "$probe_dir/slice_cut.rpt" "$top_report"

# PERCENTAGE LOWERED
sed '/^drop .*net=VDD/s/worst_pct=[0-9.]*/worst_pct=0.100/' "$top_report" > "$probe_dir/top_lowered.rpt"
expect_fail "a top report whose VDD percentage was lowered" "gives 0.100%" "$slice_report" "$probe_dir/top_lowered.rpt"

# FIELD UNREADABLE
sed '/^drop .*net=VDD/s/worst_mv=[0-9.]*/worst_mv=n\/a/' "$top_report" > "$probe_dir/top_unread.rpt"
expect_fail "a top report with an unreadable figure" "could not convert" "$slice_report" "$probe_dir/top_unread.rpt"

# SLICE POWER ABOVE THE TOP'S
sed '/^power/s/slice_mw=[0-9.]*/slice_mw=1.0/' "$top_report" > "$probe_dir/top_low_slice.rpt"
expect_fail "a top that carries less than the slice draws" "below the slice's own" "$slice_report" "$probe_dir/top_low_slice.rpt"

# NO REPORT
expect_fail "a missing slice report" "no report" "$probe_dir/absent.rpt" "$top_report"

if [ "$missed" -ne 0 ]; then
  exit 1
fi
