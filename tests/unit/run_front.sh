#!/bin/bash
# usage: tests/unit/run_front.sh [seed ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/front/unit}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

mkdir -p "$build"
# the bench's long initial block must stay in one function: when it is split, this Verilator
# release loses the join variable of a fork
verilator --binary --timing -j 4 --output-split-cfuncs 0 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module orbg_front_tb --Mdir "$build/obj" -o orbg_front_tb \
  "$root/rtl/orbg_reset_sync.sv" \
  "$root/rtl/orbg_sync.sv" \
  "$root/rtl/orbg_clock_gate.sv" \
  "$root/rtl/orbg_sram.sv" \
  "$root/tb/models/fakeram7_128x64.sv" \
  "$root/rtl/orbg_ingress_framer.sv" \
  "$root/rtl/orbg_ingress_fifo.sv" \
  "$root/rtl/orbg_parser.sv" \
  "$root/rtl/orbg_ingress.sv" \
  "$root/rtl/orbg_config.sv" \
  "$root/rtl/orbg_llr_buffer.sv" \
  "$root/rtl/orbg_rank_table.sv" \
  "$root/rtl/orbg_sorter.sv" \
  "$root/rtl/orbg_context.sv" \
  "$root/rtl/orbg_column_store.sv" \
  "$root/tests/unit/orbg_front_tb.sv" \
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

passed=0
failed=0
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  phase=$(( (seed * 389) % 2034 ))
  "$build/obj/orbg_front_tb" +seed="$seed" +phase="$phase" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "seed $seed: pass ($(grep '^seed' "$log" | cut -d: -f2-))"
    passed=$((passed + 1))
  else
    echo "seed $seed: FAIL"
    grep -m 10 "%Error\|ERROR\|BENCH FAIL" "$log" || tail -n 10 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
