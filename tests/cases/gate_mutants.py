import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

TOP = "rtl/bungay_ed_body.svh"
STUCK_OFF = "1'b0"
RUN_LIMIT_SECONDS = 3600
MOST_PARALLEL = 6
JOBS = 2


class Mutant:
    def __init__(self, name, file, anchor, edited, change):
        self.name = name
        self.file = file
        self.anchor = anchor
        self.edited = edited
        self.change = change
        self.line = None
        self.verdict = None
        self.failing = ""
        self.detail = ""


def term_removed(name, file, anchor, term, replacement=STUCK_OFF, change=None):
    if anchor.count(term) != 1:
        raise ValueError(f"{name}: {term!r} is not once in {anchor!r}")
    return Mutant(name, file, anchor, anchor.replace(term, replacement), change or f"{term} removed")


# a gate of the top with its enable written out on one line
def gate_mutants(gate, enable, terms):
    mutants = []
    for label, term in terms:
        mutants.append(term_removed(f"{gate}_{label}", TOP, enable, term))
    mutants.append(Mutant(f"{gate}_stuck_on", TOP, enable, "1'b1", "enable stuck at 1"))
    mutants.append(Mutant(f"{gate}_reset_only", TOP, enable, "!core_rst_n", "enable stuck at 0 but for the reset"))
    return mutants


# the unit's own busy terms, in its file
def busy_mutants(gate, file, anchor, terms, change_suffix=""):
    return [term_removed(f"{gate}_busy_{label}", file, anchor, term,
                         change=f"{term} removed from busy{change_suffix}") for label, term in terms]


def mutant_list():
    mutants = []

    # lane register bus masters, one generate line for all four: each
    # lane's gate is mutated alone through its genvar
    master = "window_start[n] || snapshot_bus_start[n] || loader_bus_start[n] || busy || !core_rst_n"
    master_open = "window_start[n] || snapshot_bus_start[n] || loader_bus_start[n] || busy"
    for lane in range(4):
        for label, term in [("host_start", "window_start[n]"), ("snapshot_start", "snapshot_bus_start[n]"),
                            ("loader_start", "loader_bus_start[n]"), ("busy", "busy"), ("reset", "!core_rst_n")]:
            mutants.append(term_removed(f"master{lane}_{label}", TOP, master, term, f"(n != {lane} && {term})",
                                        f"{term} removed in lane {lane}"))
        mutants.append(Mutant(f"master{lane}_stuck_on", TOP, master, f"n == {lane} || {master}",
                              f"enable stuck at 1 in lane {lane}"))
        mutants.append(Mutant(f"master{lane}_reset_only", TOP, master, f"(n != {lane} && ({master_open})) || !core_rst_n",
                              f"enable stuck at 0 but for the reset in lane {lane}"))
    mutants += busy_mutants("master", "rtl/ed_bus_master.sv", "assign busy = lreg_req || own_request || own_answer || done;",
                            [("request", "lreg_req"), ("own_request", "own_request"), ("own_answer", "own_answer"),
                             ("done", "done")], " (all four masters)")

    # snapshot bank
    mutants += gate_mutants("snapshot", "snapshot_command || snapshot_read || snapshot_busy || !core_rst_n",
                            [("command", "snapshot_command"), ("read", "snapshot_read"), ("busy", "snapshot_busy"),
                             ("reset", "!core_rst_n")])
    mutants += busy_mutants("snapshot", "rtl/ed_snapshot.sv", "assign busy = state != IDLE || done;",
                            [("state", "state != IDLE"), ("done", "done")])

    # pattern loader
    mutants += gate_mutants("loader", "loader_start || bist_entry || loader_busy || !core_rst_n",
                            [("start", "loader_start"), ("bist_entry", "bist_entry"), ("busy", "loader_busy"),
                             ("reset", "!core_rst_n")])
    mutants += busy_mutants("loader", "rtl/ed_loader.sv", "assign busy = state != IDLE || done;",
                            [("state", "state != IDLE"), ("done", "done")])

    # event log, each lane's mask a term of its own
    log = "|lane_mask || log_start || bist_entry || log_read || log_busy || !core_rst_n"
    for lane in range(4):
        mutants.append(term_removed(f"log_mask{lane}", TOP, log, "|lane_mask", f"|(lane_mask & ~4'b{1 << lane:04b})",
                                    f"lane_mask[{lane}] removed"))
    mutants += gate_mutants("log", log, [("start", "log_start"), ("bist_entry", "bist_entry"), ("read", "log_read"),
                                         ("busy", "log_busy"), ("reset", "!core_rst_n")])
    log_busy_head = "assign busy = |fifo_valid || |dropped || write_valid || ((swap_pending || active_end) && !host_owns)"
    log_busy_tail = "|| read_issue || read_wait || done || clear_sum || clear_apply || bist_wait;"
    mutants += busy_mutants("log", "rtl/ed_event_log.sv", log_busy_head,
                            [("fifo_valid", "|fifo_valid"), ("dropped", "|dropped"), ("write_valid", "write_valid"),
                             ("swap_pending", "swap_pending"), ("active_end", "active_end")])
    mutants += busy_mutants("log", "rtl/ed_event_log.sv", log_busy_tail,
                            [("read_issue", "read_issue"), ("read_wait", "read_wait"), ("done", "done"),
                             ("clear_sum", "clear_sum"), ("clear_apply", "clear_apply"), ("bist_wait", "bist_wait")])

    # memory bist
    mutants += gate_mutants("mbist", "mbist_en_sync || mbist_busy || !core_rst_n",
                            [("enable", "mbist_en_sync"), ("busy", "mbist_busy"), ("reset", "!core_rst_n")])
    mutants += busy_mutants("mbist", "rtl/ed_mbist.sv", "assign busy = state != IDLE || !wait_over;",
                            [("state", "state != IDLE"), ("wait", "!wait_over")])
    return mutants


def tracked_copy(root, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    listing = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True, capture_output=True).stdout
    names = [name for name in listing.decode().split("\0") if name]
    if not names:
        raise RuntimeError(f"no tracked files in {root}")
    for name in names:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, target, follow_symlinks=False)


# the anchor once in the file and on one line, its line number
def locate(root, mutant):
    if "\n" in mutant.anchor:
        return "the edit spans lines"
    text = (root / mutant.file).read_text()
    count = text.count(mutant.anchor)
    if count != 1:
        return f"the edit applies {count} times in {mutant.file}"
    mutant.line = text[:text.index(mutant.anchor)].count("\n") + 1
    return None


def apply(tree, mutant):
    path = tree / mutant.file
    text = path.read_text()
    if text.count(mutant.anchor) != 1:
        raise RuntimeError(f"{mutant.name}: the edit does not apply once in the copy")
    path.write_text(text.replace(mutant.anchor, mutant.edited))


def bench(config, tree, out):
    log = out / "signoff.log"
    command = ["signoff", "run", config, "--only", "design,bench", "-j", str(JOBS), "--out", str(out / "signoff")]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=tree, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=RUN_LIMIT_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return None, "", f"signoff run over {RUN_LIMIT_SECONDS} s"
    return judge(status, log, out / "signoff" / "report.json")


# passed, first failing run, detail; passed is None where there is no verdict
def judge(status, log, report_path):
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    if not report_path.exists():
        return None, "", f"no report (exit {status}): {last}"
    checks = json.loads(report_path.read_text()).get("checks", {})
    design = checks.get("design", {}).get("status")
    result = checks.get("bench", {})
    if design != "pass":
        return None, "", f"design check {design}"
    items = result.get("items", [])
    failed = [item for item in items if item.get("status") != "pass"]
    failed_runs = [item for item in failed if item.get("name", "").startswith("run/")]
    if status == 0 and last.startswith("SIGNOFF PARTIAL") and result.get("status") == "pass" and not failed:
        return True, "", f"{len(items)} items passed"
    if status == 1 and last.startswith("SIGNOFF FAIL") and result.get("status") == "fail" and failed_runs:
        first = failed_runs[0]
        text = first.get("text", "").splitlines()[0] if first.get("text") else ""
        more = f" (+{len(failed_runs) - 1} more)" if len(failed_runs) > 1 else ""
        return False, first["name"][len("run/"):] + more, text
    others = "; ".join(f"{item.get('name')}: {item.get('text', '')[:120]}" for item in failed[:3])
    return None, "", f"bench {result.get('status')}, exit {status}, {last}; {others or 'no failing run'}"


def run_mutant(root, config, folder, mutant):
    out = folder / mutant.name
    tree = out / "tree"
    tracked_copy(root, tree)
    apply(tree, mutant)
    passed, failing, detail = bench(config, tree, out)
    mutant.verdict = {True: "survived", False: "caught", None: "no verdict"}[passed]
    mutant.failing = failing
    mutant.detail = detail
    return mutant


def table(mutants):
    rows = [("mutant", "file:line", "change", "verdict", "first failing run")]
    for mutant in mutants:
        place = f"{mutant.file}:{mutant.line}" if mutant.line else mutant.file
        rows.append((mutant.name, place, mutant.change, mutant.verdict or "not run", mutant.failing or "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    lines.append("failing text of the first failing run, or why there is no verdict")
    for mutant in mutants:
        if mutant.verdict in ("caught", "no verdict", "not applied"):
            lines.append(f"{mutant.name}: {mutant.detail}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="mutants of the coarse clock gates' enables on the locked bench")
    parser.add_argument("config", nargs="?", default="signoff/bungay_ed.toml")
    parser.add_argument("--out", required=True, help="folder of the copies, runs and table")
    parser.add_argument("--root", default=".", help="checkout whose tracked files are copied")
    parser.add_argument("--parallel", type=int, default=MOST_PARALLEL)
    parser.add_argument("--list", action="store_true", help="print the mutants and where they apply, and run nothing")
    parser.add_argument("--only", help="mutants to run, with commas between them")
    parser.add_argument("--extra", nargs=4, action="append", default=[], metavar=("NAME", "FILE", "TEXT", "EDITED"),
                        help="one more mutant: TEXT in FILE becomes EDITED")
    arguments = parser.parse_args()

    if not 1 <= arguments.parallel <= MOST_PARALLEL:
        sys.exit(f"gate-mutants: 1 to {MOST_PARALLEL} parallel runs of -j {JOBS}")
    root = Path(arguments.root).resolve()
    folder = Path(arguments.out).resolve()
    if not (root / arguments.config).is_file():
        sys.exit(f"gate-mutants: no configuration {arguments.config} in {root}")
    started = time.monotonic()

    mutants = mutant_list() + [Mutant(name, file, text, edited, f"{text} -> {edited}")
                               for name, file, text, edited in arguments.extra]
    names = [mutant.name for mutant in mutants]
    if len(set(names)) != len(names):
        sys.exit("gate-mutants: two mutants share a name")
    if arguments.only:
        wanted = arguments.only.split(",")
        unknown = [name for name in wanted if name not in names]
        if unknown:
            sys.exit(f"gate-mutants: no mutant {', '.join(unknown)}")
        mutants = [mutant for mutant in mutants if mutant.name in wanted]

    # every edit found once before anything runs
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "mutants.txt").unlink(missing_ok=True)
    misses = [(mutant, locate(root, mutant)) for mutant in mutants]
    misses = [(mutant, reason) for mutant, reason in misses if reason]
    for mutant, reason in misses:
        mutant.verdict = "not applied"
        mutant.detail = reason
        print(f"gate-mutants: {mutant.name}: {reason}")
    if arguments.list:
        for mutant in mutants:
            print(f"{mutant.name}  {mutant.file}:{mutant.line}  {mutant.change}")
            print(f"    {mutant.edited}")
    if misses:
        (folder / "mutants.txt").write_text(table(mutants))
        sys.exit(f"gate-mutants: FAIL, {len(misses)} of {len(mutants)} edits do not apply exactly once")
    if arguments.list:
        return

    # baseline: the unmutated copy must pass
    baseline = folder / "baseline"
    if baseline.exists():
        shutil.rmtree(baseline)
    tracked_copy(root, baseline / "tree")
    passed, failing, detail = bench(arguments.config, baseline / "tree", baseline)
    print(f"gate-mutants: baseline {'passed' if passed else 'failed'}: {failing or detail}", flush=True)
    if not passed:
        sys.exit("gate-mutants: FAIL, the bench does not pass without a mutant; no mutant was run")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = [pool.submit(run_mutant, root, arguments.config, folder, mutant) for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            mutant = future.result()
            print(f"gate-mutants: {mutant.name}: {mutant.verdict} {mutant.failing}".rstrip(), flush=True)

    caught = sum(mutant.verdict == "caught" for mutant in mutants)
    survived = sum(mutant.verdict == "survived" for mutant in mutants)
    undecided = len(mutants) - caught - survived
    minutes = (time.monotonic() - started) / 60
    summary = f"gate-mutants: {caught} caught, {survived} survived of {len(mutants)}"
    report = table(mutants) + f"\n{summary}\n{arguments.config}, {arguments.parallel} parallel runs, {minutes:.1f} min\n"
    (folder / "mutants.txt").write_text(report)
    print(table(mutants), end="")
    print(summary)
    print(f"gate-mutants: table in {folder / 'mutants.txt'}, {minutes:.1f} min")
    if undecided:
        sys.exit(f"gate-mutants: FAIL, no verdict for {undecided} of {len(mutants)} mutants")


if __name__ == "__main__":
    main()
