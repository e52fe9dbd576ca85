#!/bin/bash
# usage: tests/unit/run_tile.sh [seed ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tile/unit}
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module orbg_tile_tb --Mdir "$build/obj" -o orbg_tile_tb \
  "$root/rtl/orbg_tile.sv" \
  "$root/rtl/orbg_tile_read_port.sv" \
  "$root/rtl/orbg_clock_gate.sv" \
  "$root/tests/unit/orbg_tile_tb.sv" \
  -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

status=0
for seed in "${seeds[@]}"; do
  log="$build/seed_$seed.log"
  "$build/obj/orbg_tile_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+error+limit+10 > "$log" 2>&1 || true
  if tail -n 5 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "seed $seed: pass ($(grep '^seed' "$log" | cut -d: -f2-))"
  else
    echo "seed $seed: FAIL"
    grep -m 10 "%Error\|BENCH FAIL" "$log" || tail -n 10 "$log"
    status=1
  fi
done
exit $status
