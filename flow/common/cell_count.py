#!/usr/bin/env python3
"""Cell counts of a synthesized netlist, by instance of the top's units."""
import re
import sys

netlist, top = sys.argv[1], sys.argv[2]

# Modules and their instances
modules = {}
current = None
instance = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")
for line in open(netlist):
    if line.startswith("module "):
        current = line.split()[1].split("(")[0]
        modules[current] = []
    elif line.startswith("endmodule"):
        current = None
    elif current:
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            modules[current].append((match.group(1), match.group(2)))


def count(module):
    """All kit cells below a module, and those that are no buffer or tie."""
    total = logic = 0
    for cell, _ in modules[module]:
        if cell in modules:
            below = count(cell)
            total += below[0]
            logic += below[1]
        else:
            total += 1
            if not re.match(r"(BUF|TIE|HB)", cell):
                logic += 1
    return total, logic


def plain(module):
    """A parameterized module's own name."""
    return re.sub(r"^\\?\$paramod\\(\w+)\\.*$", r"\1", module)


# One row per unit under the top, then the top's own cells
print(f"{'instance':<28}{'module':<28}{'cells':>8}{'logic':>8}")
own_total = own_logic = 0
for cell, name in modules[top]:
    if cell in modules:
        total, logic = count(cell)
        print(f"{name:<28}{plain(cell):<28}{total:>8}{logic:>8}")
    else:
        own_total += 1
        own_logic += 0 if re.match(r"(BUF|TIE|HB)", cell) else 1
print(f"{'(top level)':<28}{top:<28}{own_total:>8}{own_logic:>8}")
total, logic = count(top)
print(f"{'total':<56}{total:>8}{logic:>8}")
