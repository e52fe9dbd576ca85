#!/bin/bash
# usage: scripts/reset_xcheck.sh [+reset_cycles=N] [+case=NAME], from the repository root through make
set -euo pipefail

if [ -z "${SIMULATE:-}" ]; then
  echo "reset_xcheck: SIMULATE is not set; run it through make"
  exit 1
fi
out=${XCHECK_DIR:-build/xcheck}
mkdir -p "$out"

# sources of the top (DESIGN_JSON names another description), the SRAM model and the kit's clock gate
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-designs/orbg_top.json}" > "$out/sources.txt"
printf '%s\n' tb/models/fakeram7_128x64.sv scripts/reset_xcheck.sv >> "$out/sources.txt"
echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$out/libraries.txt"

status=0
$SIMULATE rtl reset_xcheck_tb "$out/xcheck.log" "$out/sources.txt" "$out/libraries.txt" 1 "$@" || status=$?
grep -E "released|received|XCHECK|ERROR|Error|error:" "$out/xcheck.log" | head -n 10 || true
if [ "$status" -ne 0 ] || [ "$(tail -n 5 "$out/xcheck.log" | grep -c '^XCHECK PASS')" -ne 1 ] || grep -q "XCHECK FAIL" "$out/xcheck.log"; then
  echo "reset_xcheck: FAIL (simulator exit $status, see $out/xcheck.log)"
  exit 1
fi
echo "reset_xcheck: pass"
