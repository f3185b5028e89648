"""Reads cell sizes from LEF and the rows and components of a placed DEF."""

import fnmatch
import re


def statements(path, start, end):
    """Yields the ';'-terminated statements between a line that starts with start and one that is end."""
    inside = False
    statement = ""
    with open(path) as text:
        for line in text:
            line = line.split("#")[0].strip()
            if not inside:
                inside = line.startswith(start)
                continue
            if line == end:
                return
            statement += " " + line
            if statement.rstrip().endswith(";"):
                yield statement.strip().rstrip(";").strip()
                statement = ""
    raise ValueError(f"{path}: no complete {start.strip()} section")


def read_lef(paths):
    """Masters by name, each as (class, width, height) in microns, and sites as (width, height)."""
    masters, sites = {}, {}
    for path in paths:
        kind = name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words
                    if kind == "MACRO":
                        masters[name] = [None, None, None]
                elif kind and words[0] == "CLASS" and kind == "MACRO" and masters[name][0] is None:
                    masters[name][0] = " ".join(word for word in words[1:] if word != ";")
                elif kind and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3].rstrip(";")))
                    if kind == "MACRO":
                        masters[name][1:] = size
                    else:
                        sites[name] = size
                elif kind and words[0] == "END" and len(words) == 2 and words[1] == name:
                    kind = name = None
    incomplete = [name for name, value in masters.items() if None in value]
    if incomplete:
        raise ValueError(f"LEF masters without class or size: {', '.join(incomplete[:5])}")
    return {name: tuple(value) for name, value in masters.items()}, sites


def read_def(path):
    """Units, rows as boxes in microns, and components as (name, master, x, y, orientation) in microns."""
    units = None
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
                break
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")

    rows = []
    with open(path) as text:
        for line in text:
            if not line.startswith("ROW "):
                continue
            match = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line)
            if not match:
                raise ValueError(f"{path}: unparsed row {line.strip()}")
            rows.append(match.groups())

    components = []
    count = None
    with open(path) as text:
        for line in text:
            match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
            if match:
                count = int(match.group(1))
                break
    for statement in statements(path, "COMPONENTS ", "END COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement)
        placement = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not match or not placement:
            raise ValueError(f"{path}: unparsed or unplaced component {statement[:80]}")
        name, master = match.group(1), match.group(2)
        x, y = int(placement.group(2)) / units, int(placement.group(3)) / units
        components.append((name.replace("\\", ""), master, x, y, placement.group(4)))
    if count != len(components):
        raise ValueError(f"{path}: COMPONENTS says {count}, {len(components)} read")
    return units, rows, components


def core_box(rows, sites, units):
    """The bounding box of the rows, in microns, as the layout's core area."""
    boxes = []
    for name, site, x, y, orientation, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise ValueError(f"row {name} on unknown site {site}")
        width, height = sites[site]
        x, y = int(x) / units, int(y) / units
        columns, lines = int(columns), int(lines)
        right = x + (columns - 1) * int(step_x) / units + width if columns > 1 else x + width
        top = y + (lines - 1) * int(step_y) / units + height if lines > 1 else y + height
        boxes.append((x, y, right, top))
    if not boxes:
        raise ValueError("no rows")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)
