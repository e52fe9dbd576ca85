#!/bin/bash
# usage: bash scripts/ci.sh [STEP ...], from the repository root; with no step every step runs
set -uo pipefail

cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
logs=build/ci/logs
results=build/ci/results
rm -rf "$results"
mkdir -p "$logs" "$results"
selected=("$@")

step() {
  local name=$1
  shift
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    return
  fi
  sequence=$((sequence + 1))
  local start=$SECONDS
  if declare -F "$1" > /dev/null; then
    "$@" > "$logs/$name.log" 2>&1
  else
    timeout --kill-after=60 "${limit:-1800}" "$@" > "$logs/$name.log" 2>&1
  fi
  local status=$?
  local seconds=$((SECONDS - start))
  echo "$name $status $seconds" > "$results/$lane$(printf '%02d' $sequence)"
  if [ $status -eq 0 ]; then
    printf 'PASS %s (%d s)\n' "$name" "$seconds"
  else
    printf 'FAIL %s (%d s, exit %d, log %s)\n' "$name" "$seconds" "$status" "$logs/$name.log"
  fi
}

# A step that hangs is ended after its limit (exit 124), so that the summary still comes out.
# A sign-off run counts only with its verdict line, whatever its exit.
signoff_run() {
  local output
  local status
  output=$(timeout --kill-after=60 "${limit:-1800}" signoff run -j 4 "$@" 2>&1)
  status=$?
  printf '%s\n' "$output"
  [ $status -eq 0 ] && grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)' <<< "$output"
}

# sources, benches and models
# These lanes need no layout, so they run beside the flow. The top's mutants take longest, most of it in
# building the mutated bench, so they have a lane of their own, and the top's coverage runs in the other.
top_function_lane() {
  lane=b
  sequence=0
  limit=10200 step top_function signoff_run signoff/orbg_top.toml --only lock,design,bench,mutants --out build/ci/top_function
}

function_lane() {
  lane=a
  sequence=0
  step tile_function signoff_run signoff/orbg_tile.toml --only lock,design,bench,mutants,coverage --out build/ci/tile_function
  step top_coverage signoff_run signoff/orbg_top.toml --only coverage --out build/ci/top_coverage
  step model python3 tests/model/test_model.py
  for bench in tests/unit/run_*.sh; do
    name=$(basename "$bench" .sh)
    step "unit_${name#run_}" bash "$bench"
  done
  step reset_xcheck make reset-xcheck
}

# flow at full size as far as it goes, and the checks of its results
layout_lane() {
  lane=c
  sequence=0
  step flow_tile make tile
  step flow_top make top
  step eco_standin make eco-standin ECO_TRIAL_BUILD=build/ci/eco_standin

  step early_tile signoff_run signoff/orbg_tile.toml --early build/orbg_tile/5_place.def --out build/ci/orbg_tile_early
  step early_top signoff_run signoff/orbg_top.toml --early build/orbg_top/5_place.def --out build/ci/orbg_top_early

  step equiv_tile make equiv-tile
  step equiv_top make equiv-top

  step check_tile make check-tile
  step check_top make check-top
  step paths_tile make paths-tile
  step paths_top make paths-top

  step shift_tile make shift-tile
  step shift_top make shift-top

  step route_tile python3 scripts/check_route.py orbg_tile
  step route_top python3 scripts/check_route.py orbg_top
  step tile_power bash -c 'make tile-power-inputs && make tile-power-check'
  step flat make flat
}

top_function_lane &
function_lane &
layout_lane &
wait

# summary in the order of the steps, with the end of each failed log
passed=0
failed=0
echo
for result in $(ls "$results" | sort); do
  read -r name status seconds < "$results/$result"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %-16s %5d s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-16s %5d s  exit %d\n' "$name" "$seconds" "$status"
    tail -n 15 "$logs/$name.log" | sed 's/^/      /'
  fi
done
if [ $((passed + failed)) -eq 0 ]; then
  echo "no step ran"
  failed=1
fi
echo "ci: $SECONDS s in all"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
