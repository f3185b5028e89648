#!/usr/bin/env python3
"""Standard-cell utilization: cells and taps, without fill and decap, over the core less the macros."""

import argparse
import sys

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill", nargs="+", default=["FILLER*", "DECAP*"], help="fill and decap masters")
    parser.add_argument("--percent", type=float, required=True, help="planned utilization")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the plan, in points")
    arguments = parser.parse_args()

    try:
        masters, sites = layout.read_lef(arguments.lef)
        units, rows, components = layout.read_def(arguments.def_file)
        left, bottom, right, top = layout.core_box(rows, sites, units)
        cell_area = macro_area = 0.0
        counts = {"cells": 0, "fill": 0, "macros": 0}
        for name, master, x, y, orientation in components:
            if master not in masters:
                raise ValueError(f"{name}: master {master} is in no LEF")
            kind, width, height = masters[master]
            if kind.startswith("BLOCK"):
                if orientation in ("R90", "R270", "FE", "FW", "E", "W"):
                    width, height = height, width
                overlap_x = max(0.0, min(right, x + width) - max(left, x))
                overlap_y = max(0.0, min(top, y + height) - max(bottom, y))
                macro_area += overlap_x * overlap_y
                counts["macros"] += 1
            elif not kind.startswith("CORE"):
                raise ValueError(f"{name}: master {master} of class {kind} is neither a cell nor a macro")
            elif layout.matches(master, arguments.fill):
                counts["fill"] += 1
            else:
                cell_area += width * height
                counts["cells"] += 1
    except (OSError, ValueError) as error:
        print(f"utilization: FAIL cannot run: {error}")
        return 1

    core_area = (right - left) * (top - bottom)
    available = core_area - macro_area
    if counts["cells"] == 0 or available <= 0:
        print(f"utilization: FAIL cannot run: {counts['cells']} cells, {available:.1f} um2 of core beside the macros")
        return 1
    percent = 100.0 * cell_area / available
    print(f"utilization: {counts['cells']} cells and taps of {cell_area:.1f} um2, {counts['fill']} fill and decap left out")
    print(f"utilization: core {core_area:.1f} um2 less {counts['macros']} macros of {macro_area:.1f} um2 "
          f"leaves {available:.1f} um2")
    low, high = arguments.percent - arguments.tolerance, arguments.percent + arguments.tolerance
    verdict = "PASS" if low <= percent <= high else "FAIL"
    print(f"utilization: {verdict} {percent:.2f}% ({arguments.percent:g}% within {arguments.tolerance:g} points, "
          f"{low:g}% to {high:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
