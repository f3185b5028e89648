"""Hold the wiring of unchanged nets while the changed nets of a metal-only change are routed.

hold:    python3 metal_hold.py hold EDITED.def CHANGED.txt TECH.lef OUT.def
splice:  python3 metal_hold.py splice EDITED.def ROUTED.def CHANGED.txt OUT.def
compare: python3 metal_hold.py compare START.def FINAL.def CHANGED.txt REPORT.txt

The router moves wires of nets that it was not asked to route, so the changed nets are routed in a
scratch copy in which every other net is a special net, whose wires the router only avoids. Their
routes are then spliced into the edited layout, where every other net keeps its wiring line for line.
"""

import re
import sys


def read_lines(path):
    with open(path) as file:
        return file.read().split("\n")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Yield (name, header lines, routing lines) of each net between a section's bounds."""
    i = start + 1
    while i < end:
        line = lines[i]
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            raise SystemExit(f"metal_hold: unparsed line {i + 1}: {line.strip()[:80]}")
        name = match.group(1)
        block = [line]
        while not block[-1].rstrip().endswith(";"):
            i += 1
            block.append(lines[i])
        i += 1
        first_route = next((k for k, text in enumerate(block) if text.lstrip().startswith("+ ROUTED")), len(block))
        yield name, block[:first_route], block[first_route:]


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in read_lines(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def read_changed(path):
    return {line.strip() for line in read_lines(path) if line.strip() and not line.startswith("#")}


def hold(edited, changed_path, tech_lef, out):
    lines = read_lines(edited)
    changed = read_changed(changed_path)
    dbu = int(next(re.search(r"DISTANCE MICRONS (\d+)", line).group(1) for line in lines if "DISTANCE MICRONS" in line))
    widths = {layer: round(width * dbu) for layer, width in layer_widths(tech_lef).items()}

    rules = {}
    start, end = section(lines, "NONDEFAULTRULES")
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules.setdefault(rule, {})[words[2]] = int(words[words.index("WIDTH") + 1])

    net_start, net_end = section(lines, "NETS")
    kept = []
    special = []
    seen = set()
    for name, header, routing in entries(lines, net_start, net_end):
        seen.add(name)
        if name in changed:
            if routing:
                raise SystemExit(f"metal_hold: changed net {name} still has wires")
            kept.append(header)
            continue
        if not routing:
            pins = sum(text.count("( ") for text in header)
            if pins > 1:
                raise SystemExit(f"metal_hold: net {name} is neither routed nor changed")
            kept.append(header)
            continue
        header_text = " ".join(text.strip().rstrip(";").strip() for text in header)
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", header_text)
        rule_widths = rules.get(rule_match.group(1), {}) if rule_match else {}
        header_text = re.sub(r"\+ (NONDEFAULTRULE|SOURCE|WEIGHT) \S+", "", header_text).strip()
        paths = []
        for text in routing:
            text = text.strip().rstrip(";").strip()
            match = re.match(r"^(?:\+ ROUTED|NEW) (\S+)( TAPER)? \( (-?\d+) (-?\d+) \)\s*(.*)$", text)
            if not match:
                raise SystemExit(f"metal_hold: unparsed wire of {name}: {text[:80]}")
            layer, taper, x, y, rest = match.groups()
            x, y = int(x), int(y)
            width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
            half = (width + 1) // 2
            if not rest:
                continue
            rect = re.match(r"^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$", rest)
            point = re.match(r"^\( (\*|-?\d+) (\*|-?\d+) \)$", rest)
            if rect:
                x0, y0, x1, y1 = (int(value) for value in rect.groups())
                x0, x1, y0, y1 = x + x0, x + x1, y + y0, y + y1
                if x1 - x0 >= y1 - y0:
                    size = y1 - y0 + (y1 - y0) % 2
                    middle = (y0 + y1 + 1) // 2
                    paths.append(f"{layer} {size} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
                else:
                    size = x1 - x0 + (x1 - x0) % 2
                    middle = (x0 + x1 + 1) // 2
                    paths.append(f"{layer} {size} ( {middle} {y0} 0 ) ( {middle} {y1} 0 )")
            elif point:
                x2 = x if point.group(1) == "*" else int(point.group(1))
                y2 = y if point.group(2) == "*" else int(point.group(2))
                paths.append(f"{layer} {width} ( {x} {y} {half} ) ( {x2} {y2} {half} )")
            elif re.match(r"^\S+$", rest):
                paths.append(f"{layer} {width} ( {x} {y} ) {rest}")
            else:
                raise SystemExit(f"metal_hold: unparsed wire of {name}: {text[:80]}")
        body = "\n      NEW ".join(paths)
        special.append(f"    {header_text}\n      + ROUTED {body} ;")
    missing = changed - seen
    if missing:
        raise SystemExit(f"metal_hold: changed nets not in the layout: {' '.join(sorted(missing))}")

    special_start, special_end = section(lines, "SPECIALNETS")
    count = int(lines[special_start].split()[1]) + len(special)
    result = lines[:special_start] + [f"SPECIALNETS {count} ;"] + lines[special_start + 1:special_end] + special
    result += lines[special_end:net_start] + [f"NETS {len(kept)} ;"] + [text for header in kept for text in header]
    result += lines[net_end:]
    with open(out, "w") as file:
        file.write("\n".join(result))
    print(f"hold: {len(special)} nets held as special nets, {len(changed)} changed nets to route")


def splice(edited, routed, changed_path, out):
    changed = read_changed(changed_path)
    routed_lines = read_lines(routed)
    start, end = section(routed_lines, "NETS")
    wiring = {}
    for name, header, routing in entries(routed_lines, start, end):
        if name in changed:
            if not routing:
                raise SystemExit(f"metal_hold: changed net {name} was not routed")
            wiring[name] = routing
    missing = changed - set(wiring)
    if missing:
        raise SystemExit(f"metal_hold: changed nets missing from the routed layout: {' '.join(sorted(missing))}")

    lines = read_lines(edited)
    start, end = section(lines, "NETS")
    result = lines[:start + 1]
    for name, header, routing in entries(lines, start, end):
        if name in changed:
            header = header[:-1] + [header[-1].rstrip().rstrip(";").rstrip()]
            routing = wiring[name]
        result += header + routing
    result += lines[end:]
    with open(out, "w") as file:
        file.write("\n".join(result))
    print(f"splice: wiring of {len(wiring)} changed nets taken from {routed}")


def layers_of(routing):
    used = set()
    for text in routing:
        match = re.match(r"^\s*(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? \( -?\d+ -?\d+ \)\s*(\S*)", text)
        if not match:
            continue
        layer, rest = match.groups()
        if rest and rest not in ("RECT", "(") and not rest.startswith("("):
            via = re.match(r"(?i)via(\d)(\d)?", rest)
            if via:
                used.add(f"V{via.group(1)}")
            continue
        used.add(layer)
    return used


def compare(start_def, final_def, changed_path, report):
    changed = read_changed(changed_path)
    nets = []
    for path in (start_def, final_def):
        lines = read_lines(path)
        first, last = section(lines, "NETS")
        nets.append({name: (header, routing) for name, header, routing in entries(lines, first, last)})
    before, after = nets
    rewired = sorted(name for name in set(before) | set(after)
                     if name not in before or name not in after or before[name][1] != after[name][1])
    unexpected = [name for name in rewired if name not in changed]
    layers = set()
    for name in rewired:
        for side in (before, after):
            if name in side:
                layers |= layers_of(side[name][1])
    with open(report, "w") as file:
        file.write(f"nets with new wiring: {len(rewired)}\n")
        file.write(f"nets with new wiring outside the change: {len(unexpected)}\n")
        file.write(f"layers of the changed wiring, before and after: {' '.join(sorted(layers))}\n")
        for name in rewired:
            file.write(f"rewired {name}\n")
        for name in unexpected:
            file.write(f"unexpected {name}\n")
    print(f"compare: {len(rewired)} nets with new wiring, {len(unexpected)} outside the change, layers {' '.join(sorted(layers))}")
    if unexpected:
        sys.exit(1)


if __name__ == "__main__":
    command, *arguments = sys.argv[1:]
    {"hold": hold, "splice": splice, "compare": compare}[command](*arguments)
