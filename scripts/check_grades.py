#!/usr/bin/env python3
"""Each level's 133 MHz configuration differs from its 120 MHz one only by
the grade: the design file by clk_core's period and target (7.5 ns), the sign-off
configuration by its limits, design file, mode variable grade and the lane
report that the top's levels check reads.

    scripts/check_grades.py [ROOT]

Exits 1 on any other difference, or on a file that is missing or unread."""
import json
import sys
from pathlib import Path

LEVELS = {"ed_lane": "clk", "bungay_ed": "clk_core"}


def design_at_133(design, clock_port):
    changed = json.loads(json.dumps(design))
    ports = [clock["port"] for clock in changed["clocks"]]
    if clock_port not in ports:
        raise ValueError(f"no clock {clock_port}")
    for clock in changed["clocks"]:
        if clock["port"] == clock_port:
            clock["period_ns"] = 7.5
            clock["target_ns"] = 7.5
    return changed


def config_at_133(text, level):
    text = text.replace(f'"signoff/{level}.limits.toml"', f'"signoff/{level}_133.limits.toml"')
    text = text.replace(f'"designs/{level}.json"', f'"designs/{level}_133.json"')
    text = text.replace('grade = "120"', 'grade = "133"')
    text = text.replace(f'"build/signoff/ed_lane/report.json"', f'"build/signoff/ed_lane_133/report.json"')
    return text


def main():
    root = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    failures = []
    for level, clock_port in LEVELS.items():
        base_name = level
        grade_name = f"{level}_133"
        try:
            base = json.loads((root / f"designs/{base_name}.json").read_text())
            grade = json.loads((root / f"designs/{grade_name}.json").read_text())
            if design_at_133(base, clock_port) != grade:
                failures.append(f"designs/{grade_name}.json differs from designs/{base_name}.json by more than the clock")
            base_text = (root / f"signoff/{base_name}.toml").read_text()
            grade_text = (root / f"signoff/{grade_name}.toml").read_text()
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{base_name}: {error}")
            continue
        if base_text.count('grade = "120"') != 3:
            failures.append(f"signoff/{base_name}.toml: not three modes with grade 120")
        if config_at_133(base_text, level).splitlines() != grade_text.splitlines():
            failures.append(f"signoff/{grade_name}.toml differs from signoff/{base_name}.toml by more than the grade")
        if level == "bungay_ed" and 'report = "build/signoff/ed_lane_133/report.json"' not in grade_text:
            failures.append(f"signoff/{grade_name}.toml: no report of ed_lane_133 for the levels check")
    for failure in failures:
        print(f"grades: FAIL {failure}")
    if failures:
        return 1
    print(f"grades: PASS ({len(LEVELS)} levels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
