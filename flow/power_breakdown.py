#!/usr/bin/env python3
"""Functional power of a final layout by class, unit and threshold voltage."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

UNITS = [
    ("u_search_control.g_lane[", "cost lanes"),
    ("u_search_control.", "search control"),
    ("u_search_window.", "search window"),
    ("u_current_block.u_intra_cost.", "intra cost"),
    ("u_current_block.", "current block"),
    ("u_propagate.", "propagate"),
    ("u_intake.", "intake"),
    ("u_qp_output.", "output"),
    ("u_register_port.", "register port"),
    ("u_memory_bist.", "BIST"),
    ("u_tap_controller.", "TAP"),
    ("u_clock_control.", "clock and reset control"),
    ("spare_", "spares"),
]
MEMORY_WRAPPERS = ("u_band_", "u_frame_store_", "u_accumulator_", "u_current_row")
PORT_UNITS = [
    ("cur_", "intake"),
    ("ref_", "intake"),
    ("out_", "output"),
    ("reg_", "register port"),
    ("tdo", "TAP"),
    ("scan_out", "scan"),
]
UNIT_ORDER = ["cost lanes", "search window", "search control", "current block", "intra cost", "propagate", "intake",
              "output", "register port", "BIST", "TAP", "clock and reset control", "memory wrappers", "spares", "scan",
              "unattributed"]
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    if name.startswith(MEMORY_WRAPPERS):
        return "memory wrappers"
    return None


def port_unit(name):
    for prefix, unit in PORT_UNITS:
        if name.startswith(prefix):
            return unit
    return "unattributed"


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else None


def kind_of(name, cell):
    if cell.startswith("fakeram"):
        return "memory"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    if name.startswith("u_clock_control.u_stagger_"):
        return "stagger gate"
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith(("clkbuf", "clkload")) or "clock_buffer" in name:
        return "clock buffer"
    if FLOP.match(cell):
        return "register"
    if name.startswith("u_clock_control."):
        return "clock control"
    return "logic"


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for line in text:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "clk" not in activity:
        raise ValueError(f"{path}: no activity for the clk port")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--clock-pins", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--power-file", required=True, help="the sign-off's [power] table with the memory additions")
    parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run that gave the activity")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.cells) as text:
        cells = {row["instance"]: row for row in csv.DictReader(text, delimiter="\t")}
    if not cells:
        raise ValueError(f"{args.cells}: no cells")
    for row in cells.values():
        for key in ("internal_w", "switching_w", "leakage_w"):
            row[key] = float(row[key]) * 1e3
    with open(args.clock_pins) as text:
        clock_pins = {row["instance"]: float(row["internal_w"]) * 1e3 for row in csv.DictReader(text, delimiter="\t")}
    loads = {}
    with open(args.loads) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            loads.setdefault(fields[0], []).extend(fields[1:])
    with open(args.power_file, "rb") as text:
        additions = tomllib.load(text)["power"].get("macro_mw", {})
    with open(args.signoff_report) as text:
        report = json.load(text)
    signoff_mw = report["figures"].get("power_mw")
    if signoff_mw is None:
        raise ValueError(f"{args.signoff_report}: no power_mw figure")
    activity = read_activity(args.activity)
    clock_density = activity["clk"][0]

    kinds = {name: kind_of(name, row["cell"]) for name, row in cells.items()}

    # unit of each gate: its own name where it keeps one, else the most common unit of its loads,
    # taken from the registers back through the logic
    units = {name: unit_of(name) for name in cells}
    for name, kind in kinds.items():
        if kind == "memory":
            units[name] = "memory wrappers"
    pending = [name for name, kind in kinds.items() if kind == "logic" and units[name] is None]
    load_cells = {name: [load.rsplit("/", 1)[0] if "/" in load else load for load in loads.get(name, [])] for name in pending}
    waiting = {name: sum(1 for load in load_cells[name] if load in cells and units.get(load) is None
                         and kinds.get(load) == "logic") for name in pending}
    drivers = collections.defaultdict(list)
    for name in pending:
        for load in load_cells[name]:
            drivers[load].append(name)
    ready = [name for name in pending if waiting[name] == 0]
    while ready:
        name = ready.pop()
        votes = collections.Counter()
        for load in load_cells[name]:
            votes[units.get(load) or port_unit(load) if load in cells else port_unit(load)] += 1
        votes.pop("unattributed", None)
        units[name] = votes.most_common(1)[0][0] if votes else "unattributed"
        for driver in drivers.get(name, []):
            if driver in waiting and units[driver] is None:
                waiting[driver] -= 1
                if waiting[driver] == 0:
                    ready.append(driver)
    looped = [name for name in pending if units[name] is None]
    for name in looped:
        units[name] = "unattributed"

    def total(row):
        return row["internal_w"] + row["switching_w"] + row["leakage_w"]

    lines = [args.title, ""]
    cell_sum = sum(total(row) for row in cells.values())

    # memories at the counted figures
    memory_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, row in cells.items():
        if kinds[name] == "memory":
            entry = memory_rows[row["cell"]]
            entry[0] += 1
            entry[1] += row["internal_w"] + row["leakage_w"]
            entry[2] += row["switching_w"]
            entry[3] += additions.get(row["cell"], 0.0)
    added = sum(entry[3] for entry in memory_rows.values())
    whole = cell_sum + added
    lines.append(f"total {whole:.2f} mW: cells {cell_sum:.2f} mW and memory additions {added:.2f} mW; "
                 f"the sign-off's power figure {signoff_mw:.2f} mW ({whole - signoff_mw:+.2f} mW)")
    lines.append("")
    lines.append("memories               count  Liberty  outputs  added  counted (mW)")
    memory_total = 0.0
    for cell in sorted(memory_rows):
        count, liberty, outputs, extra = memory_rows[cell]
        memory_total += liberty + extra
        lines.append(f"  {cell:20s} {count:5d} {liberty:8.2f} {outputs:8.2f} {extra:6.2f} {liberty + extra:8.2f} "
                     f"({(liberty + extra) / count:.3f} each)")
    lines.append(f"  memories counted {memory_total:.2f} mW; the logic, with the memory output wires, {whole - memory_total:.2f} mW")
    lines.append("")

    # clock network, registers and logic
    sums = collections.defaultdict(float)
    for name, row in cells.items():
        kind = kinds[name]
        if kind == "register":
            clock_part = clock_pins.get(name)
            if clock_part is None:
                raise ValueError(f"{args.clock_pins}: no clock pin figure for {name}")
            sums["register clock pins"] += clock_part
            sums["register data"] += total(row) - clock_part
        elif kind in ("clock buffer", "clock gate", "stagger gate", "clock control"):
            sums[kind] += total(row)
        elif kind == "logic":
            sums["logic " + units[name]] += total(row)
        elif kind == "memory":
            sums["memory output wires"] += row["switching_w"]
    clock_keys = ["clock buffer", "clock gate", "stagger gate", "clock control", "register clock pins"]
    lines.append("clock network (mW)")
    for key in clock_keys:
        lines.append(f"  {key:28s} {sums[key]:7.2f}")
    clock_total = sum(sums[key] for key in clock_keys)
    lines.append(f"  {'clock network':28s} {clock_total:7.2f}")
    lines.append(f"register data {sums['register data']:.2f} mW (flops with their output wires, less the clock pins)")
    lines.append("")
    lines.append("logic by unit (mW), gates with their output wires")
    logic_total = 0.0
    for unit in UNIT_ORDER:
        value = sums.get("logic " + unit, 0.0)
        if value:
            lines.append(f"  {unit:28s} {value:7.2f}")
            logic_total += value
    lines.append(f"  {'logic':28s} {logic_total:7.2f}")
    lines.append(f"memory output wires {sums['memory output wires']:.2f} mW")
    if looped:
        lines.append(f"{len(looped)} gates sit on loops and are counted unattributed")
    lines.append("")

    # leakage by threshold voltage
    leakage = collections.defaultdict(lambda: [0, 0.0])
    for name, row in cells.items():
        if kinds[name] in ("memory", "fill"):
            continue
        vt = vt_of(row["cell"])
        if vt:
            leakage[vt][0] += 1
            leakage[vt][1] += row["leakage_w"]
    lines.append("leakage of the logic by threshold voltage")
    for vt in ("SLVT", "LVT", "RVT"):
        lines.append(f"  {vt:4s} {leakage[vt][0]:6d} cells {leakage[vt][1]:7.3f} mW")
    memory_leakage = sum(row["leakage_w"] for name, row in cells.items() if kinds[name] == "memory")
    lines.append(f"  memories {memory_leakage:.3f} mW")
    lines.append("")

    # register cycles that the clock gates stop
    stopped = collections.defaultdict(lambda: [0, 0.0])
    for name, row in cells.items():
        if kinds[name] != "register":
            continue
        clock = activity.get(name + ".CLK")
        if clock is None:
            raise ValueError(f"{args.activity}: no activity for {name}.CLK")
        entry = stopped[unit_of(name) or "unattributed"]
        entry[0] += 1
        entry[1] += 1.0 - min(clock[0] / clock_density, 1.0)
    lines.append("register clock cycles stopped by clock gates in the workload")
    lines.append("  unit                         flops  stopped")
    count = share = 0
    for unit in UNIT_ORDER:
        if unit in stopped:
            flops, part = stopped[unit]
            lines.append(f"  {unit:28s} {flops:6d} {100 * part / flops:7.1f}%")
            count += flops
            share += part
    lines.append(f"  {'every register':28s} {count:6d} {100 * share / count:7.1f}%")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"power breakdown: FAIL {error}", file=sys.stderr)
        sys.exit(1)
