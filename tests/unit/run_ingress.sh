#!/bin/bash
# usage: tests/unit/run_ingress.sh [seed ...]
# RTL_DIR=path builds the bench on another copy of the RTL whose reset synchronizer takes ASYNC_ASSERT
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/front/ingress}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module orbg_ingress_tb --Mdir "$build/obj" -o orbg_ingress_tb \
  "$rtl/orbg_reset_sync.sv" \
  "$rtl/orbg_sync.sv" \
  "$rtl/orbg_clock_gate.sv" \
  "$rtl/orbg_sram.sv" \
  "$root/tb/models/fakeram7_128x64.sv" \
  "$rtl/orbg_ingress_framer.sv" \
  "$rtl/orbg_ingress_fifo.sv" \
  "$rtl/orbg_parser.sv" \
  "$rtl/orbg_ingress.sv" \
  "$rtl/orbg_config.sv" \
  "$rtl/orbg_llr_buffer.sv" \
  "$rtl/orbg_rank_table.sv" \
  "$rtl/orbg_sorter.sv" \
  "$rtl/orbg_context.sv" \
  "$rtl/orbg_column_store.sv" \
  "$root/tests/unit/orbg_ingress_tb.sv" \
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

passed=0
failed=0
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  phase=$(( (seed * 389) % 2034 ))
  "$build/obj/orbg_ingress_tb" +seed="$seed" +phase="$phase" +verilator+seed+"$seed" \
    +verilator+rand+reset+2 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "seed $seed: pass ($(grep '^seed [0-9]' "$log" | cut -d: -f2-))"
    passed=$((passed + 1))
  else
    echo "seed $seed: FAIL"
    grep -m 12 "%Error\|ERROR\|BENCH FAIL" "$log" || tail -n 10 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
