#!/usr/bin/env python3
"""Verdicts of the top port fault tests (checks/top_port_faults.mk).

usage: top_port_faults_judge.py section DESIGN SECTION
       top_port_faults_judge.py bench|bench-fault REPORT DESIGN LABEL [EXPECT...]
       top_port_faults_judge.py run|run-fault LOG STATUS NAME START END [EXPECT...]
       top_port_faults_judge.py verdicts LABEL VERDICT...

section: gives the design file DESIGN the bench section SECTION, in place.

bench: the sign-off command's report.json of a bench run passes when every
run of the design file's bench has a passing item, no other run has one,
and the bench check passed. bench-fault: every run must fail, each for its
own cause.

run: the verdict line of one run in the four-state simulator, from its log
and exit status. It passes when the simulator exits 0, the last line is
BENCH PASS and no line reports an error. run-fault: the run must fail for
its cause.

EXPECT is NAME:cause=REGEX or NAME:seen=REGEX, for the runs whose test is
NAME. Every error line of a failing run (ERROR or %Error) must match one of
its causes, or be the bench's closing "run NAME failed" or the simulator's
stop. Every seen expression must match some line of the run's log, passing
or failing. A run that prints the take-cycle count of the BIST entry sweep
must have reached that cycle, and in the four-state simulator, whose harness
prints a probe line for each request taken while the memory test waits for
the host, the probe must count the same trials.

verdicts: the last line of every verdict file is a pass (of a run, or of the
sign-off bench check's judgement), exits 1 otherwise or where one is missing.
"""

import json
import re
import sys
from pathlib import Path

CLOSING = [r"run \S+ failed", r"Verilog \$stop"]
TAKE_COUNT = re.compile(r"^bist entry: take-cycle trials (\d+)$")
PROBE = re.compile(r"^take probe: request taken in cycle \d+")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def test_name(run):
    fields = dict(item.split("=", 1) for item in run.split(",") if "=" in item)
    return fields.get("test", run)


def expectations(items):
    table = {}
    for item in items:
        match = re.match(r"([^:]+):(cause|seen)=(.*)$", item)
        if not match:
            raise SystemExit(f"top-port-faults: cannot read the expectation {item}")
        table.setdefault(match[1], {"cause": [], "seen": []})[match[2]].append(match[3])
    return table


def take_cycles(lines, probed):
    """Why the take cycle was not shown reached, or an empty text."""
    counts = [int(match[1]) for match in map(TAKE_COUNT.match, lines) if match]
    if not counts:
        return "", None
    if counts[-1] == 0:
        return "the sweep never reached the take cycle", 0
    if probed:
        hits = sum(1 for line in lines if PROBE.match(line))
        if hits != counts[-1]:
            return f"the run counts {counts[-1]} take-cycle trials, the probe {hits}", counts[-1]
    return "", counts[-1]


def unseen(lines, expected):
    missing = [pattern for pattern in expected["seen"] if not any(re.search(pattern, line) for line in lines)]
    return f"no line matches {missing[0]}" if missing else ""


def failed_for(lines, expected):
    """Why a failing run did not fail for its cause alone, or an empty text."""
    errors = [line.strip() for line in lines if "ERROR" in line or "%Error" in line]
    if not errors:
        return "no error line"
    causes = expected["cause"]
    matched = [line for line in errors if any(re.search(cause, line) for cause in causes)]
    others = [line for line in errors if line not in matched and not any(re.search(pattern, line) for pattern in CLOSING)]
    if not matched:
        return f"none of its causes: {errors[0]}"
    if others:
        return f"failed otherwise: {others[0]}"
    return unseen(lines, expected)


def section(design, bench_section):
    table = json.loads(Path(design).read_text())
    table["bench"] = json.loads(Path(bench_section).read_text())
    Path(design).write_text(json.dumps(table, indent=2) + "\n")
    print(f"top-port-faults: {design} takes the bench section {bench_section} "
          f"({', '.join(run_name(entry) for entry in table['bench']['plusargs'])})")
    return 0


def bench(report, design, label, *expect, fault=False):
    runs = [run_name(entry) for entry in json.loads(Path(design).read_text())["bench"]["plusargs"]]
    table = expectations(expect)
    try:
        check = json.loads(Path(report).read_text())["checks"]["bench"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"{label}: FAIL: no bench check to read in {report} ({error})")
        return 1
    items = {item["name"][4:]: item for item in check.get("items", []) if item["name"].startswith("run/")}
    failures = 0
    for run in runs:
        item = items.get(run)
        log = Path(report).parent / "bench" / f"run.{run}.log"
        lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
        reached, count = take_cycles(lines, probed=False)
        if item is None:
            print(f"{label}: FAIL {run}: missing from the report")
            failures += 1
        elif not fault:
            why = reached or unseen(lines, table.get(test_name(run), {"seen": []}))
            if item["status"] != "pass" or why:
                print(f"{label}: FAIL {run}: {why or item.get('text', '').strip()}")
                failures += 1
            else:
                print(f"{label}: pass {run}" + (f" (take-cycle trials {count})" if count is not None else ""))
        else:
            expected = table.get(test_name(run))
            why = "no cause is expected of it" if expected is None else \
                "it passed" if item["status"] == "pass" else \
                f"no log {log}" if not lines else failed_for(lines, expected)
            if why:
                print(f"{label}: FAIL {run}: {why}")
                failures += 1
            else:
                first = next(line.strip() for line in lines if any(re.search(cause, line) for cause in expected["cause"]))
                print(f"{label}: fails as it must {run}: {first}")
    for run in sorted(set(items) - set(runs)):
        print(f"{label}: FAIL {run}: a run that the design file does not list")
        failures += 1
    if not fault and check.get("status") != "pass":
        print(f"{label}: FAIL: the bench check reads {check.get('status')}")
        failures += 1
    if fault and check.get("status") == "pass":
        print(f"{label}: FAIL: the bench check passed")
        failures += 1
    if failures:
        print(f"{label}: FAIL ({failures} failures over {len(runs)} runs)")
        return 1
    each = ", each failing for its own cause" if fault else ""
    print(f"{label}: PASS ({len(runs)} runs{each}, {check.get('seconds', 0):.0f} s)")
    return 0


def run(log, status, name, start, end, *expect, fault=False):
    table = expectations(expect)
    seconds = float(end) - float(start)
    try:
        lines = Path(log).read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"FAIL: {name} ({seconds:.1f} s): no log ({error})")
        return 0
    last = next((line.strip() for line in reversed(lines) if line.strip()), "")
    errors = [line.strip() for line in lines if "ERROR" in line or "%Error" in line]
    reached, count = take_cycles(lines, probed=True)
    counted = f", take-cycle trials {count}" if count is not None else ""
    if not fault:
        reason = reached or (errors[0] if errors else "") or unseen(lines, table.get(test_name(name), {"seen": []}))
        passed = int(status) == 0 and last == "BENCH PASS" and not reason
        reason = "" if passed else reason or f"exit {status}, last line: {last}"
        print(f"{'pass' if passed else 'FAIL'}: {name} ({seconds:.1f} s{counted}){': ' + reason if reason else ''}")
        return 0
    expected = table.get(test_name(name))
    why = "no cause is expected of it" if expected is None else \
        "it passed" if int(status) == 0 and last == "BENCH PASS" and not errors else \
        reached or failed_for(lines, expected)
    if why:
        print(f"FAIL: {name} ({seconds:.1f} s{counted}): {why}")
    else:
        first = next(line for line in errors if any(re.search(cause, line) for cause in expected["cause"]))
        print(f"fails as it must: {name} ({seconds:.1f} s{counted}, {len(errors)} error lines): {first}")
    return 0


def verdicts(label, *files):
    failures = 0
    for path in files:
        try:
            last = Path(path).read_text().strip().splitlines()[-1]
        except (OSError, IndexError):
            last = ""
        if not re.match(r"(pass|fails as it must): ", last) and not re.search(r": PASS \(", last):
            print(f"{label}: FAIL {Path(path).stem}: {last or 'no verdict'}")
            failures += 1
    if not files or failures:
        print(f"{label}: FAIL ({failures} of {len(files)} runs)")
        return 1
    print(f"{label}: PASS ({len(files)} runs)")
    return 0


def main():
    actions = {"section": (section, 2, 2), "bench": (bench, 3, None), "run": (run, 5, None), "verdicts": (verdicts, 1, None)}
    verb = sys.argv[1] if len(sys.argv) > 1 else ""
    fault = verb in ("bench-fault", "run-fault")
    verb = verb.removesuffix("-fault") if fault else verb
    if verb not in actions:
        raise SystemExit(__doc__)
    action, least, most = actions[verb]
    arguments = sys.argv[2:]
    if len(arguments) < least or (most is not None and len(arguments) > most):
        raise SystemExit(__doc__)
    sys.exit(action(*arguments, fault=True) if fault else action(*arguments))


if __name__ == "__main__":
    main()
