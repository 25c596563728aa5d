#!/usr/bin/env bash
# Clock tree insertion delay and skew at every corner
set -uo pipefail

def=${CHECK_DEF:-build/flow/final.def}
spef=${CHECK_SPEF:-}
work=${CHECK_DIR:-build/checks/clock_tree}
openroad=${OPENROAD:-openroad -no_init -no_splash -exit}
corners="SS TT FF"

fail() {
  echo "ERROR: $1"
  echo "clock tree check: FAIL"
  exit 1
}

[ -s "$def" ] || fail "no layout at $def"
mkdir -p "$work"
echo "layout $def"

# Copy the layout, so that every session reads the same one while the flow runs on
cp "$def" "$work/layout.def" || fail "could not copy $def"
def=$work/layout.def

# Extract parasitics unless a file is given
if [ -z "$spef" ]; then
  spef=$work/layout.spef
  echo "extracting parasitics to $spef"
  CHECK_DEF=$def CHECK_SPEF=$spef $openroad scripts/extract_parasitics.tcl > "$work/extract.log" 2>&1
  status=$?
  tail -n 3 "$work/extract.log"
  [ "$status" -eq 0 ] && [ -s "$spef" ] || fail "extraction failed, see $work/extract.log"
fi
[ -s "$spef" ] || fail "no parasitics at $spef"
echo "parasitics $spef"

# Time each corner in a session of its own
failed=0
for corner in $corners; do
  echo "corner $corner"
  result=$work/$corner.result
  rm -f "$result"
  CHECK_CORNER=$corner CHECK_DEF=$def CHECK_SPEF=$spef CHECK_RESULT=$result \
    $openroad scripts/check_clock_tree.tcl > "$work/$corner.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || [ ! -s "$result" ]; then
    grep -E "^ERROR" "$work/$corner.log" | head -n 3
    echo "FAIL: $corner: the timing run broke, see $work/$corner.log"
    failed=1
    continue
  fi
  cat "$result"
  grep -q "^FAIL" "$result" && failed=1
done

if [ "$failed" -ne 0 ]; then
  echo "clock tree check: FAIL"
  exit 1
fi
echo "clock tree check: PASS"
