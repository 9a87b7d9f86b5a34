#!/bin/bash
set -u

cd "$(dirname "$0")/../.."
root=$(pwd)
depths=("$@")
if [ ${#depths[@]} -eq 0 ]; then
  depths=(6 14)
fi
bench=${BENCH_DIR:-tb}
runs=("+test=single_queue" "+test=random +seed=1" "+test=random +seed=2 +pulses=1")
failures=0

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/dsb_top.json
}

for depth in "${depths[@]}"; do
  # The bench cannot override parameters, so each depth builds from its own
  # copy of rtl/ with the package edited.
  dir=${DEPTH_BUILD:-build/bench/depth}$depth
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "${RTL_DIR:-rtl}" "$dir/rtl"
  sed -i -E "s/(localparam int WINDOW_DEPTH = )[0-9]+;/\1$depth;/" "$dir/rtl/dsb_pkg.sv"
  if ! grep -q "localparam int WINDOW_DEPTH = $depth;" "$dir/rtl/dsb_pkg.sv"; then
    echo "depth $depth: WINDOW_DEPTH not found in dsb_pkg.sv"
    exit 1
  fi

  {
    design_files | sed "s#^rtl/#$dir/rtl/#"
    echo macros/fakeregfile_128x64.v
    echo "$bench/dsb_tb_icg.sv"
    echo "$bench/dsb_ref_model.sv"
    echo "$bench/dsb_top_tb.sv"
  } > "$dir/files.f"

  if ! verilator --cc --main --exe --timing --build -O1 --output-groups 4 --output-split-cfuncs 1000 \
       --x-initial unique --x-assign unique -Wno-fatal \
       -Wno-lint -Wno-style -j 4 --top-module dsb_top_tb -f "$dir/files.f" --Mdir "$dir/obj" -o bench \
       > "$dir/build.log" 2>&1; then
    echo "depth $depth: build failed, see $dir/build.log"
    failures=$((failures + 1))
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$dir/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$dir/obj/bench" $run +period_ns=0.909 > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      printf "depth %-3s %-32s pass  %5.1f s\n" "$depth" "$name" "$seconds"
    else
      printf "depth %-3s %-32s FAIL  %5.1f s  see %s\n" "$depth" "$name" "$seconds" "$log"
      grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "$failures failing builds or runs"
  exit 1
fi
