# Register port with the acknowledge left out of reset

expected_failure="reg_ack is unknown at cycle"
inputs="XPROP_RTL=rtl.f"

set -eu
mkdir -p "$CASE_DIR/rtl"

# Copy the RTL and drop the reset of reg_ack
for file in $GOOD_RTL; do
  cp "$file" "$CASE_DIR/rtl/"
  echo "$CASE_DIR/rtl/$(basename "$file")" >> "$CASE_DIR/rtl.f"
done
sed -i -e '/Drive the acknowledge/,/^  end/{s/if (!reg_rst_n) begin/if (1'"'"'b0) begin/}' "$CASE_DIR/rtl/bpu_reg_port.v"
sed -n '/Drive the acknowledge/,/^  end/p' "$CASE_DIR/rtl/bpu_reg_port.v"
