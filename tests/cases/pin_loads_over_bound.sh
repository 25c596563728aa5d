# A back-end redirect pin 0.05 fF over release 1.0's largest

expected_failure="pin loads: be_redirect_target[34] loads 1.3651 fF"
inputs="PIN_LOADS_VIEW=view_SS.lib"

set -e
awk '
  /pin\("be_redirect_target\[34\]"\)/ { inside = 1 }
  inside && /^ *capacitance :/ { sub(/capacitance : [0-9.]+/, "capacitance : 1.3651"); inside = 0; changed = 1 }
  { print }
  END { if (!changed) exit 1 }
' "$GOOD_VIEW" > "$CASE_DIR/view_SS.lib"
grep -A2 'pin("be_redirect_target\[34\]")' "$CASE_DIR/view_SS.lib" | grep -q "capacitance : 1.3651;"
echo "set be_redirect_target[34] to 1.3651 fF"
