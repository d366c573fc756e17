#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_timing_summary.py    Verdict on the flat timing runs
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

SLICE_COPIES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SKEW_LIMIT = 30.0               # ps, slice port registers against the top's
EXPECTED_BOUNDARIES = [("mesh_request_valid", "in"), ("mesh", "in"), ("mesh", "out"),
                       ("bank", "in"), ("bank", "out"), ("d2d", "in"), ("d2d", "out")]
PHY_GROUPS = {
    "in": ["tx_data", "tx_valid", "rx_credit", "rst_n"],
    "out": ["rx_data", "rx_valid", "tx_credit"],
}
CHECKS = ("setup", "hold")

# ----------------------------------------------------------------------
# Summary lines
# ----------------------------------------------------------------------

NUMBER = r"(-?\d+(?:\.\d+)?)"
NAME = r"(\S+)"
PATH_ENDS = rf"start {NAME} end {NAME}"

RECORDS = {
    "run": rf"run (ss|ff) (func|shift) period {NUMBER} sdc {NAME}",
    "annotation": r"annotation slices (\d+) unannotated (\d+) partial (\d+) unloaded (\d+)",
    "check": rf"check (setup|hold) wns {NUMBER} tns {NUMBER} violations (\d+)",
    "block": rf"block {NAME} (setup|hold) (?:slack {NUMBER} {PATH_ENDS}|none)",
    "insertion": rf"insertion {NAME} pin {NUMBER} registers {NUMBER} count (\d+) delay {NUMBER}",
    "boundary": rf"boundary {NAME} {NAME} (in|out) (setup|hold) "
                rf"(?:slack {NUMBER} paths (\d+)(?: crossing {NUMBER} outside {NUMBER})? {PATH_ENDS}"
                rf"|none (constant|untimed))",
    "skew": rf"skew {NAME} {NAME} (?:slice {NUMBER} top {NUMBER} skew {NUMBER} registers (\d+) (\d+)|none)",
    "reference": rf"reference top {NUMBER} count (\d+) slices {NUMBER} count (\d+) all {NUMBER}",
    "phy_clock": rf"phy_clock {NAME} arrival {NUMBER} registers {NUMBER} count (\d+) skew {NUMBER}",
    "phy": rf"phy {NAME} (in|out) (setup|hold) (?:slack {NUMBER} {PATH_ENDS}|none (constant|unloaded|untimed))",
    "end": r"end",
}
PATTERNS = {kind: re.compile(pattern + r"$") for kind, pattern in RECORDS.items()}
PORTS = {"in": "inputs", "out": "outputs"}


class Run:
    def __init__(self, path):
        self.path = path
        self.name = os.path.basename(path)
        self.corner = self.mode = None
        self.records = {kind: [] for kind in RECORDS}
        self.failures = []

    def fail(self, text):
        self.failures.append(f"{self.name}: {text}")


def read_run(path):
    run = Run(path)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        run.fail(f"can't be read ({error.strerror})")
        return run
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        kind = line.split(" ", 1)[0]
        match = PATTERNS[kind].match(line) if kind in PATTERNS else None
        if not match:
            run.fail(f"line {number} not understood: {line[:100]}")
            continue
        run.records[kind].append(match.groups())
    if not run.records["end"]:
        run.fail("has no end line, so the run stopped before its last report")
    if len(run.records["run"]) != 1:
        run.fail("has no run line")
    else:
        run.corner, run.mode = run.records["run"][0][:2]
    return run


def number(text):
    return None if text is None else float(text)


# ----------------------------------------------------------------------
# Slice budgets
# ----------------------------------------------------------------------

# A budget line of the slice's constraints, on a port set named after its
# group: set_input_delay {*}$outside -max 650 $mesh_inputs
BUDGET = re.compile(r"set_(input|output)_delay\s+\{\*\}\$outside\s+-max\s+(\d+(?:\.\d+)?)\s+\$(\w+)_(inputs|outputs)$")


def read_budgets(path):
    budgets = {}
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return budgets, [f"budgets can't be read from {path} ({error.strerror})"]
    for number, line in enumerate(lines, 1):
        match = BUDGET.match(line.strip())
        if not match:
            continue
        kind, value, group, ports = match.groups()
        way = "in" if kind == "input" else "out"
        if ports != PORTS[way]:
            problems.append(f"{path} line {number}: {kind} delay on ${group}_{ports}")
        elif (group, way) in budgets:
            problems.append(f"{path} line {number}: a second budget for {group} {ports}")
        else:
            budgets[(group, way)] = float(value)
    if not budgets and not problems:
        problems.append(f"no port budget in {path}")
    return budgets, problems


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

def judge(run, budgets, budgets_path):
    if run.failures and not run.records["end"]:
        return

    annotation = run.records["annotation"]
    if not annotation:
        run.fail("no annotation line")
    else:
        slices, unannotated, partial, _ = (int(value) for value in annotation[0])
        if slices != len(SLICE_COPIES):
            run.fail(f"{slices} slice copies timed, not {len(SLICE_COPIES)}")
        if int(unannotated) or int(partial):
            run.fail(f"{unannotated} drivers without parasitics, {partial} in part")

    checks = {check: (number(wns), number(tns), int(count)) for check, wns, tns, count in run.records["check"]}
    for check in CHECKS:
        if check not in checks:
            run.fail(f"no {check} figure")
            continue
        wns, tns, count = checks[check]
        if wns < 0 or count:
            run.fail(f"{check} WNS {wns:.1f} ps, {count} violating endpoints")

    blocks = {(copy, check): slack for copy, check, slack, *_ in run.records["block"]}
    insertions = {record[0] for record in run.records["insertion"]}
    for copy in SLICE_COPIES:
        if copy not in insertions:
            run.fail(f"no clock insertion figure for {copy}")
        for check in CHECKS:
            if (copy, check) not in blocks or blocks[(copy, check)] is None:
                run.fail(f"no {check} path inside {copy}")
            elif float(blocks[(copy, check)]) < 0:
                run.fail(f"{check} slack {float(blocks[(copy, check)]):.1f} ps inside {copy}")

    # Slice boundaries
    boundaries = {}
    for copy, group, way, check, slack, paths, crossing, outside, start, end, reason in run.records["boundary"]:
        boundaries[(copy, group, way, check)] = (slack, reason)
        if slack is not None and float(slack) < 0:
            run.fail(f"{check} slack {float(slack):.1f} ps through {copy} {group} {PORTS[way]}, {start} to {end}")
        if reason == "untimed":
            run.fail(f"no {check} path through {copy} {group} {PORTS[way]}, which are not constant")

        # Time outside the slice against its budget, functional setup only
        if run.mode != "func" or check != "setup" or slack is None:
            continue
        if outside is None:
            run.fail(f"no time outside for {copy} {group} {PORTS[way]}")
        elif (group, way) not in budgets:
            run.fail(f"no budget for {group} {PORTS[way]} in {budgets_path}")
        elif float(outside) > budgets[(group, way)]:
            run.fail(f"{copy} {group} {PORTS[way]} use {float(outside):.1f} ps outside the slice, "
                     f"over their budget of {budgets[(group, way)]:g} ps")
    for copy in SLICE_COPIES:
        for group, way in EXPECTED_BOUNDARIES:
            for check in CHECKS:
                slack, reason = boundaries.get((copy, group, way, check), (None, "missing"))
                if slack is None and reason != "untimed":
                    run.fail(f"no {check} path through {copy} {group} {PORTS[way]} ({reason})")

    # Cross-level skew
    skews = {copy: record for copy, group, *record in run.records["skew"] if group == "all"}
    for copy in SLICE_COPIES:
        record = skews.get(copy)
        if record is None or record[0] is None:
            run.fail(f"no cross-level skew figure for {copy}")
        elif abs(float(record[2])) > SKEW_LIMIT:
            run.fail(f"cross-level skew {float(record[2]):.1f} ps at {copy}, over {SKEW_LIMIT:.0f} ps")

    # PHY pins
    if not run.records["phy_clock"]:
        run.fail("no PHY clock arrival")
    if not run.records["reference"]:
        run.fail("no clock arrival by level")
    phy = {}
    for pin, way, check, slack, start, end, reason in run.records["phy"]:
        group = re.sub(r"\[\d+\]$", "", pin)
        phy.setdefault((group, way, check), []).append((pin, slack, reason))
        if slack is not None and float(slack) < 0:
            run.fail(f"PHY {pin} {check} slack {float(slack):.1f} ps, {start} to {end}")
        if reason == "untimed":
            run.fail(f"PHY {pin} has no {check} path, though it is not constant and has a load")
    for way, groups in PHY_GROUPS.items():
        for group in groups:
            for check in CHECKS:
                pins = phy.get((group, way, check), [])
                if not pins:
                    run.fail(f"no PHY pin {group} ({way}, {check}) reported")
                elif run.mode == "func" and all(slack is None for _, slack, _ in pins):
                    run.fail(f"no {check} path at PHY pins {group} in functional mode")


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def figure(value, width=8):
    return f"{float(value):{width}.1f}" if value is not None else f"{'-':>{width}}"


def report(run, budgets):
    lines = [f"Run {run.corner or '?'} {run.mode or '?'} ({run.path})", ""]
    for check, wns, tns, count in run.records["check"]:
        lines.append(f"  {check:5} WNS {float(wns):8.1f} ps  TNS {float(tns):10.1f} ps  violating endpoints {count}")
    for top, top_count, slices, slice_count, every in run.records["reference"]:
        lines.append(f"  clk arrival at registers: top {float(top):.1f} ps ({top_count}), "
                     f"slices {float(slices):.1f} ps ({slice_count}), all {float(every):.1f} ps")
    lines.append("")
    lines.append(f"  {'copy':9} {'insertion':>9} {'setup':>8} {'hold':>8} {'skew':>8}  (ps; skew is port registers less the top's)")
    blocks = {(copy, check): slack for copy, check, slack, *_ in run.records["block"]}
    insertions = {record[0]: record for record in run.records["insertion"]}
    skews = {copy: record for copy, group, *record in run.records["skew"] if group == "all"}
    for copy in SLICE_COPIES:
        insertion = insertions.get(copy, [None] * 5)[4]
        skew = skews.get(copy, [None] * 3)[2]
        lines.append(f"  {copy:9} {figure(insertion, 9)} {figure(blocks.get((copy, 'setup')))} "
                     f"{figure(blocks.get((copy, 'hold')))} {figure(skew)}")
    lines.append("")
    lines.append(f"  {'boundary':24} {'setup':>8} {'hold':>8} {'outside':>8} {'budget':>7}")
    by_group = {}
    for copy, group, way, check, slack, paths, crossing, outside, start, end, reason in run.records["boundary"]:
        entry = by_group.setdefault((copy, group, way), {})
        entry[check] = slack
        if check == "setup":
            entry["outside"] = outside
    for (copy, group, way), entry in by_group.items():
        label = f"{copy} {group} {way}"
        budget = budgets.get((group, way))
        over = ""
        if entry.get("outside") is not None and budget is not None and float(entry["outside"]) > budget:
            over = "  over budget"
        lines.append(f"  {label:24} {figure(entry.get('setup'))} {figure(entry.get('hold'))} "
                     f"{figure(entry.get('outside'))} {figure(budget, 7)}{over}")
    lines.append("")
    for phy, arrival, registers, count, skew in run.records["phy_clock"]:
        lines.append(f"  PHY clock pin {float(arrival):.1f} ps, its {count} port registers {float(registers):.1f} ps "
                     f"(skew {float(skew):.1f} ps)")
    phy = run.records["phy"]
    for way in ("in", "out"):
        for check in CHECKS:
            timed = [record for record in phy if record[1] == way and record[2] == check and record[3] is not None]
            untimed = [record for record in phy if record[1] == way and record[2] == check and record[3] is None]
            if timed:
                worst = min(timed, key=lambda record: float(record[3]))
                lines.append(f"  PHY {way:3} {check:5} {len(timed):4} pins timed, worst {float(worst[3]):7.1f} ps at "
                             f"{worst[0]} ({worst[4]} to {worst[5]})")
            else:
                lines.append(f"  PHY {way:3} {check:5}    0 pins timed")
            reasons = {}
            for record in untimed:
                reasons[record[6]] = reasons.get(record[6], 0) + 1
            for reason, count in sorted(reasons.items()):
                lines.append(f"  {'':17} {count:4} pins without a path: {reason}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Judge the flat timing summaries")
    parser.add_argument("inputs", nargs="*",
                        help="summary files, one a corner and mode, or with --selftest make settings of the runs")
    parser.add_argument("--runs", nargs="*", default=[], help="corner.mode pairs that must all be present")
    parser.add_argument("--budgets", help="the slice's constraints, whose -max delays are the budgets of its ports")
    parser.add_argument("--report", help="write the verdict here as well")
    parser.add_argument("--selftest", metavar="CASES", help="run the failure cases in this folder")
    parser.add_argument("--make", default="make", help="make command for cases that run the timing")
    parser.add_argument("--scratch", default="build/flat_timing/cases", help="output folder of the cases")
    parser.add_argument("--kind", choices=["summary", "run"], help="with --selftest, only the cases of this kind")
    options = parser.parse_args()
    if not options.budgets:
        parser.error("no --budgets given")
    if options.selftest:
        return selftest(options.selftest, options.make, options.scratch, options.inputs, options.budgets, options.kind)
    if not options.inputs:
        parser.error("no summary given")

    budgets, failures = read_budgets(options.budgets)
    runs = [read_run(path) for path in options.inputs]
    for run in runs:
        judge(run, budgets, options.budgets)
    failures += [text for run in runs for text in run.failures]
    present = {f"{run.corner}.{run.mode}" for run in runs}
    for wanted in options.runs:
        if wanted not in present:
            failures.append(f"run {wanted} is missing")

    lines = []
    for run in runs:
        lines.extend(report(run, budgets))
    lines.extend(f"FAIL {text}" for text in failures)
    lines.append(f"flat timing: {'FAIL, ' + str(len(failures)) + ' problems' if failures else 'pass'}"
                 f" ({len(runs)} runs)")
    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


# ----------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------

# A case either edits a summary and judges it, or runs the timing of one
# corner and mode with make settings changed. Either may name other
# budgets. Each must end as it expects, a failure by default, and say what
# it names.
def read_case(path):
    case = {"set": [], "expect": "fail"}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            key, _, value = line.strip().partition(" ")
            value = value.strip()
            if key == "set":
                variable, _, setting = value.partition(" ")
                case["set"].append(f"{variable}={setting.strip()}")
            else:
                case[key] = value
    return case


def edited_summary(folder, case, scratch, stem):
    with open(os.path.join(folder, case["summary"])) as handle:
        lines = handle.read().splitlines()
    if "from" in case:
        found = [index for index, line in enumerate(lines) if line.startswith(case["from"])]
        if not found:
            return None
        if case.get("to"):
            lines[found[0]] = case["to"]
        else:
            del lines[found[0]]
    path = os.path.join(scratch, f"{stem}.summary")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def selftest(folder, make, scratch, extra, budgets, kind):
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".case"))
    if kind:
        cases = [name for name in cases if ("summary" in read_case(os.path.join(folder, name))) == (kind == "summary")]
    if not cases:
        print(f"selftest: no cases in {folder}")
        return 1
    os.makedirs(scratch, exist_ok=True)
    failed = 0
    for name in cases:
        stem = name[:-len(".case")]
        case = read_case(os.path.join(folder, name))
        judge_command = [sys.executable, __file__, "--budgets", case.get("budgets", budgets)]
        if "summary" in case:
            summary = edited_summary(folder, case, scratch, stem)
            if summary is None:
                failed += 1
                print(f"selftest: {stem} names a line that {case['summary']} lacks: {case['from']}")
                continue
            runs = [judge_command + [summary]]
        else:
            corner, mode = case["run"].split()
            out = os.path.join(scratch, stem)
            summary = os.path.join(out, f"{corner}.{mode}.summary")
            if os.path.exists(summary):
                os.remove(summary)
            runs = [make.split() + ["--no-print-directory", summary, f"FLAT_OUT={out}"] + extra + case["set"],
                    judge_command + [summary]]

        # The judge runs only on a summary that the run wrote.
        output = ""
        status = 0
        for command in runs:
            result = subprocess.run(command, capture_output=True, text=True)
            output += result.stdout + result.stderr
            status = result.returncode
            if status:
                break
        ended = "pass" if status == 0 else "fail"
        says = case.get("says", "")
        if ended == case["expect"] and says and says in output:
            print(f"selftest: {stem} gives {ended} as it should ({says})")
        else:
            failed += 1
            print(f"selftest: {stem} gives {ended}, expected {case['expect']} saying '{says}'")
            print("\n".join("    " + line for line in output.splitlines()[-15:]))
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
