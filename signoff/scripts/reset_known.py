#!/usr/bin/env python3
"""Four-state run of the RTL or a netlist, in which no control output may be unknown after reset."""

import argparse
import json
import pathlib
import sys

import chain_flush
import simulation


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL files")
    source.add_argument("--netlist")
    parser.add_argument("--chain-map", help="the netlist's chain map, for the length of a full shift")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--options", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    name = "rtl" if arguments.design else "netlist"
    try:
        if arguments.design:
            design = json.loads(pathlib.Path(arguments.design).read_text())
            files = design["files"]
            shifts = 0
        else:
            files = [arguments.netlist]
            if not arguments.chain_map:
                raise ValueError("a netlist needs its chain map")
            if not pathlib.Path(arguments.chain_map).is_file():
                raise ValueError(f"{arguments.chain_map} is missing")
            lengths, _, _ = chain_flush.read_map(arguments.chain_map, arguments.chains)
            shifts = max(lengths)
    except (OSError, ValueError, KeyError) as error:
        print(f"reset {name}: FAIL cannot run: {error}")
        return 1

    files = files + arguments.models + [arguments.bench]
    passed, text = simulation.run(arguments.simulator, "reset_known_tb", files, arguments.work, f"reset_{name}", "RESET",
                                  plusargs=[f"+shift_cycles={shifts}"], options=arguments.options,
                                  timeout=arguments.timeout)
    print(f"reset {name}: {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
