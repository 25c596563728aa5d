#!/usr/bin/env python3
"""Picture of a layout's spare cells, drawn from its DEF.

Macros are grey, the design's cells light grey, logic spares red and spare
registers blue. The drawing goes to ImageMagick's convert as a vector script,
and the script stops if the layout holds no spare cell.
"""

import argparse
import glob
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report_regions import read_def, read_lefs  # noqa: E402


def fail(message):
    print(f"draw_spares: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    options = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(options.lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(options.lef_dir, name + ".lef") for name in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_32x46")]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or len(lefs) < 4:
        fail(f"cell views missing: {missing or options.lef_dir}")
    masters = read_lefs(lefs)
    die, _, components = read_def(options.def_file)
    scale = options.width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)

    def box(x, y, size, orient):
        w, h = size
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0 = (x - die[0]) * scale
        y0 = height - (y - die[1] + h) * scale
        return f"rectangle {x0:.1f},{y0:.1f} {x0 + max(w * scale, 1.5):.1f},{y0 + max(h * scale, 1.5):.1f}"

    layers = {"macro": [], "cell": [], "logic": [], "register": []}
    for name, master, x, y, orient in components:
        view = masters.get(master)
        if view is None or view["size"] is None:
            continue
        if view["class"] == "BLOCK":
            layers["macro"].append(box(x, y, view["size"], orient))
        elif name.startswith("spare_"):
            kind = "register" if master.startswith(("SDF", "DFF")) else "logic"
            layers[kind].append(box(x, y, view["size"], orient))
        elif master.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp")):
            continue
        else:
            layers["cell"].append(box(x, y, view["size"], orient))
    if not layers["logic"] and not layers["register"]:
        fail(f"no spare cell in {options.def_file}")

    draw = [f"viewbox 0 0 {options.width} {height}", "fill white", f"rectangle 0,0 {options.width},{height}"]
    for kind, colour in (("cell", "#d8d8d8"), ("macro", "#8c8c8c"), ("logic", "#d01010"), ("register", "#1030e0")):
        draw.append(f"fill {colour}")
        draw.extend(layers[kind])
    script = options.out + ".mvg"
    with open(script, "w") as out:
        out.write("\n".join(draw) + "\n")
    subprocess.run(["convert", "-size", f"{options.width}x{height}", f"mvg:{script}", "-colors", "16", "-strip", options.out], check=True)
    os.remove(script)
    print(f"spare picture: {len(layers['logic'])} logic spares, {len(layers['register'])} spare registers, "
          f"{len(layers['macro'])} macros, wrote {options.out}")


if __name__ == "__main__":
    main()
