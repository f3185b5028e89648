#!/usr/bin/env python3
"""Share of the standard-cell area that hold repair inserted."""

import argparse
import sys

import layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fill", nargs="+", default=["FILLER*", "DECAP*"], help="fill and decap masters")
    parser.add_argument("--hold-instances", nargs="+", default=["hold*"], help="names that hold repair gives")
    parser.add_argument("--hold-masters", nargs="+", default=["HB*"], help="delay cells that only hold repair uses")
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()

    try:
        masters, _ = layout.read_lef(arguments.lef)
        _, _, components = layout.read_def(arguments.def_file)
        cell_area = hold_area = 0.0
        cells = held = 0
        by_master = {}
        for name, master, x, y, orientation in components:
            if master not in masters:
                raise ValueError(f"{name}: master {master} is in no LEF")
            kind, width, height = masters[master]
            if not kind.startswith("CORE") or layout.matches(master, arguments.fill):
                continue
            area = width * height
            cell_area += area
            cells += 1
            if layout.matches(name, arguments.hold_instances) or layout.matches(master, arguments.hold_masters):
                hold_area += area
                held += 1
                by_master[master] = by_master.get(master, 0) + 1
    except (OSError, ValueError) as error:
        print(f"hold share: FAIL cannot run: {error}")
        return 1

    if cells == 0:
        print("hold share: FAIL cannot run: no standard cells")
        return 1
    percent = 100.0 * hold_area / cell_area
    print(f"hold share: {held} hold cells of {hold_area:.1f} um2 among {cells} cells of {cell_area:.1f} um2")
    if by_master:
        print("hold share: " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))
    verdict = "PASS" if percent <= arguments.max_percent else "FAIL"
    print(f"hold share: {verdict} {percent:.2f}% of the cell area (at most {arguments.max_percent:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
