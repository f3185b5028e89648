#!/usr/bin/env python3
"""V1 vias of a metal-only change, from its start and final layouts and its pin map.

Compares every VIA12 of the two DEFs by place and name. A via that is new or removed must lie on a cell
pin of its net with its M1 enclosure inside the pin's M1, on a net that the change rerouted; every pin
of the pin map must be connected as the map says, and be accounted for: by a new via, by a via kept in
place for its new net, or on the pin's M2. The M1 wires of every net must be the same. The nets that
gain or lose a via, and the spare flops that the map clocks, are written as the frozen exceptions of the
change's sign-off configuration; the report gives each changed net's vias.
"""

import argparse
import collections
import re
import sys

ORIENT = ("N", "S", "FN", "FS", "W", "E", "FW", "FE")


def read_lef(paths):
    """VIA12's M1 enclosure and each macro's size and pin shapes on M1 and M2, in microns."""
    via = None
    macros = {}
    for path in paths:
        macro = pin = layer = None
        in_via = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1 and words[1] == "VIA12":
                    in_via, layer = True, None
                elif in_via and words[0] == "END":
                    in_via = False
                elif in_via and words[0] == "LAYER":
                    layer = words[1]
                elif in_via and words[0] == "RECT" and layer == "M1":
                    via = tuple(float(value) for value in words[1:5])
                elif words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"size": None, "pins": {}})
                    pin = None
                elif macro is not None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif macro is not None and words[0] == "PIN":
                    pin = macro["pins"].setdefault(words[1], {"M1": [], "M2": []})
                elif macro is not None and words[0] == "OBS":
                    pin = None
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT" and layer in ("M1", "M2"):
                    pin[layer].append(tuple(float(value) for value in words[1:5]))
    if via is None:
        raise ValueError("no VIA12 with an M1 rectangle in the LEF files")
    return via, macros


def read_def(path):
    """Units, components and, for each net, its pins, vias (name, x, y) and M1 wires."""
    components = {}
    nets = {}
    units = None
    with open(path) as text:
        data = text.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", data)
    if not match:
        raise ValueError(f"{path}: no UNITS")
    units = int(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", data, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            components[unescape(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", data, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS")
    for statement in re.split(r";\s*\n", section.group(1)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
                if instance != "PIN"]
        vias, wires = [], []
        if routing:
            for part in re.split(r"\bNEW\b", routing):
                words = part.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                points, rest, index = [], [], 1
                while index < len(words):
                    if words[index] == "(":
                        end = words.index(")", index)
                        points.append(words[index + 1:end])
                        index = end + 1
                    else:
                        rest.append(words[index])
                        index += 1
                if rest and rest[0] == "RECT":
                    if layer == "M1":
                        wires.append(("rect", tuple(points[0]), tuple(points[1])))
                elif rest and rest[0] not in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    x, y = points[-1][0], points[-1][1]
                    if len(points) > 1:
                        x = points[-2][0] if x == "*" else x
                        y = points[-2][1] if y == "*" else y
                    x, y = int(x), int(y)
                    vias.append((rest[0], x, y))
                    if len(points) > 1 and layer == "M1":
                        wires.append(("path", tuple(tuple(point) for point in points)))
                elif layer == "M1":
                    wires.append(("path", tuple(tuple(point) for point in points)))
        nets[name] = {"pins": pins, "vias": vias, "wires": wires}
    return units, components, nets


def placed(rect, component, macro, units):
    """A macro-relative rectangle in microns as a rectangle of the layout in DEF units."""
    _, x, y, orient = component
    width, height = macro["size"]
    x1, y1, x2, y2 = rect
    if orient == "N":
        corners = [(x1, y1), (x2, y2)]
    elif orient == "S":
        corners = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        corners = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        corners = [(x1, height - y1), (x2, height - y2)]
    else:
        raise ValueError(f"orientation {orient} is not handled")
    xs = sorted(round(corner[0] * units) + x for corner in corners)
    ys = sorted(round(corner[1] * units) + y for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


def covered(rect, shapes):
    """Whether the union of shapes covers rect (all closed rectangles in one grid)."""
    pieces = [rect]
    for shape in shapes:
        remaining = []
        for x1, y1, x2, y2 in pieces:
            sx1, sy1, sx2, sy2 = shape
            if sx2 <= x1 or sx1 >= x2 or sy2 <= y1 or sy1 >= y2:
                remaining.append((x1, y1, x2, y2))
                continue
            if x1 < sx1:
                remaining.append((x1, y1, sx1, y2))
            if sx2 < x2:
                remaining.append((sx2, y1, x2, y2))
            mx1, mx2 = max(x1, sx1), min(x2, sx2)
            if y1 < sy1:
                remaining.append((mx1, y1, mx2, sy1))
            if sy2 < y2:
                remaining.append((mx1, sy2, mx2, y2))
        pieces = remaining
        if not pieces:
            return True
    return not pieces


def unescape(name):
    return name.replace("\\", "")


def pin_shapes(layout, instance, pin, layer, macros):
    units, components, _ = layout
    component = components.get(instance)
    if component is None or component[0] not in macros:
        return None
    macro = macros[component[0]]
    shapes = macro["pins"].get(pin)
    if shapes is None:
        return None
    return [placed(rect, component, macro, units) for rect in shapes[layer]]


def via_pin(layout, net, x, y, via_rect, macros):
    """The pin of net whose M1 holds the via at x, y, and whether the via's M1 enclosure lies inside it."""
    units = layout[0]
    enclosure = (x + round(via_rect[0] * units), y + round(via_rect[1] * units),
                 x + round(via_rect[2] * units), y + round(via_rect[3] * units))
    best = None
    for instance, pin in layout[2][net]["pins"]:
        shapes = pin_shapes(layout, instance, pin, "M1", macros) or []
        if any(sx1 <= x <= sx2 and sy1 <= y <= sy2 for sx1, sy1, sx2, sy2 in shapes):
            inside = covered(enclosure, shapes)
            if best is None or inside:
                best = (f"{instance}/{pin}", inside)
    return best


def read_pin_map(path):
    rows = []
    with open(path) as text:
        for line in text:
            if line.strip() and not line.startswith("#"):
                instance, pin, net = line.rstrip("\n").split("\t")
                if net.startswith("@"):
                    group = re.match(r"(spare_g\d+)_", instance)
                    if not group:
                        raise ValueError(f"{instance}: a tie net of a cell that is not a spare")
                    net = f"{group.group(1)}_{net[1:]}"
                rows.append((instance, pin, net))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the layout that the change starts from")
    parser.add_argument("--final", required=True, help="DEF of the changed layout")
    parser.add_argument("--pins", required=True, help="pin map of the change: instance, pin, net")
    parser.add_argument("--changed", required=True, help="nets that the change rerouted, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--toml", required=True, help="frozen exceptions to write")
    parser.add_argument("--report", required=True, help="each changed net's vias")
    arguments = parser.parse_args()

    try:
        via_rect, macros = read_lef(arguments.lef)
        start = read_def(arguments.start)
        final = read_def(arguments.final)
        pin_map = read_pin_map(arguments.pins)
        with open(arguments.changed) as text:
            changed = set(text.read().split())
    except (OSError, ValueError) as error:
        print(f"vias: FAIL cannot run: {error}")
        return 1
    if start[0] != final[0]:
        print("vias: FAIL cannot run: the two DEFs have different units")
        return 1
    if not changed or not pin_map:
        print("vias: FAIL cannot run: no changed nets or no pin map rows")
        return 1

    failures = []

    def where(layout):
        places = {}
        for net, entry in layout[2].items():
            for name, x, y in entry["vias"]:
                if name == "VIA12":
                    places[(x, y)] = net
        return places

    before, after = where(start), where(final)
    added = collections.defaultdict(list)
    removed = collections.defaultdict(list)
    kept = collections.defaultdict(list)
    for place, net in after.items():
        if place not in before:
            added[net].append(place)
        elif before[place] != net:
            kept[net].append((place, before[place]))
    for place, net in before.items():
        if place not in after:
            removed[net].append(place)

    report = []
    pins_with_via = set()
    for label, table, layout in (("new", added, final), ("removed", removed, start)):
        for net, places in sorted(table.items()):
            plain = unescape(net)
            if plain not in changed:
                failures.append(f"V1 via {label} on {plain}, which the change did not reroute")
            for x, y in sorted(places):
                found = via_pin(layout, net, x, y, via_rect, macros)
                at = f"{x / final[0]:.3f} {y / final[0]:.3f}"
                if found is None:
                    failures.append(f"{plain}: {label} V1 via at {at} on no pin of the net")
                    continue
                pin, inside = found
                if not inside:
                    failures.append(f"{plain}: {label} V1 via at {at} has M1 outside {pin}")
                if label == "new":
                    pins_with_via.add(pin)
                report.append(f"{plain}\t{label}\t{at}\t{pin}")
    for net, entries in sorted(kept.items()):
        for (x, y), old in sorted(entries):
            at = f"{x / final[0]:.3f} {y / final[0]:.3f}"
            new_pin = via_pin(final, net, x, y, via_rect, macros)
            old_pin = via_pin(start, old, x, y, via_rect, macros)
            if new_pin is None or old_pin is None or new_pin[0] != old_pin[0]:
                failures.append(f"{unescape(net)}: V1 via at {at}, of {unescape(old)} before, is not on one pin of both")
                continue
            pins_with_via.add(new_pin[0])
            report.append(f"{unescape(net)}\tkept\t{at}\t{new_pin[0]} (of {unescape(old)} before)")

    # M1 wires must be the same, net by net
    for net in sorted(set(start[2]) | set(final[2])):
        wires_before = sorted(start[2].get(net, {"wires": []})["wires"])
        wires_after = sorted(final[2].get(net, {"wires": []})["wires"])
        if wires_before != wires_after:
            failures.append(f"{unescape(net)}: M1 wire differs")

    # every pin of the map on its net, and reached through V1 or on the pin's M2
    final_pins = {}
    for net, entry in final[2].items():
        for instance, pin in entry["pins"]:
            final_pins[(instance, pin)] = unescape(net)
    start_pins = {}
    for net, entry in start[2].items():
        for instance, pin in entry["pins"]:
            start_pins[(instance, pin)] = unescape(net)
    for instance, pin, net in pin_map:
        if final_pins.get((instance, pin)) != net:
            failures.append(f"{instance}/{pin} is on {final_pins.get((instance, pin))}, not on {net} as the pin map says")
            continue
        old = start_pins.get((instance, pin))
        if old == net:
            continue
        if f"{instance}/{pin}" in pins_with_via:
            how = "V1 via"
        elif pin_shapes(final, instance, pin, "M2", macros):
            how = "on the pin's M2"
        else:
            failures.append(f"{instance}/{pin}: no new or kept V1 via and no M2 on the pin")
            continue
        report.append(f"{net}\tpin\t{instance}/{pin}\t{how} (on {old or 'no net'} before)")

    listed = sorted(unescape(net) for net in set(added) | set(removed))
    flops = sorted({instance for instance, pin, _ in pin_map if pin == "CLK" and instance.startswith("spare_")})
    for net in sorted(changed - set(listed)):
        report.append(f"{net}\tnot listed\tno V1 via new or removed")

    with open(arguments.report, "w") as text:
        text.write("# net\twhat\twhere\tpin\n")
        text.write("\n".join(report) + "\n")
    lines = ["# generated by signoff/scripts/metal_vias.py from the release 1.2 and 1.3 layouts, the pin map",
             "# eco/offset_limited_spares.tsv and the edit stage's changed nets; regenerate with make metal-frozen",
             "[frozen]", "except = [",
             "  # spare flops of the pin map with a clock: new sinks of the clock tree"]
    lines += [f'  "{flop}",' for flop in flops]
    lines.append("  # nets of the change that gain or lose a V1 via on a cell pin, each via's M1 enclosure inside the pin")
    for net in listed:
        lines.append(f'  "{net}",  # {len(added.get(net, []))} new, {len(removed.get(net, []))} removed')
    lines.append("]")
    with open(arguments.toml, "w") as text:
        text.write("\n".join(lines) + "\n")

    for failure in failures:
        print(f"vias: {failure}")
    summary = (f"{sum(len(v) for v in added.values())} V1 vias new, {sum(len(v) for v in removed.values())} removed, "
               f"{sum(len(v) for v in kept.values())} kept in place for another net; {len(listed)} of {len(changed)} "
               f"changed nets listed, {len(flops)} flops")
    if failures:
        print(f"vias: FAIL {len(failures)} problems; {summary}")
        return 1
    print(f"vias: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
