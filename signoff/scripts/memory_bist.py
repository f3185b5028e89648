#!/usr/bin/env python3
"""Memory BIST through the TAP: every memory passes, and a planted fault is reported with its address."""

import argparse
import json
import pathlib
import sys

import simulation

# the order of the fail bits and addresses in BIST_STATUS
MEMORIES = [f"u_frame_store_{index}" for index in range(4)] + [f"u_accumulator_{index}" for index in range(4)] \
    + [f"u_band_{index}" for index in range(3)] + ["u_current_row"]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, for the RTL files")
    source.add_argument("--netlist")
    parser.add_argument("--fault", required=True, help="memory instance,address,bit")
    parser.add_argument("--clean-fault", default="", help="a fault for the run that must pass, to see it fail")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--options", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        memory, address, bit = arguments.fault.split(",")
        memory_index = MEMORIES.index(memory)
        address = int(address)
        int(bit)
        files = json.loads(pathlib.Path(arguments.design).read_text())["files"] if arguments.design \
            else [arguments.netlist]
    except (OSError, ValueError, KeyError) as error:
        print(f"memory bist: FAIL cannot run: {error}")
        return 1

    files = files + arguments.models + [arguments.bench]
    runs = [("clean", [f"+sram_fault={arguments.clean_fault}"] if arguments.clean_fault else []),
            ("fault", [f"+sram_fault={arguments.fault}", f"+expect_memory={memory_index}",
                       f"+expect_address={address}"])]
    failures = 0
    for name, plusargs in runs:
        passed, text = simulation.run(arguments.simulator, "memory_bist_tb", files, arguments.work, f"bist_{name}",
                                      "BIST", plusargs=plusargs, options=arguments.options,
                                      timeout=arguments.timeout)
        print(f"memory bist {name}: {'PASS' if passed else 'FAIL'} {text}")
        failures += not passed
    print(f"memory bist: {'PASS' if failures == 0 else 'FAIL'} {len(runs) - failures} of {len(runs)} runs pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
