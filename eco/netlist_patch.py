#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_patch.py    Functional patch between two gate netlists
# ----------------------------------------------------------------------
"""Finds the registers whose next state differs between the database's
netlist and a netlist synthesized from changed RTL, and writes the gates
that the database lacks as a Tcl list for the ECO stage.

Both netlists are simulated on the same random register states and input
values. A register is changed where its D signature differs. The fan-in
cone of each changed register is taken from the new netlist, and stops at
every net whose signature some net of the database already has, which
then drives the cone in place of the copied gates. A match rests on the
simulation alone, so the patched database must be proved equal to the
new netlist afterwards.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

OUTPUT_DIRECTIONS = ("output",)


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block_after(text, match.end() - 1)
            cells[name] = parse_cell(body)
    return cells


def block_after(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty group")


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "bus_outputs": [], "state": None, "sequential": False}
    for match in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        pin_body = block_after(body, match.end() - 1)
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
        function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
        if direction and direction.group(1) in OUTPUT_DIRECTIONS:
            cell["outputs"][match.group(1)] = function.group(1) if function else None
        elif direction:
            cell["inputs"].append(match.group(1))
    for match in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        bus_body = block_after(body, match.end() - 1)
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
        if direction and direction.group(1) in OUTPUT_DIRECTIONS:
            cell["bus_outputs"].append(match.group(1))
    for kind in ("ff", "latch"):
        match = re.search(r'\n\s*' + kind + r'\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
        if match:
            group = block_after(body, match.end() - 1)
            state = re.search(r'(next_state|data_in)\s*:\s*"([^"]*)"', group)
            cell["state"] = (match.group(1), match.group(2), state.group(2) if state else None)
            cell["sequential"] = True
    if re.search(r'\n\s*(statetable|clock_gating_integrated_cell)', body):
        cell["sequential"] = True
    if cell["bus_outputs"]:
        cell["sequential"] = True
    return cell


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', python)
    return compile(python, expression, "eval")


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def read_netlist(path):
    text = open(path).read()
    header, body = text.split(");", 1)
    directions = {}
    for match in re.finditer(r'^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([^;]+);', body, re.M):
        for name in match.group(3).split(","):
            name = name.strip()
            if match.group(2):
                high, low = map(int, re.findall(r'\d+', match.group(2)))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = match.group(1)
            else:
                directions[name] = match.group(1)
    instances = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', pins):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (master, connections)
    for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', body, re.M):
        raise SystemExit(f"netlist_patch: {path} has an assign ({match.group(0).strip()}), which is not read")
    return directions, instances


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.directions, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in list(self.instances.items()):
            if master not in cells and not connections:
                del self.instances[name]
                continue
            if master not in cells:
                raise SystemExit(f"netlist_patch: {path}: no Liberty cell {master} for {name}")
            outputs = cells[master]["outputs"]
            bus_outputs = cells[master]["bus_outputs"]
            for pin, net in connections.items():
                if pin in outputs or pin.split("[")[0] in bus_outputs:
                    if net in self.driver:
                        raise SystemExit(f"netlist_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self):
        return {name for name, (master, _) in self.instances.items()
                if self.cells[master]["state"] is not None}


# ----------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------

class Simulator:
    """Evaluates every net of a netlist as a bit vector of patterns."""

    def __init__(self, netlist, leaf_value, held, mask):
        self.netlist = netlist
        self.leaf_value = leaf_value
        self.held = held
        self.mask = mask
        self.values = {}
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            expression = self.netlist.cells[master]["outputs"][pin]
            self.functions[key] = compile_function(expression) if expression else None
        return self.functions[key]

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value, pending = self.evaluate(current)
            if pending:
                stack.extend(pending)
                if len(stack) > 10 * len(self.netlist.instances) + 100:
                    raise SystemExit(f"netlist_patch: loop through net {current}")
                continue
            self.values[current] = value & self.mask
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if net in self.held:
            return (self.mask if self.held[net] else 0), []
        if net in ("1'b0", "1'h0"):
            return 0, []
        if net in ("1'b1", "1'h1"):
            return self.mask, []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return self.leaf_value(("port", net)), []
        name, pin = driver
        master, connections = self.netlist.instances[name]
        cell = self.netlist.cells[master]
        if cell["sequential"] or cell["state"] is not None:
            return self.state_output(name, master, pin), []
        function = self.function(master, pin)
        if function is None:
            return self.leaf_value(("pin", name, pin)), []
        variables = {}
        pending = []
        for input_pin in cell["inputs"]:
            input_net = connections.get(input_pin)
            if input_net is None:
                variables[input_pin] = 0
            elif input_net in self.values:
                variables[input_pin] = self.values[input_net]
            else:
                pending.append(input_net)
        if pending:
            return 0, pending
        return eval(function, {"v": variables}), []

    def state_output(self, name, master, pin):
        cell = self.netlist.cells[master]
        if cell["state"] is None or cell["outputs"][pin] is None:
            return self.leaf_value(("pin", name, pin))
        first, second, next_state = cell["state"]
        stored = self.leaf_value(("register", name))
        variables = defaultdict(int)
        for input_pin in cell["inputs"]:
            variables[input_pin] = self.mask
        variables.update({"SE": 0, "SI": 0, "D": stored})
        first_value = eval(compile_function(next_state), {"v": variables}) if next_state else stored
        variables = {first: first_value, second: ~first_value}
        return eval(self.function(master, pin), {"v": variables})


# Each block of patterns draws the leaves with its own chance of a 1, so
# that wide AND and OR terms, which even chances leave constant, take both
# values in some block. Values are ANDs or ORs of that many even draws.
BLOCK_DRAWS = (1, 1, -4, 4, -8, 8)


def leaf_source(patterns, seed):
    cache = {}
    width = patterns // len(BLOCK_DRAWS)

    def value(key):
        if key not in cache:
            generator = random.Random(f"{seed}:{key!r}")
            bits = 0
            for block, draws in enumerate(BLOCK_DRAWS):
                word = generator.getrandbits(width)
                for _ in range(abs(draws) - 1):
                    other = generator.getrandbits(width)
                    word = word & other if draws < 0 else word | other
                bits |= word << (block * width)
            cache[key] = bits
        return cache[key]
    return value


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--patterns", type=int, default=6144)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depth", type=int, default=12, help="levels searched for a rectified net")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)
    mask = (1 << args.patterns) - 1
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    leaf = leaf_source(args.patterns, args.seed)
    old_sim = Simulator(old, leaf, held, mask)
    new_sim = Simulator(new, leaf, held, mask)

    # Registers by next state
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(new_registers - old_registers)
    removed = sorted(old_registers - new_registers)
    if added or removed:
        raise SystemExit(f"netlist_patch: registers added {added[:5]} or removed {removed[:5]}; "
                         "only changed next states are patched")
    changed = []
    for name in sorted(new_registers):
        new_d = new.instances[name][1].get("D")
        old_d = old.instances[name][1].get("D")
        if new_d is None or old_d is None:
            continue
        if new_sim.net(new_d) != old_sim.net(old_d):
            changed.append(name)

    # Logic of the database that only the given loads read, which the ECO
    # stage sweeps, drives no cone.
    def dead_cone(nets, pins):
        dead_nets = set(nets)
        dead_pins = set(pins)
        growing = True
        while growing:
            growing = False
            for net in list(dead_nets):
                driver = old.driver.get(net)
                if driver is None or cells[old.instances[driver[0]][0]]["sequential"]:
                    continue
                instance = driver[0]
                master, connections = old.instances[instance]
                outputs = [connections[pin] for pin in cells[master]["outputs"] if pin in connections]
                if all(all(load in dead_pins for load in old.loads[output]) for output in outputs):
                    for pin, input_net in connections.items():
                        if pin not in cells[master]["outputs"] and (instance, pin) not in dead_pins:
                            dead_pins.add((instance, pin))
                            if input_net not in dead_nets and all(load in dead_pins for load in old.loads[input_net]):
                                dead_nets.add(input_net)
                                growing = True
        return {net for net in dead_nets if all(load in dead_pins for load in old.loads[net])}

    # A single net of the database whose new function gives every changed
    # register its new next state is preferred to new cones: its loads move
    # to a net with that function, and the gates behind it go.
    old_d = {name: old.instances[name][1]["D"] for name in changed}
    targets = {name: new_sim.net(new.instances[name][1]["D"]) for name in changed}
    changed_pins = {(name, "D") for name in changed}

    def fanout_cone(net, limit=4000):
        """Nets that a net reaches, or None where it reaches more than the changed registers."""
        seen = {net}
        work = [net]
        while work:
            current = work.pop()
            if current in old.directions and old.directions[current] == "output":
                return None
            for instance, pin in old.loads[current]:
                master, connections = old.instances[instance]
                if cells[master]["sequential"]:
                    if (instance, pin) not in changed_pins:
                        return None
                    continue
                for output_pin in cells[master]["outputs"]:
                    output = connections.get(output_pin)
                    if output and output not in seen:
                        seen.add(output)
                        work.append(output)
                        if len(seen) > limit:
                            return None
        return seen

    def fanin_nets(nets, depth):
        found = set()
        layer = set(nets)
        for _ in range(depth):
            following = set()
            for net in layer:
                if net in found:
                    continue
                found.add(net)
                driver = old.driver.get(net)
                if driver is None or cells[old.instances[driver[0]][0]]["sequential"]:
                    continue
                master, connections = old.instances[driver[0]]
                following |= {input_net for pin, input_net in connections.items()
                              if pin not in cells[master]["outputs"]}
            layer = following
        return found

    new_by_signature = defaultdict(list)
    for net in sorted(set(new.driver)):
        new_by_signature[new_sim.net(net)].append(net)

    rectification = None
    for point in sorted(fanin_nets(old_d.values(), args.depth)):
        if point in held or point in old.directions or not old.driver.get(point):
            continue
        if cells[old.instances[old.driver[point][0]][0]]["sequential"]:
            continue
        reach = fanout_cone(point)
        if reach is None:
            continue
        forced = [Simulator(old, leaf, {**held, point: value}, mask) for value in (0, 1)]
        need_one = need_zero = 0
        possible = True
        for name in changed:
            allow_zero = ~(forced[0].net(old_d[name]) ^ targets[name]) & mask
            allow_one = ~(forced[1].net(old_d[name]) ^ targets[name]) & mask
            if (allow_zero | allow_one) != mask:
                possible = False
                break
            need_one |= allow_one & ~allow_zero
            need_zero |= allow_zero & ~allow_one
        if not possible or need_one & need_zero or not need_one or not need_zero:
            continue
        care = need_one | need_zero
        for value, nets in new_by_signature.items():
            if value & care == need_one:
                candidate = (len(reach), point, nets[0], value)
                if rectification is None or candidate[:2] < rectification[:2]:
                    rectification = candidate
                break

    # Nets behind the changed loads may not drive the new cones either,
    # since they would close a loop through them.
    if rectification:
        _, point, source, source_value = rectification
        dead_nets = dead_cone([point], old.loads[point]) | {point}
        excluded = dead_nets | fanout_cone(point)
    else:
        dead_nets = dead_cone(old_d.values(), changed_pins)
        excluded = dead_nets

    # Signatures of every other net of the database
    by_signature = defaultdict(list)
    for net in sorted(set(old.driver) | set(old.loads)):
        if net in held or net in excluded:
            continue
        value = old_sim.net(net)
        if 1 < bin(value).count("1") < args.patterns - 1:
            by_signature[value].append(net)

    # Cones from the new netlist
    copied = {}
    new_nets = {}
    matched = {}
    unmatched_leaves = []

    def reference(net):
        if net in new_nets:
            return ["new", new_nets[net]]
        value = new_sim.net(net)
        candidates = by_signature.get(value)
        if candidates:
            matched[net] = candidates
            return ["old"] + candidates
        driver = new.driver.get(net)
        if driver is None or cells[new.instances[driver[0]][0]]["sequential"]:
            unmatched_leaves.append(net)
            return ["old", net]
        name, pin = driver
        new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        instance = f"{args.prefix}{len(copied)}"
        master, connections = new.instances[name]
        copied[name] = (instance, master, {})
        for input_pin, input_net in sorted(connections.items()):
            if input_pin in cells[master]["outputs"]:
                if input_net == net:
                    copied[name][2][input_pin] = ["new", new_nets[net]]
                continue
            copied[name][2][input_pin] = reference(input_net)
        return ["new", new_nets[net]]

    sys.setrecursionlimit(100000)
    rewire = []
    if rectification:
        rewire.append(("loads", point, "-", reference(source)))
    else:
        for name in changed:
            rewire.append(("pin", name, "D", reference(new.instances[name][1]["D"])))

    if unmatched_leaves:
        raise SystemExit(f"netlist_patch: leaves without a match in the database: {unmatched_leaves[:10]}")

    # Tcl lists for the ECO stage
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n")
        out.write("# Each reference is {new NET} or {old CANDIDATE ...}, candidates being equal nets.\n\n")
        out.write("set patch_nets {\n")
        for net in new_nets.values():
            out.write(f"    {net}\n")
        out.write("}\n\nset patch_cells {\n")
        for source, (instance, master, pins) in copied.items():
            out.write(f"    {{{instance} {master} {tcl_word(source)} {{\n")
            for pin, ref in pins.items():
                out.write(f"        {pin} {{{' '.join(tcl_word(word) for word in ref)}}}\n")
            out.write("    }}\n")
        out.write("}\n\nset patch_rewire {\n")
        for kind, name, pin, ref in rewire:
            out.write(f"    {{{kind} {tcl_word(name)} {pin} {{{' '.join(tcl_word(word) for word in ref)}}}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"old netlist        {args.old}\n")
        out.write(f"new netlist        {args.new}\n")
        out.write(f"patterns           {args.patterns} (seed {args.seed})\n")
        out.write(f"registers          {len(new_registers)}\n")
        out.write(f"changed registers  {len(changed)}\n")
        for name in changed:
            out.write(f"  {name}\n")
        if rectification:
            out.write(f"rectified net      {point}, its loads moved to the function of {source} "
                      f"(new netlist), which reaches {len(fanout_cone(point))} nets\n")
        else:
            out.write("rectified net      none; the changed registers take cones of the new netlist\n")
        out.write(f"database nets left without a load  {len(dead_nets)}\n")
        out.write(f"cells copied       {len(copied)}\n")
        for source, (instance, master, _) in copied.items():
            out.write(f"  {instance:<12} {master:<24} from {source}\n")
        out.write(f"nets matched       {len(matched)}\n")
        for net, candidates in sorted(matched.items()):
            shown = " ".join(candidates[:4]) + (" ..." if len(candidates) > 4 else "")
            out.write(f"  {net:<12} = {shown}\n")
    print(f"netlist_patch: {len(changed)} changed registers, {len(copied)} cells copied, "
          f"{len(matched)} nets matched in the database")
    if not changed:
        raise SystemExit("netlist_patch: no register changed, so the patch is empty")


if __name__ == "__main__":
    main()
