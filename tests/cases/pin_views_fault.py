#!/usr/bin/env python3
"""Write a faulty copy of a view, for the fault cases of check_pin_views.py.

usage: pin_views_fault.py lef-shift LEF OUT PIN MICRONS
       pin_views_fault.py lef-drop LEF OUT PIN
       pin_views_fault.py lef-copy LEF OUT PIN NAME
       pin_views_fault.py def-pin DEF OUT PIN UNITS
       pin_views_fault.py def-component DEF OUT NAME UNITS
       pin_views_fault.py text FILE OUT OLD NEW

lef-shift      the first rectangle of PIN moved east
lef-drop       PIN left out
lef-copy       PIN given again as NAME
def-pin        PIN's placement moved east, in DEF units
def-component  the component's placement moved east, in DEF units
text           the one occurrence of OLD replaced by NEW, in which \\n is a new line
"""

import re
import sys
from decimal import Decimal


def pin_block(text, pin):
    match = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"fault: no pin {pin}")
    return match


def lef_shift(text, pin, microns):
    block = pin_block(text, pin)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group())
    if not rect:
        raise SystemExit(f"fault: pin {pin} has no rectangle")
    x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
    shift = Decimal(microns)
    moved = f"RECT  {x0 + shift} {y0} {x1 + shift} {y1} ;"
    print(f"fault: pin {pin} {rect.group()} moved to {moved}")
    start = block.start() + rect.start()
    return text[:start] + moved + text[block.start() + rect.end():]


def lef_drop(text, pin):
    block = pin_block(text, pin)
    print(f"fault: pin {pin} left out")
    return text[:block.start()] + text[block.end():]


def lef_copy(text, pin, name):
    block = pin_block(text, pin)
    copy = block.group().replace(f"  PIN {pin}\n", f"  PIN {name}\n", 1).replace(f"  END {pin}\n", f"  END {name}\n", 1)
    print(f"fault: pin {pin} given again as {name}")
    return text[:block.end()] + copy + text[block.end():]


def def_shift(text, pattern, what, units):
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        raise SystemExit(f"fault: no {what}")
    x = int(match.group("x")) + int(units)
    print(f"fault: {what} moved from x {match.group('x')} to {x}")
    return text[:match.start("x")] + str(x) + text[match.end("x"):]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    operation, source, out, *rest = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if operation == "lef-shift" and len(rest) == 2:
        text = lef_shift(text, *rest)
    elif operation == "lef-drop" and len(rest) == 1:
        text = lef_drop(text, *rest)
    elif operation == "lef-copy" and len(rest) == 2:
        text = lef_copy(text, *rest)
    elif operation == "def-pin" and len(rest) == 2:
        name = re.escape(rest[0])
        text = def_shift(text, r"^\s*-\s+" + name + r"\s+\+\s+NET\b[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(?P<x>-?\d+)",
                         f"pin {rest[0]}", rest[1])
    elif operation == "def-component" and len(rest) == 2:
        name = re.escape(rest[0])
        text = def_shift(text, r"^\s*-\s+" + name + r"\s+\S+[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(?P<x>-?\d+)",
                         f"component {rest[0]}", rest[1])
    elif operation == "text" and len(rest) == 2:
        if text.count(rest[0]) != 1:
            raise SystemExit(f"fault: '{rest[0]}' occurs {text.count(rest[0])} times")
        text = text.replace(rest[0], rest[1].replace("\\n", "\n"))
        print(f"fault: '{rest[0]}' replaced by '{rest[1]}'")
    else:
        raise SystemExit(__doc__)
    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
