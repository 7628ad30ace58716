#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and count their flops.

usage: scan_chains.py NETLIST MODULE CHAINS [--lane LANE_NETLIST] [--out FILE]

Each chain is followed from scan_in[i] through buffers and inverters to the
scan input (SCD) of one flop, and from that flop's output to the next, until
scan_out[i]. Instances of ed_lane are followed through their own chains,
traced in LANE_NETLIST, so a chain can run through the module's own flops
into a lane and on out of it. The script fails when a step finds no
successor or more than one, when a flop or a lane's chain lies on two chains,
or when a scan flop of the module or a chain of a lane lies on none. It
prints one line a chain and the shift cycles of a full load, and writes the
lengths to FILE as plusargs for the simulation (+chain_length_I=N
+chain_invert_I=P).
"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# spare cells, whose flip-flops stay off the chains
SPARE = "spare_"
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
IGNORED = re.compile(r"^sg13g2_(antenna|fill|decap|tiehi|tielo)")

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word.strip()
        yield word


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}

    def bits(self, port):
        width = self.ports.get(port)
        if width is None:
            raise SystemExit(f"scan: port {port} missing in {self.name}")
        return width


def parse(path):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    modules = {}
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            while words[position] != ";":
                position += 1
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout"):
            position += 1
            width = 1
            if words[position] == "[":
                width = int(words[position + 1]) - int(words[position + 3]) + 1
                position += 5
            names = []
            while words[position] != ";":
                if words[position] != ",":
                    names.append(words[position])
                position += 1
            for name in names:
                module.ports[name] = (word, width)
        elif word in ("wire", "assign"):
            if word == "assign":
                raise SystemExit(f"scan: assign statements are not read ({path})")
            while words[position] != ";":
                position += 1
        elif module is not None and position + 2 < len(words) and words[position + 2] == "(":
            cell, instance = word, words[position + 1]
            position += 3
            pins = {}
            while words[position] != ";":
                if words[position] == ".":
                    pin = words[position + 1]
                    position += 3
                    depth = 1
                    value = []
                    while depth:
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                            if not depth:
                                break
                        value.append(words[position])
                        position += 1
                    pins[pin] = [item for item in value if item not in ("{", "}", ",")]
                position += 1
            module.instances[instance] = (cell, pins)
        position += 1
    return modules


class Netlist:
    def __init__(self, module, used=()):
        self.module = module
        self.loads = defaultdict(list)
        self.flops = set()
        self.spares = set()
        for instance, (cell, pins) in module.instances.items():
            if IGNORED.match(cell):
                continue
            if SCAN_FLOP.match(cell):
                spare = instance.startswith(SPARE) and instance not in used
                (self.spares if spare else self.flops).add(instance)
            for pin, nets in pins.items():
                if pin in ("Q", "X", "Y", "GCLK", "A_DOUT") or (cell == "ed_lane" and pin in OUTPUTS):
                    continue
                for index, net in enumerate(nets):
                    bit = len(nets) - 1 - index
                    self.loads[net].append((instance, cell, pin, bit))

    def successors(self, net, invert):
        """scan inputs and scan outputs reached from net through buffers"""
        found = []
        pending = [(net, invert)]
        seen = set()
        while pending:
            net, invert = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, invert))
            for instance, cell, pin, bit in self.loads[net]:
                pins = self.module.instances[instance][1]
                if SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, invert))
                elif BUFFER.match(cell) and pin == "A":
                    pending.append((pins["X"][0], invert))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((pins["Y"][0], not invert))
                elif cell == "ed_lane" and pin == "scan_in":
                    found.append(("lane", (instance, bit), invert))
        return found


OUTPUTS = {"disabled", "event_valid", "lreg_ack", "slip", "sync", "trigger", "event_code",
           "event_errors", "event_position", "lreg_rdata", "mbist_fail", "scan_out"}


def trace(netlist, chain, lane_chains):
    """flops in order, inversion parity and flops inside lanes"""
    net = f"scan_in[{chain}]"
    invert = False
    flops = []
    inside = 0
    while True:
        found = netlist.successors(net, invert)
        if len(found) != 1:
            where = flops[-1] if flops else net
            raise SystemExit(f"scan: chain {chain}: {len(found)} successors after {where}: {found[:4]}")
        kind, item, invert = found[0]
        if kind == "port":
            if item != f"scan_out[{chain}]":
                raise SystemExit(f"scan: chain {chain} ends at {item}")
            return flops, invert, inside
        if kind == "flop":
            if item in flops:
                raise SystemExit(f"scan: chain {chain} loops at {item}")
            flops.append(item)
            net = netlist.module.instances[item][1]["Q"][0]
        else:
            instance, bit = item
            length, lane_invert = lane_chains[bit]
            inside += length
            invert ^= lane_invert
            flops.append(f"{instance}/chain{bit}")
            nets = netlist.module.instances[instance][1]["scan_out"]
            net = nets[len(nets) - 1 - bit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("chains", type=int)
    parser.add_argument("--lane")
    parser.add_argument("--out")
    parser.add_argument("--used", help="an ECO's list of used spares, whose flops join the lane's chains")
    arguments = parser.parse_args()

    used = set()
    if arguments.used:
        with open(arguments.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        if not used:
            raise SystemExit(f"scan: no used spares in {arguments.used}")

    lane_chains = {}
    if arguments.lane:
        lane = Netlist(parse(arguments.lane)["ed_lane"], used)
        lane_flops = set()
        for chain in range(4):
            flops, invert, _ = trace(lane, chain, {})
            lane_chains[chain] = (len(flops), invert)
            lane_flops.update(flops)
        if lane_flops != lane.flops:
            raise SystemExit(f"scan: {len(lane.flops - lane_flops)} lane scan flops on no chain")

    modules = parse(arguments.netlist)
    netlist = Netlist(modules[arguments.module], used if arguments.module == "ed_lane" else ())
    lines = []
    on_chain = set()
    total = 0
    longest = 0
    for chain in range(arguments.chains):
        flops, invert, inside = trace(netlist, chain, lane_chains)
        own = [flop for flop in flops if "/chain" not in flop]
        lanes = [flop for flop in flops if "/chain" in flop]
        if on_chain & set(flops):
            raise SystemExit(f"scan: chain {chain} shares flops or a lane chain with another chain")
        on_chain.update(flops)
        length = len(own) + inside
        total += length
        longest = max(longest, length)
        parts = "".join(f", {lane} {lane_chains[int(lane.rsplit('chain', 1)[1])][0]}" for lane in lanes)
        print(f"scan: chain {chain} length {length} ({len(own)} own{parts}) inverting {int(invert)}"
              f" first {flops[0]} last {flops[-1]}")
        lines.append(f"+chain_length_{chain}={length} +chain_invert_{chain}={int(invert)}")
    if netlist.spares & on_chain:
        raise SystemExit(f"scan: spare flops on a chain, e.g. {sorted(netlist.spares & on_chain)[:3]}")
    print(f"scan: {len(netlist.spares)} spare flops off the chains"
          f"{f', {len(used)} used spares listed' if used else ''}")
    missing = netlist.flops - on_chain
    if missing:
        raise SystemExit(f"scan: {len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")
    lane_instances = [name for name, (cell, _) in netlist.module.instances.items() if cell == "ed_lane"]
    unused = [f"{name}/chain{bit}" for name in sorted(lane_instances) for bit in sorted(lane_chains)
              if f"{name}/chain{bit}" not in on_chain]
    if unused:
        raise SystemExit(f"scan: {len(unused)} lane chains on no chain, e.g. {unused[:3]}")
    print(f"scan: {arguments.chains} chains, {total} flops, every scan flop of {arguments.module}"
          f"{' and every lane chain' if lane_instances else ''} on one chain")
    print(f"scan: a full load takes {longest} shift cycles")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
