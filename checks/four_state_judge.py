#!/usr/bin/env python3
"""Verdict of one four-state run of the testbench, for checks/four_state.mk.

usage: four_state_judge.py LOG STATUS NAME START END [CAUSE]

A run passes when the simulator exits 0, the log's last line is BENCH PASS
and no line reports BENCH FAIL or an error. A run given a CAUSE (a regular
expression) is a listed miss: it must fail, and every error line of the log
must be that cause or the bench's closing "run NAME failed". START and END
are the run's times in seconds. Prints one verdict line; exits 0 unless the
log cannot be read.
"""

import re
import sys


def verdict(lines, status, cause):
    last = next((line for line in reversed(lines) if line.strip()), "")
    errors = [line for line in lines if "ERROR" in line]
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and last.strip() == "BENCH PASS" and not errors and not failed
    if cause is None:
        if passed:
            return "pass", ""
        reason = errors[0] if errors else (failed[0] if failed else f"exit {status}, last line: {last}")
        return "FAIL", reason.strip()
    if passed:
        return "FAIL", "the listed miss passed: take it off the list"
    matched = [line for line in errors if re.search(cause, line)]
    closing = [line for line in errors if re.search(r"run \S+ failed", line)]
    others = [line for line in errors if line not in matched and line not in closing]
    count = re.match(r"BENCH FAIL run \S+: (\d+) errors", failed[0]) if failed else None
    if status == 0 or not count or not matched:
        return "FAIL", f"the listed miss failed without its cause (exit {status}, last line: {last.strip()})"
    if others or int(count.group(1)) != len(matched):
        reason = others[0].strip() if others else f"{count.group(1)} errors, {len(matched)} of them the cause"
        return "FAIL", f"the listed miss failed otherwise: {reason}"
    return "listed miss", matched[0].strip()


def main():
    if len(sys.argv) not in (6, 7):
        raise SystemExit(__doc__)
    path, status, name, start, end = sys.argv[1:6]
    cause = sys.argv[6] if len(sys.argv) == 7 else None
    seconds = float(end) - float(start)
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    word, reason = verdict(lines, int(status), cause)
    print(f"{word}: {name} ({seconds:.1f} s){': ' + reason if reason else ''}")


if __name__ == "__main__":
    main()
