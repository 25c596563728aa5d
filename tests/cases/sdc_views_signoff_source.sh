# A constraints view that still sources the sign-off helper

expected_failure="the session opened a file under /opt/signoff"
inputs="SDC_VIEWS_DIR=views"

set -e
mkdir -p "$CASE_DIR/views"
for file in sirente_bpu.v sirente_bpu_SS.spef sirente_bpu_FF.spef sirente_bpu_shift.sdc; do
  ln -sf "$(realpath "$GOOD_VIEWS/$file")" "$CASE_DIR/views/$file"
done
{
  echo "source /opt/signoff/sdc.tcl"
  cat "$GOOD_VIEWS/sirente_bpu_func.sdc"
} > "$CASE_DIR/views/sirente_bpu_func.sdc"
echo "added a source line to the func view"
