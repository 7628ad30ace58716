#!/usr/bin/env python3
"""Write a faulty copy of a netlist or of an activity file, for the fault
cases of the power checks.

usage: power_faults.py netlist NETLIST CELL PIN VALUE OUT [NAME]
       power_faults.py vcd VCD SCOPE OUT

netlist  PIN of every instance of CELL (whose name holds NAME, if given) is
         tied to VALUE: sg13g2_slgcp_1 GATE 1 leaves clock gates open,
         RM_IHPSG13_1P_512x64_c2_bm_bist A_MEN 1 enables every SRAM in every
         cycle
vcd      the variables of every scope named SCOPE are left out, so that the
         activity misses those instances
"""

import re
import sys


def netlist_fault(netlist, cell, pin, value, out, name=""):
    with open(netlist) as handle:
        text = handle.read()
    pieces = []
    done = 0
    position = 0
    for match in re.finditer(r"^\s*" + re.escape(cell) + r"\s+(\S+)", text, re.MULTILINE):
        if name not in match.group(1):
            continue
        end = text.index(";", match.start())
        block, count = re.subn(r"\." + re.escape(pin) + r"\((?:\\\S+\s|[^)])*\)", f".{pin}(1'b{value})",
                               text[match.start():end])
        if count != 1:
            raise SystemExit(f"fault: {count} {pin} pins on an instance of {cell}")
        pieces.append(text[position:match.start()])
        pieces.append(block)
        position = end
        done += 1
    if not done:
        raise SystemExit(f"fault: no instance of {cell} named with '{name}'")
    pieces.append(text[position:])
    with open(out, "w") as handle:
        handle.write("".join(pieces))
    print(f"fault: {pin} of {done} instances of {cell} tied to {value} in {out}")


def vcd_fault(vcd, scope, out):
    depth = 0
    left_out = 0
    with open(vcd) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if depth:
                if words[:1] == ["$scope"]:
                    depth += 1
                elif words[:1] == ["$upscope"]:
                    depth -= 1
                elif words[:1] == ["$var"]:
                    left_out += 1
                continue
            if words[:3] == ["$scope", "module", scope]:
                depth = 1
                continue
            target.write(line)
    if not left_out:
        raise SystemExit(f"fault: no variable under a scope {scope} in {vcd}")
    print(f"fault: {left_out} variables under {scope} left out of {out}")


def main():
    if sys.argv[1:2] == ["netlist"] and len(sys.argv) in (7, 8):
        netlist_fault(*sys.argv[2:])
    elif sys.argv[1:2] == ["vcd"] and len(sys.argv) == 5:
        vcd_fault(*sys.argv[2:5])
    else:
        raise SystemExit(__doc__)


if __name__ == "__main__":
    main()
