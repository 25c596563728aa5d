# A func view whose core clock period was cut by 100 ps

expected_failure="FAIL: func at SS"
inputs="SDC_VIEWS_DIR=views"

set -e
mkdir -p "$CASE_DIR/views"
for file in sirente_bpu.v sirente_bpu_SS.spef sirente_bpu_FF.spef sirente_bpu_shift.sdc; do
  ln -sf "$(realpath "$GOOD_VIEWS/$file")" "$CASE_DIR/views/$file"
done
period=$(sed -nE 's/^create_clock -name clk -period ([0-9]+)(\.0+)? .*/\1/p' "$GOOD_VIEWS/sirente_bpu_func.sdc")
test -n "$period"
short=$((period - 100))
sed -E "s/^(create_clock -name clk -period )$period(\.0+)?/\1$short/" "$GOOD_VIEWS/sirente_bpu_func.sdc" > "$CASE_DIR/views/sirente_bpu_func.sdc"
grep -q "^create_clock -name clk -period $short " "$CASE_DIR/views/sirente_bpu_func.sdc"
echo "cut the clk period from $period to $short ps"
