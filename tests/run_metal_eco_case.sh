#!/usr/bin/env bash
# Metal-only ECO shortage case
set -uo pipefail

eco=$1
start=$2
cone=$3
work=$4
[ -n "${PNR:-}" ] || { echo "FAIL: no place-and-route command given (PNR)"; exit 1; }
mkdir -p "$work"
log=$work/12_eco.log

# Run the stage with a reach of 3 um, inside which no cluster holds enough
echo "metal-only ECO with a 3 um reach, log $log"
SPARE_REACH=3 ECO_NAME=$eco ECO_START=$start FLOW_BUILD=$work CONE_NETLIST=$cone \
  $PNR flow/metal_eco.tcl > "$log" 2>&1
status=$?
grep "needed,\|needs more spares" "$log"
if [ $status -eq 0 ]; then
  echo "FAIL: the stage ran through with too few spares in reach"
  exit 1
fi
if ! grep -q "the cone needs more spares than are free within reach: .*_ASAP7_75t_" "$log"; then
  echo "FAIL: the stage stopped without naming the short type"
  exit 1
fi
echo "pass: the stage stopped and named the short types"
