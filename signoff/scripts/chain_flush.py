#!/usr/bin/env python3
"""Chain flush test: the shift test through all chains at once, on a gate-level netlist, through the stagger."""

import argparse
import pathlib
import re
import sys

import netlist
import simulation

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")


def read_map(path, chains):
    """Chain lengths and groups from the chain map, whose every line must parse."""
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6 or not all(re.fullmatch(r"\d+", field) for field in fields[:3]):
            raise ValueError(f"{path}:{number}: unparsed line")
        chain, group, position = (int(field) for field in fields[:3])
        instance, cell = fields[3], fields[4]
        if not SCAN_CELL.match(cell):
            raise ValueError(f"{path}:{number}: {cell} is no scan flop with an inverting output")
        rows.setdefault(chain, []).append((position, group, instance, cell))
    if sorted(rows) != list(range(chains)):
        raise ValueError(f"{path}: chains {sorted(rows)}, expected 0 to {chains - 1}")
    lengths, groups, cells = [], [], {}
    for chain in range(chains):
        members = sorted(rows[chain])
        if [member[0] for member in members] != list(range(len(members))):
            raise ValueError(f"{path}: positions of chain {chain} are not 0 to {len(members) - 1}")
        if len({member[1] for member in members}) != 1:
            raise ValueError(f"{path}: chain {chain} spans groups {sorted({member[1] for member in members})}")
        lengths.append(len(members))
        groups.append(members[0][1])
        cells.update((member[2], member[3]) for member in members)
    return lengths, groups, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-map", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--options", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.chain_map):
            if not pathlib.Path(path).is_file():
                raise ValueError(f"{path} is missing")
        lengths, groups, cells = read_map(arguments.chain_map, arguments.chains)
        placed = dict((instance, cell) for cell, instance in netlist.instances(arguments.netlist))
    except (OSError, ValueError) as error:
        print(f"chain flush: FAIL cannot run: {error}")
        return 1

    # the map against the netlist
    wrong = [instance for instance, cell in cells.items() if placed.get(instance) != cell]
    if wrong:
        print(f"chain flush: FAIL {len(wrong)} mapped flops missing from the netlist or of another cell, "
              f"first {wrong[0]}")
        return 1

    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    package = work / "chain_flush_map.sv"
    package.write_text(
        "package chain_flush_map;\n"
        f"  localparam int CHAINS = {arguments.chains};\n"
        f"  localparam int LONGEST = {max(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam int GROUP [CHAINS] = '{{{', '.join(map(str, groups))}}};\n"
        "endpackage\n")
    files = [arguments.netlist] + arguments.models + [str(package), arguments.bench]
    passed, text = simulation.run(arguments.simulator, "chain_flush_tb", files, work, "chain_flush", "FLUSH",
                                  options=arguments.options, timeout=arguments.timeout)
    log = work / "chain_flush.log"
    if log.is_file():
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("chain ") and " 0 mismatches, 0 stagger errors" not in line:
                print(line)
    print(f"chain flush: {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
