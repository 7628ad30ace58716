#!/usr/bin/env python3
"""Write the table of a release's pins, outlines, macro places and supply taps
from its views, which check_pin_views.py holds a later layout to.

usage: pin_views.py --release TEXT [--root DIR] --lane-lef LEF.. --lane-def DEF..
                    --top-def DEF.. [--top-lef LEF..] --macro-lef LEF.. --config TOML..
                    > TABLE

Every input may be given more than once; inputs that describe the same items
must agree. Lengths are in nanometres, whatever the units of the views.
"""

import argparse
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

import pin_table

LANE = "ed_lane"
TOP = "bungay_ed"
CELL_PREFIX = "sg13g2_"
NM_PER_MICRON = 1000

# fields after kind and level; "points" is an even count of at least four numbers
KINDS = {
    "outline": "points",
    "pin": ("name", "direction", "use", "layer", "x0", "y0", "x1", "y1"),
    "obstruction": ("layer", "x0", "y0", "x1", "y1"),
    "instance": ("name", "master", "x", "y", "orientation"),
    "sram": ("name", "master", "x", "y", "orientation"),
    "tap": ("name", "net", "layer", "x", "y"),
    "source": ("net", "layer", "x", "y"),
}
NUMBERS = {"x0", "y0", "x1", "y1", "x", "y"}
LEVEL_ORDER = (LANE, TOP)

# the groups of items that each kind of input gives
GROUPS = {
    "lane_lef": (("outline", LANE), ("pin", LANE), ("obstruction", LANE)),
    "lane_def": (("outline", LANE), ("instance", LANE)),
    "top_def": (("outline", TOP), ("pin", TOP), ("instance", TOP), ("tap", TOP)),
    "top_lef": (("outline", TOP), ("pin", TOP)),
    "placement": (("sram", TOP),),
    "config": (("source", TOP),),
}


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def nanometres(value, units, where):
    """A length given in units of 1/units micron, in nanometres."""
    try:
        length = Decimal(str(value)) * NM_PER_MICRON / units
    except (InvalidOperation, ZeroDivisionError):
        raise ViewError(f"{where}: '{value}' is not a length")
    if length != length.to_integral_value():
        raise ViewError(f"{where}: {value} is off the nanometre grid")
    return int(length)


# LEF

def lef_macros(path):
    """The macros of a LEF as {name: {"class", "size", "pins", "obstructions"}}, read
    strictly: a statement that the reader does not know fails."""
    text = read_text(path)
    macros = {}
    stack = []
    macro = pin = layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        where = f"{path}:{number}"

        def bad():
            return ViewError(f"{where}: cannot read '{raw.strip()}'")

        if ";" in words[:-1]:
            raise bad()
        statement = words[:-1] if words[-1] == ";" else None
        block = stack[-1] if stack else "library"
        keyword = words[0]
        if keyword == "END":
            if len(words) != 2 and not (len(words) == 1 and block in ("port", "obs")):
                raise bad()
            if block == "library" and words[1:] == ["LIBRARY"]:
                stack.append("done")
                continue
            if block == "units" and words[1:] == ["UNITS"]:
                stack.pop()
            elif block == "macro" and words[1:] == [macro]:
                stack.pop()
                macro = None
            elif block == "pin" and words[1:] == [pin["name"]]:
                stack.pop()
                macros[macro]["pins"].append(pin)
                pin = None
            elif block in ("port", "obs") and len(words) == 1:
                stack.pop()
                layer = None
            else:
                raise bad()
            continue
        if block == "library":
            if statement and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(statement) == 2:
                continue
            if words == ["UNITS"]:
                stack.append("units")
                continue
            if keyword == "MACRO" and len(words) == 2:
                macro = words[1]
                if macro in macros:
                    raise ViewError(f"{where}: macro {macro} given twice")
                macros[macro] = {"class": None, "size": None, "pins": [], "obstructions": []}
                stack.append("macro")
                continue
        elif block == "units":
            if statement and statement[:2] == ["DATABASE", "MICRONS"] and len(statement) == 3:
                continue
        elif block == "macro":
            if statement and keyword == "CLASS" and len(statement) >= 2:
                macros[macro]["class"] = " ".join(statement[1:])
                continue
            if statement and keyword in ("FOREIGN", "ORIGIN"):
                offset = statement[2:] if keyword == "FOREIGN" else statement[1:]
                if len(offset) in (0, 2) and all(re.fullmatch(r"-?0*(\.0*)?", value) for value in offset):
                    continue
                raise ViewError(f"{where}: {keyword} with an offset is not read: '{raw.strip()}'")
            if statement and keyword == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                macros[macro]["size"] = (nanometres(statement[1], 1, where),
                                         nanometres(statement[3], 1, where))
                continue
            if statement and keyword in ("SYMMETRY", "SITE"):
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "-", "use": "SIGNAL", "shapes": []}
                stack.append("pin")
                continue
            if words == ["OBS"]:
                stack.append("obs")
                continue
        elif block == "pin":
            if statement and keyword in ("DIRECTION", "USE", "SHAPE") and len(statement) == 2:
                if keyword != "SHAPE":
                    pin[keyword.lower()] = statement[1]
                continue
            if statement and keyword.startswith("ANTENNA"):
                continue
            if words == ["PORT"]:
                stack.append("port")
                continue
        elif block in ("port", "obs"):
            if statement and keyword == "LAYER" and len(statement) == 2:
                layer = statement[1]
                continue
            if statement and keyword == "RECT" and len(statement) == 5 and layer:
                x0, y0, x1, y1 = (nanometres(value, 1, where) for value in statement[1:])
                rectangle = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if block == "port":
                    pin["shapes"].append(rectangle)
                else:
                    macros[macro]["obstructions"].append(rectangle)
                continue
        raise bad()
    if stack != ["done"]:
        raise ViewError(f"{path}: ends inside {stack[-1] if stack else 'the library'} (no END LIBRARY)")
    for name, macro_view in macros.items():
        if macro_view["size"] is None:
            raise ViewError(f"{path}: macro {name} has no SIZE")
    return macros


def macro_sizes(paths):
    """SIZE of every macro in the kit's macro LEFs, read alone, since those files hold
    statements that the strict reader does not know."""
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            if not size:
                raise ViewError(f"{path}: macro {match.group(1)} has no SIZE")
            sizes[match.group(1)] = (nanometres(size.group(1), 1, path),
                                     nanometres(size.group(2), 1, path))
    if not sizes:
        raise ViewError(f"no macro in {' '.join(paths)}")
    return sizes


def lef_items(path, level):
    macros = lef_macros(path)
    if list(macros) != [level]:
        raise ViewError(f"{path}: holds macros {' '.join(macros) or 'none'}, not {level} alone")
    macro = macros[level]
    if macro["class"] != "BLOCK":
        raise ViewError(f"{path}: {level} is of class {macro['class']}, not BLOCK")
    width, height = macro["size"]
    items = [("outline", level, "0", "0", str(width), str(height))]
    for pin in macro["pins"]:
        if not pin["shapes"]:
            raise ViewError(f"{path}: pin {pin['name']} has no shape")
        for layer, *corners in pin["shapes"]:
            items.append(("pin", level, pin["name"], pin["direction"], pin["use"], layer, *map(str, corners)))
    for layer, *corners in macro["obstructions"]:
        items.append(("obstruction", level, layer, *map(str, corners)))
    return items, macro["size"]


# DEF

def def_read(path, level):
    """A DEF's units, outline, pins (pin_table's rows with their USE) and every
    component that is not a standard cell."""
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != level:
        raise ViewError(f"{path}: design {design.group(1) if design else 'not named'}, not {level}")
    try:
        units, rows = pin_table.pins(text)
    except SystemExit as error:
        raise ViewError(f"{path}: {error}")
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.M | re.S).group(1)
    uses = {}
    for match in pin_table.PIN.finditer(section):
        name, body = match.group(1), match.group(3)
        if re.search(r"\+\s+(POLYGON|VIA)\b", body):
            raise ViewError(f"{path}: pin {name} has a polygon or via shape, which is not read")
        use = re.search(r"\+\s+USE\s+(\w+)", body)
        uses[name] = use.group(1) if use else "SIGNAL"

    where = f"{path}: DIEAREA"
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not die:
        raise ViewError(f"{path}: no DIEAREA")
    outline = [str(nanometres(value, units, where)) for value in re.findall(r"-?\d+", die.group(1))]

    pins = []
    for name, net, direction, layer, x0, y0, x1, y1, *_ in rows:
        corners = [str(nanometres(value, units, f"{path}: pin {name}")) for value in (x0, y0, x1, y1)]
        pins.append((name, net, direction, uses[name], layer, *corners))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ViewError(f"{path}: no COMPONENTS section")
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise ViewError(f"{path}: read {len(statements)} components of {section.group(1)}")
    macros = []
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise ViewError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, rest = match.groups()
        if master.startswith(CELL_PREFIX):
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place or place.group(3) not in pin_table.ORIENTATIONS:
            raise ViewError(f"{path}: macro {name} has no placement that is read")
        x, y = (nanometres(value, units, f"{path}: component {name}") for value in place.group(1, 2))
        macros.append((name, master, x, y, place.group(3)))
    return outline, pins, macros


def lane_def_items(path):
    outline, _, macros = def_read(path, LANE)
    items = [("outline", LANE, *outline)]
    items += [("instance", LANE, name, master, str(x), str(y), orientation) for name, master, x, y, orientation in macros]
    return items, macros


def top_def_items(path):
    outline, pins, macros = def_read(path, TOP)
    items = [("outline", TOP, *outline)]
    for name, net, direction, use, layer, *corners in pins:
        items.append(("pin", TOP, name, direction, use, layer, *corners))
        if use in ("POWER", "GROUND"):
            x0, y0, x1, y1 = map(int, corners)
            if (x0 + x1) % 2 or (y0 + y1) % 2:
                raise ViewError(f"{path}: tap {name} has its centre off the nanometre grid")
            items.append(("tap", TOP, name, net, layer, str((x0 + x1) // 2), str((y0 + y1) // 2)))
    items += [("instance", TOP, name, master, str(x), str(y), orientation) for name, master, x, y, orientation in macros]
    return items, macros


# places of the SRAMs on the die

def orientation_of(first, second):
    """The DEF orientation of a placement in `second` inside a placement in `first`."""
    outer, inner = pin_table.ORIENTATIONS[first], pin_table.ORIENTATIONS[second]
    image = (outer(*inner(1, 0)), outer(*inner(0, 1)))
    for name, turn in pin_table.ORIENTATIONS.items():
        if (turn(1, 0), turn(0, 1)) == image:
            return name
    raise ViewError(f"no orientation for {first} of {second}")


def placed(points, x, y, orientation, size):
    """Points of a master of this size, placed at (x, y) with a DEF orientation."""
    turn = pin_table.ORIENTATIONS[orientation]
    width, height = size
    corners = [turn(*corner) for corner in ((0, 0), (width, 0), (0, height), (width, height))]
    left = min(corner[0] for corner in corners)
    bottom = min(corner[1] for corner in corners)
    return [(x + turn(px, py)[0] - left, y + turn(px, py)[1] - bottom) for px, py in points]


def sram_items(top_macros, lane_macros, lane_size, sizes):
    items = []

    def size_of(master):
        if master not in sizes:
            raise ViewError(f"no size for macro {master} in the macro LEFs")
        return sizes[master]

    for name, master, x, y, orientation in top_macros:
        if master != LANE:
            items.append(("sram", TOP, name, master, str(x), str(y), orientation))
            continue
        for inner_name, inner_master, inner_x, inner_y, inner_orientation in lane_macros:
            width, height = size_of(inner_master)
            in_lane = placed([(0, 0), (width, height)], inner_x, inner_y, inner_orientation, (width, height))
            on_die = placed(in_lane, x, y, orientation, lane_size)
            items.append(("sram", TOP, f"{name}/{inner_name}", inner_master,
                          str(min(point[0] for point in on_die)), str(min(point[1] for point in on_die)),
                          orientation_of(orientation, inner_orientation)))
    return items


# sign-off configurations

def config_items(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle, parse_float=Decimal)
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ViewError(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        raise ViewError(f"{path}: no [power] sources")
    items = []
    for net, points in sources.items():
        for point in points:
            if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)):
                raise ViewError(f"{path}: source of {net} '{point}' is not [layer, x, y]")
            x, y = (nanometres(str(value), 1, f"{path}: source of {net}") for value in point[1:])
            items.append(("source", TOP, net, point[0], str(x), str(y)))
    return items


# reading a set of inputs

def read_inputs(inputs):
    """Items of each input, as a list of (kind of input, label, {group: Counter}),
    with the error in place of the groups where an input cannot be read."""
    results = []

    def add(kind, label, reader):
        try:
            items = reader()
        except ViewError as error:
            results.append((kind, label, str(error)))
            return
        groups = {group: Counter() for group in GROUPS[kind]}
        for item in items:
            groups[item[:2]][item] += 1
        results.append((kind, label, groups))

    lane_sizes = []
    for path in inputs.lane_lef:
        def reader(path=path):
            items, size = lef_items(path, LANE)
            lane_sizes.append(size)
            return items
        add("lane_lef", path, reader)
    lane_macros = []
    for path in inputs.lane_def:
        def reader(path=path):
            items, macros = lane_def_items(path)
            lane_macros.append(macros)
            return items
        add("lane_def", path, reader)
    top_macros = []
    for path in inputs.top_def:
        def reader(path=path):
            items, macros = top_def_items(path)
            top_macros.append(macros)
            return items
        add("top_def", path, reader)
    # The top's obstructions cover its whole outline on every layer, and the
    # chip reads them from no table, so only its outline and pins are items.
    for path in inputs.top_lef or []:
        add("top_lef", path, lambda path=path: [item for item in lef_items(path, TOP)[0] if item[0] != "obstruction"])

    # the ten SRAMs on the die, from the first top DEF, lane DEF and lane LEF
    def placement():
        if not (top_macros and lane_macros and lane_sizes):
            raise ViewError("the SRAMs' places on the die need a top DEF, a lane DEF and a lane LEF that are read")
        return sram_items(top_macros[0], lane_macros[0], lane_sizes[0], macro_sizes(inputs.macro_lef))
    add("placement", "placement of the SRAMs on the die", placement)

    for path in inputs.config:
        add("config", path, lambda path=path: config_items(path))
    return results


def input_arguments(parser, several):
    count = "+" if several else None
    parser.add_argument("--lane-lef", nargs=count, required=True, action="extend" if several else "store")
    parser.add_argument("--lane-def", nargs=count, required=True, action="extend" if several else "store")
    parser.add_argument("--top-def", nargs=count, required=True, action="extend" if several else "store")
    parser.add_argument("--top-lef", nargs=count, action="extend" if several else "store")
    parser.add_argument("--macro-lef", nargs="+", required=True, action="extend")
    parser.add_argument("--config", nargs="+", required=True, action="extend")


def as_lists(arguments):
    for name in ("lane_lef", "lane_def", "top_def", "top_lef"):
        value = getattr(arguments, name)
        if isinstance(value, str):
            setattr(arguments, name, [value])
    return arguments


def item_order(item):
    kind, level, *fields = item
    numeric = [(0, int(field), "") if re.fullmatch(r"-?\d+", field) else
               (1, 0, re.sub(r"\d+", lambda digits: digits.group().zfill(6), field)) for field in fields]
    return LEVEL_ORDER.index(level), list(KINDS).index(kind), numeric


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("\n\n")[1].strip().removeprefix("usage: "))
    parser.add_argument("--release", required=True)
    parser.add_argument("--root", default="")
    input_arguments(parser, several=True)
    arguments = as_lists(parser.parse_args())

    table = {}
    failed = False
    for kind, label, groups in read_inputs(arguments):
        if isinstance(groups, str):
            print(f"pin_views: {groups}", file=sys.stderr)
            failed = True
            continue
        for group, items in groups.items():
            if group in table and table[group][1] != items:
                print(f"pin_views: {label} and {table[group][0]} differ on {group[0]} of {group[1]}", file=sys.stderr)
                failed = True
            table.setdefault(group, (label, items))
    if failed:
        sys.exit(1)
    taps = sorted((net, layer, x, y) for _, _, _, net, layer, x, y in table[("tap", TOP)][1].elements())
    if taps != sorted(item[2:] for item in table[("source", TOP)][1].elements()):
        sys.exit("pin_views: the sign-off configurations' power sources are not the centres of the taps")
    sources = {group: sum(items.values()) for group, (_, items) in table.items()}

    def named(path):
        if arguments.root and Path(path).resolve().is_relative_to(Path(arguments.root).resolve()):
            return str(Path(path).resolve().relative_to(Path(arguments.root).resolve()))
        return path

    inputs = [f"lane LEF {' '.join(map(named, arguments.lane_lef))}",
              f"lane DEF {' '.join(map(named, arguments.lane_def))}",
              f"top DEF {' '.join(map(named, arguments.top_def))}"]
    if arguments.top_lef:
        inputs.append(f"top LEF {' '.join(map(named, arguments.top_lef))}")
    inputs.append(f"sign-off configurations {' '.join(map(named, arguments.config))}")
    inputs.append(f"SRAM sizes from {' '.join(Path(path).name for path in arguments.macro_lef)}")
    counts = ", ".join(f"{kind} {level} {sources[(kind, level)]}" for level in LEVEL_ORDER for kind in KINDS
                       if (kind, level) in sources)
    print(f"# generated by scripts/pin_views.py from {arguments.release}: {'; '.join(inputs)}")
    print(f"# items: {counts}; lengths in nm")
    for kind, fields in KINDS.items():
        print(f"# {kind} level {'x0 y0 x1 y1 (or a polygon)' if fields == 'points' else ' '.join(fields)}")
    items = [item for _, groups in table.values() for item in groups.elements()]
    for item in sorted(items, key=item_order):
        print(" ".join(item))


if __name__ == "__main__":
    main()
