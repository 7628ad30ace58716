import argparse
import re
import sys
from pathlib import Path

PASS_LINE = "GATE TESTS PASS"
FAIL_LINE = "GATE TESTS FAIL"


# one line: verdict, run, failing scenarios, first failing text
def judge(log, status, name):
    text = log.read_text(errors="replace") if log.exists() else ""
    lines = text.splitlines()
    passed = [line for line in lines if line.startswith(PASS_LINE)]
    failed = [line for line in lines if line.startswith(FAIL_LINE)]
    errors = [line for line in lines if line.startswith("ERROR ") or "Assertion failed" in line or "assertion" in line.lower()
              and "fail" in line.lower()]
    scenarios = [match.group(1) for match in (re.match(r"scenario (\S+): FAIL", line) for line in lines) if match]
    first = errors[0].strip() if errors else ""
    if status == 0 and passed and not failed and not errors:
        return f"passed  {name}  -  -"
    if status != 0 and (failed or errors):
        return f"failed  {name}  {','.join(scenarios) or 'design assertion'}  {first}"
    last = lines[-1].strip() if lines else "no log"
    return f"no verdict  {name}  -  exit {status}: {last}"


def table(verdicts, expected_survivors):
    caught_word = {"passed": "survived", "failed": "caught"}
    rows = [line.split("  ", 3) for line in verdicts]
    rows = [[caught_word.get(row[0], row[0])] + row[1:] for row in rows]
    width = max([len(row[1]) for row in rows] + [6])
    report = [f"{'mutant'.ljust(width)}  verdict     failing scenarios and first failing check"]
    for verdict, name, scenarios, first in rows:
        report.append(f"{name.ljust(width)}  {verdict.ljust(10)}  {scenarios}  {first}".rstrip())
    caught = sum(row[0] == "caught" for row in rows)
    survived = [row[1] for row in rows if row[0] == "survived"]
    undecided = [row[1] for row in rows if row[0] == "no verdict"]
    report.append("")
    report.append(f"gate-tests-mutants: {caught} caught, {len(survived)} survived, {len(undecided)} without a verdict, of {len(rows)}")
    problems = []
    if undecided:
        problems.append(f"no verdict for {', '.join(undecided)}")
    if expected_survivors is not None:
        unexpected = [name for name in survived if name not in expected_survivors]
        if unexpected:
            problems.append(f"survived and not listed: {', '.join(unexpected)}")
        listed_caught = [row[1] for row in rows if row[0] == "caught" and row[1] in expected_survivors]
        if listed_caught:
            problems.append(f"listed as surviving but caught: {', '.join(listed_caught)}")
    return "\n".join(report) + "\n", problems


def main():
    parser = argparse.ArgumentParser(description="verdicts of the gate tests on mutated copies")
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("judge")
    one.add_argument("log", type=Path)
    one.add_argument("status", type=int)
    one.add_argument("name")
    many = sub.add_parser("table")
    many.add_argument("--out", type=Path, required=True)
    many.add_argument("--survivors", help="mutants expected to survive, with commas between them")
    many.add_argument("verdicts", nargs="+", type=Path)
    arguments = parser.parse_args()

    if arguments.command == "judge":
        print(judge(arguments.log, arguments.status, arguments.name))
        return
    lines = []
    for path in arguments.verdicts:
        text = path.read_text().strip() if path.exists() else ""
        lines.append(text if text else f"no verdict  {path.stem}  -  no verdict file")
    expected = None if arguments.survivors is None else [name for name in arguments.survivors.split(",") if name]
    report, problems = table(lines, expected)
    arguments.out.write_text(report + "".join(f"FAIL: {problem}\n" for problem in problems))
    print(report, end="")
    for problem in problems:
        print(f"gate-tests-mutants: FAIL: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
