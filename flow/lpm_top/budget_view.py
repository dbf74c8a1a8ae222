#!/usr/bin/env python3
"""Budget arcs in the top's copy of a partition timing view"""

# Usage: budget_view.py LIBERTY BUDGET SDC WINDOWS TRANSITION
#
# The views' own setup and hold arcs give what the partition's logic needs,
# which is far looser than its input budget, so the top's repair never saw a
# hop that missed the budget. Each timed input gets a setup and a hold arc
# that place the budget window on the clk pin:
#   setup = period - setup uncertainty - max budget - late mean latency
#   hold  = early mean latency + min budget - hold uncertainty
# and a max_transition of TRANSITION ps, the top's slew budget at a
# partition input.
# WINDOWS receives the latencies and each input's window, for the top's
# hop report.

import fnmatch
import re
import sys


def fail(message):
    print("budget_view: " + message, file=sys.stderr)
    sys.exit(1)


liberty_file, budget_file, sdc_file, windows_file = sys.argv[1:5]
transition = float(sys.argv[5])

# read the budget figures
latency = {}
limits = {}
with open(budget_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 2 and words[0] in ("latency_early", "latency_late"):
            latency[words[0]] = float(words[1])
        elif len(words) == 2 and words[0] == "input":
            limits[words[1]] = transition
        elif words:
            fail("unparsed line in %s: %s" % (budget_file, line.strip()))
if len(latency) != 2 or not limits:
    fail("%s lacks the latencies or the inputs" % budget_file)

# read the period, uncertainties and input budgets from the partition's SDC
variables = {}
period = setup_uncertainty = hold_uncertainty = None
budgets = []
with open(sdc_file) as handle:
    for line in handle:
        line = line.strip()
        match = re.match(r"set (\w+) (-?[\d.]+)$", line)
        if match:
            variables[match.group(1)] = float(match.group(2))
        match = re.match(r"create_clock -name clk -period ([\d.]+)", line)
        if match:
            period = float(match.group(1))
        match = re.match(r"set_clock_uncertainty -(setup|hold) ([\d.]+)", line)
        if match:
            if match.group(1) == "setup":
                setup_uncertainty = float(match.group(2))
            else:
                hold_uncertainty = float(match.group(2))
        match = re.match(r"set_input_delay \{\*\}\$\w+ -(max|min) (\S+) \[get_ports \{?([^}\]]*)\}?\]$", line)
        if match:
            value = match.group(2)
            if value.startswith("$"):
                if value[1:] not in variables:
                    fail("%s: unknown variable %s" % (sdc_file, value))
                value = variables[value[1:]]
            budgets.append((match.group(1), float(value), match.group(3).split()))
if None in (period, setup_uncertainty, hold_uncertainty) or not budgets:
    fail("%s: no period, uncertainty or input budget found" % sdc_file)


def budget(pin, side):
    found = None
    for budget_side, value, patterns in budgets:
        if budget_side == side and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            found = value
    return found


def arc(indent, kind, value):
    lines = [
        "timing() {",
        '  related_pin : "clk";',
        "  timing_type : %s;" % kind,
        "  rise_constraint(scalar) {",
        '    values("%.5f");' % value,
        "  }",
        "  fall_constraint(scalar) {",
        '    values("%.5f");' % value,
        "  }",
        "}",
    ]
    return [indent + line + "\n" for line in lines]


# rewrite every timed input pin
with open(liberty_file) as handle:
    lines = handle.readlines()
output = []
index = 0
rewritten = 0
windows = []
while index < len(lines):
    line = lines[index]
    match = re.match(r'(\s*)pin\("([^"]+)"\) \{$', line)
    if not match or match.group(2) not in limits:
        output.append(line)
        index += 1
        continue
    indent, name = match.group(1), match.group(2)
    depth = 0
    block = []
    while True:
        block.append(lines[index])
        depth += lines[index].count("{") - lines[index].count("}")
        index += 1
        if depth == 0:
            break
    if not any(re.match(r"\s*direction : input;", item) for item in block):
        fail("%s: pin %s has a budget but is no input" % (liberty_file, name))
    maximum = budget(name, "max")
    minimum = budget(name, "min")
    if maximum is None or minimum is None:
        fail("%s: no input budget for %s" % (sdc_file, name))

    # drop the view's own check arcs
    kept = []
    position = 1
    while position < len(block) - 1:
        item = block[position]
        if item.strip() == "timing() {":
            depth = 0
            group = []
            while True:
                group.append(block[position])
                depth += block[position].count("{") - block[position].count("}")
                position += 1
                if depth == 0:
                    break
            if not any(re.search(r"timing_type : (setup|hold)_rising;", entry) for entry in group):
                kept.extend(group)
            continue
        kept.append(item)
        if re.match(r"\s*direction : input;", item):
            kept.append("%s  max_transition : %.3f;\n" % (indent, limits[name]))
        position += 1

    setup = period - setup_uncertainty - maximum - latency["latency_late"]
    hold = latency["latency_early"] + minimum - hold_uncertainty
    output.append(block[0])
    output.extend(kept)
    output.extend(arc(indent + "  ", "hold_rising", hold))
    output.extend(arc(indent + "  ", "setup_rising", setup))
    output.append(block[-1])
    rewritten += 1
    windows.append("window %s %.3f %.3f\n" % (name, minimum, maximum))

missing = sorted(set(limits) - set(re.findall(r'pin\("([^"]+)"\)', "".join(lines))))
if missing:
    fail("%s has no pin %s" % (liberty_file, ", ".join(missing[:5])))
with open(liberty_file, "w") as handle:
    handle.writelines(output)
with open(windows_file, "w") as handle:
    for key in ("latency_early", "latency_late"):
        handle.write("%s %.3f\n" % (key, latency[key]))
    handle.writelines(windows)
print("views: %s budget arcs on %d inputs, mean latency %.1f ps early and %.1f ps late"
      % (liberty_file, rewritten, latency["latency_early"], latency["latency_late"]))
