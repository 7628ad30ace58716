#!/usr/bin/env python3
"""Write a copy of a design file with one reset removed, for the fault cases
of the reset check.

usage: reset_faults.py netlist NETLIST REGISTER OUT
       reset_faults.py rtl FILE STATEMENT OUT

netlist  the reset pin of the flop of REGISTER (an instance named
         REGISTER$ and the synthesis suffix) is tied inactive
rtl      the first line of FILE that holds exactly STATEMENT (the assignment
         in a reset branch) is left out
"""

import re
import sys


def netlist_fault(path, register, out):
    with open(path) as handle:
        text = handle.read()
    flops = list(re.finditer(r" \\" + re.escape(register) + r"\$\S* ", text))
    if len(flops) != 1:
        raise SystemExit(f"fault: {len(flops)} flops of {register}")
    start = flops[0].start() + 1
    end = text.index(";", start)
    block, count = re.subn(r"\.RESET_B\((?:\\\S+\s|[^)])*\)", ".RESET_B(1'b1)", text[start:end])
    if count != 1:
        raise SystemExit(f"fault: no single reset pin on {register}")
    with open(out, "w") as handle:
        handle.write(text[:start] + block + text[end:])


def rtl_fault(path, statement, out):
    with open(path) as handle:
        lines = handle.readlines()
    for index, line in enumerate(lines):
        if line.strip() == statement:
            del lines[index]
            break
    else:
        raise SystemExit(f"fault: {statement} not in {path}")
    with open(out, "w") as handle:
        handle.writelines(lines)


def main():
    kind, path, target, out = sys.argv[1:5]
    if kind == "netlist":
        netlist_fault(path, target, out)
    elif kind == "rtl":
        rtl_fault(path, target, out)
    else:
        raise SystemExit(f"fault: unknown kind {kind}")
    print(f"fault: reset of {target} removed in a copy of {path}")


if __name__ == "__main__":
    main()
