#!/usr/bin/env python3
"""Design descriptions of the speed grades and ECOs, written from design.json."""

import json
import sys

# Each variant: its file, the clk period, and the ECO whose patched copy it describes
VARIANTS = [
    ("design_1ghz.json", 1.0, None, "build/1ghz"),
    ("design_stale_redirect.json", None, "stale_redirect", "build"),
    ("design_1ghz_stale_redirect.json", 1.0, "stale_redirect", "build/1ghz"),
    ("design_compact_1ghz.json", 1.0, "stale_redirect", "build"),
    ("design_compact_repaired.json", 1.0, "rtl_repairs", "build"),
]

# ECOs whose patches go on top of another's, as the Makefile's ECO_BASE_NAME says
ECO_BASE = {
    "rtl_repairs": "stale_redirect",
}

# Runs that an ECO's bench patch extends with tests of its own
ECO_RUNS = {
    "stale_redirect": {
        "+test=ftq_full_redirect,redirect_keep": "+test=ftq_full_redirect,redirect_keep,stale_redirect",
    },
    "rtl_repairs": {
        "+test=reg_reset,reg_access": "+test=power_up,reg_reset,reg_access",
        "+test=commit_flood,update_whole": "+test=commit_flood,update_whole,btb_removal",
        "+test=correction_race,slot_crossing": "+test=correction_race,slot_crossing,ras_restore",
        "+test=init_traffic,corrector_way3": "+test=init_traffic,corrector_way3,ubtb_enable",
        "+test=accuracy": "+test=accuracy,ittage_slots,ittage_period,ittage_loop24,ittage_loop48",
    },
}


# Source folders that an ECO patches in its copy
PATCHED = ("rtl/", "tb/", "model/")


def extended(design, eco):
    runs = ECO_RUNS.get(eco, {})
    missing = [run for run in runs if run not in design["bench"]["plusargs"]]
    if missing:
        sys.exit(f"design variants: design.json has no run {missing[0]}")
    return [runs.get(run, run) for run in design["bench"]["plusargs"]]


def variant(base, period, eco, grade_dir):
    design = json.loads(json.dumps(base))
    if period is not None:
        clock = next(clock for clock in design["clocks"] if clock["port"] == "clk")
        clock["period_ns"] = period
        clock["target_ns"] = period
    if eco is not None:
        source = f"{grade_dir}/eco/{eco}/src/"

        def moved(path):
            return source + path if path.startswith(PATCHED) else path

        design["files"] = [moved(path) for path in design["files"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["model"] = moved(design["model"])
        for name in [ECO_BASE[eco]] if eco in ECO_BASE else []:
            design["bench"]["plusargs"] = extended(design, name)
        design["bench"]["plusargs"] = extended(design, eco)
    return design


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    check = "--check" in sys.argv[1:]
    base = json.load(open("design.json"))
    stale = []
    for name, period, eco, grade_dir in VARIANTS:
        wanted = text(variant(base, period, eco, grade_dir))
        try:
            present = open(name).read()
        except FileNotFoundError:
            present = None
        if present == wanted:
            print(f"design variants: {name} up to date")
            continue
        if check:
            stale.append(name)
            print(f"design variants: {name} differs from what design.json gives")
        else:
            open(name, "w").write(wanted)
            print(f"design variants: wrote {name}")
    if stale:
        sys.exit(f"design variants: {len(stale)} of {len(VARIANTS)} out of step, run make design-variants")


if __name__ == "__main__":
    main()
