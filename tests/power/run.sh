#!/usr/bin/env bash
# Counts each macro's reads and writes in the bench's workload run, per 1,000
# cycles, with a counter bound into the SRAM wrapper.
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=${OUT:-build/access_count}
RUN=${RUN:-+test=workload}
mkdir -p "$OUT"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dsb_top.json"))["files"]))')
verilator --timing --binary -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps --top-module dsb_top_tb --Mdir "$OUT/obj" -o bench -Itb -Irtl \
  macros/fakeregfile_128x64.v tb/dsb_tb_icg.sv $rtl tb/dsb_ref_model.sv tb/dsb_top_tb.sv \
  tests/power/access_count.sv > "$OUT/build.log" 2>&1
"$OUT/obj/bench" $RUN +period_ns=0.909 > "$OUT/run.log" 2>&1
grep -q "BENCH PASS" "$OUT/run.log" || { echo "the bench run did not pass, see $OUT/run.log"; exit 1; }

awk '
  /^ACCESS / {
    name = $2; sub(/\.u_access_count$/, "", name); sub(/^dsb_top_tb\.dut\./, "", name)
    cycles = $4; printf "%s,%d,%.1f,%.1f\n", name, cycles, 1000 * $6 / cycles, 1000 * $8 / cycles
    count++
  }
  END { if (count != 32) { print "expected 32 macros, found " count > "/dev/stderr"; exit 1 } }
' "$OUT/run.log" | sort -t, -k1,1V | sed '1i macro,cycles,reads_per_kcycle,writes_per_kcycle'
