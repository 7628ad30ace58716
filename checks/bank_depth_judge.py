#!/usr/bin/env python3
"""Verdicts of the bank-depth check (checks/bank_depth.mk).

usage: bank_depth_judge.py bench REPORT DESIGN LABEL [MISS CAUSE]
       bank_depth_judge.py same LOCKED PATCHED DESIGN LABEL
       bank_depth_judge.py section DESIGN SECTION OUT [RUN]
       bank_depth_judge.py lane LANE TOP TOP_DESIGN LANE_DESIGN

bench: the sign-off command's report.json of a bench run passes only where
it holds a passing item for every run of the design file's bench, and no
other run, and the bench check passed. A run MISS is a listed miss: it must
fail, and every error line of its log must match the regular expression
CAUSE; the bench check then fails on it alone.

same: every run's log of the patched bench (folder PATCHED, as the sign-off
command writes it) equals the locked bench's (LOCKED) line for line, but for
the simulator's own report lines and the lines that the patch adds.

section: writes the design file with SECTION as its bench section to OUT,
with the runs named RUN alone where it is given, and says whether the
design file's own section differed.

lane: the lane's bench section LANE is the top's section TOP tested where
the lane stands: the top's RTL that the lane's design file does not hold,
then TOP's files, the instance dut.u_lane0, and every other key as TOP's.
"""

import json
import re
import sys
from pathlib import Path

# lines that the patched bench prints and the locked one does not
ADDED = [r"^FIGURE longest_sweep_cycles \d+$"]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def runs_of(design):
    return [run_name(entry) for entry in json.loads(Path(design).read_text())["bench"]["plusargs"]]


def listed_miss(log, run, cause):
    """An empty text where the run failed on its cause alone, else why not."""
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError as error:
        return f"no log ({error})"
    errors = [line for line in lines if line.startswith("ERROR")]
    count = next((re.match(r"BENCH FAIL run \S+: (\d+) errors", line) for line in lines if line.startswith("BENCH FAIL")), None)
    others = [line for line in errors if not re.search(cause, line)]
    if not errors or count is None:
        return "it failed without its cause"
    if others or int(count[1]) != len(errors):
        return f"it failed otherwise: {others[0] if others else count[0]}"
    return ""


def bench(report, design, label, miss=None, cause=None):
    runs = runs_of(design)
    try:
        checks = json.loads(Path(report).read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"{label}: FAIL: no report to read ({error})")
        return 1
    check = checks.get("bench") if isinstance(checks, dict) else None
    if not check:
        print(f"{label}: FAIL: the report has no bench check")
        return 1
    if miss is not None and miss not in runs:
        print(f"{label}: FAIL: the listed miss {miss} is not a run of {design}")
        return 1
    items = {item["name"][4:]: item for item in check.get("items", []) if item["name"].startswith("run/")}
    failures = 0
    missed = 0
    for run in runs:
        item = items.get(run)
        if item is None:
            print(f"{label}: FAIL {run}: missing from the report")
            failures += 1
        elif run == miss:
            why = "the listed miss passed: take it off the list" if item["status"] == "pass" else \
                listed_miss(Path(report).parent / "bench" / f"run.{run}.log", run, cause)
            if why:
                print(f"{label}: FAIL {run}: {why}")
                failures += 1
            else:
                print(f"{label}: listed miss {run}: {item.get('text', '').strip()}")
                missed += 1
        elif item["status"] != "pass":
            print(f"{label}: FAIL {run}: {item.get('text', '').strip()}")
            failures += 1
        else:
            print(f"{label}: pass {run}")
    for run in sorted(set(items) - set(runs)):
        print(f"{label}: FAIL {run}: a run that the design file does not list")
        failures += 1
    others = [item for item in check.get("items", []) if not item["name"].startswith("run/") and item["status"] != "pass"]
    for item in others:
        print(f"{label}: FAIL {item['name']}: {item.get('text', '').strip()}")
    failures += len(others)
    if check.get("status") != "pass" and not missed:
        print(f"{label}: FAIL: the bench check reads {check.get('status')}")
        failures += 1
    if failures:
        print(f"{label}: FAIL ({failures} failures over {len(runs)} runs)")
        return 1
    print(f"{label}: PASS ({len(runs)} run{'s' if len(runs) != 1 else ''}, listed misses: {missed}, {check.get('seconds', 0):.0f} s)")
    return 0


def kept_lines(path, added):
    lines = []
    for line in Path(path).read_text(errors="replace").splitlines():
        if line.startswith("- ") or not line.strip():
            continue
        if added and any(re.match(pattern, line) for pattern in ADDED):
            continue
        lines.append(line)
    return lines


def same(locked, patched, design, label):
    failures = 0
    for run in runs_of(design):
        name = f"run.{run}.log"
        try:
            old = kept_lines(Path(locked) / name, False)
            new = kept_lines(Path(patched) / name, True)
        except OSError as error:
            print(f"{label}: FAIL {run}: {error}")
            failures += 1
            continue
        if old != new:
            first = next((index for index, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
            print(f"{label}: FAIL {run}: line {first + 1} differs: locked "
                  f"'{old[first] if first < len(old) else '(end)'}', patched '{new[first] if first < len(new) else '(end)'}'")
            failures += 1
        else:
            print(f"{label}: same {run} ({len(old)} lines)")
    if failures:
        print(f"{label}: FAIL ({failures} runs differ)")
        return 1
    print(f"{label}: PASS (every run's log as the locked bench's)")
    return 0


def section(design, bench_section, out, only=None):
    table = json.loads(Path(design).read_text())
    wanted = json.loads(Path(bench_section).read_text())
    if table.get("bench") != wanted:
        print(f"bank-depth: the bench section of {design} is not the patch's; the copy takes {bench_section}")
    if only is not None:
        wanted["plusargs"] = [entry for entry in wanted["plusargs"] if run_name(entry) == only]
        if not wanted["plusargs"]:
            print(f"bank-depth: {only} is not a run of {bench_section}")
            return 1
    table["bench"] = wanted
    Path(out).write_text(json.dumps(table, indent=2) + "\n")
    return 0


def lane(lane_section, top_section, top_design, lane_design):
    label = "bank-depth: lane bench section"
    found = json.loads(Path(lane_section).read_text())
    wanted = json.loads(Path(top_section).read_text())
    lane_files = json.loads(Path(lane_design).read_text())["files"]
    rest = [name for name in json.loads(Path(top_design).read_text())["files"] if name not in lane_files]
    wanted["files"] = rest + wanted["files"]
    wanted["instance"] = "dut.u_lane0"
    differ = [key for key in sorted(set(found) | set(wanted)) if found.get(key) != wanted.get(key)]
    for key in differ:
        print(f"{label}: FAIL {key}: {lane_section} has {json.dumps(found.get(key))}, the top's section gives {json.dumps(wanted.get(key))}")
    if differ:
        return 1
    print(f"{label}: PASS ({lane_section} is {top_section} at dut.u_lane0, {len(found['plusargs'])} runs)")
    return 0


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    verb, arguments = sys.argv[1], sys.argv[2:]
    actions = {"bench": (bench, (3, 5)), "same": (same, (4,)), "section": (section, (3, 4)), "lane": (lane, (4,))}
    if verb not in actions or len(arguments) not in actions[verb][1]:
        raise SystemExit(__doc__)
    sys.exit(actions[verb][0](*arguments))


if __name__ == "__main__":
    main()
