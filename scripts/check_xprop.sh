#!/usr/bin/env bash
# Unknown control outputs after reset
set -uo pipefail

rtl=${XPROP_RTL:-}
netlist=${XPROP_NETLIST:-build/synth/sirente_bpu.v}
work=${CHECK_DIR:-build/checks/xprop}

fail() {
  echo "ERROR: $1"
  echo "xprop check: FAIL"
  exit 1
}

[ -n "${SIMULATOR:-}" ] && [ -n "${SIMULATOR_GATES:-}" ] || fail "no simulator given (SIMULATOR, SIMULATOR_GATES)"
[ -n "$rtl" ] || fail "no RTL given (XPROP_RTL)"
[ -s "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$work"

# List the RTL, from a file list or as files
rtl_args=()
for item in $rtl; do
  [ -s "$item" ] || fail "no RTL file $item"
  if [[ $item == *.f ]]; then
    rtl_args+=(-f "$item")
  else
    rtl_args+=("$item")
  fi
done

# Make the cell models
scripts/cell_models.sh "$work/cells" || fail "no cell models"

# Run the RTL and the netlist from an unknown start
failed=0
run() {
  local name=$1
  shift
  local log=$work/$name.log
  echo "xprop run on the $name, log $log"
  "$@" tests/xprop_tb.sv --top xprop_tb 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ] || ! grep -q "^XPROP PASS" "$log" || grep -q "XPROP FAIL" "$log"; then
    echo "FAIL: $name: a control output is unknown after reset, or the run broke (exit $status)"
    failed=1
  else
    echo "pass: $name: every control output is known after reset"
  fi
}
run rtl $SIMULATOR -v "$work/cells/cells_L.v" macros/*.v "${rtl_args[@]}"
run netlist $SIMULATOR_GATES "$work/cells/cells_L.v" "$work/cells/cells_SL.v" macros/*.v "$netlist"

if [ "$failed" -ne 0 ]; then
  echo "xprop check: FAIL"
  exit 1
fi
echo "xprop check: PASS"
