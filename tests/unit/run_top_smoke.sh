#!/bin/bash
# usage: tests/unit/run_top_smoke.sh [seed], with TILES=N to build another tile count
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/back/smoke}/tiles_${TILES:-16}
seed=${1:-1}
tiles=${TILES:-16}

design=$root/designs/orbg_top.json
cd "$root"
mkdir -p "$build"

# sources, packages first
if [ -f "$design" ]; then
  mapfile -t sources < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
else
  sources=(rtl/*_pkg.sv $(ls rtl/*.sv | grep -v '_pkg.sv$'))
fi

# lint of the whole top, with the waivers of orbg_top.vlt
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilator --lint-only -Wall --timescale 1ps/1ps -GTILES="$tiles" --top-module orbg_top \
  tests/unit/orbg_top.vlt "${sources[@]}" tb/models/fakeram7_128x64.sv -v "$cells" \
  > "$build/lint.log" 2>&1 || { grep "^%" "$build/lint.log" | head -n 30; echo "lint failed"; exit 1; }

# vectors from the reference model
PYTHONPATH="$root/model" python3 - "$build" "$seed" <<'EOF'
import random
import sys

import orbg_model as model

build, seed = sys.argv[1], int(sys.argv[2])
rng = random.Random(seed)
STEP_HOLD, STEP_WAIT, STEP_CORE_RESET = 1, 2, 3


def noisy_codeword(errors, strength=20):
    # all-zero codeword sent, so a few weak negative LLRs are the errors
    llrs = [rng.randint(strength - 8, 31) for _ in range(model.POSITIONS)]
    for position in rng.sample(range(model.POSITIONS), errors):
        llrs[position] = -rng.randint(1, 4)
    return llrs


code = 1
columns = [rng.randrange(1, 1 << 16) for _ in range(model.POSITIONS)]
packets = [
    model.code_beats(code, model.POSITIONS, columns),
    [model.control_beat(code, 600)],
]
packets += [model.codeword_beats(noisy_codeword(errors)) for errors in (0, 1, 2, 3)]
packets.append(model.codeword_beats([rng.randint(-32, 31) for _ in range(model.POSITIONS)]))

decoder = model.Decoder()
stimulus = []
for packet in packets:
    decoder.feed_packet(packet)
    stimulus += [(0, beat) for beat in packet]
expected = decoder.take_output()

# result A is held at the port and B queued when the core reset comes, so B is lost and C follows A
first_a = len(stimulus)
for step, packet in ((STEP_HOLD, noisy_codeword(1)), (STEP_WAIT, noisy_codeword(2))):
    beats = model.codeword_beats(packet)
    decoder.feed_packet(beats)
    stimulus += [(step if index == 0 else 0, beat) for index, beat in enumerate(beats)]
result_a = decoder.take_output()[:3]
decoder.core_reset()
beats = model.codeword_beats(noisy_codeword(1))
decoder.feed_packet(beats)
stimulus += [(STEP_CORE_RESET if index == 0 else 0, beat) for index, beat in enumerate(beats)]
expected += result_a + decoder.take_output()

with open(f"{build}/stimulus.hex", "w") as out:
    for step, (tdata, tuser, tlast) in stimulus:
        out.write(f"{(step << 66) | (tuser << 65) | (tlast << 64) | tdata:017x}\n")
with open(f"{build}/expected.hex", "w") as out:
    for tdata, tlast in expected:
        out.write(f"{(tlast << 64) | tdata:017x}\n")
with open(f"{build}/counts.txt", "w") as out:
    out.write(f"+stimulus_count={len(stimulus)} +expected_count={len(expected)}\n")
for word, count, abandon, code_of, number in decoder.results:
    print(f"model: number {number} count {count} abandon {abandon} code {code_of}")
EOF

verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -GTILES="$tiles" --top-module orbg_top_smoke_tb --Mdir "$build/obj" -o orbg_top_smoke_tb \
  "${sources[@]}" tb/models/fakeram7_128x64.sv tests/unit/orbg_top_smoke_tb.sv \
  -v "$cells" \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

# the same vectors with full clock speed, then with each clock held outside reset: fabric_clk for 200
# cycles while codewords stream in with results pending, core_clk for 600 cycles while column writes are
# in progress; each stop prints what is in flight
passed=0
failed=0
for run in plain stopped; do
  log="$build/seed_${seed}_$run.log"
  stops=()
  if [ "$run" = stopped ]; then
    stops=(+stop_core=250000 +stop_fabric=920000)
  fi
  # shellcheck disable=SC2046
  "$build/obj/orbg_top_smoke_tb" +stimulus="$build/stimulus.hex" +expected="$build/expected.hex" $(cat "$build/counts.txt") \
    "${stops[@]}" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
  grep "^smoke\|^clocks\|watchdog\|%Error" "$log" | sed "s/^/$run: /" | head -n 20 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
