# ----------------------------------------------------------------------
# check_ir.py    Static IR drop at the PHY and the slices
# ----------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys
import tomllib

PHY_MILLIAMPS = 150.0

LOAD_LINE = re.compile(r"^load PHY +(?P<phy>[\d.]+) mA +slice +(?P<slice>[\d.]+) mW +supply +(?P<volts>[\d.]+) V$")
NET_LINE = re.compile(
    r"^(?P<net>VDD|VSS) +worst +[\d.]+ mV \((?P<worst>[\d.]+)%\) +"
    r"at the PHY +[\d.]+ mV \((?P<phy>[\d.]+)%\) +"
    r"at the slices +[\d.]+ mV \((?P<slices>[\d.]+)%\)$")


class CheckError(Exception):
    pass


def level_limit(path):
    try:
        limits = tomllib.loads(pathlib.Path(path).read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"no ir_drop_pct in {path}: {error}")


def slice_figures(path):
    try:
        figures = json.loads(pathlib.Path(path).read_text())["figures"]
        return float(figures["ir_drop_pct"]), float(figures["power_mw"])
    except (OSError, KeyError, ValueError, TypeError) as error:
        raise CheckError(f"no ir_drop_pct and power_mw in {path}: {error}")


def read_summary(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"no summary: {error}")
    load = None
    nets = {}
    for line in lines:
        if not line.strip():
            continue
        match = LOAD_LINE.match(line)
        if match:
            load = {key: float(value) for key, value in match.groupdict().items()}
            continue
        match = NET_LINE.match(line)
        if match:
            nets[match["net"]] = {key: float(match[key]) for key in ("worst", "phy", "slices")}
            continue
        raise CheckError(f"unread line in {path}: {line}")
    if load is None:
        raise CheckError(f"no load line in {path}")
    for net in ("VDD", "VSS"):
        if net not in nets:
            raise CheckError(f"no {net} line in {path}")
    return load, nets


def check(summary, top_limits, slice_limits, slice_report):
    top_limit = level_limit(top_limits)
    slice_limit = level_limit(slice_limits)
    slice_drop, slice_milliwatts = slice_figures(slice_report)
    load, nets = read_summary(summary)

    faults = []
    if abs(load["phy"] - PHY_MILLIAMPS) > 0.05:
        faults.append(f"the PHY draws {load['phy']:.1f} mA, not {PHY_MILLIAMPS:.0f} mA")
    if abs(load["slice"] - slice_milliwatts) > 0.05 * slice_milliwatts:
        faults.append(f"the slice load is {load['slice']:.1f} mW, its own run gives {slice_milliwatts:.1f} mW")

    total_limit = top_limit + slice_limit
    print(f"limits: top {top_limit:.2f}%, slice {slice_limit:.2f}%, both {total_limit:.2f}%")
    print(f"slice: own drop {slice_drop:.2f}%, power {slice_milliwatts:.1f} mW")
    for net, drops in nets.items():
        through_slice = drops["slices"] + slice_drop
        print(f"{net}: worst {drops['worst']:.2f}%, at the PHY {drops['phy']:.2f}%, "
              f"at the slices {drops['slices']:.2f}% and {through_slice:.2f}% inside them")
        if drops["phy"] > top_limit:
            faults.append(f"{net} drops {drops['phy']:.2f}% at the PHY, over {top_limit:.2f}%")
        if drops["worst"] > top_limit:
            faults.append(f"{net} drops {drops['worst']:.2f}% in the top, over {top_limit:.2f}%")
        if drops["slices"] > top_limit:
            faults.append(f"{net} drops {drops['slices']:.2f}% at the slices, over {top_limit:.2f}%")
        if through_slice > total_limit:
            faults.append(f"{net} drops {through_slice:.2f}% inside a slice, over {total_limit:.2f}%")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-report", required=True)
    parser.add_argument("--slice-watts", action="store_true")
    parser.add_argument("--summary")
    parser.add_argument("--top-limits")
    parser.add_argument("--slice-limits")
    arguments = parser.parse_args()

    # The slice's power in W, for the analysis
    if arguments.slice_watts:
        try:
            print(f"{slice_figures(arguments.slice_report)[1] / 1000:.6f}")
        except CheckError as error:
            print(f"ir: ERROR {error}", file=sys.stderr)
            return 1
        return 0

    if not (arguments.summary and arguments.top_limits and arguments.slice_limits):
        parser.error("--summary, --top-limits and --slice-limits are needed")
    try:
        faults = check(arguments.summary, arguments.top_limits, arguments.slice_limits, arguments.slice_report)
    except CheckError as error:
        print(f"ir: ERROR {error}")
        return 1
    for fault in faults:
        print(f"ir: FAIL {fault}")
    if faults:
        return 1
    print("ir: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
