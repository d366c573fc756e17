#!/usr/bin/env python3
# ----------------------------------------------------------------------
# timing_correlation.py    Flow slack against sign-off's, worst endpoints
# ----------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import re
import shutil
import statistics
import subprocess
import sys
import time

# Sign-off's corner, the flow's name for it and the side that is judged
CHECKS = (("SS", "slow", "max", "setup"), ("FF", "fast", "min", "hold"))

# A flow table older than the final DEF by more than this is left from an
# earlier layout.
STALE_S = 2.0

FLOW_HEADER = ["corner", "side", "endpoint", "slack_ps"]


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# sta.tsv lists every endpoint of a path group with its slack in ns:
# "slack SIDE ROLE PORT SLACK ENDPOINT STARTPOINT". An endpoint in
# several groups keeps its worst slack.
def signoff_slacks(folder, mode, corner, side):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        raise Unreadable(f"no sign-off table {path}")
    slacks = {}
    worst = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                if len(fields) < 6:
                    raise Unreadable(f"{path}:{number}: slack line of {len(fields)} fields")
                try:
                    slack = float(fields[4]) * 1000.0
                except ValueError:
                    raise Unreadable(f"{path}:{number}: slack '{fields[4]}' is no number")
                slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
            elif fields[0] == "worst" and len(fields) >= 3 and fields[1] == side:
                worst = float(fields[2]) * 1000.0
    if not slacks:
        raise Unreadable(f"{path} has no {side} slack")
    if worst is None:
        raise Unreadable(f"{path} has no worst {side} slack")
    if abs(min(slacks.values()) - worst) > 0.05:
        raise Unreadable(f"{path}: worst {side} slack {worst:.1f} ps is not that of its endpoints "
                         f"({min(slacks.values()):.1f} ps)")
    return slacks


# The report holds the worst paths of each group, in ns to 4 places, so
# its least slack is the worst of the table to within 0.05 ps.
def signoff_report_worst(folder, mode, corner, check):
    path = os.path.join(folder, "timing", mode, corner, f"{check}.rpt")
    if not os.path.exists(path):
        raise Unreadable(f"no sign-off report {path}")
    with open(path) as handle:
        found = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", handle.read(), re.M)
    if not found:
        raise Unreadable(f"{path} has no slack line")
    return min(float(value) for value in found) * 1000.0


def signoff_layout_hash(folder, level):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise Unreadable(f"no sign-off record {path}")
    try:
        with open(path) as handle:
            inputs = json.load(handle)["inputs"]
    except (ValueError, KeyError, TypeError):
        raise Unreadable(f"{path} holds no inputs")
    for name, digest in inputs.items():
        if name.endswith(f"{level}/final.def"):
            return digest
    raise Unreadable(f"{path} records no final DEF of {level}")


# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

def flow_slacks(folder, mode):
    path = os.path.join(folder, "reports", f"final.{mode}.endpoint_slack")
    layout = os.path.join(folder, "final.def")
    if not os.path.exists(path):
        raise Unreadable(f"no flow table {path}")
    if os.path.getmtime(path) + STALE_S < os.path.getmtime(layout):
        raise Unreadable(f"{path} is older than {layout}; rerun the endpoint table")
    tables = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != FLOW_HEADER:
            raise Unreadable(f"{path}: header is not {' '.join(FLOW_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields, not 4")
            corner, side, endpoint, slack = fields
            try:
                tables.setdefault((corner, side), {})[endpoint] = float(slack)
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack '{slack}' is no number")
    return tables


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def compare(level, mode, signoff, tables, count, limit):
    lines = []
    failures = []
    for corner, flow_corner, side, check in CHECKS:
        label = f"{level} {mode} {corner} {check}"
        slacks = signoff_slacks(signoff, mode, corner, side)
        reported = signoff_report_worst(signoff, mode, corner, check)
        if abs(reported - min(slacks.values())) > 0.05:
            raise Unreadable(f"{label}: sign-off's {check}.rpt reads {reported:.1f} ps, "
                             f"its table {min(slacks.values()):.1f} ps")
        own = tables.get((flow_corner, side))
        if not own:
            raise Unreadable(f"{label}: the flow's table has no {flow_corner} {side} lines")

        worst = sorted(slacks, key=lambda endpoint: (slacks[endpoint], endpoint))[:count]
        missing = [endpoint for endpoint in worst if endpoint not in own]
        if missing:
            raise Unreadable(f"{label}: {len(missing)} of sign-off's worst endpoints are not in the "
                             f"flow's table, such as {missing[0]}")

        rows = [(endpoint, slacks[endpoint], own[endpoint], own[endpoint] - slacks[endpoint])
                for endpoint in worst]
        width = max(len("endpoint"), *(len(row[0]) for row in rows))
        lines.append(f"{label}: sign-off's {len(rows)} worst endpoints, slack in ps")
        lines.append(f"  {'endpoint':<{width}}  {'sign-off':>9}  {'flow':>9}  {'difference':>10}")
        for endpoint, theirs, ours, difference in rows:
            lines.append(f"  {endpoint:<{width}}  {theirs:9.1f}  {ours:9.1f}  {difference:+10.1f}")

        top = max(rows, key=lambda row: row[3])
        over = sum(row[3] > limit for row in rows)
        verdict = "FAIL" if over else "pass"
        lines.append(f"{label}: {len(rows)} endpoints, worst optimism {top[3]:+.1f} ps at {top[0]}, "
                     f"mean difference {statistics.mean(row[3] for row in rows):+.1f} ps, "
                     f"{over} over {limit:.1f} ps: {verdict}")
        lines.append("")
        if over:
            failures.append(f"{label}: flow optimistic by {top[3]:.1f} ps at {top[0]}, "
                            f"{over} endpoints over {limit:.1f} ps")
    return lines, failures


def run(options):
    lines = []
    failures = []
    try:
        recorded = signoff_layout_hash(options.signoff, options.level)
        layout = os.path.join(options.flow, "final.def")
        if not os.path.exists(layout):
            raise Unreadable(f"no final DEF {layout}")
        if file_hash(layout) != recorded:
            raise Unreadable(f"{layout} is not the layout that sign-off judged")
        for mode in options.modes:
            tables = flow_slacks(options.flow, mode)
            found, failed = compare(options.level, mode, options.signoff, tables,
                                    options.count, options.limit)
            lines.extend(found)
            failures.extend(failed)
    except Unreadable as problem:
        failures.append(f"cannot compare: {problem}")

    lines.extend(f"FAIL {text}" for text in failures)
    lines.append(f"timing correlation {options.level}: "
                 f"{'FAIL, ' + str(len(failures)) + ' problems' if failures else 'pass'}")
    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


# ----------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------

# A case copies the base folder, changes it as its lines say and runs the
# check on the copy with --count 3. "file" with "from" and "to" replaces
# text throughout a file ("\t" stands for a tab), "remove" deletes a file
# and "stale: yes" makes the flow's table older than the final DEF.
# "expect" is pass or fail, and "says" is text that the output must hold.
def read_case(path):
    case = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, _, value = line.partition(":")
            case[key.strip()] = value.strip().replace("\\t", "\t")
    return case


def prepare(base, scratch, case):
    if os.path.exists(scratch):
        shutil.rmtree(scratch)
    shutil.copytree(base, scratch)

    # The table follows the DEF, unless the case makes it stale.
    now = time.time()
    os.utime(os.path.join(scratch, "flow", "final.def"), (now - 60, now - 60))
    for name in os.listdir(os.path.join(scratch, "flow", "reports")):
        stamp = now - 120 if case.get("stale") == "yes" else now
        os.utime(os.path.join(scratch, "flow", "reports", name), (stamp, stamp))

    if "file" in case:
        path = os.path.join(scratch, case["file"])
        with open(path) as handle:
            text = handle.read()
        if case["from"] not in text:
            return f"{case['file']} lacks '{case['from']}'"
        stamp = os.path.getmtime(path)
        with open(path, "w") as handle:
            handle.write(text.replace(case["from"], case["to"]))
        os.utime(path, (stamp, stamp))
    if "remove" in case:
        os.remove(os.path.join(scratch, case["remove"]))
    return None


def selftest(folder, scratch):
    base = os.path.join(folder, "base")
    cases = sorted(name for name in os.listdir(folder) if name.endswith(".case"))
    if not cases or not os.path.isdir(base):
        print(f"selftest: no cases or no base folder in {folder}")
        return 1
    passed = failed = 0
    for name in cases:
        stem = name[:-len(".case")]
        case = read_case(os.path.join(folder, name))
        copy = os.path.join(scratch, stem)
        problem = prepare(base, copy, case)
        if problem:
            print(f"selftest: {stem} can't be set up: {problem}")
            failed += 1
            continue
        result = subprocess.run(
            [sys.executable, __file__, "--level", "pf_slice", "--count", "3",
             "--signoff", os.path.join(copy, "signoff"), "--flow", os.path.join(copy, "flow"),
             "--modes", "func"], capture_output=True, text=True)
        output = result.stdout + result.stderr
        ended = "pass" if result.returncode == 0 else "fail"
        if ended == case.get("expect") and case.get("says", "") in output:
            print(f"selftest: {stem} gives {ended} as it should ({case.get('says', '')})")
            passed += 1
        else:
            print(f"selftest: {stem} gives {ended}, expected {case.get('expect')} "
                  f"with '{case.get('says', '')}':")
            print("    " + output.strip().replace("\n", "\n    "))
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", help="pf_slice or pf_top")
    parser.add_argument("--signoff", help="sign-off's folder of the level")
    parser.add_argument("--flow", help="the flow's build folder of the level")
    parser.add_argument("--modes", nargs="+", default=["func"])
    parser.add_argument("--count", type=int, default=50, help="sign-off's worst endpoints that are compared")
    parser.add_argument("--limit", type=float, default=2.0, help="optimism allowed, in ps")
    parser.add_argument("--report", help="write the tables here as well")
    parser.add_argument("--selftest", metavar="CASES", help="run the failure cases in this folder")
    parser.add_argument("--scratch", default="build/timing_correlation/cases")
    options = parser.parse_args()
    if options.selftest:
        return selftest(options.selftest, options.scratch)
    if not (options.level and options.signoff and options.flow):
        parser.error("--level, --signoff and --flow are needed")
    return run(options)


if __name__ == "__main__":
    sys.exit(main())
