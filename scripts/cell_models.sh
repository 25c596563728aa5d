#!/usr/bin/env bash
# Cell models for gate-level simulation
set -euo pipefail

out_dir=${1:?usage: cell_models.sh OUT_DIR}
model_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
sources=("$model_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v)
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "ERROR: no cell models at $source"; exit 1; }
done
mkdir -p "$out_dir"

# Rename the RVT models for each flavor the netlist uses
# Flop and latch outputs get 20 ps, so that a flop clocked a few zero-delay
# steps behind its neighbor in the tree still takes the neighbor's old value.
for flavor in L SL; do
  target=$out_dir/cells_$flavor.v
  : > "$target"
  for source in "${sources[@]}"; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
      -e 's/^(\s*)buf \((Q|QN), /\1buf #0.02 (\2, /' "$source" >> "$target"
  done

  # Give the physical-only cells of the kit's LEF empty modules
  awk '/^MACRO /{name=$2} /CLASS CORE (WELLTAP|SPACER)/{print "module " name "; endmodule"}' \
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef" >> "$target"
  echo "cell models: $target ($(grep -c '^module' "$target") cells)"
done
