#!/bin/bash
set -u

cd "$(dirname "$0")/../.."
eco=build/eco/tree
failures=0

if [ ! -f "$eco/patched" ]; then
  echo "$eco is not patched, run make eco-tree first"
  exit 1
fi

# BUILD
# name, design file, folder the RTL is taken from, bench folder
build_bench() {
  local dir=build/bench/eco_probe_$1
  rm -rf "$dir"
  mkdir -p "$dir"
  {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/dsb_top.json \
      | sed "s#^rtl/#$2/#"
    echo macros/fakeregfile_128x64.v
    echo "$3/dsb_tb_icg.sv"
    echo "$3/dsb_ref_model.sv"
    echo "$3/dsb_top_tb.sv"
  } > "$dir/files.f"
  verilator --cc --main --exe --timing --build -O1 --x-initial unique --x-assign unique -Wno-fatal \
    -Wno-lint -Wno-style -j 4 --top-module dsb_top_tb -f "$dir/files.f" --Mdir "$dir/obj" -o bench \
    > "$dir/build.log" 2>&1
}

build_bench locked "$eco/rtl" tb &
locked_build=$!
build_bench patched rtl "$eco/tb" &
patched_build=$!
wait $locked_build || { echo "locked bench: build failed, see build/bench/eco_probe_locked/build.log"; exit 1; }
wait $patched_build || { echo "patched bench: build failed, see build/bench/eco_probe_patched/build.log"; exit 1; }

# PROBES
# name, run, pattern of the check that must fire
probe() {
  local dir=build/bench/eco_probe_$1
  local log
  local line
  log="$dir/$(echo "$2" | tr -d '+' | tr ' ' ',').log"
  # shellcheck disable=SC2086
  timeout 300 "$dir/obj/bench" $2 +period_ns=0.909 > "$log" 2>&1
  line=$(grep -m 1 -E "^BENCH FAIL cycle [0-9]+: $3" "$log")
  if grep -q "^BENCH FAIL" "$log" && [ -n "$line" ]; then
    echo "PASS $1: $line"
  else
    echo "FAIL $1: expected check did not fire, see $log"
    grep -m 3 "^BENCH" "$log" | sed 's/^/    /'
    failures=$((failures + 1))
  fi
  grep "^BENCH FAIL [0-9]* errors" "$log" | sed 's/^/    /'
}

echo "locked bench on the ECO's RTL ($eco/rtl)"
probe locked "+test=credits" 'cmd_full\[[0-9]+\] is 1, expected 0'
echo "patched bench on release 1.1's RTL (rtl/)"
probe patched "+test=credits" 'queue [0-9]+: a descriptor sent under the cmd_full rule finds no place'

if [ "$failures" -ne 0 ]; then
  echo "$failures probes did not fail as expected"
  exit 1
fi
