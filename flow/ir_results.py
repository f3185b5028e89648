#!/usr/bin/env python3
"""Static IR drop of one workload from a sign-off run folder, as a text summary and a drop map."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

import numpy

RAILS = ("VDD", "VSS")
CSV_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LOG_FIELDS = {
    "power_w": r"Total power\s*:\s*(\S+)\s*W",
    "supply_v": r"Supply voltage\s*:\s*(\S+)\s*V",
    "worst_v": r"Worstcase IR drop\s*:\s*(\S+)\s*V",
    "percent": r"Percentage drop\s*:\s*(\S+)\s*%",
}

# colour ramp from no drop to the top of the scale
RAMP = [(0.0, (0, 0, 96)), (0.25, (0, 96, 255)), (0.5, (0, 200, 120)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
RAMP_NAMES = ["dark blue", "blue", "green", "yellow", "red"]
OVER_SCALE = (255, 0, 255)
NO_DATA = (150, 150, 150)
GAP = (255, 255, 255)


def required(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    return path


def read_log(path, rail):
    text = open(required(path)).read()
    net = re.search(r"^Net\s*:\s*(\S+)", text, re.M)
    if not net or net.group(1) != rail:
        raise ValueError(f"{path}: no 'Net : {rail}' line")
    values = {"text": {}}
    for key, pattern in LOG_FIELDS.items():
        found = re.search(pattern, text)
        if not found:
            raise ValueError(f"{path}: no line matching '{pattern}'")
        try:
            values[key] = float(found.group(1))
        except ValueError:
            raise ValueError(f"{path}: cannot read '{found.group(0)}'") from None
        values["text"][key] = found.group(0).split(":", 1)[1].strip()
    return values


def read_voltages(path):
    names = []
    points = []
    with open(required(path), newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != CSV_COLUMNS:
            raise ValueError(f"{path}: header is not {','.join(CSV_COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            if len(row) != len(CSV_COLUMNS):
                raise ValueError(f"{path}:{line}: {len(row)} columns")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise ValueError(f"{path}:{line}: cannot read '{','.join(row)}'") from None
            names.append(f"{row[0]}/{row[1]}")
    if not points:
        raise ValueError(f"{path}: no data rows")
    return names, numpy.array(points)


def read_die(path):
    # only the header of the sign-off's own DEF is needed
    units = None
    with open(required(path)) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                if units is None:
                    break
                return [int(value) / units for value in found.groups()]
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
    raise ValueError(f"{path}: no UNITS and DIEAREA lines before the design's contents")


def check_power_log(path):
    if "SCRIPT FINISHED" not in open(required(path)).read():
        raise ValueError(f"{path}: no 'SCRIPT FINISHED' line, so the power run did not finish")


def colour(fraction):
    if fraction > 1.0:
        return OVER_SCALE
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def drop_map(points, drops, die, bin_um):
    left, bottom, right, top = die
    columns = math.ceil((right - left) / bin_um)
    rows = math.ceil((top - bottom) / bin_um)
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((points[:, 0] - left) / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - bottom) / bin_um).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), drops)
    return grid


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--budget-percent", type=float, default=3.0, help="static drop allowed per rail")
    parser.add_argument("--power-factor", type=float, default=1.25, help="power at which the budget holds")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--panel-px", type=int, default=240, help="width of each rail's map")
    arguments = parser.parse_args()

    try:
        if not os.path.isdir(arguments.run):
            raise ValueError(f"missing run folder {arguments.run}")
        check_power_log(os.path.join(arguments.run, "power", "power.log"))
        die = read_die(os.path.join(arguments.run, "layout", "final.def"))
        logs = {rail: read_log(os.path.join(arguments.run, "ir", f"{rail}.log"), rail) for rail in RAILS}
        voltages = {rail: read_voltages(os.path.join(arguments.run, "ir", f"{rail}.voltage.csv")) for rail in RAILS}
    except (OSError, ValueError) as error:
        print(f"ir_results: FAIL cannot run: {error}")
        return 1

    # The VSS log gives its own supply as 0 V, so both rails are taken as shares of the VDD supply.
    supply = logs["VDD"]["supply_v"]
    power = logs["VDD"]["power_w"]
    if supply <= 0.0 or power <= 0.0:
        print(f"ir_results: FAIL cannot run: VDD log gives a supply of {supply} V and a power of {power} W")
        return 1
    if logs["VSS"]["power_w"] != power:
        print(f"ir_results: FAIL cannot run: the VDD and VSS logs give {power} W and {logs['VSS']['power_w']} W")
        return 1

    # drops and their worst places
    full_scale = supply * arguments.budget_percent / arguments.power_factor / 100.0
    results = {}
    grids = {}
    for rail in RAILS:
        names, points = voltages[rail]
        drops = numpy.abs(points[:, 2] - logs[rail]["supply_v"])
        worst = int(numpy.argmax(drops))
        percent = 100.0 * drops[worst] / supply
        results[rail] = {
            "drop": drops[worst],
            "percent": percent,
            "scaled": percent * arguments.power_factor,
            "x": points[worst, 0],
            "y": points[worst, 1],
            "name": names[worst],
            "terminals": len(names),
        }
        grids[rail] = drop_map(points, drops, die, arguments.bin_um)

    # map, both rails side by side, north up
    rows, columns = grids["VDD"].shape
    panel_height = max(1, round(arguments.panel_px * rows / columns))
    gap = 8
    image = numpy.zeros((panel_height, 2 * arguments.panel_px + gap, 3))
    image[:, :] = GAP
    column_of = (numpy.arange(arguments.panel_px) * columns) // arguments.panel_px
    row_of = rows - 1 - (numpy.arange(panel_height) * rows) // panel_height
    for index, rail in enumerate(RAILS):
        grid = grids[rail]
        offset = index * (arguments.panel_px + gap)
        for y, row in enumerate(row_of):
            for x, column in enumerate(column_of):
                drop = grid[row, column]
                image[y, offset + x] = NO_DATA if drop < 0 else colour(drop / full_scale)

    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.join(arguments.out, f"ir_{arguments.workload}")
    write_png(stem + ".png", image)

    # summary
    millivolts = 1000.0 * full_scale
    factor = format(arguments.power_factor, "g")
    table = [f"{'rail':<5}{'drop (mV)':>10}{'drop (%)':>10}{'at ' + factor + ' x power (%)':>22}"
             f"{'left for the top (%)':>22}{'x (um)':>10}{'y (um)':>10}  worst terminal"]
    for rail in RAILS:
        result = results[rail]
        table.append(f"{rail:<5}{1000.0 * result['drop']:>10.2f}{result['percent']:>10.2f}{result['scaled']:>22.2f}"
                     f"{arguments.budget_percent - result['scaled']:>22.2f}{result['x']:>10.3f}{result['y']:>10.3f}  "
                     f"{result['name']}")
    lines = [
        f"static IR drop, {arguments.workload} workload",
        f"run folder: {arguments.run}",
        f"supply {supply:.3f} V, power {1000.0 * power:.1f} mW (the IR logs' total power)",
        f"budget {arguments.budget_percent:g}% per rail at {factor} x power, "
        f"so {arguments.budget_percent / arguments.power_factor:.2f}% ({millivolts:.2f} mV) at this power",
        "",
        *table,
        "",
    ]
    for rail in RAILS:
        text = logs[rail]["text"]
        lines.append(f"{rail}.log: Worstcase IR drop {text['worst_v']}, Percentage drop {text['percent']}; "
                     f"{rail}.voltage.csv: {results[rail]['terminals']} cell terminals")
    lines += [
        "",
        f"map: ir_{arguments.workload}.png, {image.shape[1]} x {image.shape[0]} px, VDD left and VSS right, north up, "
        f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um in {arguments.bin_um:g} um bins",
        f"colour of a bin: the worst drop of the cell terminals in it, from 0 to {millivolts:.2f} mV",
    ]
    for (fraction, _), name in zip(RAMP, RAMP_NAMES):
        lines.append(f"  {name:<10} {fraction * millivolts:6.2f} mV")
    lines += [
        f"  {'magenta':<10} above {millivolts:.2f} mV",
        f"  {'grey':<10} no cell terminal (memories, channels, margin)",
    ]
    with open(stem + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for line in table:
        print(f"ir_results: {arguments.workload}: {line}")
    print(f"ir_results: wrote {stem}.txt and {stem}.png")
    return 0


if __name__ == "__main__":
    sys.exit(main())
