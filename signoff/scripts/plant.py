#!/usr/bin/env python3
"""Plants a known fault in a copy of a check's input, to see the check fail on it."""

import argparse
import pathlib
import re
import sys


def instance_span(text, instance):
    """Start and end of the statement that instantiates instance."""
    escaped = re.escape(instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance + " ")
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"instance {instance} not in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    if not match:
        raise ValueError(f"no pin {pin} in {statement[:80]}")
    return match


def read_rows(path):
    """Instance, group and clock net of each chain position in the chain map."""
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            fields = line.split("\t")
            rows[(int(fields[0]), int(fields[2]))] = (fields[3], fields[1], fields[5])
    return rows


def reconnect(text, instance, pin, net):
    start, end = instance_span(text, instance)
    statement = text[start:end]
    match = pin_net(statement, pin)
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def chain_link(arguments):
    """Feeds one flop in the middle of a chain from the flop before its predecessor, which shortens the chain."""
    rows = read_rows(arguments.chain_map)
    position = max(position for chain, position in rows if chain == arguments.chain) // 2
    text = pathlib.Path(arguments.input).read_text()
    start, end = instance_span(text, rows[(arguments.chain, position - 1)][0])
    skipped_input = pin_net(text[start:end], "SI").group(1)
    text = reconnect(text, rows[(arguments.chain, position)][0], "SI", skipped_input)
    pathlib.Path(arguments.output).write_text(text)
    print(f"planted: chain {arguments.chain} position {position} now reads the scan input of position {position - 1}")


def wrong_group(arguments):
    """Clocks the last flop of a chain from the group clock of another group."""
    rows = read_rows(arguments.chain_map)
    last = max(position for chain, position in rows if chain == arguments.chain)
    instance, group, _ = rows[(arguments.chain, last)]
    _, other_group, net = next(row for row in rows.values() if row[1] != group)
    net = net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\" + net + " "
    text = reconnect(pathlib.Path(arguments.input).read_text(), instance, "CLK", net)
    pathlib.Path(arguments.output).write_text(text)
    print(f"planted: the last flop of chain {arguments.chain}, group {group}, is clocked as group {other_group}")


def undriven_output(arguments):
    """Leaves a top output undriven, so that it reads unknown."""
    text = pathlib.Path(arguments.input).read_text()
    match = re.search(r"\.(\w+)\s*\(\s*" + re.escape(arguments.port) + r"\s*\)", text)
    if not match:
        raise ValueError(f"no instance drives {arguments.port}")
    text = text[:match.start()] + f".{match.group(1)}(planted_{arguments.port})" + text[match.end():]
    text = re.sub(r"^(\s*output\s+" + re.escape(arguments.port) + r"\s*;)", r"\1\n wire planted_" + arguments.port + ";",
                  text, count=1, flags=re.M)
    pathlib.Path(arguments.output).write_text(text)
    print(f"planted: {arguments.port} is driven by nothing")


def open_pin(arguments):
    """Takes one pin of one instance off its net, so that the pin floats."""
    text = pathlib.Path(arguments.input).read_text()
    start, end = instance_span(text, arguments.instance)
    statement = text[start:end]
    changed, count = re.subn(r"\." + re.escape(arguments.pin) + r"\s*\([^()]*\)", f".{arguments.pin}()", statement)
    if count != 1:
        raise ValueError(f"no pin {arguments.pin} on {arguments.instance}")
    pathlib.Path(arguments.output).write_text(text[:start] + changed + text[end:])
    print(f"planted: {arguments.instance}/{arguments.pin} left open")


def slvt(arguments):
    """Turns every RVT cell of the netlist into its SLVT twin."""
    text, count = re.subn(r"_ASAP7_75t_R(\s)", r"_ASAP7_75t_SL\1", pathlib.Path(arguments.input).read_text())
    pathlib.Path(arguments.output).write_text(text)
    print(f"planted: {count} RVT cells made SLVT")


def components(arguments, change):
    """Applies change to each standard-cell component line of a DEF, with its index among them."""
    output, inside, index, changed = [], False, 0, 0
    for line in pathlib.Path(arguments.input).read_text().splitlines(keepends=True):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            if not re.match(r"(fakeram|TAPCELL|FILLER|DECAP)", words[2]):
                replaced = change(line, words, index)
                index += 1
                if replaced is not None:
                    output.extend(replaced)
                    changed += 1
                    continue
        output.append(line)
    return output, changed


def hold_names(arguments):
    """Renames every fifth standard cell as if hold repair had inserted it."""
    def every_fifth(line, words, index):
        return None if index % 5 else [line.replace(words[1], f"hold_planted_{index}", 1)]
    output, changed = components(arguments, every_fifth)
    pathlib.Path(arguments.output).write_text("".join(output))
    print(f"planted: {changed} cells renamed as hold buffers")


def doubled_cells(arguments):
    """Adds a copy of every standard cell, which doubles the cell area."""
    def duplicate(line, words, index):
        return [line, line.replace(words[1], f"planted_copy_{index}", 1)]
    output, changed = components(arguments, duplicate)
    text = "".join(output)
    count = int(re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS\s+\d+\s*;", f"COMPONENTS {count + changed} ;", text, count=1, flags=re.M)
    pathlib.Path(arguments.output).write_text(text)
    print(f"planted: {changed} cells added")


def halved_cells(arguments):
    """Turns every second standard cell into fill, which halves the counted cell area."""
    def to_fill(line, words, index):
        return None if index % 2 else [line.replace(f" {words[2]} ", " FILLERxp5_ASAP7_75t_R ", 1)]
    output, changed = components(arguments, to_fill)
    pathlib.Path(arguments.output).write_text("".join(output))
    print(f"planted: {changed} cells turned into fill")


def spare_untied(arguments):
    """Takes the clock pin of the first spare flop off its tie net, which leaves it floating."""
    text = pathlib.Path(arguments.input).read_text()
    match = re.search(r"\(\s*(spare_g\d+_flop_\d+)\s+CLK\s*\)", text)
    if not match:
        raise ValueError("no spare flop clock pin on a net")
    text = text[:match.start()] + text[match.end():]
    pathlib.Path(arguments.output).write_text(text)
    print(f"planted: {match.group(1)}/CLK taken off its tie net")


def spare_incomplete(arguments):
    """Turns the exclusive OR of one spare group into fill, so that the group lacks a function."""
    target = None

    def to_fill(line, words, index):
        nonlocal target
        if target is None and re.match(r"spare_g\d+_xor2_\d+$", words[1]):
            target = words[1]
            return [line.replace(f" {words[2]} ", " FILLERxp5_ASAP7_75t_R ", 1)]
        return None
    output, changed = components(arguments, to_fill)
    if not changed:
        raise ValueError("no spare exclusive OR")
    pathlib.Path(arguments.output).write_text("".join(output))
    print(f"planted: {target} turned into fill")


def mask_shape(arguments):
    """Adds a rectangle of M1 (19/0) to the top cell of a GDS, beside its first shape there."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    layer = layout.layer(19, 0)
    box = top.dbbox()
    size = 0.1
    x, y = box.left + 10.0, box.bottom + 10.0
    top.shapes(layer).insert(db.DBox(x, y, x + size, y + size))
    layout.write(arguments.output)
    print(f"planted: an M1 rectangle of {size} um at ({x:.3f}, {y:.3f})")


def via_shift(arguments):
    """Moves the first V1 via of a net 5 nm to the right in a copy of a DEF."""
    text = pathlib.Path(arguments.input).read_text()
    start = re.search(r"^\s*- " + re.escape(arguments.net) + r" ", text, re.M)
    if not start:
        raise ValueError(f"net {arguments.net} not in the DEF")
    end = text.index(";", start.end())
    match = re.compile(r"NEW M1 \( (\d+) (\d+) \) VIA12").search(text, start.end(), end)
    if not match:
        raise ValueError(f"net {arguments.net} has no V1 via")
    x = int(match.group(1)) + 5
    text = text[:match.start(1)] + str(x) + text[match.end(1):]
    pathlib.Path(arguments.output).write_text(text)
    print(f"planted: the V1 via of {arguments.net} at ({match.group(1)}, {match.group(2)}) moved to x = {x}")


FAULTS = {"chain-link": chain_link, "wrong-group": wrong_group, "undriven-output": undriven_output, "slvt": slvt,
          "hold-names": hold_names, "doubled-cells": doubled_cells,
          "halved-cells": halved_cells, "spare-untied": spare_untied, "spare-incomplete": spare_incomplete,
          "mask-shape": mask_shape, "open-pin": open_pin, "via-shift": via_shift}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chain-map")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--port", default="out_tvalid")
    parser.add_argument("--instance")
    parser.add_argument("--pin")
    parser.add_argument("--net")
    arguments = parser.parse_args()
    pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    try:
        FAULTS[arguments.fault](arguments)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"plant: cannot plant {arguments.fault}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
