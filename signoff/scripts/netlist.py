"""Reads the instances of a flat gate-level Verilog netlist."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def instances(path):
    """Yields (cell, instance) for each instance of the netlist's single module. An error names the first
    statement that is neither a declaration, an assignment nor an instance."""
    modules = 0
    statement = ""
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if not statement:
                statement_line = number
            statement += " " + text
            if not (text.endswith(";") or text == "endmodule"):
                continue
            statement = statement.strip()
            word = statement.split()[0]
            if word == "module":
                modules += 1
            elif word in KEYWORDS:
                pass
            else:
                match = INSTANCE.match(statement)
                if not match:
                    raise ValueError(f"{path}:{statement_line}: unparsed statement {statement[:80]}")
                yield match.group(1), match.group(2).lstrip("\\")
            statement = ""
    if statement:
        raise ValueError(f"{path}: unfinished statement at the end {statement[:80]}")
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, one flat module expected")
