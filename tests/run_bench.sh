#!/bin/bash
# usage: tests/run_bench.sh [RUN ...], where RUN is a plusarg string such as "+test=random +seed=2"
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/bench/run}
design=${DESIGN_JSON:-$root/designs/orbg_top.json}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# A description given in DESIGN_JSON names its files from the project's root, as the sign-off command
# reads them, so the script is then called from there and stays.
if [ -z "${DESIGN_JSON:-}" ]; then
  cd "$root"
fi

# sources and runs
runs=("$@")
if [ -f "$design" ]; then
  mapfile -t sources < <(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
  # the SRAM model is given to sign-off as a macro, not as a design file
  sources=(tb/models/*.sv "${sources[@]}")
  if [ ${#runs[@]} -eq 0 ]; then
    mapfile -t runs < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
  fi
else
  sources=(rtl/*_pkg.sv $(ls rtl/*.sv | grep -v '_pkg\.sv$') tb/models/*.sv tb/orbg_tb_stream_check.sv tb/orbg_tb.sv)
fi
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=random" "+test=random +seed=2" "+test=random +seed=3"
        "+test=config" "+test=edges" "+test=long" "+test=hits"
        "+test=core_reset +verilator+rand+reset+2 +verilator+seed+11"
        "+test=fabric_reset +verilator+rand+reset+2 +verilator+seed+12"
        "+test=both_resets +verilator+rand+reset+2 +verilator+seed+13")
fi

mkdir -p "$build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module orbg_tb --Mdir "$build/obj" -o orbg_tb \
  "${sources[@]}" -v "$cells" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr / _).log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/orbg_tb" $run +period_ns=0.678 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
    printf '%-28s pass %6.2f s  %s\n' "$name" "$seconds" "$(grep -m 1 '^FIGURE' "$log" || true)"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.2f s\n' "$name" "$seconds"
    grep -m 5 "%Error\|BENCH FAIL" "$log" || tail -n 5 "$log"
  fi
done
printf 'all runs: %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
