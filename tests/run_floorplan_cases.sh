#!/usr/bin/env bash
# Floorplan check on bad layouts

set -u
openroad=${OPENROAD:-openroad}
build=${FLOW_BUILD:-build/flow}
good_def=${GOOD_DEF:-$build/6_stitch.def}
cases_dir=$build/cases
mkdir -p "$cases_dir"

passed=0
failed=0
for case_file in tests/cases/floorplan_*.tcl; do
  name=$(basename "$case_file" .tcl)
  expected=$(sed -n 's/^set expected_failure "\(.*\)"$/\1/p' "$case_file")
  bad_def=$cases_dir/$name.def
  log=$cases_dir/$name.log
  echo "case $name: expecting \"$expected\""
  if ! GOOD_DEF=$good_def BAD_DEF=$bad_def $openroad -no_init -no_splash -exit "$case_file" > "$cases_dir/$name.make.log" 2>&1 || [ ! -s "$bad_def" ]; then
    echo "  could not build the bad layout, see $cases_dir/$name.make.log"
    failed=$((failed + 1))
    continue
  fi
  if CHECK_DEF=$bad_def $openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "  the check passed a bad layout"
    failed=$((failed + 1))
  elif grep -q -- "FAIL: .*$expected" "$log"; then
    grep -m1 -- "FAIL: .*$expected" "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  the check failed for another reason, see $log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
