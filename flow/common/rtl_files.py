#!/usr/bin/env python3
"""Prints the RTL files that a top module needs, one module per file."""
import pathlib
import re
import sys

top, folder = sys.argv[1], pathlib.Path(sys.argv[2])
sources = {path.stem: path.read_text() for path in folder.glob("*.v")}

# Walk the instantiations from the top
needed = []
pending = [top]
while pending:
    module = pending.pop()
    if module in needed or module not in sources:
        continue
    needed.append(module)
    text = re.sub(r"//.*", "", sources[module])
    for name in re.findall(r"^\s*(\w+)\s*(?:#\s*\(|\w+\s*\()", text, re.MULTILINE):
        if name in sources and name != module:
            pending.append(name)

print(" ".join(str(folder.resolve() / f"{module}.v") for module in sorted(needed)))
