#!/usr/bin/env python3
# ----------------------------------------------------------------------
# prove.py    Equivalence of a level's netlists with its RTL
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

TOOLS = os.path.dirname(os.path.abspath(__file__))

# A job gets this long beyond its own wall budget before it is stopped.
STOP_MARGIN_S = 60

# A netlist older than the one it follows by more than this is left from
# an earlier run.
STALE_S = 2.0


def fail(message):
    print(f"equivalence: FAIL {message}")
    sys.exit(1)


def listed_files(list_file):
    files = []
    with open(list_file) as handle:
        for line in handle:
            line = re.sub(r"(//|#).*", "", line)
            files += [word for word in line.split() if re.search(r"\.(sv|svh|v|vh)$", word)]
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------
# Inputs of the proof
# ----------------------------------------------------------------------

# The synthesis stamp holds a hash of every RTL file that the netlist was
# built from. A netlist of other RTL is refused rather than compared.
def check_stamp(stamp, sources):
    if not os.path.exists(stamp):
        fail(f"no synthesis stamp {stamp}, so the netlist's RTL is unknown")
    recorded = {}
    with open(stamp) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]):
                recorded[words[1]] = words[0]
    stale = [path for path in sources if path in recorded and recorded[path] != sha256(path)]
    missing = [path for path in sources if path not in recorded]
    if stale or missing:
        fail("the synthesized netlist is not of this RTL (changed: %s; not in the stamp: %s); rerun synthesis"
             % (" ".join(stale) or "none", " ".join(missing) or "none"))


# The last stage that wrote a netlist, where each stage's netlist is no
# older than the one before it. An older one is left from an earlier run.
def last_netlist(synthesis, stages):
    chosen = synthesis
    for stage in stages:
        netlist = os.path.join(os.path.dirname(synthesis), f"{stage}.v")
        if not os.path.exists(netlist):
            continue
        if os.path.getmtime(netlist) + STALE_S < os.path.getmtime(chosen):
            print(f"equivalence: {netlist} is older than {chosen} and is passed over")
            continue
        chosen = netlist
    return chosen


# Scan outputs leave the netlist's port list and become plain wires, as
# the reference is written without them.
def copy_without_ports(source, target, ports):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"{source} declares no output {port}")
    with open(target, "w") as handle:
        handle.write(text)


# Bad input for the self-test: the first two-input AND becomes an OR.
def change_one_gate(path):
    with open(path) as handle:
        text = handle.read()
    gate = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)", re.M)
    match = gate.search(text)
    if not match:
        fail(f"{path} has no AND2x2 to change")
    text = text[:match.start()] + gate.sub(r"\1OR2x2_ASAP7_75t_\2\3\4", text[match.start():], count=1)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"equivalence: {match.group(4)} changed from AND2x2 to OR2x2 in {os.path.basename(path)}")


# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

def write_reference(arguments, sources, work):
    command = ["gatesyn", "ref", "--top", arguments.level, "--threads", str(arguments.threads),
               "-o", os.path.join(work, "inputs", "reference.v"),
               "--findings", os.path.join(work, "inputs", "reference.findings")]
    for library in arguments.liberty:
        command += ["--lib", os.path.realpath(library)]
    for module in arguments.blackbox:
        command += ["--blackbox", module]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += sources
    with open(os.path.join(work, "reference.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"the reference could not be written: {error}")
    if result.returncode != 0:
        fail(f"the reference was not written (exit {result.returncode}), see {work}/reference.log")

    kinds = {}
    with open(os.path.join(work, "inputs", "reference.findings")) as handle:
        for line in handle:
            kind = line.split(" ", 1)[0]
            kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        fail(f"the reference was stopped, see {work}/inputs/reference.findings")
    notable = {kind: count for kind, count in kinds.items() if kind not in ("wire", "memory", "module", "file", "box")}
    print("equivalence: reference written, findings %s" % (notable or "none beyond names"))


def write_job(level, step, liberty, threads, work):
    with open(os.path.join(TOOLS, f"{level}.{step}.yaml")) as handle:
        text = handle.read()
    libraries = "[" + ", ".join(f"'{os.path.realpath(library)}'" for library in liberty) + "]"
    text = text.replace("@LIBERTY@", libraries).replace("@THREADS@", str(threads))
    job = os.path.join(work, f"{step}.yaml")
    with open(job, "w") as handle:
        handle.write(text)
    budget = re.search(r"^budget_wall_s:\s*(\d+)", text, re.M)
    if not budget:
        fail(f"{level}.{step}.yaml sets no budget_wall_s")
    return job, int(budget.group(1))


# Only exit 0 is a proof. A difference, no answer, a refused input, a
# crash or a time-out all fail the step.
def run_job(step, job, budget, work):
    started = time.time()
    with open(os.path.join(work, f"{step}.out"), "w") as output:
        try:
            result = subprocess.run(["eqcheck", "--config", os.path.basename(job)], cwd=work,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=budget + STOP_MARGIN_S)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            fail(f"the {step} step could not run: {error}")
    seconds = time.time() - started

    verdict = "no verdict line"
    with open(os.path.join(work, f"{step}.out"), errors="replace") as output:
        for line in output:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    if code is None:
        verdict = f"stopped after {seconds:.0f} s, past its budget of {budget} s"
    print(f"equivalence: {step} step, exit {code}, {seconds:.0f} s: {verdict}")
    return code, seconds


def main():
    parser = argparse.ArgumentParser(description="Proves a level's last netlist equal to its RTL.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--rtl-list", action="append", default=[], help="file list of the level's RTL")
    parser.add_argument("--box-list", action="append", default=[], help="file list that declares black boxes")
    parser.add_argument("--source", action="append", default=[], help="further source, such as a box's model")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synthesis", required=True, help="synthesized netlist")
    parser.add_argument("--stamp", required=True, help="stamp of the synthesis stage")
    parser.add_argument("--netlist", default="", help="last netlist; found from --stages if empty")
    parser.add_argument("--stages", nargs="*", default=[], help="layout stages in flow order")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--change-gate", choices=["synthesis", "layout"],
                        help="run this step alone, on its netlist with one gate changed, which must be found")
    arguments = parser.parse_args()

    own = []
    for list_file in arguments.rtl_list:
        if not os.path.exists(list_file):
            fail(f"no file list {list_file}")
        own += [list_file] + listed_files(list_file)
    boxes = []
    for list_file in arguments.box_list:
        if not os.path.exists(list_file):
            fail(f"no file list {list_file}")
        boxes += listed_files(list_file)
    sources = list(dict.fromkeys(boxes + [path for path in own if path not in arguments.rtl_list] + arguments.source))
    for path in [arguments.synthesis] + sources + arguments.liberty:
        if not os.path.exists(path):
            fail(f"no input {path}")
    check_stamp(arguments.stamp, own)

    netlist = arguments.netlist or last_netlist(arguments.synthesis, arguments.stages)
    if not os.path.exists(netlist):
        fail(f"no netlist {netlist}")
    if os.path.getmtime(netlist) + STALE_S < os.path.getmtime(arguments.synthesis):
        fail(f"{netlist} is older than {arguments.synthesis}, so it was not made from it")
    layout = os.path.realpath(netlist) != os.path.realpath(arguments.synthesis)
    if arguments.change_gate == "layout" and not layout:
        fail("the self-test of the layout step needs a layout netlist")
    print(f"equivalence: {arguments.level}, RTL against {arguments.synthesis}"
          + (f", then against {netlist}" if layout else ""))

    # The checker refuses paths through a link and inputs in its own
    # folder, so it runs in the real folder with its inputs one below.
    work = os.path.realpath(arguments.work)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "inputs"))

    write_reference(arguments, sources, work)
    copy_without_ports(arguments.synthesis, os.path.join(work, "inputs", "synthesis.v"), arguments.remove_port)
    steps = ["synthesis"]
    if layout:
        copy_without_ports(netlist, os.path.join(work, "inputs", "layout.v"), arguments.remove_port)
        steps.append("layout")
    if arguments.change_gate:
        steps = [arguments.change_gate]
        change_one_gate(os.path.join(work, "inputs", f"{arguments.change_gate}.v"))

    results = {}
    for step in steps:
        job, budget = write_job(arguments.level, step, arguments.liberty, arguments.threads, work)
        results[step] = run_job(step, job, budget, work)

    with open(os.path.join(work, "summary.txt"), "w") as summary:
        for step, (code, seconds) in results.items():
            summary.write(f"{arguments.level} {step} exit {code} {seconds:.0f} s\n")

    if arguments.change_gate:
        step = arguments.change_gate
        code = results[step][0]
        if code != 1:
            fail(f"the changed gate was not found (exit {code}), see {work}/{step}.out")
        print(f"equivalence: PASS {arguments.level} self-test, the {step} step found the changed gate")
        return

    failed = [step for step, (code, _) in results.items() if code != 0]
    if failed:
        fail(f"{arguments.level}: no proof in the {' and '.join(failed)} step, see {work}")
    print(f"equivalence: PASS {arguments.level}, {netlist} equals the RTL")


if __name__ == "__main__":
    main()
