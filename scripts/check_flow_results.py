#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flow_results.py    CI gate on the flow's own reports
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# A file older than the one it follows by more than this is left from an
# earlier run.
STALE_S = 2.0

ROUTED_STAGES = ("7_route", "final")


def short_name(stage):
    return re.sub(r"^\d+_", "", stage)


class Gate:
    def __init__(self, level, build, pending):
        self.level = level
        self.folder = os.path.join(build, level)
        self.pending = pending
        self.failures = 0

    def result(self, rule, passed, detail):
        print(f"check-flow: {self.level} {rule}: {'pass' if passed else 'FAIL'} {detail}")
        if not passed:
            self.failures += 1

    def path(self, *parts):
        return os.path.join(self.folder, *parts)

    # A report is read only if the stage's layout is no newer than it.
    def fresh(self, rule, report, layout):
        if not os.path.exists(report):
            self.result(rule, False, f"no report {report}")
            return False
        if os.path.getmtime(report) + STALE_S < os.path.getmtime(layout):
            self.result(rule, False, f"{report} is older than {layout}; rerun the stage's reports")
            return False
        return True


# ----------------------------------------------------------------------
# Stage reached
# ----------------------------------------------------------------------

# Each stage writes its DEF. The last stage reached is the last whose DEF
# is no older than the one before it.
def last_stage(gate, stages):
    reached = None
    for stage in stages:
        layout = gate.path(f"{stage}.def")
        if not os.path.exists(layout):
            continue
        if reached and os.path.getmtime(layout) + STALE_S < os.path.getmtime(gate.path(f"{reached}.def")):
            print(f"check-flow: {gate.level} {layout} is older than {reached}.def and is passed over")
            continue
        reached = stage
    return reached


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and not line.startswith("#"):
                figures[words[0]] = words[1]
    return figures


# Lines of the stage's timing report: [stage] mode [corner] setup WNS x ps
# TNS y ps hold WNS z ps ... The worst of the corners is kept for each mode.
def read_timing(path):
    worst = {}
    unread = []
    corners = ("slow", "typical", "fast")
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"\s*(.*?)\s*setup WNS\s+(\S+) ps.*?hold WNS\s+(\S+) ps", line)
            labels = match.group(1).split() if match else []
            try:
                setup, hold = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                unread.append(line.strip())
                continue
            if not labels:
                unread.append(line.strip())
                continue
            mode = labels[-2] if labels[-1] in corners and len(labels) > 1 else labels[-1]
            setup_worst, hold_worst = worst.get(mode, (setup, hold))
            worst[mode] = (min(setup, setup_worst), min(hold, hold_worst))
    return worst, unread


# Rows under keys without a colon are the project's own: the key, then a
# reason that opens with the figure it allows.
def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()
    return rows


def pending_figure(reason):
    match = re.search(r"[-+]?\d+(?:\.\d+)?", reason)
    return float(match.group()) if match else None


# A miss passes only under a row whose figure is no better than the one
# measured: no higher for slack, no lower for a count.
def judge_miss(gate, rows, rule, key, measured, unit, higher_is_better):
    if rows is None:
        gate.result(rule, False, f"{measured:g} {unit}, and there is no {gate.pending}")
        return
    if key not in rows:
        gate.result(rule, False, f"{measured:g} {unit}, and {gate.pending} has no row {key}")
        return
    listed = pending_figure(rows[key])
    if listed is None:
        gate.result(rule, False, f"{measured:g} {unit}, and the row {key} gives no figure")
        return
    worse = measured < listed if higher_is_better else measured > listed
    if worse:
        gate.result(rule, False, f"{measured:g} {unit}, worse than the {listed:g} {unit} of the row {key}")
    else:
        gate.result(rule, True, f"{measured:g} {unit}, listed as {key} ({listed:g} {unit})")


# Figures that the stage must write and that must be zero. Where the flow
# writes none, the gate says which line is missing.
def judge_count(gate, figures, report, rule, name, meaning):
    if name not in figures:
        gate.result(rule, False, f"{report} has no line '{name} N' ({meaning}); the stage should write it")
        return None
    try:
        count = int(figures[name])
    except ValueError:
        gate.result(rule, False, f"{report} gives '{name} {figures[name]}', which is not a count")
        return None
    gate.result(rule, count == 0, f"{count} ({name} in {report})")
    return count


def check_level(level, build, pending, stages, stage=None):
    gate = Gate(level, build, pending)
    rows = read_pending(pending)
    if rows is None:
        print(f"check-flow: {level} {pending} does not exist, so every miss fails")

    stage = stage or last_stage(gate, stages)
    if not stage or not os.path.exists(gate.path(f"{stage}.def")):
        gate.result("stage", False, f"no stage of {' '.join(stages)} was reached in {gate.folder}")
        return gate.failures
    layout = gate.path(f"{stage}.def")
    print(f"check-flow: {level} last stage reached is {stage}")
    short = short_name(stage)

    # Figures of the stage
    report = gate.path("reports", f"{stage}.figures")
    if gate.fresh("figures", report, layout):
        figures = read_figures(report)
        judge_count(gate, figures, report, "macros", "illegal_macros",
                    "macros that are not fixed, lie outside the core or overlap another macro")
        judge_count(gate, figures, report, "supply", "unconnected_supply_pins",
                    "supply pins of instances on no supply net")
        if stage in ROUTED_STAGES:
            judge_count(gate, figures, report, "routing", "unrouted_nets",
                        "signal nets with an open or without wires after detailed routing")

    # Router DRC, from the detailed route stage
    if stage in ROUTED_STAGES:
        route_report = gate.path("reports", "7_route.figures")
        if gate.fresh("drc", route_report, gate.path("7_route.def")):
            route_figures = read_figures(route_report)
            if "route_violations" not in route_figures:
                gate.result("drc", False, f"{route_report} has no line 'route_violations N'; the stage should write it")
            elif not route_figures["route_violations"].isdigit():
                gate.result("drc", False, f"{route_report} gives 'route_violations {route_figures['route_violations']}',"
                            " which is not a count")
            elif int(route_figures["route_violations"]):
                count = int(route_figures["route_violations"])
                judge_miss(gate, rows, "drc", f"{level}_route_drc", count, "violations", False)
            else:
                gate.result("drc", True, f"0 router violations ({route_report})")

    # Slack in every mode
    timing = gate.path(f"{stage}.timing.rpt")
    if not gate.fresh("timing", timing, layout):
        return gate.failures
    worst, unread = read_timing(timing)
    for line in unread:
        gate.result("timing", False, f"unreadable line in {timing}: {line}")
    if not worst:
        gate.result("timing", False, f"{timing} gives no slack")
        return gate.failures
    for mode, (setup, hold) in sorted(worst.items()):
        for kind, slack in (("setup", setup), ("hold", hold)):
            rule = f"{kind} {mode}"
            if slack < 0:
                judge_miss(gate, rows, rule, f"{level}_{short}_{kind}_{mode}", slack, "ps", True)
            else:
                gate.result(rule, True, f"{slack:g} ps")

    # Constraints of every mode
    for mode in sorted(worst):
        report = gate.path("reports", f"{stage}.{mode}.check_setup.rpt")
        if gate.fresh(f"constraints {mode}", report, layout):
            with open(report) as handle:
                warnings = [line.strip() for line in handle if line.startswith("Warning:")]
            for warning in warnings:
                rule = "unconstrained" if re.search(r"unconstrained|missing set_|no clock|unclocked", warning) \
                    else "constraints"
                gate.result(f"{rule} {mode}", False, f"{warning} ({report})")
            if not warnings:
                gate.result(f"unconstrained {mode}", True, f"nothing in {report}")

        log = gate.path("logs", f"{stage}.{mode}.log")
        if gate.fresh(f"unmatched {mode}", log, layout):
            with open(log, errors="replace") as handle:
                unmatched = [line.strip() for line in handle if re.search(r"\[WARNING STA-\d+\].*\bnot found\b", line)]
            for line in unmatched:
                gate.result(f"unmatched {mode}", False, f"{line} ({log})")
            if not unmatched:
                gate.result(f"unmatched {mode}", True, f"every object found ({log})")

    return gate.failures


# ----------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------

# A case names a base tree and edits it: 'from PATH TEXT' and 'to TEXT'
# replace text, 'add PATH TEXT' appends a line, 'remove PATH' deletes a
# file, 'age PATH SECONDS' makes a file older. 'expect' is pass or fail,
# 'fails' the number of rules that fail (1 by default), and each 'says'
# line must appear in the output.
def apply_case(case_file, scratch):
    directives = []
    with open(case_file) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                word, _, rest = line.rstrip("\n").partition(" ")
                directives.append((word, rest.strip()))

    settings = {"says": []}
    pending_from = None
    for word, rest in directives:
        if word in ("base", "level", "expect", "stage", "fails"):
            settings[word] = rest
        elif word == "says":
            settings["says"].append(rest)
        elif word == "from":
            pending_from = rest.split(None, 1)
        elif word == "to":
            path, old = pending_from
            target = os.path.join(scratch, path)
            with open(target) as handle:
                text = handle.read()
            if old not in text:
                raise ValueError(f"{case_file}: '{old}' is not in {path}")
            with open(target, "w") as handle:
                handle.write(text.replace(old, rest, 1))
        elif word == "add":
            path, text = rest.split(None, 1)
            target = os.path.join(scratch, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "a") as handle:
                handle.write(text + "\n")
        elif word == "remove":
            os.remove(os.path.join(scratch, rest))
        elif word == "age":
            path, seconds = rest.split()
            then = time.time() - float(seconds)
            os.utime(os.path.join(scratch, path), (then, then))
        elif word != "base":
            raise ValueError(f"{case_file}: unknown directive {word}")
    return settings


def selftest(folder, scratch_root, stages):
    bases = sorted(name for name in os.listdir(folder) if os.path.isdir(os.path.join(folder, name)))
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".case"))
    passed = failed = 0
    for name in [f"{base}.base" for base in bases] + cases:
        scratch = os.path.join(scratch_root, name)
        if os.path.isdir(scratch):
            shutil.rmtree(scratch)
        if name.endswith(".base"):
            base = name[:-5]
            shutil.copytree(os.path.join(folder, base), scratch, copy_function=shutil.copyfile)
            settings = {"expect": "pass", "says": [], "level": "pf_slice"}
        else:
            with open(os.path.join(folder, name)) as handle:
                base = re.search(r"^base\s+(\S+)", handle.read(), re.M).group(1)
            shutil.copytree(os.path.join(folder, base), scratch, copy_function=shutil.copyfile)
            settings = apply_case(os.path.join(folder, name), scratch)

        command = [sys.executable, os.path.abspath(__file__), "--level", settings.get("level", "pf_slice"),
                   "--build", scratch, "--pending", os.path.join(scratch, "pending"), "--stages", *stages]
        if "stage" in settings:
            command += ["--stage", settings["stage"]]
        run = subprocess.run(command, capture_output=True, text=True)
        expected_code = 0 if settings["expect"] == "pass" else 1
        expected_fails = int(settings.get("fails", expected_code))
        fails = len(re.findall(r"^check-flow: \S+ [^:]+: FAIL", run.stdout, re.M))
        missing = [text for text in settings["says"] if text not in run.stdout]
        if run.returncode == expected_code and fails == expected_fails and not missing:
            passed += 1
            print(f"selftest: {name} gives {settings['expect']} as it should")
        else:
            failed += 1
            print(f"selftest: {name} exit {run.returncode} with {fails} failed rules, expected "
                  f"{expected_code} with {expected_fails}" + (f", output lacks {missing}" if missing else ""))
            print(run.stdout + run.stderr)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Fails a level whose flow results break the CI rules.")
    parser.add_argument("--level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--stages", nargs="+", default=["4_place", "5_cts", "6_global_route", "7_route", "final"])
    parser.add_argument("--stage", help="judge this stage rather than the last one reached")
    parser.add_argument("--selftest", metavar="CASES", help="run the failure cases in this folder")
    parser.add_argument("--scratch", default="build/check_flow/cases")
    options = parser.parse_args()

    if options.selftest:
        return selftest(options.selftest, options.scratch, options.stages)
    if not options.level:
        parser.error("--level or --selftest is needed")
    failures = check_level(options.level, options.build, options.pending, options.stages, options.stage)
    print(f"check-flow: {options.level} {'FAIL, ' + str(failures) + ' failed' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
