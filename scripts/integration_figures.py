#!/usr/bin/env python3
# Integration figures from a finished build

import argparse
import glob
import json
import os
import re
import sys

PARTITIONS = ["u_tile0", "u_tile1", "u_tile2", "u_tile3", "u_leaf"]
LEVELS = ["lpm_top", "lpm_tile", "lpm_leaf"]
CORNERS = [("slow", "SS"), ("fast", "FF")]
MODES = ["func", "shift"]
NUMBER = r"-?[\d.]+"


def fail(message):
    print("integration_figures: " + message)
    print("FAIL integration_figures: " + message)
    sys.exit(1)


def say(message):
    print("integration_figures: " + message, flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        fail("missing " + path)
    say("reading " + path)
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def parse_log(path, patterns, ignored=()):
    """Match every line of a log to one of the patterns; a line that matches
    none and is not an ignored tool message stops the script."""
    found = {name: [] for name in patterns}
    for number, line in enumerate(read_lines(path), 1):
        line = line.rstrip()
        if not line or any(re.match(pattern, line) for pattern in ignored):
            continue
        for name, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[name].append(match.groups())
                break
        else:
            fail("%s line %d not parsed: %s" % (path, number, line))
    return found


def need(found, name, path, count=None):
    values = found[name]
    if not values or (count is not None and len(values) != count):
        fail("%s: expected %s '%s' line%s, found %d" % (
            path, count or "a", name, "s" if count and count > 1 else "", len(values)))
    return values


def ps(value):
    text = "%.1f" % value
    if text in ("-0.0", "0.0"):
        return "0.0"
    return text.replace("-", "\u2212")


def signed(value):
    text = ps(value)
    return text if text.startswith("\u2212") or text == "0.0" else "+" + text


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell if cell else ""))
    return lines + [""]


def section(title, mark="~"):
    return [title, mark * len(title), ""]


parser = argparse.ArgumentParser(description="Write doc/integration_figures.rst from a finished build")
parser.add_argument("run", help="name of the run that made the build, as in runs/runs.csv")
parser.add_argument("--build", default="build", help="build folder, from the checkout (default build)")
parser.add_argument("--output", default="doc/integration_figures.rst", help="file to write")
arguments = parser.parse_args()
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
build = arguments.build.rstrip("/")
run = arguments.run
checks = build + "/checks"
notes = []

# check the run name
runs = [line.split(",")[0] for line in read_lines("runs/runs.csv")[1:]]
if not any(name == run or name.startswith(run + "_") for name in runs):
    fail("run %s has no row in runs/runs.csv" % run)

# sign-off reports of each level
reports = {}
for level in LEVELS:
    path = "%s/signoff/%s/report.json" % (build, level)
    if not os.path.isfile(path):
        fail("missing " + path)
    say("reading " + path)
    with open(path) as handle:
        try:
            reports[level] = json.load(handle)
        except json.JSONDecodeError as error:
            fail("%s: %s" % (path, error))


def check_items(level, check):
    try:
        entry = reports[level]["checks"][check]
    except KeyError:
        fail("%s/signoff/%s/report.json has no check '%s'" % (build, level, check))
    return {item["name"]: item for item in entry["items"]}, entry.get("notes", [])


def figure(level, name):
    try:
        return float(reports[level]["figures"][name])
    except (KeyError, TypeError, ValueError):
        fail("%s/signoff/%s/report.json has no figure '%s'" % (build, level, name))


# Footprint
say("footprint")
die = None
path = build + "/lpm_top/6_final.def"
if not os.path.isfile(path):
    fail("missing " + path)
say("reading " + path)
with open(path, errors="replace") as handle:
    units = None
    for line in handle:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
        if match:
            if units is None:
                fail("%s: DIEAREA before UNITS" % path)
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            die = ((x1 - x0) / units, (y1 - y0) / units)
            break
        if line.startswith("COMPONENTS"):
            break
if die is None:
    fail("%s: no DIEAREA in the header" % path)
say("die %.3f x %.3f um" % die)
outlines = {level: (figure(level, "die_width_um"), figure(level, "die_height_um")) for level in LEVELS}

# Clock arrivals, flat with extracted parasitics
say("clock arrivals")
clock = {}
for corner, process in CORNERS:
    path = "%s/logs/clock_report_%s.log" % (checks, corner)
    found = parse_log(path, {
        "mode": r"clock_report: mode (\w+), (\w+) corner",
        "reading": r"clock_report: reading (\S+)(?: for (\S+))?",
        "flops": r"clock_report: (\d+) flops, earliest (%s) ps at (\S+), latest (%s) ps at (\S+)" % (NUMBER, NUMBER),
        "skew": r"(PASS|FAIL) skew +(%s) ps across all flops \(at most (%s)\)" % (NUMBER, NUMBER),
        "insertion": r"(PASS|FAIL) insertion +(%s) ps \(at most (%s)\)" % (NUMBER, NUMBER),
        "tap": r"clock_report: tap (\S+) +(%s) ps" % NUMBER,
        "spread": r"(PASS|FAIL|INFO) taps +spread (%s) ps \(at most (%s) at the slow corner\)" % (NUMBER, NUMBER),
        "verdict": r"(PASS|FAIL) clock_report (\w+) (\w+)(?::.*)?",
        "drivers": r"INFO clock_report: (\d+) drivers without parasitics, listed in (\S+)",
        "derate": r"INFO clock_report: 10% derate on the (\d+) memories of the tiles and the leaf",
    }, ignored=[r"Warning \d+:"])
    if need(found, "derate", path, 1)[0] != ("40",):
        fail("%s: the partitions' 40 memories are not derated by 10%%" % path)
    mode, read_corner = need(found, "mode", path, 1)[0]
    if (mode, read_corner) != ("func", corner):
        fail("%s is of mode %s at the %s corner" % (path, mode, read_corner))
    spefs = [value[0] for value in need(found, "reading", path) if value[0].endswith(".spef")]
    if len(spefs) != 6 or not all(os.path.basename(spef) == process + ".spef" for spef in spefs):
        fail("%s: expected six %s.spef readings, found %s" % (path, process, spefs))
    taps = {name: float(value) for name, value in need(found, "tap", path, 5)}
    if sorted(taps) != sorted(PARTITIONS):
        fail("%s: taps %s" % (path, ", ".join(sorted(taps))))
    flops = need(found, "flops", path, 1)[0]
    skew = need(found, "skew", path, 1)[0]
    insertion = need(found, "insertion", path, 1)[0]
    spread = need(found, "spread", path, 1)[0]
    verdict = need(found, "verdict", path, 1)[0][0]
    annotation = read_lines("%s/clock_report/func_%s/annotation.rpt" % (checks, corner))
    unannotated = [re.fullmatch(r"Found (\d+) unannotated drivers\.", line) for line in annotation]
    unannotated = [match for match in unannotated if match]
    if len(unannotated) != 1:
        fail("%s/clock_report/func_%s/annotation.rpt: no count of unannotated drivers" % (checks, corner))
    for count, listing in found["drivers"]:
        if int(count) != int(unannotated[0].group(1)):
            fail("%s: %s drivers without parasitics, where %s counts %s" % (
                path, count, listing, unannotated[0].group(1)))
    clock[process] = {
        "taps": taps, "flops": int(flops[0]), "earliest": (float(flops[1]), flops[2]),
        "latest": (float(flops[3]), flops[4]), "skew": float(skew[1]), "skew_limit": float(skew[2]),
        "insertion": float(insertion[1]), "insertion_limit": float(insertion[2]),
        "spread": float(spread[1]), "spread_limit": float(spread[2]), "verdict": verdict,
        "unannotated": int(unannotated[0].group(1)),
    }
    computed = max(taps.values()) - min(taps.values())
    if abs(computed - clock[process]["spread"]) > 0.15:
        fail("%s: tap spread %.1f ps does not follow from the taps (%.1f ps)" % (path, clock[process]["spread"], computed))
    say("%s taps within %.1f ps, skew %.1f ps, insertion %.1f ps" % (
        process, clock[process]["spread"], clock[process]["skew"], clock[process]["insertion"]))

# Top's flow report, partitions as views
path = build + "/lpm_top/logs/finish.log"
flow_taps = {}
flow_flops = None
port_registers = {}
gate_slacks = {}
for line in read_lines(path):
    if not re.match(r"report: final (tap|all flops|\d+ port registers|gate enable) ", line):
        continue
    match = (re.fullmatch(r"report: final tap (\S+) at (%s) ps, its flops (%s) to (%s) ps" % (NUMBER, NUMBER, NUMBER), line)
             or re.fullmatch(r"report: final all flops (%s) to (%s) ps, skew (%s) ps, insertion (%s) ps" % (NUMBER, NUMBER, NUMBER, NUMBER), line)
             or re.fullmatch(r"report: final (\d+) port registers at (slow|fast), farthest (\S+) at ([+-][\d.]+) ps from the mean (%s) ps" % NUMBER, line)
             or re.fullmatch(r"report: final gate enable (\S+) slack (%s) ps" % NUMBER, line))
    if not match:
        fail("%s: line not parsed: %s" % (path, line))
    values = match.groups()
    if line.startswith("report: final tap"):
        flow_taps[values[0]] = float(values[1])
    elif line.startswith("report: final all flops"):
        flow_flops = [float(value) for value in values]
    elif "port registers" in line:
        port_registers[values[1]] = (int(values[0]), values[2], float(values[3]), float(values[4]))
    else:
        gate_slacks[values[0]] = float(values[1])
if sorted(flow_taps) != sorted(PARTITIONS) or flow_flops is None or sorted(port_registers) != ["fast", "slow"] \
        or len(gate_slacks) != 5:
    fail("%s lacks the final tap, flop, port register or gate enable reports" % path)

# Flat timing and the partition ports
say("flat timing")
flat = {}
arrivals = {}
for mode in MODES:
    for corner, process in CORNERS:
        path = "%s/logs/flat_timing_%s_%s.log" % (checks, mode, corner)
        found = parse_log(path, {
            "mode": r"flat_timing: mode (\w+), (\w+) corner",
            "reading": r"flat_timing: reading (\S+)(?: for (\S+))?",
            "gates": r"flat_timing: test enable of (\d+) clock gates held at 0",
            "nets": r"flat_timing: (\d+) nets without parasitics, see \S+",
            "drivers": r"INFO flat_timing: (\d+) drivers without parasitics, listed in \S+",
            "derate": r"INFO flat_timing: 10% derate on the (\d+) memories of the tiles and the leaf",
            "slack": r"(PASS|FAIL) (setup|hold) +WNS (%s) ps, TNS (%s) ps" % (NUMBER, NUMBER),
            "ports": r"(PASS|FAIL) ports (\S+) +mean clock (%s) ps, worst port (\S+) (%s) to (%s) ps against (%s) to (%s), margin (%s) ps"
                     % ((NUMBER,) * 6),
            "verdict": r"(PASS|FAIL) flat_timing (\w+) (\w+)(?::.*)?",
        }, ignored=[r"Warning \d+:"])
        if need(found, "mode", path, 1)[0] != (mode, corner):
            fail("%s is not of mode %s at the %s corner" % (path, mode, corner))
        if need(found, "derate", path, 1)[0] != ("40",):
            fail("%s: the partitions' 40 memories are not derated by 10%%" % path)
        slacks = {kind: (float(wns), verdict) for verdict, kind, wns, tns in need(found, "slack", path, 2)}
        if sorted(slacks) != ["hold", "setup"]:
            fail("%s lacks a setup or a hold line" % path)
        ports = {values[1]: values for values in need(found, "ports", path, 5)}
        if sorted(ports) != sorted(PARTITIONS):
            fail("%s: port lines for %s" % (path, ", ".join(sorted(ports))))
        flat[(mode, process)] = {
            "setup": slacks["setup"][0], "hold": slacks["hold"][0],
            "means": {name: float(ports[name][2]) for name in PARTITIONS},
            "verdict": need(found, "verdict", path, 1)[0][0],
        }

        # every port row of the report
        path = "%s/flat_timing/%s_%s/ports.rpt" % (checks, mode, corner)
        lines = read_lines(path)
        if not lines or lines[0].split() != ["partition", "port", "pins", "early", "late", "early_min", "late_max"]:
            fail("%s: no header line" % path)
        rows = []
        for number, line in enumerate(lines[1:], 2):
            match = re.fullmatch(r"(\S+) +(\S+) +(\d+) +(%s) +(%s) +(%s) +(%s)" % ((NUMBER,) * 4), line.strip())
            if not match:
                fail("%s line %d not parsed: %s" % (path, number, line))
            instance, port, pins, early, late, low, high = match.groups()
            if instance not in PARTITIONS:
                fail("%s line %d: unknown partition %s" % (path, number, instance))
            rows.append((instance, port, float(early), float(late), float(low), float(high)))
        if not rows:
            fail("%s has no port rows" % path)
        arrivals[(mode, process)] = rows
        say("%s %s: setup %.1f ps, hold %.1f ps, %d partition ports" % (
            mode, process, flat[(mode, process)]["setup"], flat[(mode, process)]["hold"], len(rows)))

# Power, flat standard cells and memories in the idle and workload windows
say("power")
path = checks + "/logs/idle_power.log"
found = parse_log(path, {
    "models": r"sim_models: \d+ model files in \S+",
    "step": r"idle_power: (?:finding the windows on the RTL|simulating the \w+ run to [\d.]+ ns|power of the \w+ window)",
    "windows": r"idle_power: idle window ([\d.]+) to ([\d.]+) ns, workload window ([\d.]+) to ([\d.]+) ns",
    "power": r"idle_power: (idle|workload) standard-cell power ([\d.]+) mW",
    "verdict": r"(PASS|FAIL) idle_power: idle ([\d.]+) mW is ([\d.]+)% of the workload's ([\d.]+) mW \(at most (\d+)%\)",
})
windows = [float(value) for value in need(found, "windows", path, 1)[0]]
window_of = {"idle": windows[0:2], "workload": windows[2:4]}
cells_mw = {name: float(value) for name, value in need(found, "power", path, 2)}
verdict = need(found, "verdict", path, 1)[0]
idle_limit = int(verdict[4])
power = {}
for window in ("idle", "workload"):
    groups = {}
    unannotated = None
    for line in read_lines("%s/idle_power/power_%s.log" % (checks, window)):
        match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total) +(\S+) +(\S+) +(\S+) +(\S+)", line)
        if match:
            try:
                groups[match.group(1)] = [float(value) * 1000 for value in match.groups()[1:]]
            except ValueError:
                fail("%s/idle_power/power_%s.log: line not parsed: %s" % (checks, window, line))
        match = re.fullmatch(r"unannotated +(\d+)", line.strip())
        if match:
            unannotated = int(match.group(1))
    if len(groups) != 6 or unannotated is None:
        fail("%s/idle_power/power_%s.log lacks the power table or the activity annotation" % (checks, window))
    cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
    if abs(cells - cells_mw[window]) > 0.001:
        fail("standard-cell power of the %s window is %.6f mW in the report and %.6f mW in the log" % (
            window, cells, cells_mw[window]))
    dumped = [re.fullmatch(r"power_dump: ([\d.]+) to ([\d.]+) ns dumped", line)
              for line in read_lines("%s/idle_power/final_%s.log" % (checks, window))]
    dumped = [match for match in dumped if match]
    if len(dumped) != 1 or [float(value) for value in dumped[0].groups()] != window_of[window]:
        fail("%s/idle_power/final_%s.log does not dump the window of the log" % (checks, window))
    power[window] = {"cells": cells, "memories": groups["Macro"][3], "clock": groups["Clock"][3],
                     "unannotated": unannotated}
share = 100 * power["idle"]["cells"] / power["workload"]["cells"]
say("idle %.3f mW, workload %.3f mW, %.1f%%" % (power["idle"]["cells"], power["workload"]["cells"], share))

# Power of each level's own sign-off
level_power = {}
for level in LEVELS:
    items, power_notes = check_items(level, "power")
    if "total" not in items:
        fail("%s/signoff/%s/report.json has no power total" % (build, level))
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", items["total"]["text"])
    if not match:
        fail("%s/signoff/%s/report.json: power total not parsed: %s" % (build, level, items["total"]["text"]))
    level_power[level] = {
        "total": figure(level, "power_mw"), "macro": figure(level, "macro_power_mw"),
        "activity": match.group(2), "mode": match.group(3), "corner": match.group(4),
        "notes": power_notes,
    }

# Partitions as the top's sign-off counts them
path = build + "/signoff/lpm_top/power/instances.tsv"
say("reading " + path)
if not os.path.isfile(path):
    fail("missing " + path)
counted = {}
with open(path) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("%s: unknown header %s" % (path, header))
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail("%s line %d not parsed" % (path, number))
        if fields[1] in ("lpm_tile", "lpm_leaf"):
            try:
                counted.setdefault(fields[1], []).append(float(fields[5]) * 1000)
            except ValueError:
                fail("%s line %d not parsed" % (path, number))
if len(counted.get("lpm_tile", [])) != 4 or len(counted.get("lpm_leaf", [])) != 1:
    fail("%s does not list four tiles and one leaf" % path)
tiles_uncounted = all(value == 0.0 for value in counted["lpm_tile"])

# First lookup after idle
say("latency after idle")
latency_expected = None
for line in read_lines("tb/lpm_tb.sv"):
    match = re.fullmatch(r"\s*localparam int LATENCY = (\d+);", line)
    if match:
        latency_expected = int(match.group(1))
if latency_expected is None:
    fail("tb/lpm_tb.sv has no LATENCY")
idle_runs = []
logs = [build + "/signoff/lpm_top/bench/run.test=idle.log"]
logs += sorted(glob.glob(build + "/signoff/lpm_top/gatesim/final/run.test=idle.*.log"))
if len(logs) < 2:
    fail("no gate-level idle run in %s/signoff/lpm_top/gatesim/final" % build)
figure_names = set()
for path in logs:
    results = None
    passed = False
    burst = False
    for line in read_lines(path):
        match = re.fullmatch(r"\[\d+\] (\d+) results checked, (\d+) lookups dropped by reset, latency (\d+) to (\d+) cycles", line)
        if match:
            results = [int(value) for value in match.groups()]
        match = re.fullmatch(r"FIGURE (\w+) \S+", line)
        if match:
            figure_names.add(match.group(1))
        burst = burst or bool(re.fullmatch(r"\[\d+\] burst after idle: \d+ lookups, \d+ results so far", line))
        passed = passed or line == "BENCH PASS"
    if results is None or not burst:
        fail("%s lacks the result summary or the 'burst after idle' label" % path)
    name = os.path.basename(path)[len("run.test="):-len(".log")]
    idle_runs.append((path.split("/")[-2] if "gatesim" in path else "bench", name, results, passed))
after_idle = sorted(name for name in figure_names if re.search(r"idle|wake|first", name))
if after_idle:
    fail("the bench prints %s, which this script does not read yet" % ", ".join(after_idle))
say("the bench prints no latency of the first lookup after idle alone (figures: %s); "
    "the idle runs' latency range is given instead" % ", ".join(sorted(figure_names)))

# Static IR drop
say("IR drop")
drops = {}
for level in LEVELS:
    items, ir_notes = check_items(level, "ir")
    limit = None
    for line in read_lines("signoff/%s.limits.toml" % level):
        match = re.fullmatch(r"ir_drop_pct = ([\d.]+)", line.strip())
        if match:
            limit = float(match.group(1))
    if limit is None:
        fail("signoff/%s.limits.toml has no ir_drop_pct" % level)
    for rail in ("VDD", "VSS"):
        item = items.get("drop/" + rail)
        if item is None:
            fail("%s/signoff/%s/report.json has no drop/%s" % (build, level, rail))
        match = re.fullmatch(r"([\d.]+) %% \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((%s), (%s)\)" % (NUMBER, NUMBER),
                             item["text"])
        if not match:
            fail("%s/signoff/%s/report.json: drop/%s not parsed: %s" % (build, level, rail, item["text"]))
        if abs(float(match.group(2)) - limit) > 1e-9:
            fail("%s: the sign-off judged %s against %s%%, the limits file says %s%%" % (level, rail, match.group(2), limit))
        drops[(level, rail)] = (float(match.group(1)), limit, float(match.group(3)), match.group(4),
                                item["status"], ir_notes)

# Port budgets from the constraints
say("port budgets")
PORTS = r"\[get_ports (\{[^}]+\}|[^\s{}]+?)\]"
# ports named directly, or by a variable that holds a get_ports
PORT_ARG = r"(\[get_ports (?:\{[^}]+\}|[^\s{}]+?)\]|\$\w+)"
SDC_PATTERNS = {
    "create_clock": r"create_clock -name clk -period ([\d.]+) \[get_ports clk\]",
    "set_clock_uncertainty": r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks clk\]",
    "set_input_delay": r"set_input_delay \{\*\}\$outside -(max|min) (\S+) %s" % PORTS,
    "set_output_delay": r"set_output_delay \{\*\}\$outside -(max|min) (\S+) %s" % PORTS,
    "set_input_transition": r"set_input_transition -(max|min) ([\d.]+|\$\w+) %s" % PORT_ARG,
    "set_load": r"set_load (?:-pin_load )?([\d.]+) %s" % PORT_ARG,
    "set_driving_cell": r"set_driving_cell -lib_cell (\S+) -pin Y(?: -input_transition_rise ([\d.]+) -input_transition_fall ([\d.]+))? %s"
                        % PORT_ARG,
    "set_max_delay": r"set_max_delay -ignore_clock_latency ([\d.]+) -from \[get_ports rst_n\]",
}


def read_sdc(path):
    sdc = {"variables": {}, "delays": [], "transition": {}, "load": {}, "driver": {}, "driver_edge": {},
           "uncertainty": {}}
    port_variables = {}

    def ports(text, number):
        if text.startswith("$"):
            if text[1:] not in port_variables:
                fail("%s line %d: unknown port variable %s" % (path, number, text))
            return port_variables[text[1:]]
        return re.fullmatch(PORTS, text).group(1).strip("{}").split()

    for number, line in enumerate(read_lines(path), 1):
        line = line.strip()
        match = re.fullmatch(r"set (\w+) (-?[\d.]+)", line)
        if match:
            sdc["variables"][match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r"set (\w+) %s" % PORTS, line)
        if match:
            port_variables[match.group(1)] = match.group(2).strip("{}").split()
            continue
        command = line.split(" ")[0]
        if command not in SDC_PATTERNS:
            continue
        match = re.fullmatch(SDC_PATTERNS[command], line)
        if not match:
            fail("%s line %d not parsed: %s" % (path, number, line))
        values = [value.strip("{}") if value is not None else None for value in match.groups()]
        if command == "create_clock":
            sdc["period"] = float(values[0])
        elif command == "set_clock_uncertainty":
            sdc["uncertainty"][values[0]] = float(values[1])
        elif command in ("set_input_delay", "set_output_delay"):
            value = values[1]
            if value.startswith("$"):
                if value[1:] not in sdc["variables"]:
                    fail("%s line %d: unknown variable %s" % (path, number, value))
                value = sdc["variables"][value[1:]]
            direction = "input" if command == "set_input_delay" else "output"
            for port in values[2].split():
                sdc["delays"].append((direction, values[0], float(value), re.sub(r"\[\*\]$", "", port)))
        elif command == "set_input_transition":
            # a slew that a variable gives is the timing views' alone
            if values[1].startswith("$"):
                continue
            for port in ports(match.group(3), number):
                sdc["transition"][(port, values[0])] = float(values[1])
        elif command == "set_load":
            for port in ports(match.group(2), number):
                sdc["load"][re.sub(r"\[\*\]$", "", port)] = float(values[0])
        elif command == "set_driving_cell":
            for port in ports(match.group(4), number):
                sdc["driver"][re.sub(r"\[\*\]$", "", port)] = values[0]
                if match.group(2) is not None:
                    sdc["driver_edge"][re.sub(r"\[\*\]$", "", port)] = (float(match.group(2)), float(match.group(3)))
        else:
            sdc["max_delay"] = float(values[0])
    if "period" not in sdc or sorted(sdc["uncertainty"]) != ["hold", "setup"] or not sdc["delays"]:
        fail("%s: no period, uncertainty or port delay" % path)
    return sdc


def budget(sdc, direction, port, path):
    values = {side: value for kind, side, value, name in sdc["delays"] if kind == direction and name == port}
    if sorted(values) != ["max", "min"]:
        fail("%s: no %s delay pair for %s" % (path, direction, port))
    return values["min"], values["max"]


sdcs = {(level, mode): read_sdc("constraints/%s_%s.sdc" % (level, mode)) for level in LEVELS for mode in MODES}
for mode in MODES:
    tile, leaf = sdcs[("lpm_tile", mode)], sdcs[("lpm_leaf", mode)]
    if tile["delays"] != leaf["delays"] or tile["transition"] != leaf["transition"] or tile["load"] != leaf["load"]:
        fail("constraints/lpm_tile_%s.sdc and constraints/lpm_leaf_%s.sdc give different port budgets" % (mode, mode))

# the flat check's windows must be the constraints' windows
GROUPS = [("in_*", "input", lambda port: port.startswith("in_")),
          ("rst_n", "input", lambda port: port == "rst_n"),
          ("scan_in", "input", lambda port: port == "scan_in"),
          ("out_*", "output", lambda port: port.startswith("out_")),
          ("scan_out", "output", lambda port: port == "scan_out")]


def window(sdc, direction, port, path):
    low, high = budget(sdc, direction, port, path)
    if direction == "input":
        return low, high
    return -low + sdc["uncertainty"]["hold"], sdc["period"] - high - sdc["uncertainty"]["setup"]


partition_rows = []
for mode in MODES:
    path = "constraints/lpm_tile_%s.sdc" % mode
    sdc = sdcs[("lpm_tile", mode)]
    for group, direction, member in GROUPS:
        low, high = budget(sdc, direction, group, path)
        allowed = window(sdc, direction, group, path)
        measured = {}
        for corner, process in CORNERS:
            rows = [row for row in arrivals[(mode, process)] if member(row[1])]
            if not rows:
                say("%s/flat_timing/%s_%s/ports.rpt times no %s port" % (checks, mode, corner, group))
                measured[process] = None
                continue
            for row in rows:
                if abs(row[4] - allowed[0]) > 0.05 or abs(row[5] - allowed[1]) > 0.05:
                    fail("%s/flat_timing/%s_%s/ports.rpt judges %s %s against %.1f to %.1f ps, the constraints give %.1f to %.1f ps"
                         % (checks, mode, corner, row[0], row[1], row[4], row[5], allowed[0], allowed[1]))
            earliest = min(rows, key=lambda row: row[2])
            latest = max(rows, key=lambda row: row[3])
            worst = min(rows, key=lambda row: min(row[2] - row[4], row[5] - row[3]))
            measured[process] = (earliest, latest, worst, min(worst[2] - worst[4], worst[5] - worst[3]))
        partition_rows.append((group, direction, mode, (low, high), allowed, measured))

# the top's ports, as its sign-off timed them
TOP_GROUPS = [("req_valid, req_data", "input", ["req_valid", "req_data"]),
              ("req_ready", "output", ["req_ready"]),
              ("res_valid, res_data", "output", ["res_valid", "res_data"]),
              ("scan_en, test_mode, scan_in", "input", ["scan_en", "test_mode", "scan_in"]),
              ("scan_out", "output", ["scan_out"])]
top_slacks = {}
for mode in MODES:
    for corner, process in CORNERS:
        path = "%s/signoff/lpm_top/timing/%s/%s/sta.tsv" % (build, mode, process)
        slacks = {}
        rows = 0
        for number, line in enumerate(read_lines(path), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail("%s line %d not parsed: %s" % (path, number, line))
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                fail("%s line %d not parsed: %s" % (path, number, line))
            rows += 1
            kind, endpoint, startpoint = fields[2], fields[5], fields[6]
            port = None
            if kind in ("output setup", "output hold"):
                port = re.sub(r"\[\d+\]$", "", endpoint)
            elif kind in ("setup", "hold", "recovery") and "/" not in startpoint:
                port = re.sub(r"\[\d+\]$", "", startpoint)
            if port is None:
                continue
            side = "setup" if fields[1] == "max" else "hold"
            key = (port, side)
            if key not in slacks or slack < slacks[key][0]:
                slacks[key] = (slack, endpoint if kind.startswith("output") else startpoint)
        if rows == 0:
            fail("%s has no slack rows" % path)
        top_slacks[(mode, process)] = slacks

top_rows = []
for mode in MODES:
    path = "constraints/lpm_top_%s.sdc" % mode
    sdc = sdcs[("lpm_top", mode)]
    for group, direction, ports in TOP_GROUPS:
        values = {budget(sdc, direction, port, path) for port in ports}
        if len(values) != 1:
            fail("%s: the ports %s have different budgets" % (path, group))
        measured = {}
        for corner, process in CORNERS:
            slacks = top_slacks[(mode, process)]
            entry = {}
            for side in ("setup", "hold"):
                found = [slacks[(port, side)] for port in ports if (port, side) in slacks]
                if found:
                    entry[side] = min(found)
            measured[process] = entry
        top_rows.append((group, direction, mode, values.pop(), measured))
    if "max_delay" not in sdc:
        fail("%s has no set_max_delay on rst_n" % path)

# Sign-off constraints against this checkout's
effective = read_lines(build + "/signoff/lpm_tile/timing/func/SS/effective.sdc")
driven = sum(1 for line in effective if line.startswith("set_driving_cell") and "in_" in line)
transitions = sum(1 for line in effective if line.startswith("set_input_transition"))
view_windows = sorted(glob.glob(build + "/lpm_top/views/*/*.windows"))

# The top's slew limit at the partition inputs, from its copies of the
# partition views, and the inputs over it after the top's ECO
view_limits = set()
for path in sorted(glob.glob(build + "/lpm_top/views/*/*_slow.lib")):
    view_limits.update(float(value) for value in re.findall(r"max_transition : ([\d.]+);", "\n".join(read_lines(path))))
if len(view_limits) != 1:
    fail("the top's partition views give %s as input slew limits, not one figure" % (sorted(view_limits) or "nothing"))
view_limit = view_limits.pop()
path = build + "/lpm_top/reports/eco_slew.rpt"
slew_misses = []
for number, line in enumerate(read_lines(path), 1):
    line = line.strip()
    if not line or line == "max slew" or set(line) == {"-"} or re.fullmatch(r"Pin +Limit +Slew +Slack", line):
        continue
    match = re.fullmatch(r"(\S+) +(%s) +(%s) +(%s) \(VIOLATED\)" % (NUMBER, NUMBER, NUMBER), line)
    if not match:
        fail("%s line %d not parsed: %s" % (path, number, line))
    slew_misses.append((match.group(1), float(match.group(2)), float(match.group(3))))

# Write the document
say("writing " + arguments.output)
command = "python3 scripts/integration_figures.py %s" % run
if build != "build":
    command += " --build " + build
text = [
    ".. Generated by scripts/integration_figures.py from the build of run %s." % run,
    "   Do not edit. Regenerate with: %s" % command,
    "",
]
text += section("Measured figures", "-")
text += [
    "The figures below are generated by ``scripts/integration_figures.py`` with",
    "``%s`` from the finished build of run ``%s``. They" % (command, run),
    "are read from the project's checks (``scripts/run_checks.sh``), the sign-off",
    "reports of each level and the top's flow logs of that build. Figures that rest on the SRAMs'",
    "typical-only view or on the partitions' timing views are marked as estimates.",
    "",
]

verdicts = []
for level in LEVELS:
    report = reports[level]
    if "verdict" not in report or "checks" not in report:
        fail("%s/signoff/%s/report.json has no verdict" % (build, level))
    open_checks = sorted(name for name, entry in report["checks"].items() if entry.get("status") not in ("pass", "n/a"))
    verdicts.append(["``%s``" % level, report["verdict"], ", ".join(open_checks) if open_checks else "none"])
text += ["The sign-off of each level in this build reads:", ""]
text += table(["Level", "Verdict", "Checks not passed"], verdicts, [25, 25, 50])

text += section("Footprint")
rows = [["``lpm_top``", "%.3f x %.3f um" % die, "``%s/lpm_top/6_final.def`` (DIEAREA)" % build]]
for level in ("lpm_tile", "lpm_leaf"):
    rows.append(["``%s``" % level, "%.3f x %.3f um" % outlines[level], "sign-off of ``%s`` (die figures)" % level])
text += table(["Level", "Outline", "Source"], rows, [20, 30, 50])

text += section("Clock arrivals")
text += [
    "The flat figures are measured by ``scripts/clock_report.tcl`` in mode ``func``",
    "on the sign-off netlists and extracted parasitics of every level. A tap's arrival",
    "is the earliest arrival at the cells just inside the partition's clock pin. Skew",
    "and insertion delay are taken over the late arrival at every flop, memories left",
    "out. The top's own flow report reads the taps on its extracted routing with the",
    "partitions as timing views, so its flop figures are estimates.",
    "",
]
rows = []
for name in PARTITIONS:
    rows.append(["``%s``" % name, ps(clock["SS"]["taps"][name]), ps(clock["FF"]["taps"][name]), ps(flow_taps[name])])
rows.append(["Spread between taps", ps(clock["SS"]["spread"]), ps(clock["FF"]["spread"]),
             ps(max(flow_taps.values()) - min(flow_taps.values()))])
rows.append(["Skew over all flops", ps(clock["SS"]["skew"]), ps(clock["FF"]["skew"]),
             "%s (estimate)" % ps(flow_flops[2])])
rows.append(["Insertion delay", ps(clock["SS"]["insertion"]), ps(clock["FF"]["insertion"]),
             "%s (estimate)" % ps(flow_flops[3])])
text += table(["Item (ps)", "Flat, SS", "Flat, FF", "Top's flow, SS"], rows, [34, 22, 22, 22])
text += [
    "The limits are %g ps between taps at SS, %g ps of skew and %g ps of insertion"
    % (clock["SS"]["spread_limit"], clock["SS"]["skew_limit"], clock["SS"]["insertion_limit"]),
    "delay. The flat report reads %s at SS and %s at FF over %d flops. The latest flop at SS is" % (
        clock["SS"]["verdict"], clock["FF"]["verdict"], clock["SS"]["flops"]),
    "``%s`` and the earliest ``%s``. At SS, %d drivers" % (
        clock["SS"]["latest"][1], clock["SS"]["earliest"][1], clock["SS"]["unannotated"]),
    "of the flat design have no parasitics (``annotation.rpt``).",
    "",
]
rows = []
for corner in ("slow", "fast"):
    count, register, offset, mean = port_registers[corner]
    rows.append([{"slow": "SS", "fast": "FF"}[corner], "%s ps" % ps(mean), "%s ps (``%s``)" % (signed(offset), register),
                 str(count)])
text += [
    "The top's port registers against their mean arrival, as its flow reports them",
    "(limit 30 ps):",
    "",
]
text += table(["Corner", "Mean arrival", "Farthest port register", "Port registers"], rows, [15, 20, 50, 15])
text += [
    "The five partition gates' enable paths keep %s to %s ps of setup slack at SS"
    % (ps(min(gate_slacks.values())), ps(max(gate_slacks.values()))),
    "(top's flow report).",
    "",
]

text += section("Power")
text += [
    "``scripts/idle_power.sh`` runs the testbench on the final netlists in Icarus and",
    "dumps the activity of two windows: the idle window (%s to %s ns of ``+test=idle``,"
    % (ps(window_of["idle"][0]), ps(window_of["idle"][1])),
    "clock running, no requests) and the workload window (%s to %s ns of" % (
        ps(window_of["workload"][0]), ps(window_of["workload"][1])),
    "``+test=workload``, the sustained stream of one lookup per cycle). OpenSTA reads",
    "the flat design at TT with the sign-off parasitics and each window's VCD. Glitch",
    "power is not counted. The memory figures come from the SRAMs' typical-only",
    "Liberty and are estimates.",
    "",
]
rows = [
    ["Standard cells", "%.3f" % power["idle"]["cells"], "%.3f" % power["workload"]["cells"]],
    ["of which clock network", "%.3f" % power["idle"]["clock"], "%.3f" % power["workload"]["clock"]],
    ["Memories (estimate)", "%.3f" % power["idle"]["memories"], "%.3f" % power["workload"]["memories"]],
    ["Idle share of standard cells", "%.1f%% (limit %d%%)" % (share, idle_limit), ""],
]
text += table(["Power at TT (mW)", "Idle window", "Workload window"], rows, [40, 30, 30])
text += [
    "Each level's own sign-off gives the power of its whole ``%s`` run"
    % level_power["lpm_tile"]["activity"],
    "(table loads included) at %s:" % level_power["lpm_tile"]["corner"],
    "",
]
rows = []
for level in ("lpm_tile", "lpm_leaf"):
    entry = level_power[level]
    rows.append(["``%s``" % level, "%.2f" % (entry["total"] - entry["macro"]), "%.2f (estimate)" % entry["macro"],
                 "%.2f" % entry["total"]])
entry = level_power["lpm_top"]
top_note = "%.2f, partitions included as the sign-off counts them (estimate)" % entry["macro"]
rows.append(["``lpm_top``", "%.2f" % (entry["total"] - entry["macro"]), top_note, "%.2f" % entry["total"]])
text += table(["Level", "Standard cells (mW)", "Memories (mW)", "Total (mW)"], rows, [20, 20, 40, 20])
if tiles_uncounted:
    text += [
        "The top's total of this run counts each ``lpm_tile`` at 0 mW",
        "(``power/instances.tsv``), so it is not the engine's power. To get that, add",
        "the tile's own total four times.",
        "",
    ]
    notes.append("the top's sign-off power counts the tiles at 0 mW")

text += section("Latency after idle")
rows = []
for source, name, results, passed in idle_runs:
    checked, dropped, low, high = results
    rows.append(["``%s``" % name, {"bench": "RTL (sign-off bench)", "final": "final netlist (sign-off gate-level)"}.get(source, source),
                 str(checked), "%d to %d" % (low, high), "pass" if passed else "fail"])
text += [
    "The testbench prints no latency for the first lookup after idle on its own.",
    "It checks every lookup against %d cycles and reports the range over each run."
    % latency_expected,
    "The idle runs send single lookups and a burst after long idle gaps, so the",
    "range covers the first lookup after idle, but that lookup's own figure is not",
    "printed and is not measured.",
    "",
]
text += table(["Run", "Netlist", "Results", "Latency (cycles)", "Bench"], rows, [25, 35, 12, 16, 12])

text += section("Static IR drop")
text += [
    "The sign-off computes the static drop of each level with ideal supplies at its",
    "own supply pins (M9 at the top, M5 in each partition). The drops of the top and",
    "of a partition add, and together they must stay within 3% per rail.",
    "",
]
rows = []
for level in LEVELS:
    for rail in ("VDD", "VSS"):
        drop, limit, millivolts, place, status, ir_notes = drops[(level, rail)]
        rows.append(["``%s``" % level, rail, "%.3f%% (%.2f mV at ``%s``)" % (drop, millivolts, place), "%.1f%%" % limit,
                     status])
for rail in ("VDD", "VSS"):
    partition = max(drops[(level, rail)][0] for level in ("lpm_tile", "lpm_leaf"))
    rows.append(["top and worst partition", rail, "%.3f%%" % (drops[("lpm_top", rail)][0] + partition), "3.0%",
                 "sum of the two worst drops"])
text += table(["Level", "Rail", "Worst drop", "Share of 3%", "Sign-off"], rows, [22, 8, 40, 15, 15])
text += ["Every power figure behind the drop rests on the SRAMs' typical view and is an estimate.", ""]

text += section("Port budgets")
text += [
    "Every budget counts from the mean clock arrival of the level's own registers.",
    "Partition inputs may change from the minimum to the maximum input delay after that",
    "edge, and outputs must change within the window that the output delays and the",
    "uncertainties leave. The flat figures are the earliest and latest arrivals at the",
    "cells next to each port, from ``%s/flat_timing/MODE_CORNER/ports.rpt``, with" % checks,
    "the port of least margin. The flat check reports no figure for each of the top's",
    "own ports, so those rows show the worst slack of the top's sign-off, with the partitions as views",
    "(estimate). The sign-off lists one slack per endpoint, so an input's figure covers",
    "the endpoints whose worst path starts at that port. ``scan_en`` and ``test_mode`` of",
    "the partitions are held by case analysis and not timed.",
    "",
]


def arrival_cell(entry):
    if entry is None:
        return "not timed by the flat check"
    earliest, latest, worst, margin = entry
    return "%s to %s ps, least margin %s ps (``%s/%s``)" % (
        ps(earliest[2]), ps(latest[3]), ps(margin), worst[0], worst[1])


def slack_cell(entry):
    if not entry:
        return "no path"
    parts = []
    for side in ("setup", "hold"):
        if side in entry:
            parts.append("%s %s ps (``%s``)" % (side, signed(entry[side][0]), entry[side][1]))
    return ", ".join(parts)


rows = []
tile_sdc = sdcs[("lpm_tile", "func")]
for group, direction, mode, (low, high), allowed, measured in partition_rows:
    if direction == "input":
        driver = tile_sdc["driver"].get(group)
        if driver is None:
            fail("constraints/lpm_tile_func.sdc has no driving cell on %s" % group)
        edge = tile_sdc["driver_edge"].get(group)
        load = tile_sdc["load"].get(group)
        if edge is None or load is None:
            fail("constraints/lpm_tile_func.sdc gives %s no input edge or load with its driving cell" % group)
        limit = ("input delay %s to %s, slew at most %s (the top's limit); the partition is signed off with a ``%s``"
                 " driving it from a %s ps edge through %s fF") % (ps(low), ps(high), ps(view_limit), driver,
                                                                  ps(max(edge)), ps(load))
    else:
        load = tile_sdc["load"].get(group)
        if load is None:
            fail("constraints/lpm_tile_func.sdc has no load on %s" % group)
        limit = "output delay %s to %s, change %s to %s, load %s fF" % (
            ps(low), ps(high), ps(allowed[0]), ps(allowed[1]), ps(load))
    rows.append(["partition", "``%s``" % group, mode, limit, arrival_cell(measured["SS"]), arrival_cell(measured["FF"])])
rows.append(["partition", "``scan_en``, ``test_mode``", "both",
             "input delay %s to %s" % tuple(ps(value) for value in budget(tile_sdc, "input", "scan_en", "constraints/lpm_tile_func.sdc")),
             "not timed (case analysis)", "not timed (case analysis)"])
top_sdc = sdcs[("lpm_top", "func")]
for group, direction, mode, (low, high), measured in top_rows:
    first = group.split(",")[0]
    if direction == "input":
        driver = top_sdc["driver"].get(first)
        limit = "input delay %s to %s, driver %s" % (ps(low), ps(high), driver)
    else:
        limit = "output delay %s to %s, load %s fF" % (ps(low), ps(high), ps(top_sdc["load"].get(first, 0)))
    rows.append(["top", ", ".join("``%s``" % port.strip() for port in group.split(",")), mode, limit,
                 slack_cell(measured["SS"]), slack_cell(measured["FF"])])
for mode in MODES:
    cells = []
    for corner, process in CORNERS:
        found = top_slacks[(mode, process)].get(("rst_n", "setup"))
        cells.append(slack_cell({"setup": found} if found else {}))
    rows.append(["top", "``rst_n``", mode, "maximum delay %s, no hold check" % ps(sdcs[("lpm_top", mode)]["max_delay"])] + cells)
text += table(["Level", "Ports", "Mode", "Budget (ps)", "Measured at SS", "Measured at FF"], rows, [9, 15, 8, 24, 22, 22])

# flat timing's own verdicts
rows = []
for mode in MODES:
    for corner, process in CORNERS:
        entry = flat[(mode, process)]
        rows.append([mode, process, signed(entry["setup"]), signed(entry["hold"]), entry["verdict"]])
text += ["The flat setup and hold slack of the same runs, with the port budgets' verdict:", ""]
text += table(["Mode", "Corner", "Setup WNS (ps)", "Hold WNS (ps)", "Flat check"], rows, [15, 15, 25, 25, 20])

text += section("Slew at the partition inputs")
text += [
    "The partitions are signed off with a ``%s`` driving every input from a %s ps edge through %s fF," % (
        tile_sdc["driver"].get("in_*"), ps(max(tile_sdc["driver_edge"].get("in_*", (0.0,)))), ps(tile_sdc["load"].get("in_*", 0.0))),
    "which gives the top's limit at the lightest input at the slow corner. The top holds",
    "each partition input to %s ps in its copies of the partition views, and its ECO" % ps(view_limit),
    "reports every pin over that limit with the slow and the fast corner loaded",
    "(``%s/lpm_top/reports/eco_slew.rpt``). The flat check times the partitions' logic" % build,
    "with the slews that the top delivers.",
    "",
]
if slew_misses:
    text += ["%d partition input%s over the limit after the top's ECO:" % (
        len(slew_misses), "s are" if len(slew_misses) > 1 else " is"), ""]
    text += table(["Pin", "Limit (ps)", "Slew (ps)"],
                  [["``%s``" % pin, ps(limit), ps(slew)] for pin, limit, slew in slew_misses], [50, 25, 25])
    notes.append("%d partition inputs over the top's slew limit" % len(slew_misses))
else:
    text += ["No partition input is over the limit after the top's ECO.", ""]

text += section("Not measured")
unmeasured = []
if driven and transitions:
    unmeasured += [
        "- The sign-off of this run read input transitions at the partition inputs, where",
        "  the constraints of this checkout give a driving cell.",
    ]
    notes.append("the run's partition sign-off read input transitions")
if not view_windows:
    unmeasured += [
        "- The top's copies of the partition views in this build carry no budget windows",
        "  (no ``.windows`` file), so the top's flow did not time the hops against them.",
    ]
    notes.append("the build's partition views carry no budget windows")
unmeasured += [
    "- The latency of the first lookup after idle on its own (see above).",
]
text += unmeasured + [""]

os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
with open(arguments.output, "w") as handle:
    handle.write("\n".join(text).rstrip("\n") + "\n")
for note in notes:
    say("note: " + note)
print("PASS integration_figures: %s written from run %s" % (arguments.output, run))
