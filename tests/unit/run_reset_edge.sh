#!/bin/bash
# usage: tests/unit/run_reset_edge.sh [seed ...]
# RTL_DIR=path builds the bench on another copy of the RTL, with the file names of designs/orbg_top.json
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/front/reset_edge}
resets=16
seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

mkdir -p "$build"

# sources of the top, rtl/ mapped to RTL_DIR
mapfile -t sources < <(python3 -c '
import json, os, sys
root, rtl = sys.argv[2], sys.argv[3]
for path in json.load(open(sys.argv[1]))["files"]:
    if path.startswith("rtl/"):
        print(os.path.join(rtl, path[len("rtl/"):]))
    else:
        print(os.path.join(root, path))
' "$root/designs/orbg_top.json" "$root" "$rtl")

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module orbg_reset_edge_tb --Mdir "$build/obj" -o orbg_reset_edge_tb \
  "${sources[@]}" "$root/tb/models/fakeram7_128x64.sv" "$root/tests/unit/orbg_reset_edge_tb.sv" \
  -v "$cells" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

passed=0
failed=0
for seed in "${seeds[@]}"; do
  # codewords and their results from the reference model, five codewords for each reset
  PYTHONPATH="$root/model" python3 - "$build" "$seed" "$resets" <<'EOF'
import random
import sys

import orbg_model as model

build, seed, resets = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])
rng = random.Random(seed)
batch, after = 3, 2

# no configuration is ever written, so every result is the hard decision with abandon 1 and count 0
decoder = model.Decoder()
stimulus = []
for round in range(resets):
    for index in range(batch + after):
        beats = model.codeword_beats([rng.randint(-32, 31) for _ in range(model.POSITIONS)])
        decoder.feed_packet(beats)
        stimulus += beats
        if index == batch - 1:
            decoder.core_reset()
expected = decoder.take_output()

for number, (word, count, abandon, code, result_number) in enumerate(decoder.results):
    assert number == result_number and abandon == 1 and count == 0

with open(f"{build}/stimulus_{seed}.hex", "w") as out:
    for tdata, tuser, tlast in stimulus:
        out.write(f"{(tlast << 64) | tdata:017x}\n")
with open(f"{build}/expected_{seed}.hex", "w") as out:
    for tdata, tlast in expected:
        out.write(f"{(tlast << 64) | tdata:017x}\n")
EOF

  log="$build/seed_$seed.log"
  "$build/obj/orbg_reset_edge_tb" +seed="$seed" +resets="$resets" +codewords=$((5 * resets)) \
    +stimulus="$build/stimulus_$seed.hex" +expected="$build/expected_$seed.hex" \
    +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  grep "^reset [0-9]" "$log" | sed "s/^/seed $seed: /" || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    echo "seed $seed: pass ($(grep '^seed [0-9]' "$log" | cut -d: -f2-))"
    passed=$((passed + 1))
  else
    echo "seed $seed: FAIL"
    grep -m 12 "%Error\|ERROR\|watchdog\|BENCH FAIL" "$log" || tail -n 10 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
