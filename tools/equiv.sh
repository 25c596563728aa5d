#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

name=$1
netlist=$2
stages=$3
shift 3
if [ $# -eq 0 ]; then
    echo "equiv: no RTL files given" >&2
    exit 1
fi
rtl=$(realpath "$@")
netlist=$(realpath "$netlist")
stages=$(realpath "$stages")
top=sirente_bpu
threads=4
wall=3600

# Gather the SS libraries and the macro views
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    for group in INVBUF SIMPLE AO OA; do
        libs+=("$(ls $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
    libs+=("$(ls $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib)")
done
for macro in fakeram_256x64 fakeram7_256x32 fakeregfile_32x46; do
    libs+=("$nldm/$macro.lib")
done

# Work in the real folder with the inputs one level below it
folder=${EQUIV_DIR:-build/equiv}/$name
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
cd "$work"

# Write the reference without the scan outputs
echo "equiv: writing the reference"
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top $top "${lib_words[@]}" --remove-port scan_out --threads $threads \
    --findings in/ref.findings -o in/ref.v $rtl
grep -E '^(x|z|undriven|full_case|parallel_case) ' in/ref.findings || true

# Copy the netlist with scan_out made an inner wire
echo "equiv: copying $netlist"
python3 - "$netlist" in/net.v <<'PYTHON'
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header = re.search(r"module\s+sirente_bpu\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit("equiv: no module sirente_bpu in the netlist")
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equiv: the netlist has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[11:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("equiv: no declaration of scan_out in the netlist")
open(target, "w").write(text)
PYTHON

# Copy the synthesis stages as hints
cp -r "$stages" in/stages

# Drop the physical-only cells that layout adds
extra=""
if [ "$name" != synth ]; then
    extra="ignored_cells: [TAPCELL*, FILLER*, DECAP*]"
fi

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: equiv.log
$extra
JOB

# Prove
echo "equiv: proving $name netlist against the RTL"
set +e
eqcheck --config job.yaml
status=$?
set -e
if [ $status -eq 0 ]; then
    echo "equiv: $name PASS"
else
    echo "equiv: $name FAIL (exit $status)" >&2
fi
exit $status
