#!/usr/bin/env python3
"""Writes the LVT and SLVT cell models as wrappers of the kit's RVT models."""

import argparse
import pathlib
import re
import sys

# the kit ships behavioral models for the RVT cells only
RVT_SUFFIX = "_ASAP7_75t_R"
VARIANTS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


def modules(path):
    text = path.read_text()
    for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
        name, _, ports, body = match.groups()
        if not name.endswith(RVT_SUFFIX):
            continue
        ports = [port.strip() for port in (ports or "").split(",") if port.strip()]
        declarations = []
        for line in body.splitlines():
            line = line.strip()
            if re.match(r"(input|output|inout)\b", line):
                declarations.append(line)
            elif line and not line.startswith("//") and declarations:
                break
        declared = set(re.findall(r"\w+", " ".join(re.sub(r"^(input|output|inout)\b", "", item) for item in declarations)))
        if set(ports) - declared:
            raise ValueError(f"{path}: ports of {name} not all declared")
        yield name[: -len(RVT_SUFFIX)], ports, declarations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("models", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    lines = ["`timescale 1ns/10ps", ""]
    count = 0
    for path in arguments.models:
        if not path.is_file():
            print(f"cell models: FAIL cannot run: {path} is missing")
            return 1
        for base, ports, declarations in modules(path):
            for suffix in VARIANTS:
                lines.append(f"module {base}{suffix} ({', '.join(ports)});" if ports else f"module {base}{suffix};")
                lines.extend(f"  {item}" for item in declarations)
                if ports:
                    connections = ", ".join(f".{port}({port})" for port in ports)
                    lines.append(f"  {base}{RVT_SUFFIX} u_cell ({connections});")
                lines.append("endmodule")
                lines.append("")
                count += 1
    if count == 0:
        print("cell models: FAIL no RVT model found")
        return 1
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"cell models: {count} LVT and SLVT wrappers in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
