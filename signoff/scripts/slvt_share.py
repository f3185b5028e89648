#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist."""

import argparse
import re
import sys

import layout
import netlist

THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters, which are no cells")
    parser.add_argument("--physical", nargs="+", default=["TAPCELL*", "FILLER*", "DECAP*"],
                        help="cells without logic, left out")
    parser.add_argument("--max-percent", type=float, required=True)
    arguments = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0}
    try:
        for cell, instance in netlist.instances(arguments.netlist):
            if cell in arguments.macros or layout.matches(cell, arguments.physical):
                continue
            match = THRESHOLD.search(cell)
            if not match:
                raise ValueError(f"{instance}: cell {cell} has no threshold suffix")
            counts[match.group(1)] += 1
    except (OSError, ValueError) as error:
        print(f"slvt share: FAIL cannot run: {error}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print("slvt share: FAIL cannot run: no standard cells")
        return 1
    percent = 100.0 * counts["SL"] / total
    print(f"slvt share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    verdict = "PASS" if percent <= arguments.max_percent else "FAIL"
    print(f"slvt share: {verdict} {percent:.2f}% SLVT (at most {arguments.max_percent:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
