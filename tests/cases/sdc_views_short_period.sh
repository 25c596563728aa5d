# A func view whose core clock period was cut by 100 ps

expected_failure="FAIL: func at SS"
inputs="SDC_VIEWS_DIR=views"

set -e
mkdir -p "$CASE_DIR/views"
for file in sirente_bpu.v sirente_bpu_SS.spef sirente_bpu_FF.spef sirente_bpu_shift.sdc; do
  ln -sf "$(realpath "$GOOD_VIEWS/$file")" "$CASE_DIR/views/$file"
done
sed -E 's/^(create_clock -name clk -period )1176(\.0+)?/\11076/' "$GOOD_VIEWS/sirente_bpu_func.sdc" > "$CASE_DIR/views/sirente_bpu_func.sdc"
grep -q "^create_clock -name clk -period 1076 " "$CASE_DIR/views/sirente_bpu_func.sdc"
echo "cut the clk period to 1076 ps"
