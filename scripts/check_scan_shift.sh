#!/usr/bin/env bash
# Scan shift check
set -uo pipefail

netlist=${SCAN_NETLIST:-build/flow/6_stitch.v}
chains=${SCAN_CHAINS:-build/flow/6_stitch.chains}
work=${CHECK_DIR:-build/checks/scan_shift}
chain_count=12

fail() {
  echo "ERROR: $1"
  echo "scan shift check: FAIL"
  exit 1
}

[ -n "${SIMULATOR:-}" ] || fail "no simulator given (SIMULATOR)"
[ -s "$netlist" ] || fail "no netlist or layout at $netlist"
[ -s "$chains" ] || fail "no chain list at $chains"
mkdir -p "$work"

# Write the netlist of a layout
if [[ $netlist == *.def ]]; then
  layout=$netlist
  echo "layout $layout"
  netlist=$work/$(basename "$layout" .def).v
  CHECK_DEF=$layout CHECK_NETLIST=$netlist ${OPENROAD:-openroad -no_init -no_splash -exit} scripts/write_netlist.tcl \
    > "$work/netlist.log" 2>&1 && [ -s "$netlist" ] || fail "could not write the netlist of $layout, see $work/netlist.log"
fi
echo "netlist $netlist"
echo "chains $chains"

# Read each chain's length, which must match its flop names
plusargs=$(awk -v chains="$chain_count" '
  {
    flops = 0
    for (field = 3; field <= NF; field++) if ($field !~ /^scan_lockup_/) flops++
    if ($1 != NR - 1 || $2 != flops) { print "line " NR ": chain " $1 " lists " flops " flops, not " $2 > "/dev/stderr"; bad = 1 }
    printf "+length%d=%d ", $1, $2
  }
  END { if (NR != chains) { print NR " chains, not " chains > "/dev/stderr"; bad = 1 } exit bad }' "$chains") \
  || fail "the chain list does not hold $chain_count consistent chains"
echo "lengths: $plusargs"

# Make the cell models
scripts/cell_models.sh "$work/cells" || fail "no cell models"

# Shift a random pattern through every chain
log=$work/shift.log
echo "shifting through $chain_count chains, log $log"
$SIMULATOR "$work/cells/cells_L.v" "$work/cells/cells_SL.v" macros/*.v "$netlist" tests/scan_shift_tb.sv \
  --top scan_shift_tb $plusargs 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log" || grep -q "SCAN SHIFT FAIL" "$log"; then
  echo "scan shift check: FAIL (simulator exit $status)"
  exit 1
fi
echo "scan shift check: PASS"
