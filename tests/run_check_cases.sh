#!/usr/bin/env bash
# Own checks on bad inputs
set -u

check=${1:?usage: run_check_cases.sh CHECK}
openroad=${OPENROAD:-openroad}
cases_root=${CASES_DIR:-build/checks/cases}
target=check-${check//_/-}

passed=0
failed=0
shopt -s nullglob
for case_file in tests/cases/${check}_*.tcl tests/cases/${check}_*.sh; do
  name=$(basename "${case_file%.*}")
  case_dir=$cases_root/$name
  rm -rf "$case_dir"
  mkdir -p "$case_dir"
  expected=$(sed -n -E 's/^(set )?expected_failure[ =]"(.*)"$/\2/p' "$case_file")
  inputs=$(sed -n -E 's/^(set )?inputs[ =]"(.*)"$/\2/p' "$case_file")
  echo "case $name: expecting \"$expected\""
  if [ -z "$expected" ] || [ -z "$inputs" ]; then
    echo "  the case names no expected failure or no inputs"
    failed=$((failed + 1))
    continue
  fi

  # Build the bad input
  if [[ $case_file == *.tcl ]]; then
    CASE_DIR=$case_dir $openroad -no_init -no_splash -exit "$case_file" > "$case_dir/make.log" 2>&1
  else
    CASE_DIR=$case_dir bash "$case_file" > "$case_dir/make.log" 2>&1
  fi
  status=$?
  variables=()
  for input in $inputs; do
    file=$case_dir/${input#*=}
    variables+=("${input%%=*}=$file")
    [ -s "$file" ] || status=1
  done
  if [ "$status" -ne 0 ]; then
    echo "  could not build the bad input, see $case_dir/make.log"
    failed=$((failed + 1))
    continue
  fi

  # Run the check, which must fail with the expected message, and with the
  # message that the case wrote for its own fault if it wrote one
  log=$case_dir/check.log
  if make --no-print-directory "$target" "${variables[@]}" CHECK_DIR="$case_dir/work" > "$log" 2>&1; then
    echo "  the check passed a bad input, see $log"
    failed=$((failed + 1))
  elif grep -q -F -- "$expected" "$log" && { [ ! -s "$case_dir/expected" ] || grep -q -F -f "$case_dir/expected" "$log"; }; then
    shown=$expected
    [ -s "$case_dir/expected" ] && shown=$(head -n 1 "$case_dir/expected")
    grep -m1 -F -- "$shown" "$log" | sed 's/^/  /'
    passed=$((passed + 1))
  else
    echo "  the check failed for another reason, see $log"
    failed=$((failed + 1))
  fi
done
if [ $((passed + failed)) -eq 0 ]; then
  echo "no cases for $check"
  exit 1
fi
echo "$check cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
