#!/usr/bin/env python3
"""Spare cells of a routed layout against the spare plan: reach, functions, area, ties and dont_touch."""

import argparse
import re
import sys

import layout


def read_group(path):
    """Function, master, count and tie level of each row of the group table."""
    group = {}
    with open(path) as text:
        for line in text:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            function, master, count, tie = fields
            group[function] = (master, int(count), tie)
    if not group:
        raise ValueError(f"{path}: no functions")
    return group


def read_pins(paths):
    """Signal pin directions of every master, as {master: {pin: direction}}."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].rstrip(";")
                elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def read_connections(path):
    """Pins of each net of the DEF, as {net: [(instance, pin)]}, ports aside."""
    nets = {}
    inside = False
    name = None
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return nets
            stripped = line.strip()
            if stripped.startswith("- "):
                words = stripped.split()
                name = words[1].replace("\\", "")
                nets[name] = []
                stripped = " ".join(words[2:])
            if name is None:
                continue
            head = re.split(r"(^|\s)[+;]", stripped, maxsplit=1)
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                if instance != "PIN":
                    nets[name].append((instance.replace("\\", ""), pin))
            if len(head) > 1:
                name = None
    raise ValueError(f"{path}: no complete NETS section")


def read_dont_touch(path):
    """Instance count of the database, and the dont_touch of its spare cells and of the nets on their pins."""
    count = None
    flags = {"cell": {}, "net": {}}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            if line.startswith("#"):
                match = re.search(r", (\d+) instances$", line.strip())
                if match:
                    count = int(match.group(1))
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in flags or fields[2] not in ("0", "1"):
                raise ValueError(f"{path}: unparsed line {number}: {line.strip()}")
            flags[fields[1]][fields[0].replace("\\", "")] = fields[2] == "1"
    if count is None and not flags["cell"] and not flags["net"]:
        raise ValueError(f"{path}: empty")
    if count is None:
        raise ValueError(f"{path}: no instance count")
    if not flags["cell"]:
        raise ValueError(f"{path}: no spare cells")
    return count, flags["cell"], flags["net"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--group", required=True, help="table of the cells of one group")
    parser.add_argument("--prefix", default="spare_g")
    parser.add_argument("--fill", nargs="+", default=["FILLER*", "DECAP*", "TAPCELL*"])
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a logic cell to the centre of a full group, um")
    parser.add_argument("--max-percent", type=float, required=True, help="largest spare share of the cell area")
    parser.add_argument("--halo", type=float, nargs=2, required=True, help="macro halo in x and y, um")
    parser.add_argument("--used", help="spare map whose last column names the change that used each spare, - if none")
    parser.add_argument("--dont-touch", required=True, help="dont_touch of the spare cells and nets in the layout's database")
    arguments = parser.parse_args()

    try:
        group_table = read_group(arguments.group)
        masters, sites = layout.read_lef(arguments.lef)
        pins = read_pins(arguments.lef)
        units, rows, components = layout.read_def(arguments.def_file)
        nets = read_connections(arguments.def_file)
        used = read_used(arguments.used) if arguments.used else set()
    except (OSError, ValueError) as error:
        print(f"spares: FAIL cannot run: {error}")
        return 1

    name_pattern = re.compile(re.escape(arguments.prefix) + r"(\d+)_([a-z0-9]+)_(\d+)$")
    faults = []
    logic, macros, groups = [], [], {}
    spare_area = cell_area = 0.0
    placed = {}
    for name, master, x, y, orientation in components:
        if master not in masters:
            print(f"spares: FAIL cannot run: {name}: master {master} is in no LEF")
            return 1
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            macros.append((x, y, x + width, y + height))
            continue
        if layout.matches(master, arguments.fill):
            continue
        cell_area += width * height
        centre = (x + width / 2, y + height / 2)
        placed[name] = (master, x, y, x + width, y + height)
        match = name_pattern.match(name)
        if name.startswith(arguments.prefix) and not match:
            faults.append(f"{name}: spare name does not follow the plan")
        if not match:
            logic.append(centre)
            continue
        number, function, index = int(match.group(1)), match.group(2), int(match.group(3))
        spare_area += width * height
        groups.setdefault(number, {}).setdefault(function, []).append((name, master, centre))
        if function not in group_table:
            faults.append(f"{name}: function {function} is not in the plan")
        elif master != group_table[function][0]:
            faults.append(f"{name}: {master} where the plan has {group_table[function][0]}")

    if not groups:
        print("spares: FAIL no spare cells")
        return 1

    # functions and counts of each group
    # A complete group has every function of the plan, and a full one has none of them used as well.
    complete, full = [], []
    counts = {}
    unknown = sorted(used - set(placed))
    if unknown:
        faults.append(f"used spares not in the layout: {', '.join(unknown[:5])}")
    for number, functions in sorted(groups.items()):
        missing = [f"{function} {len(functions.get(function, []))} of {count}"
                   for function, (master, count, tie) in group_table.items() if len(functions.get(function, [])) != count]
        if missing:
            faults.append(f"group {number}: {', '.join(missing)}")
        else:
            complete.append(number)
            if not any(name in used for members in functions.values() for name, master, centre in members):
                full.append(number)
        for function, members in functions.items():
            counts[function] = counts.get(function, 0) + len(members)

    # halos
    half_x, half_y = arguments.halo
    for number, functions in groups.items():
        for function, members in functions.items():
            for name, master, centre in members:
                _, left, bottom, right, top = placed[name]
                for box in macros:
                    if left < box[2] + half_x and right > box[0] - half_x and bottom < box[3] + half_y and top > box[1] - half_y:
                        faults.append(f"{name}: in the halo of the memory at ({box[0]:.2f}, {box[1]:.2f})")

    # ties
    # Every input of a spare is on its group's tie net of the planned level, the tie net carries that
    # group's spares and tie cell alone, and no spare output drives a net.
    pin_net = {}
    for net, members in nets.items():
        for instance, pin in members:
            pin_net[(instance, pin)] = net
    untied, connected = [], []
    for number, functions in groups.items():
        tie_nets = {}
        for level, function in (("high", "tiehi"), ("low", "tielo")):
            net = f"{arguments.prefix}{number:02d}_{level}"
            tie_nets[level] = net
            drivers = [instance for instance, pin in nets.get(net, [])
                       if pins.get(placed.get(instance, ("",))[0], {}).get(pin) == "OUTPUT"]
            expected = [name for name, master, centre in functions.get(function, [])]
            if sorted(drivers) != sorted(expected) or len(expected) != 1:
                untied.append(f"{net} driven by {', '.join(drivers) or 'nothing'}")
            for instance, pin in nets.get(net, []):
                match = name_pattern.match(instance)
                if not match or int(match.group(1)) != number:
                    connected.append(f"{instance}/{pin} on tie net {net}")
        for function, members in functions.items():
            tie = group_table.get(function, (None, None, "-"))[2]
            for name, master, centre in members:
                if name in used:
                    outputs = [pin_net.get((name, pin)) for pin, direction in pins.get(master, {}).items() if direction == "OUTPUT"]
                    if not any(outputs):
                        connected.append(f"{name} is used but drives nothing")
                    for pin, direction in pins.get(master, {}).items():
                        if direction == "INPUT" and pin_net.get((name, pin)) is None:
                            untied.append(f"{name}/{pin} floating")
                    continue
                for pin, direction in pins.get(master, {}).items():
                    net = pin_net.get((name, pin))
                    if direction == "INPUT":
                        if net is None:
                            untied.append(f"{name}/{pin} floating")
                        elif net != tie_nets.get(tie):
                            untied.append(f"{name}/{pin} on {net}, not {tie_nets.get(tie, 'a tie net')}")
                    elif direction == "OUTPUT" and function not in ("tiehi", "tielo") and net is not None:
                        connected.append(f"{name}/{pin} drives {net}")
    faults += [f"untied: {item}" for item in untied] + [f"connected: {item}" for item in connected]

    # dont_touch
    # The DEF does not carry it, so it is read from the database. Spare cells and tie nets must all have
    # it, except a used spare, which the change hands back to the logic.
    tie_nets = set()
    for number, functions in groups.items():
        for level, function in (("high", "tiehi"), ("low", "tielo")):
            name = f"{arguments.prefix}{number:02d}_{level}"
            if name in nets:
                tie_nets.add(name)
            for cell, master, centre in functions.get(function, []):
                tie_nets.update(pin_net[(cell, pin)] for pin, direction in pins.get(master, {}).items()
                                if direction == "OUTPUT" and (cell, pin) in pin_net)
    spare_cells = sorted(name for name in placed if name.startswith(arguments.prefix))
    protection = None
    try:
        instances, cell_flags, net_flags = read_dont_touch(arguments.dont_touch)
    except (OSError, ValueError) as error:
        faults.append(f"dont_touch: cannot read the table: {error}")
    else:
        if instances != len(components):
            faults.append(f"dont_touch: the database has {instances} instances and the DEF {len(components)}, "
                          "so they are not the same layout")
        else:
            absent = [name for name in spare_cells if name not in cell_flags] + \
                [name for name in sorted(tie_nets) if name not in net_flags]
            if absent:
                faults.append(f"dont_touch: the table has no entry for {len(absent)} spare cells or tie nets: "
                              + ", ".join(absent[:5]))
            extra = sorted(set(cell_flags) - set(spare_cells))
            if extra:
                faults.append(f"dont_touch: {len(extra)} spare cells of the database are not in the DEF: " + ", ".join(extra[:5]))
            kept = [name for name in spare_cells if name not in used]
            faults += [f"cell {name} is not dont_touch" for name in kept if cell_flags.get(name) is False]
            faults += [f"tie net {name} is not dont_touch" for name in sorted(tie_nets) if net_flags.get(name) is False]
            protection = (sum(1 for name in kept if cell_flags.get(name)), len(kept),
                          sum(1 for name in tie_nets if net_flags.get(name)), len(tie_nets),
                          [name for name in spare_cells if name in used and not cell_flags.get(name)])

    # reach
    # A logic cell's distance to a group is taken between its centre and the group's centre, the mean of
    # the group's spare centres. The distance to the farthest spare of that group is given beside it.
    # The plan is judged over the complete groups, and the reach left for a further change is that to
    # the full ones.
    def reach(numbers):
        worst = worst_farthest = worst_second = 0.0
        worst_cell = None
        if not numbers:
            return worst, worst_cell, worst_second, worst_farthest
        middles = []
        for number in numbers:
            centres = [centre for members in groups[number].values() for name, master, centre in members]
            sums = [x + y for x, y in centres]
            differences = [x - y for x, y in centres]
            middles.append((sum(x for x, y in centres) / len(centres), sum(y for x, y in centres) / len(centres),
                            (max(sums), min(sums), max(differences), min(differences))))
        for x, y in logic:
            nearest = sorted((abs(middle_x - x) + abs(middle_y - y), index)
                             for index, (middle_x, middle_y, extremes) in enumerate(middles))
            distance, index = nearest[0]
            if distance > worst:
                worst, worst_cell = distance, (x, y)
            high_sum, low_sum, high_difference, low_difference = middles[index][2]
            farthest = max(high_sum - (x + y), (x + y) - low_sum, high_difference - (x - y), (x - y) - low_difference)
            worst_farthest = max(worst_farthest, farthest)
            if len(nearest) > 1:
                worst_second = max(worst_second, nearest[1][0])
        return worst, worst_cell, worst_second, worst_farthest

    worst, worst_cell, worst_second, worst_farthest = reach(complete)
    left, left_cell, _, _ = reach(full) if used else (worst, worst_cell, 0.0, 0.0)
    spread = 0.0
    for number in complete:
        centres = [centre for members in groups[number].values() for name, master, centre in members]
        middle = (sum(c[0] for c in centres) / len(centres), sum(c[1] for c in centres) / len(centres))
        spread = max(spread, max(abs(c[0] - middle[0]) + abs(c[1] - middle[1]) for c in centres))

    share = 100.0 * spare_area / cell_area if cell_area else 100.0
    kind = "complete" if used else "full"
    print(f"spares: {len(groups)} groups, " + (f"{len(complete)} complete, " if used else "") + f"{len(full)} full, {sum(counts.values())} cells, "
          f"{spare_area:.1f} um2 of {cell_area:.1f} um2 of cells ({share:.2f}%, at most {arguments.max_percent:g}%)")
    print("spares: by function " + ", ".join(f"{function} {counts.get(function, 0)}" for function in group_table))
    print(f"spares: {len(logic)} logic cells, farthest {worst:.2f} um from the centre of a {kind} group"
          + (f" (cell at {worst_cell[0]:.2f}, {worst_cell[1]:.2f})" if worst_cell else "")
          + f", {worst_second:.2f} um from a second one, {worst_farthest:.2f} um from the farthest spare of the"
          f" nearest; group spread {spread:.2f} um")
    if used:
        print(f"spares: {len(used)} used in {len(complete) - len(full)} groups; reach left for a further change {left:.2f} um"
              + (f" (cell at {left_cell[0]:.2f}, {left_cell[1]:.2f})" if left_cell else "")
              + f" to the centre of a full group, against {arguments.reach:g} um in the plan")
    print(f"spares: {len(untied)} untied inputs or tie nets, {len(connected)} connected spare pins")
    if protection:
        cells_kept, cells, nets_kept, tie_count, open_used = protection
        print(f"spares: dont_touch on {cells_kept} of {cells} " + ("unused " if used else "") + f"cells and {nets_kept} of "
              f"{tie_count} tie nets" + (f"; {len(open_used)} of {len(used)} used cells without it" if used else "")
              + (f" ({', '.join(open_used)})" if open_used else ""))
    if not complete:
        faults.append("no group holds every function")
    if worst > arguments.reach:
        faults.append(f"a logic cell lies {worst:.2f} um from the centre of the nearest {kind} group, over {arguments.reach:g} um")
    if share > arguments.max_percent:
        faults.append(f"spares take {share:.2f}% of the cell area, over {arguments.max_percent:g}%")
    for fault in faults[:20]:
        print(f"spares: {fault}")
    if len(faults) > 20:
        print(f"spares: {len(faults) - 20} more faults")
    print(f"spares: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


def read_used(path):
    """Names of the spares that a change used, from the last column of a spare map."""
    used = set()
    with open(path) as text:
        for line in text:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 9:
                raise ValueError(f"{path}: no column of use in {line.strip()}")
            if fields[-1] != "-":
                used.add(fields[0])
    if not used:
        raise ValueError(f"{path}: no spare is marked used")
    return used


if __name__ == "__main__":
    sys.exit(main())
