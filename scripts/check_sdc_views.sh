#!/usr/bin/env bash
# Constraints views against the sign-off slack
set -uo pipefail

view_dir=${VIEW_DIR:-build/flow/views}
report=${SIGNOFF_REPORT:-build/signoff/sirente_bpu/report.json}
work=${CHECK_DIR:-build/checks/sdc_views}
sta=${STA:-sta -no_init -no_splash -exit}
modes="func shift"
forbidden=/opt/signoff

fail() {
  echo "ERROR: $1"
  echo "sdc views check: FAIL"
  exit 1
}

command -v strace > /dev/null || fail "strace is needed to see which files a session opens"
[ -s "$report" ] || fail "no sign-off report at $report"
for file in "$view_dir/sirente_bpu.v" "$view_dir/sirente_bpu_SS.spef" "$view_dir/sirente_bpu_FF.spef"; do
  [ -s "$file" ] || fail "no view at $file"
done
mkdir -p "$work"

# Take the period and each mode's slack from the sign-off report
figures=$work/signoff_figures.txt
python3 - "$report" "$modes" > "$figures" <<'PYTHON' || fail "the sign-off report at $report lacks a figure"
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print("period", figures["period_ns"] * 1000)
for mode in sys.argv[2].split():
    for corner in ("SS", "FF"):
        print(mode, corner, "max", figures[f"setup_slack_{mode}_{corner}_ns"] * 1000)
        print(mode, corner, "min", figures[f"hold_slack_{mode}_{corner}_ns"] * 1000)
PYTHON
period=$(awk '$1 == "period" {print $2}' "$figures")
bound=$(awk -v period="$period" 'BEGIN {printf "%.1f", period * 0.02}')
echo "sign-off report $report, period $period ps, slack within $bound ps"

# Time each view in a fresh session a corner, and record every file it opens
failed=0
for mode in $modes; do
  sdc=$view_dir/sirente_bpu_$mode.sdc
  if [ ! -s "$sdc" ]; then
    echo "FAIL: $mode: no view at $sdc"
    failed=1
    continue
  fi
  for corner in SS FF; do
    log=$work/${mode}_$corner.log
    trace=$work/${mode}_$corner.trace
    CHECK_CORNER=$corner CHECK_NETLIST=$view_dir/sirente_bpu.v CHECK_SPEF=$view_dir/sirente_bpu_$corner.spef CHECK_SDC=$sdc \
      strace -f -qq -e trace=open,openat,execve -o "$trace" $sta scripts/check_sdc_view.tcl > "$log" 2>&1
    status=$?
    setup=$(sed -n -E "s/^worst max slack (-?[0-9.]+)$/\1/p" "$log")
    hold=$(sed -n -E "s/^worst min slack (-?[0-9.]+)$/\1/p" "$log")
    if [ "$status" -ne 0 ] || [ -z "$setup" ] || [ -z "$hold" ]; then
      grep -E "^(ERROR|Error)" "$log" | head -n 3
      echo "FAIL: $mode at $corner: the view did not read, see $log"
      failed=1
      continue
    fi

    # A view must read without the sign-off installation
    opened=$(grep -F "\"$forbidden" "$trace" | grep -v ENOENT | head -n 1)
    if [ -n "$opened" ]; then
      echo "FAIL: $mode at $corner: the session opened a file under $forbidden: $opened"
      failed=1
    fi
    warnings=$(sed -n "/^reading $(printf '%s' "$sdc" | sed 's|/|\\/|g')/,/^read /p" "$log" | grep -c -E "^Warning" || true)
    if [ "$warnings" -ne 0 ]; then
      echo "FAIL: $mode at $corner: $warnings warnings while reading the view, see $log"
      failed=1
    fi

    # Note the endpoints that this timer leaves untimed, which the slack above leaves out
    untimed=$(sed -n '/^untimed endpoints begin/,/^untimed endpoints end/p' "$log" | grep -c '^  ' || true)
    echo "note: $mode at $corner: $untimed endpoints untimed in this session"

    # Compare the slack with the sign-off figures
    for delay in max min; do
      slack=$( [ "$delay" = max ] && echo "$setup" || echo "$hold" )
      expected=$(awk -v mode="$mode" -v corner="$corner" -v delay="$delay" '$1 == mode && $2 == corner && $3 == delay {print $4}' "$figures")
      [ -n "$expected" ] || fail "no sign-off figure for $mode at $corner"
      verdict=$(awk -v a="$slack" -v b="$expected" -v bound="$bound" 'BEGIN {d = a - b; if (d < 0) d = -d; print (d <= bound) ? "pass" : "FAIL"}')
      printf '%s: %s at %s: %s slack %.2f ps, sign-off %.2f ps, within %s ps\n' \
        "$verdict" "$mode" "$corner" "$( [ "$delay" = max ] && echo setup || echo hold )" "$slack" "$expected" "$bound"
      [ "$verdict" = pass ] || failed=1
    done
  done
done

if [ "$failed" -ne 0 ]; then
  echo "sdc views check: FAIL"
  exit 1
fi
echo "sdc views check: PASS"
