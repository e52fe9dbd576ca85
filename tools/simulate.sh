#!/bin/bash
# usage: tools/simulate.sh gates|rtl TOP LOG SOURCES LIBRARIES [SEED [PLUSARG ...]]
# SOURCES and LIBRARIES are files with one path a line, and modules of the libraries are never tops.
set -euo pipefail

mode=$1
top=$2
log=$3
sources=$4
libraries=$5
seed=${6:-1}
shift $(( $# < 6 ? $# : 6 ))

options=(sim --top "$top" --seed "$seed")
if [ "$mode" = gates ]; then
  options+=(-nospecify)
fi
while read -r library; do
  if [ -n "$library" ]; then
    options+=(-v "$library")
  fi
done < "$libraries"
mapfile -t files < <(grep -v '^\s*$' "$sources")

"${SIM_TOOL:-poppy}" "${options[@]}" "${files[@]}" "$@" > "$log" 2>&1
