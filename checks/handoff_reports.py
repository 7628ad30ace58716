#!/usr/bin/env python3
"""usage: handoff_reports.py inputs REPORT BUILD
       handoff_reports.py signoff REPORT
       handoff_reports.py power SUMMARY WORKLOAD DISABLED ONE_LANE
       handoff_reports.py ir LANE_SIGNOFF TOP_SIGNOFF LANE_LEF CONFIG
       handoff_reports.py map SIGNOFF LEVEL FEEDS PNG
       handoff_reports.py mbist|scan|reset LOG..
"""

import csv
import json
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

RAILS = ("VDD", "VSS")
FIGURES = ("setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "ir_drop_mv", "drc_violations",
           "router_violations", "die_area_um2", "utilisation_pct", "placed_cells", "cell_area_um2",
           "wire_length_um", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps")


def fail(text):
    print("handoff: " + text, file=sys.stderr)
    sys.exit(1)


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail("cannot read %s: %s" % (path, error))


def inputs(report, build):
    # sign-off's own sha256 of each file it read, build/ being the build folder
    # the configuration's folder; a 133 MHz configuration signs off its level's
    # layout
    level = report.split("/")[-2].replace("_133", "")
    files = read_json(report).get("inputs") or fail("%s names no inputs" % report)
    for name in ("final.gds", "final.def"):
        if "build/%s/%s" % (level, name) not in files:
            fail("%s does not name build/%s/%s" % (report, level, name))
    for path, digest in sorted(files.items()):
        if path.startswith("build/"):
            path = build + path[len("build"):]
        print("%s  %s" % (digest, path))


def signoff(report):
    data = read_json(report)
    checks = data.get("checks") or fail("%s has no checks" % report)
    by_status = {}
    for name, check in checks.items():
        by_status.setdefault(check["status"], []).append(name)
    print("SIGNOFF %s %s: %d passed; failed: %s; not applicable: %s; not run: %s"
          % (data["verdict"], data["name"], len(by_status.get("pass", [])), ", ".join(by_status.get("fail", [])) or "none",
             ", ".join(by_status.get("n/a", [])) or "none", ", ".join(data.get("not_run", [])) or "none"))
    print()
    print("%-12s %s" % ("status", "checks"))
    for status in sorted(by_status):
        print("%-12s %s" % (status, " ".join(by_status[status])))
    print()
    print("%-20s %s" % ("figure", "value"))
    for name in FIGURES:
        if name in data["figures"]:
            print("%-20s %.6g" % (name, data["figures"][name]))


def power(summary, *reports):
    # each run's total in the summary must be in its hierarchy report, in mW
    # or W, so that the summary comes from the runs that those reports name
    with open(summary) as handle:
        text = handle.read()
    for label, report in zip(("workload", "disabled", "one_lane"), reports):
        match = re.search(r"^%s: standard cells [0-9.]+ mW, SRAMs [0-9.]+ mW, total ([0-9.]+) mW" % label, text, re.M)
        if not match:
            fail("%s has no total for %s" % (summary, label))
        total = float(match.group(1))
        with open(report) as handle:
            body = [line for line in handle if not line.startswith("source: ")]
        numbers = [float(word) for word in re.findall(r"[-+]?\d+\.?\d*(?:[eE][-+]?\d+)?", "".join(body))]
        if not any(abs(number - total) <= 1e-3 * total or abs(number * 1000 - total) <= 1e-3 * total
                   for number in numbers):
            fail("%s gives %s %.4f mW, which %s does not hold" % (summary, label, total, report))
        print("power: %s total %.4f mW in %s" % (label, total, report))


def rail_drops(folder):
    # worst drop of each rail, as the sign-off report gives it
    report = read_json(folder + "/report.json")
    figures = report["checks"]["ir"]["figures"]
    supply_mv = figures["ir_drop_mv"]["value"] / figures["ir_drop_pct"]["value"] * 100
    rails = {}
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                         item["text"])
        if not item["name"].startswith("drop/") or not match:
            fail("%s/report.json: unread ir item %s" % (folder, item))
        rails[item["name"][5:]] = dict(pct=float(match.group(1)), mv=float(match.group(3)), limit=float(match.group(2)),
                                       instance=match.group(4), x=match.group(5), y=match.group(6))
    if sorted(rails) != sorted(RAILS):
        fail("%s/report.json has ir items for %s" % (folder, ", ".join(rails) or "no rail"))
    return report, supply_mv, rails


def voltage_map(folder, rail, supply_mv):
    with open("%s/ir/%s.voltage.csv" % (folder, rail)) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail("%s/ir/%s.voltage.csv is empty" % (folder, rail))
    drops = []
    for row in rows:
        volts = float(row["Voltage"]) * 1000
        drops.append((float(row["X location"]), float(row["Y location"]),
                      supply_mv - volts if rail == "VDD" else volts))
    return drops


def lane_pins(lef):
    # block pins of each rail on their highest layer, the lane's feed points
    pins = {}
    with open(lef) as handle:
        text = handle.read()
    for rail in RAILS:
        block = re.search(r"^\s*PIN %s\b(.*?)^\s*END %s\b" % (rail, rail), text, re.M | re.S)
        if not block:
            fail("%s has no pin %s" % (lef, rail))
        layers = re.findall(r"LAYER (\S+) ;((?:\s*RECT [-0-9. ]+;)+)", block.group(1))
        layer, rects = layers[-1]
        pins[rail] = [(layer, [float(value) for value in rect.split()])
                      for rect in re.findall(r"RECT ([-0-9. ]+);", rects)]
    return pins


def window(config, key, report):
    # a time, or the name of a figure that the workload prints
    with open(config, "rb") as handle:
        value = tomllib.load(handle).get("power", {}).get(key) or fail("%s has no power.%s" % (config, key))
    if isinstance(value, str):
        value = report["figures"].get("bench_" + value) or fail("the sign-off report has no figure bench_%s" % value)
    return "%g" % value


def top_sources(config):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if sorted(sources) != sorted(RAILS):
        fail("%s gives power.sources for %s" % (config, ", ".join(sources) or "no rail"))
    return {rail: [(layer, [x, y, x, y]) for layer, x, y in points] for rail, points in sources.items()}


def ir(lane_folder, top_folder, lef, config):
    # both sign-off runs take power over the workload's full-load window
    lane, supply_mv, lane_rails = rail_drops(lane_folder)
    top, top_supply, top_rails = rail_drops(top_folder)
    if abs(supply_mv - top_supply) > 0.01:
        fail("the levels' IR runs have supplies of %.1f and %.1f mV" % (supply_mv, top_supply))
    print("Static drop of each rail from the sign-off runs at full load, supply %.0f mV. Drop scales with power." % supply_mv)
    print("ed_lane %.3f mW, bungay_ed %.3f mW with its lanes, over the window %s to %s ns"
          % (lane["figures"]["power_mw"], top["figures"]["power_mw"], window(config, "from_ns", top),
             window(config, "to_ns", top)))
    print()
    print("%-10s %-4s %9s %9s %11s %11s %11s  %s"
          % ("level", "rail", "full_pct", "full_mv", "x1.25_pct", "x1.25_mv", "run_limit", "worst instance (x, y um)"))
    total = {rail: 0.0 for rail in RAILS}
    for level, rails in (("ed_lane", lane_rails), ("bungay_ed", top_rails)):
        for rail in RAILS:
            drop = rails[rail]
            total[rail] += 1.25 * drop["pct"]
            print("%-10s %-4s %9.4f %9.3f %11.4f %11.3f %11.2f  %s (%s, %s)"
                  % (level, rail, drop["pct"], drop["mv"], 1.25 * drop["pct"], 1.25 * drop["mv"], drop["limit"],
                     drop["instance"], drop["x"], drop["y"]))
    print()
    print("%-4s %19s %9s  %s" % ("rail", "both_levels_x1.25", "limit", "result"))
    for rail in RAILS:
        print("%-4s %18.4f%% %8.1f%%  %s" % (rail, total[rail], 2.0, "within" if total[rail] <= 2.0 else "OVER"))
    print()
    print("%-10s %-4s %-10s %s" % ("level", "rail", "layer", "feed points (um)"))
    for level, feeds in (("bungay_ed", top_sources(config)), ("ed_lane", lane_pins(lef))):
        for rail in RAILS:
            layer = feeds[rail][0][0]
            points = ["(%g, %g)" % tuple(box[:2]) if box[:2] == box[2:] else "(%g, %g)-(%g, %g)" % tuple(box)
                      for _, box in feeds[rail]]
            print("%-10s %-4s %-10s %s" % (level, rail, layer, " ".join(points)))
    print("summary: IR %s: VDD %.4f%%, VSS %.4f%% of 2%% at 1.25 x full load"
          % ("within" if max(total.values()) <= 2.0 else "OVER", total["VDD"], total["VSS"]))


def drop_map(folder, level, feeds_from, png):
    # each rail's drop from the voltage CSV, every point spread over the
    # pixels around it, and the feed points in black
    report, supply_mv, rails = rail_drops(folder)
    width, height = report["figures"]["die_width_um"], report["figures"]["die_height_um"]
    feeds = lane_pins(feeds_from) if level == "ed_lane" else top_sources(feeds_from)
    columns = 480
    pixel = width / columns
    rows = int(height / pixel) + 1
    # panels side by side for a tall level, else one above the other
    step = db.DVector(1.4 * width, 0) if height > width else db.DVector(0, -1.3 * height)
    layout = db.Layout()
    cell = layout.create_cell(level)
    frame = layout.layer(1, 0)
    marks = layout.layer(2, 0)
    texts = layout.layer(3, 0)
    images = []
    for index, rail in enumerate(RAILS):
        origin = step * index
        worst = [0.0] * (columns * rows)
        seen = [False] * (columns * rows)
        for x, y, drop in voltage_map(folder, rail, supply_mv):
            column, row = int(x / pixel), int(y / pixel)
            for near_row in range(max(row - 1, 0), min(row + 2, rows)):
                for near_column in range(max(column - 1, 0), min(column + 2, columns)):
                    spot = near_row * columns + near_column
                    worst[spot] = max(worst[spot], drop)
                    seen[spot] = True
        image = lay.Image(columns, rows, worst)
        image.trans = db.DCplxTrans(pixel, 0, False, origin)
        mapping = image.data_mapping
        mapping.clear_colormap()
        for value, colour in ((0.0, 0x2040c0), (0.4, 0x20b0a0), (0.6, 0x40c040), (0.8, 0xe0d020), (1.0, 0xd02020)):
            mapping.add_colormap_entry(value, colour)
        image.data_mapping = mapping
        image.min_value = 0
        image.max_value = rails[rail]["mv"]
        for spot in range(columns * rows):
            if not seen[spot]:
                image.set_mask(spot % columns, spot // columns, False)
        images.append(image)
        scale = lay.Image(4, 64, [rails[rail]["mv"] * (step // 4) / 63 for step in range(256)])
        scale.trans = db.DCplxTrans(height / 64, 0, False, origin + db.DVector(width * 1.03, 0))
        scale.data_mapping = mapping
        scale.min_value = 0
        scale.max_value = rails[rail]["mv"]
        images.append(scale)
        cell.shapes(frame).insert(db.DBox(0, 0, width, height).moved(origin))
        size = max(height, width) / 150
        for _, (x0, y0, x1, y1) in feeds[rail]:
            cell.shapes(marks).insert(db.DBox(x0 - size, y0 - size, x1 + size, y1 + size).moved(origin))
        title = "%s %s drop of the sign-off run, worst %.3f mV (%.4f%%) at %s" % (
            level, rail, rails[rail]["mv"], rails[rail]["pct"], rails[rail]["instance"])
        for text, x, y in ((title, 0, 1.04 * height), ("0 mV", 1.04 * width + height / 16, 0),
                           ("%.3f mV" % rails[rail]["mv"], 1.04 * width + height / 16, 0.97 * height)):
            cell.shapes(texts).insert(db.DText(text, db.DTrans(origin + db.DVector(x, y))))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-color", "#000000"),
                       ("text-font", "0"), ("default-text-size", "%g" % (height * 0.06))):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        node.dither_pattern = 1
        node.frame_color = node.fill_color = 0x000000
        layers.next()
    for image in images:
        view.insert_image(image)
    view.max_hier()
    box = (db.DBox(0, 0, 1.3 * width, 1.1 * height) + db.DBox(0, 0, 1.3 * width, 1.1 * height).moved(step)).enlarged(0.02 * width, 0.02 * height)
    view.zoom_box(box)
    view.save_image(png, 1400, int(1400 * box.height() / box.width()))
    print("handoff: %s" % png)


def lines(path, pattern):
    with open(path) as handle:
        return [match for match in map(re.compile(pattern).search, handle) if match]


def mbist(*logs):
    # a stuck cell that the run does not expect must fail it
    print("%-34s %-20s %10s %10s %12s %10s %9s  %s" % ("run", "stuck SRAM", "cycles", "mbist_fail", "fail bits",
                                                       "status bit", "expected", "result"))
    for log in logs:
        run = log.split("/")[-1][:-4]
        stuck = lines(log, r"^sram fault: mbist_netlist_tb\.dut\.(\S+)\.u_macro")
        cycles = lines(log, r"^FIGURE mbist_cycles (\d+)")
        passed = lines(log, r"^MBIST PASS: .* mbist_fail (\d), fail bits ([01]+)")
        failed = lines(log, r"MBIST FAIL: (.*)")
        if not cycles or len(passed) + len(failed) != 1:
            fail("%s has no mbist_done figure or no single MBIST PASS or FAIL line" % log)
        fail_bit, bits = passed[0].groups() if passed else ("-", "-")
        status = ",".join(str(bit) for bit, value in enumerate(reversed(bits)) if value == "1") if passed else "-"
        print("%-34s %-20s %10s %10s %12s %10s %9s  %s" % (run, stuck[0].group(1) if stuck else "none", cycles[0].group(1),
                                                           fail_bit, bits, status or "none",
                                                           "FAIL" if run.endswith("_unexpected") else "PASS",
                                                           "PASS" if passed else "FAIL: " + failed[0].group(1)))


def scan(*logs):
    print("%-12s %6s %7s %18s %9s %6s" % ("run", "chain", "length", "first_known_shift", "compared", "wrong"))
    results = []
    for log in logs:
        run = log.split("/")[-1][:-4]
        chains = lines(log, r"^scan: chain (\d+) length (\d+), first known output after (\d+) shifts, "
                            r"(\d+) bits compared, (\d+) wrong")
        result = lines(log, r"SCAN (PASS|FAIL): (.*)")
        if not chains or len(result) != 1:
            fail("%s has no chain lines or no single SCAN PASS or FAIL line" % log)
        for chain in chains:
            print("%-12s %6s %7s %18s %9s %6s" % ((run,) + chain.groups()))
        results.append("%s: SCAN %s: %s" % (run, result[0].group(1), result[0].group(2)))
    print()
    print("\n".join(results))


def reset(*logs):
    for log in logs:
        result = lines(log, r"RESET X (PASS|FAIL): (.*)")
        if len(result) != 1:
            fail("%s has no single RESET X PASS or FAIL line" % log)
        print("%s: RESET X %s: %s" % (log.split("/")[-1][:-4], result[0].group(1), " ".join(result[0].group(2).split())))


COMMANDS = {"inputs": inputs, "signoff": signoff, "power": power, "ir": ir, "map": drop_map,
            "mbist": mbist, "scan": scan, "reset": reset}

if __name__ == "__main__":
    if len(sys.argv) < 3 or sys.argv[1] not in COMMANDS:
        fail("usage: handoff_reports.py %s ARGUMENTS" % "|".join(COMMANDS))
    try:
        COMMANDS[sys.argv[1]](*sys.argv[2:])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail("%s: %s: %s" % (sys.argv[1], type(error).__name__, error))
