#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain fault, for the scan shift
simulation's fault cases.

usage: scan_chain_faults.py NETLIST MODULE CHAIN POSITION tie|bypass OUT

tie     the scan input of the chain's flop at POSITION (counted from
        scan_in, 0 first) is tied low
bypass  the flop at POSITION is left out: the next flop's scan input takes
        the net that fed it, so the chain is one flop shorter

At the top a chain may run through its own flops into a lane. Only the
module's own flops are faulted, so the lane's chain counts as one step here.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "checks"))
import scan_chains  # noqa: E402


def instance_span(text, name):
    if name.startswith("\\"):
        start = text.index(" " + name + " ") + 1
    else:
        start = re.search(r"\s" + re.escape(name) + r"\s*\(", text).start() + 1
    return start, text.index(";", start)


def replace_scd(text, name, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    fixed, count = re.subn(r"\.SCD\((?:\\\S+\s|[^)])*\)", lambda match: f".SCD({net})", block)
    if count != 1:
        raise SystemExit(f"fault: no single SCD pin on {name}")
    return text[:start] + fixed + text[end:]


def main():
    netlist, module, chain, position, kind, out = sys.argv[1:7]
    chain, position = int(chain), int(position)
    parsed = scan_chains.Netlist(scan_chains.parse(netlist)[module])
    lane_steps = {bit: (0, False) for bit in range(4)}
    flops, _, _ = scan_chains.trace(parsed, chain, lane_steps)
    if not 0 < position < len(flops) - 1:
        raise SystemExit(f"fault: chain {chain} has {len(flops)} steps")
    if any("/chain" in flop for flop in flops[position:position + 2]):
        raise SystemExit(f"fault: step {position} of chain {chain} or the one after it is a lane's chain")
    with open(netlist) as handle:
        text = handle.read()
    target = flops[position]
    if kind == "tie":
        text = replace_scd(text, target, "1'b0")
    elif kind == "bypass":
        feeding = parsed.module.instances[target][1]["SCD"][0]
        if feeding.startswith("\\"):
            feeding += " "
        text = replace_scd(text, flops[position + 1], feeding)
    else:
        raise SystemExit(f"fault: unknown kind {kind}")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"fault: chain {chain} flop {position} ({target}): {kind}")


if __name__ == "__main__":
    main()
