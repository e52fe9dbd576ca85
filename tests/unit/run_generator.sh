#!/usr/bin/env bash
# builds and runs the generator unit testbench at each tile count given (default every even count from 6 to 16)
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
work="${GENERATOR_BUILD:-$root/build/generator/unit}"
tiles_list="${*:-6 8 10 12 14 16}"

sources=(
  "$root/rtl/orbg_gen_sequence_pkg.sv"
  "$root/rtl/orbg_clock_gate.sv"
  "$root/rtl/orbg_gen_table.sv"
  "$root/rtl/orbg_clock_gate.sv"
  "$root/rtl/orbg_generator.sv"
  "$root/rtl/orbg_hit_collector.sv"
  "$root/tests/unit/orbg_generator_tb.sv"
)

status=0
for tiles in $tiles_list; do
  dir="$work/tiles$tiles"
  mkdir -p "$dir"
  verilator --binary --timing --assert -Wno-fatal -j 4 \
    --top-module orbg_generator_tb -GTILES="$tiles" \
    --Mdir "$dir/obj" -o sim "${sources[@]}" \
    -v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$dir/build.log" 2>&1 || {
      echo "TILES $tiles: build failed, see $dir/build.log"
      status=1
      continue
    }
  if "$dir/obj/sim" +verilator+error+limit+50 | tee "$dir/run.log" | tail -n 3; then
    :
  else
    status=1
  fi
done
exit $status
