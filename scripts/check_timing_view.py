# ----------------------------------------------------------------------
# check_timing_view.py    Liberty port arcs against the routed timing
# ----------------------------------------------------------------------

import argparse
import pathlib
import re
import shutil
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token.strip('"') if token.startswith('"') else token
    yield None


def read_liberty(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise CheckError(f"no Liberty: {error}")
    stream = tokens(text)
    library = None
    stack = []
    token = next(stream)
    while token is not None:
        if token == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced brace")
            stack.pop()
            token = next(stream)
            continue
        name = token
        token = next(stream)
        if token == ":":
            value = next(stream)
            token = next(stream)
            if token != ";":
                raise CheckError(f"{path}: unread attribute {name} : {value} {token}")
            if stack:
                stack[-1].attributes[name] = value
            token = next(stream)
        elif token == "(":
            arguments = []
            token = next(stream)
            while token != ")":
                if token is None:
                    raise CheckError(f"{path}: file ends inside {name}(")
                if token != ",":
                    arguments.append(token)
                token = next(stream)
            token = next(stream)
            if token == "{":
                group = Group(name, arguments)
                if stack:
                    stack[-1].groups.append(group)
                elif library is None:
                    library = group
                else:
                    raise CheckError(f"{path}: a second library")
                stack.append(group)
                token = next(stream)
            else:
                if stack:
                    stack[-1].complex[name] = arguments
                if token == ";":
                    token = next(stream)
        else:
            raise CheckError(f"{path}: unread statement at {name} {token}")
    if library is None or stack:
        raise CheckError(f"{path}: no complete library group")
    return library


def numbers(text):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise CheckError(f"unread numbers: {text}")


def locate(index, value):
    if len(index) == 1:
        return 0, 0.0
    for upper in range(1, len(index)):
        if value <= index[upper] or upper == len(index) - 1:
            return upper - 1, (value - index[upper - 1]) / (index[upper] - index[upper - 1])


# Value of a table at zero transition and the given load. Loads between
# the indices are interpolated, and a transition index that does not
# start at 0 fails rather than being stretched.
def table_value(library, table, load):
    template = next((group for group in library.children("lu_table_template")
                     if group.arguments == table.arguments), None)
    if template is None:
        raise CheckError(f"no template {table.arguments} in the library")
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        source = table if f"index_{number}" in table.complex else template
        if f"index_{number}" not in source.complex:
            raise CheckError(f"template {table.arguments[0]} has no index_{number}")
        index = numbers(source.complex[f"index_{number}"][0])
        if "capacitance" in variable:
            axes.append(locate(index, load))
        elif "transition" in variable:
            if index[0] != 0:
                raise CheckError(f"template {table.arguments[0]} starts {variable} at {index[0]}, not at 0")
            axes.append((0, 0.0))
        else:
            raise CheckError(f"template {table.arguments[0]} has the variable {variable}")
    rows = [numbers(row) for row in table.complex.get("values", [])]
    if not axes or not rows:
        raise CheckError(f"table {table.kind} of template {table.arguments[0]} has no values")
    if len(axes) == 1:
        rows = [[value] for value in rows[0]]
        axes.append((0, 0.0))

    def at(row, column):
        try:
            return rows[min(row, len(rows) - 1)][min(column, len(rows[0]) - 1)]
        except IndexError:
            raise CheckError(f"table {table.kind} of template {table.arguments[0]} is short")

    (row, down), (column, across) = axes
    upper = at(row, column) + (at(row, column + 1) - at(row, column)) * across
    lower = at(row + 1, column) + (at(row + 1, column + 1) - at(row + 1, column)) * across
    return upper + (lower - upper) * down


def find_pin(cell, name):
    for pin in cell.children("pin"):
        if pin.arguments and pin.arguments[0] == name:
            return pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if pin.arguments and pin.arguments[0] == name:
                return pin
    raise CheckError(f"no pin {name} in cell {cell.arguments[0]}")


def arcs(pin, kind, early=None):
    found = []
    for timing in pin.children("timing"):
        if timing.attributes.get("related_pin") != "clk" or timing.attributes.get("timing_type") != kind:
            continue
        if early is not None and ("sdf_cond" in timing.attributes) != early:
            continue
        found.append(timing)
    if not found:
        which = "" if early is None else (" early" if early else " late")
        raise CheckError(f"pin {pin.arguments[0]} has no{which} {kind} arc from clk")
    return found


def liberty_figures(library, cell_name, figures, load):
    cell = next((cell for cell in library.children("cell") if cell.arguments[0] == cell_name), None)
    if cell is None:
        raise CheckError(f"no cell {cell_name} in the Liberty")
    values = {}
    for port, arc in figures:
        pin = find_pin(cell, port)
        if arc in ("setup", "hold"):
            tables = [table for timing in arcs(pin, f"{arc}_rising") for table in timing.groups
                      if table.kind in ("rise_constraint", "fall_constraint")]
            if not tables:
                raise CheckError(f"pin {port} has no {arc} table")
            values[port, arc] = max(table_value(library, table, load) for table in tables)
        else:
            tables = [table for timing in arcs(pin, "rising_edge", early=(arc == "min")) for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall")]
            if not tables:
                raise CheckError(f"pin {port} has no {arc} table")
            # The timer adds the pin's own capacitance, which stands for
            # the wire inside the level, to the load outside.
            total = load + float(pin.attributes.get("capacitance", 0.0))
            found = [table_value(library, table, total) for table in tables]
            values[port, arc] = max(found) if arc == "max" else min(found)
    return values


# ----------------------------------------------------------------------
# Routed figures
# ----------------------------------------------------------------------

HEAD_LINE = re.compile(r"^level (?P<level>\S+) corner (?P<corner>\S+) period (?P<period>[\d.]+)$")
INPUT_LINE = re.compile(r"^input (?P<port>\S+) setup (?P<setup>-?[\d.]+) hold (?P<hold>-?[\d.]+)$")
OUTPUT_LINE = re.compile(r"^output (?P<port>\S+) max (?P<max>-?[\d.]+) min (?P<min>-?[\d.]+)$")


def read_figures(path):
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"no routed figures: {error}")
    head = None
    figures = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        match = HEAD_LINE.match(line)
        if match and head is None:
            head = match.groupdict()
            continue
        match = INPUT_LINE.match(line)
        if match:
            figures[match["port"], "setup"] = float(match["setup"])
            figures[match["port"], "hold"] = float(match["hold"])
            continue
        match = OUTPUT_LINE.match(line)
        if match:
            figures[match["port"], "max"] = float(match["max"])
            figures[match["port"], "min"] = float(match["min"])
            continue
        raise CheckError(f"unread line in {path}: {line}")
    if head is None:
        raise CheckError(f"{path} has no level line")
    if not figures:
        raise CheckError(f"{path} has no port figures")
    return head, figures


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

ARC_NAMES = {"setup": "setup", "hold": "hold", "max": "clock to output, late", "min": "clock to output, early"}


# The level above derates a clock-to-output arc as it derates its own
# cells, and reads a setup or hold arc as it stands, so the arcs are
# compared as it reads them.
def compare(pairs, tolerance, load, derate):
    rows = []
    problems = []
    for liberty_path, figures_path in pairs:
        head, routed = read_figures(figures_path)
        library = read_liberty(liberty_path)
        expected_name = f"{head['level']}_{head['corner']}"
        if library.arguments[0] != expected_name:
            raise CheckError(f"{liberty_path} is library {library.arguments[0]}, the routed figures are of {expected_name}")
        modelled = liberty_figures(library, head["level"], list(routed), load)
        for port, arc in modelled:
            if arc in derate:
                modelled[port, arc] *= derate[arc]
        for (port, arc), value in routed.items():
            difference = modelled[port, arc] - value
            rows.append((head["level"], head["corner"], port, ARC_NAMES[arc], modelled[port, arc], value, difference))
            if abs(difference) > tolerance:
                problems.append(f"{head['level']} {head['corner']} {port} {ARC_NAMES[arc]}: Liberty "
                                f"{modelled[port, arc]:.1f} ps, routed {value:.1f} ps, {difference:+.1f} ps "
                                f"(at most {tolerance:.1f})")
    return rows, problems


def report(rows, problems, tolerance, out):
    print(f"{'level':9s} {'corner':6s} {'port':24s} {'arc':23s} {'Liberty':>8s} {'routed':>8s} {'difference':>10s}", file=out)
    for level, corner, port, arc, modelled, value, difference in rows:
        print(f"{level:9s} {corner:6s} {port:24s} {arc:23s} {modelled:8.1f} {value:8.1f} {difference:+10.1f}", file=out)
    print(f"\n{len(rows)} arcs in ps, the Liberty at zero transition and the constraints' load, as the "
          f"level above reads it; at most {tolerance:.1f} ps apart", file=out)
    for problem in problems:
        print(f"FAIL {problem}", file=out)
    print(f"timing views: {'PASS' if not problems else 'FAIL'}", file=out)


def run_check(arguments, out):
    if not arguments.pair:
        raise CheckError("no Liberty and routed figures given")
    rows, problems = compare(arguments.pair, arguments.tolerance, arguments.load, derates(arguments))
    report(rows, problems, arguments.tolerance, out)
    return not problems


# ----------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------

# Each case edits the base Liberty or the base figures, or removes one,
# and must fail with the words that it names. The case named clean must
# pass.
def selftest(cases, scratch, tolerance, load, derate):
    cases = pathlib.Path(cases)
    scratch = pathlib.Path(scratch)
    passed = failed = 0
    for case in sorted(cases.glob("*.case")):
        name = case.stem
        settings = {}
        for line in case.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, value = line.partition(" ")
                settings[key] = value.strip()
        folder = scratch / name
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        files = {"liberty": folder / "view.lib", "figures": folder / "view.ports"}
        shutil.copy(cases / "base.lib", files["liberty"])
        shutil.copy(cases / "base.ports", files["figures"])
        if "edit" in settings:
            target = files[settings["edit"]]
            text = target.read_text()
            if settings["from"] not in text:
                print(f"FAIL  {name}: the base {settings['edit']} holds no '{settings['from']}'")
                failed += 1
                continue
            target.write_text(text.replace(settings["from"], settings.get("to", ""), 1))
        if "remove" in settings:
            files[settings["remove"]].unlink()
        try:
            rows, problems = compare([(files["liberty"], files["figures"])], tolerance, load, derate)
            outcome = "; ".join(problems) if problems else None
        except CheckError as error:
            outcome = str(error)
        if name == "clean":
            good = outcome is None
        else:
            good = outcome is not None and settings.get("says", "\0") in outcome
        if good:
            print(f"PASS  {name}" + (f": {settings['says']}" if name != "clean" else " passes"))
            passed += 1
        else:
            print(f"FAIL  {name}: {outcome or 'passed'}")
            failed += 1
    print(f"timing views self-test: {passed} passed, {failed} failed")
    return failed == 0 and passed > 1


def derates(arguments):
    early, late = arguments.derate
    return {"min": early, "max": late}


def main():
    parser = argparse.ArgumentParser(description="Liberty port arcs against the routed timing")
    parser.add_argument("--pair", nargs=2, action="append", metavar=("LIBERTY", "FIGURES"))
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--load", type=float, default=3.0)
    parser.add_argument("--derate", nargs=2, type=float, default=(1.0, 1.0), metavar=("EARLY", "LATE"))
    parser.add_argument("--report")
    parser.add_argument("--selftest")
    parser.add_argument("--scratch", default="build/check_views/timing_cases")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return 0 if selftest(arguments.selftest, arguments.scratch, arguments.tolerance, arguments.load,
                                 derates(arguments)) else 1
        if arguments.report:
            pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
            with open(arguments.report, "w") as out:
                good = run_check(arguments, out)
            sys.stdout.write(pathlib.Path(arguments.report).read_text())
        else:
            good = run_check(arguments, sys.stdout)
        return 0 if good else 1
    except CheckError as error:
        print(f"FAIL {error}")
        print("timing views: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
