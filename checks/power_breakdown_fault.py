"""Fault cases of the power breakdown's check, made from a good report.

  power_breakdown_fault.py REPORT OUT drop LEVEL PART   the part's column goes
  power_breakdown_fault.py REPORT OUT zero LEVEL PART   its values go, and the
      totals lose them, as if the part's cells had been left out
  power_breakdown_fault.py REPORT OUT cut LEVEL         the level's table goes
"""
import sys


def edit(lines, kind, level, part):
    result = []
    table = None
    columns = []
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "level":
            table = words[1]
            columns = []
        elif words == ["levels"]:
            table = "levels"
            columns = []
        elif not words:
            table = None

        if kind == "cut":
            if table != level:
                result.append(line)
            continue

        if table not in (level, "levels") or not words:
            result.append(line)
            continue
        if words[0] in ("unit", "level") and len(words) > 2:
            columns = words
            if part not in columns:
                sys.exit("power_breakdown_fault: no column %s in %s" % (part, table))
        elif not columns or len(words) != len(columns) or (table == "levels" and words[0] != level):
            result.append(line)
            continue
        elif kind == "zero":
            index = columns.index(part)
            total = columns.index("total")
            words[total] = "%.6f" % (float(words[total]) - float(words[index]))
            words[index] = "0.000000"
            line = " ".join(words)
        if kind == "drop" and table == level:
            index = columns.index(part)
            line = " ".join(words[:index] + words[index + 1:])
        result.append(line)
    return result


def main():
    report, out, kind, level = sys.argv[1:5]
    part = sys.argv[5] if len(sys.argv) > 5 else ""
    if kind not in ("drop", "zero", "cut"):
        sys.exit("power_breakdown_fault: unknown edit %s" % kind)
    with open(report) as handle:
        lines = handle.read().split("\n")
    changed = edit(lines, kind, level, part)
    if changed == lines:
        sys.exit("power_breakdown_fault: %s %s %s changes nothing in %s" % (kind, level, part, report))
    with open(out, "w") as handle:
        handle.write("\n".join(changed))


main()
