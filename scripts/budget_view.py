#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budget_view.py    Slice Liberty whose input setup keeps the port budgets
# ----------------------------------------------------------------------

"""Write a copy of the slice's SS Liberty for the top's flow, in which the
setup constraint of every input with a budget, and the clock-to-output
delay of every output with one, is at least what the budget implies. The
top then repairs each path across a slice edge until it uses no more time
outside the slice than the slice's constraints allow, however much slack
the slice leaves behind the pin. Sign-off and flat timing read the
slice's own views."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing_summary import read_budgets  # noqa: E402

# Input groups of the slice, as flat timing names them. A pin belongs to
# the first group that names it.
GROUPS = [("mesh_request_valid", ["mesh_req_valid"]),
          ("mesh", ["mesh_*"]),
          ("bank", ["bank_*"]),
          ("d2d", ["d2d_*"]),
          ("control", ["config_broadcast", "status_*"]),
          ("reset", ["rst_n"]),
          ("scan", ["scan_in*", "scan_out*"])]

PIN = re.compile(r'^(\s*)pin\("?([^")]+)"?\)\s*\{')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_of(pin):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            return group
    return None


def read_figure(path, name):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] == name:
                return float(fields[1])
    raise SystemExit(f"budget view: no {name} in {path}")


def raise_values(text, floor):
    return NUMBER.sub(lambda match: f"{max(float(match.group()), floor):g}", text)


def rewrite(lines, floors):
    """Raise the setup arcs of budgeted inputs and the delay arcs of
    budgeted outputs, each to its group's floor."""
    out = []
    raised = {}
    pin = None
    way = None
    depth = 0
    arc = None
    table = False
    for line in lines:
        match = PIN.match(line)
        if match and pin is None:
            pin = match.group(2)
            depth = 0
            way = None
        if pin is not None:
            if "direction : input" in line:
                way = "in"
            elif "direction : output" in line:
                way = "out"
            if "timing_type : setup_rising" in line:
                arc = "in"
            elif "timing_type : rising_edge" in line:
                arc = "out"
            if "cell_rise(" in line or "cell_fall(" in line or "rise_constraint(" in line or "fall_constraint(" in line:
                table = True
            elif "_transition(" in line:
                table = False
            key = (group_of(pin), way)
            if arc is not None and arc == way and table and key in floors and "values(" in line or \
               (arc is not None and arc == way and table and key in floors and line.lstrip().startswith('"')):
                head, sep, tail = line.partition("values(")
                if sep:
                    line = head + sep + raise_values(tail, floors[key])
                else:
                    line = raise_values(line, floors[key])
                raised[(pin, way)] = True
            depth += line.count("{") - line.count("}")
            if arc is not None and depth <= 1 and "}" in line:
                arc = None
                table = False
            if depth <= 0:
                pin = None
                arc = None
                table = False
        out.append(line)
    return out, raised


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the slice's Liberty at SS")
    parser.add_argument("--budgets", required=True, help="the slice's constraints")
    parser.add_argument("--clock", required=True, help="the slice's clock figures of its final stage")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--uncertainty", type=float, required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    budgets, problems = read_budgets(options.budgets)
    if problems:
        raise SystemExit("budget view: " + "; ".join(problems))
    insertion = read_figure(options.clock, "insertion_slow_ps")

    # An input that arrives B after the mean register clock arrival, the
    # pin's clock plus the insertion, meets the top's check exactly when
    # its setup is T - U - insertion - B.
    # An output whose pin is reached at T - U - B after that arrival leaves
    # the top B, so its delay from the clock pin is insertion + T - U - B.
    floors = {}
    for group, _ in GROUPS:
        if (group, "in") in budgets:
            floors[(group, "in")] = options.period - options.uncertainty - insertion - budgets[(group, "in")]
        if (group, "out") in budgets:
            floors[(group, "out")] = insertion + options.period - options.uncertainty - budgets[(group, "out")]
    if ("mesh", "in") not in floors or ("mesh", "out") not in floors:
        raise SystemExit(f"budget view: no mesh budgets in {options.budgets}")

    with open(options.liberty) as handle:
        lines = handle.read().split("\n")
    out, raised = rewrite(lines, floors)
    if not raised:
        raise SystemExit(f"budget view: no setup arc of a budgeted input found in {options.liberty}")
    for (group, way), floor in floors.items():
        pins = sum(1 for pin, pin_way in raised if group_of(pin) == group and pin_way == way)
        kind = "setup" if way == "in" else "clock to output"
        print(f"budget view: {group} {way}puts, {kind} at least {floor:.1f} ps, {pins} pins")
    with open(options.output, "w") as handle:
        handle.write("\n".join(out))


if __name__ == "__main__":
    main()
