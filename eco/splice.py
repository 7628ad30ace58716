"""Splice the changed nets' wires from the routing session into the patched DEF.

usage: splice.py PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def

CHANGED_NETS.txt has a line "reroute NET" for each net routed anew, whose
entry in the patched DEF (without wires) is replaced by the session's, and
"branch NET BRANCH" for each net that keeps its wires and gains those of the
session's net BRANCH. Every other line is kept as it is. Fails on a net
missing from either file, on a net that connects otherwise than the
session's, and on wires of the session on a layer other than Metal1 to
Metal4.
"""
import re
import sys

ECO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}
VIA = r"(?:NEW|ROUTED) (\w+) \( (\d+) (\d+) \) (Via\d)_\w+"
VIA_LAYERS = {"Via1_": ("Metal1", "Metal2"), "Via2_": ("Metal2", "Metal3"), "Via3_": ("Metal3", "Metal4")}


def net_entries(lines):
    """Entries of the NETS section by name, as (first line, last line) indices."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        match = re.match(r"^\s+- (\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    if not entries:
        sys.exit("splice: no NETS section")
    return entries


def connections(lines, span):
    text = " ".join(lines[span[0]:span[1] + 1])
    head = text.split("+")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def check_layers(name, lines, span):
    for line in lines[span[0]:span[1] + 1]:
        for layer in re.findall(r"\b(Metal\d|TopMetal\d)\b", line):
            if layer not in ECO_LAYERS:
                sys.exit(f"splice: {name} has wires on {layer}")
        for via in re.findall(r"\) (\w*Via\w*)", line):
            if not any(via.startswith(prefix) for prefix in VIA_LAYERS):
                sys.exit(f"splice: {name} has via {via}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched = open(sys.argv[1]).read().splitlines()
    routed = open(sys.argv[2]).read().splitlines()
    changed = [line.split() for line in open(sys.argv[3]) if line.strip()]
    if not changed or any(len(fields) != {"reroute": 2, "branch": 3}.get(fields[0]) for fields in changed):
        sys.exit("splice: no changed nets, or a line that is neither reroute NET nor branch NET BRANCH")
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacement = {}
    wired = 0
    for fields in changed:
        name = fields[1]
        session = fields[2] if fields[0] == "branch" else name
        for label, entries in (("patched", patched_entries), ("routed", routed_entries)):
            if (name if label == "patched" else session) not in entries:
                sys.exit(f"splice: {name if label == 'patched' else session} is not in the {label} DEF")
        first, last = patched_entries[name]
        span = routed_entries[session]
        session_lines = routed[span[0]:span[1] + 1]
        check_layers(session, routed, span)
        own = connections(patched, (first, last))
        if fields[0] == "reroute":
            if own != connections(routed, span):
                sys.exit(f"splice: {name} connects otherwise in the two DEFs")
            replacement[first] = (last, session_lines)
        else:
            if not set(connections(routed, span)) <= set(own):
                sys.exit(f"splice: branch {session} connects pins that {name} lacks")
            wires = [line for line in session_lines[1:]]
            if not wires or "+ ROUTED" not in wires[0]:
                sys.exit(f"splice: branch {session} has no wires")
            kept = patched[first:last + 1]
            if not any("+ ROUTED" in line for line in kept):
                sys.exit(f"splice: {name} has no wires of its own")
            wires[0] = wires[0].replace("+ ROUTED", "NEW", 1)
            wires[-1] = re.sub(r"\s*;\s*$", "", wires[-1])
            # The branch's via onto the pin that it starts from goes where the
            # net has one already: dropped on the same spot, and a short
            # Metal2 wire to the net's via in line with it, so that the two
            # meet at a node.
            vias = [(layer, int(x), int(y), cut) for layer, x, y, cut in re.findall(VIA, "\n".join(kept))]
            joined = []
            dropped = set()
            for line in wires:
                match = re.search(VIA, line)
                if not match or match.group(1) != "Metal1":
                    joined.append(line)
                    continue
                x, y = int(match.group(2)), int(match.group(3))
                near = [(vx, vy) for layer, vx, vy, cut in vias if layer == "Metal1" and abs(vx - x) + abs(vy - y) <= 1000]
                if not near:
                    joined.append(line)
                    continue
                vx, vy = near[0]
                dropped.add((x, y))
                if (vx, vy) == (x, y):
                    continue
                if vx == x:
                    joined.append(f"      NEW Metal2 ( {x} {y} ) ( * {vy} )")
                elif vy == y:
                    joined.append(f"      NEW Metal2 ( {x} {y} ) ( {vx} * )")
                else:
                    sys.exit(f"splice: branch {session} has a via beside {name}'s at ({x} {y}), not in line")
            # and the Metal1 patches of a dropped via
            wires = [line for line in joined
                     if not any(re.search(rf"Metal1 \( {x} {y} \) RECT", line) for x, y in dropped)]
            if not wires:
                sys.exit(f"splice: branch {session} has no wires beside the net's own")
            kept[-1] = re.sub(r"\s*;\s*$", "", kept[-1])
            wires[-1] += " ;"
            replacement[first] = (last, kept + wires)
        if any("ROUTED" in line for line in session_lines):
            wired += 1

    out = []
    index = 0
    while index < len(patched):
        if index in replacement:
            last, lines = replacement[index]
            out.extend(lines)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(sys.argv[4], "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"splice: {len(changed)} changed nets, {wired} with wires")


if __name__ == "__main__":
    main()
