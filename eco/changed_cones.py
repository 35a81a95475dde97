#!/usr/bin/env python3


import argparse
import gzip
import hashlib
import random
import re
import sys


# LIBERTY
def read_liberty(paths):
    """Returns {cell: {"outputs": set, "inputs": set, "clocks": set, "sequential": bool}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            info = {"outputs": set(), "inputs": set(), "clocks": set(), "sequential": False, "functions": {}}
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                info["sequential"] = True
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    info["outputs"].add(pin.group(2))
                    function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        info["functions"][pin.group(2)] = function.group(1)
                else:
                    info["inputs"].add(pin.group(2))
                if re.search(r"\bclock\s*:\s*\"?true", pin_body):
                    info["clocks"].add(pin.group(2))
            cells[name] = info
    return cells


def group_body(text, brace):
    """Text between the brace at index brace and its partner."""
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise ValueError("unbalanced Liberty group")


# NETLIST
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Returns (ports {name: direction}, instances {name: (master, {pin: net})})."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, flags=re.S)
    if not module:
        raise SystemExit(f"no module {top} in {path}")
    body = module.group(1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, flags=re.M):
        for name in match.group(5).split(","):
            name = clean(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
    if re.search(r"^\s*assign\b", body, flags=re.M):
        raise SystemExit(f"{path}: assign statements are not handled")
    instances = {}
    pattern = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\);", flags=re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = clean(match.group(1)), clean(match.group(2)), match.group(3)
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", connections, flags=re.S):
            value = pin.group(2).strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [clean(item) for item in value[1:-1].split(",")]
                for position, item in enumerate(items):
                    pins[f"{pin.group(1)}[{len(items) - 1 - position}]"] = item
            else:
                pins[pin.group(1)] = clean(value)
        instances[name] = (master, pins)
    return ports, instances


# Registers are matched by their RTL name without the suffix that synthesis appends, so that a register whose reset
# style changed is still the same register.
def base_name(name):
    return name.split("$_")[0]


# CONES
# Each cone is simulated on the same random values of its boundary points in both netlists, so that synthesis may
# build the unchanged logic differently without that logic counting as changed. The proof of the patched database
# against the patched RTL is the judge of the result.
VECTORS = 4096
MASK = (1 << VECTORS) - 1


def python_function(expression, pins):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    words = set(re.findall(r"[A-Za-z_]\w*", text))
    unknown = words - set(pins)
    if unknown:
        raise SystemExit(f"unknown names {sorted(unknown)} in the function {expression}")
    if not re.fullmatch(r"[\w\s()~&|^]*", text):
        raise SystemExit(f"unread function {expression}")
    return text


class Design:
    def __init__(self, path, top, cells, boundary_values):
        self.ports, self.instances = read_netlist(path, top)
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            info = self.cell(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in info["outputs"]:
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {}
        self.boundary_values = boundary_values

    def cell(self, master):
        if master not in self.cells:
            raise SystemExit(f"no Liberty cell {master}")
        return self.cells[master]

    def source(self, net):
        """The boundary point that drives net, or None if a logic cell drives it."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.driver[net]
        info = self.cell(self.instances[name][0])
        if info["sequential"]:
            return ("reg", base_name(name), pin)
        if info.get("block", False):
            return ("block", name, pin)
        return None

    def value(self, net):
        if net in self.values:
            if self.values[net] is None:
                raise SystemExit(f"combinational loop through {net}")
            return self.values[net]
        self.values[net] = None
        boundary = self.source(net)
        if boundary:
            if boundary not in self.boundary_values:
                self.boundary_values[boundary] = random.getrandbits(VECTORS)
            result = self.boundary_values[boundary]
        else:
            name, out_pin = self.driver[net]
            master, pins = self.instances[name]
            info = self.cell(master)
            if out_pin not in info["functions"]:
                raise SystemExit(f"no function for {master}/{out_pin}")
            inputs = [pin for pin in pins if pin not in info["outputs"]]
            text = python_function(info["functions"][out_pin], inputs)
            arguments = {pin: self.value(pins[pin]) for pin in inputs}
            result = eval(text, {"__builtins__": {}}, arguments) & MASK
            if text.strip() in ("1", "0"):
                result = MASK if text.strip() == "1" else 0
        self.values[net] = result
        return result

    def endpoints(self):
        """{key: net}: register and block inputs other than clocks, and output ports."""
        points = {}
        for name, (master, pins) in self.instances.items():
            info = self.cell(master)
            if not (info["sequential"] or info.get("block", False)):
                continue
            owner = base_name(name) if info["sequential"] else name
            for pin, net in pins.items():
                if pin.split("[")[0] in info["outputs"] or pin in info["clocks"]:
                    continue
                points[("reg" if info["sequential"] else "block", owner, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points

    def cone_sources(self, net, seen=None):
        """The boundary points of net's cone."""
        seen = set() if seen is None else seen
        boundary = self.source(net)
        if boundary:
            return {boundary}
        name = self.driver[net][0]
        if name in seen:
            return set()
        seen.add(name)
        master, pins = self.instances[name]
        points = set()
        for pin, input_net in pins.items():
            if pin.split("[")[0] not in self.cell(master)["outputs"]:
                points |= self.cone_sources(input_net, seen)
        return points

    def cone(self, net, cells):
        """Adds to cells the logic cells of net's cone."""
        if self.source(net):
            return
        name = self.driver[net][0]
        if name in cells:
            return
        cells.add(name)
        master, pins = self.instances[name]
        for pin, input_net in pins.items():
            if pin.split("[")[0] not in self.cell(master)["outputs"]:
                self.cone(input_net, cells)


# OUTPUT
def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and re.fullmatch(r"[\w.\[\]$:/-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="hardened blocks among the cells")
    parser.add_argument("--out", required=True, help="Tcl data for the ECO stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    for block in arguments.block:
        if block not in cells:
            raise SystemExit(f"no Liberty view of the block {block}")
        cells[block]["block"] = True
        cells[block]["sequential"] = False
    random.seed(1)
    boundary_values = {}
    old = Design(arguments.old, arguments.top, cells, boundary_values)
    new = Design(arguments.new, arguments.top, cells, boundary_values)

    if old.ports != new.ports:
        raise SystemExit("the ports differ, which an ECO of this kind does not handle")

    old_points = old.endpoints()
    new_points = new.endpoints()
    added = sorted(set(new_points) - set(old_points))
    removed = sorted(set(old_points) - set(new_points))
    changed = sorted(key for key in new_points if key in old_points
                     and new.value(new_points[key]) != old.value(old_points[key]))
    if added or removed:
        raise SystemExit(f"registers or block pins were added ({len(added)}) or removed ({len(removed)}): "
                         f"{(added + removed)[:5]}; the stage copies cones only")

    # CONES OF THE CHANGED POINTS
    cone_cells = set()
    for key in changed:
        new.cone(new_points[key], cone_cells)

    net_names = {}
    boundaries = {}

    def local(net):
        if net in net_names:
            return net_names[net]
        boundary = new.source(net)
        if boundary:
            name = f"eco_in_{len(boundaries)}"
            boundaries[name] = boundary
        else:
            name = f"eco_net_{len(net_names)}"
        net_names[net] = name
        return name

    cell_records = []
    for index, name in enumerate(sorted(cone_cells)):
        master, pins = new.instances[name]
        connections = [(pin, local(net)) for pin, net in sorted(pins.items())]
        cell_records.append((f"eco_cell_{index}", master, connections, name))

    endpoint_records = []
    users = {}
    for key in changed:
        net = new_points[key]
        endpoint_records.append((list(key), local(net)))
        for point in new.cone_sources(net):
            users.setdefault(point, []).append(list(key))

    with open(arguments.out, "w") as handle:
        handle.write("# Generated by eco/changed_cones.py from the synthesized netlists of the released and patched RTL.\n")
        handle.write("set eco_endpoints {\n")
        for key, net in endpoint_records:
            handle.write(f"  {tcl_list([key, net])}\n")
        handle.write("}\nset eco_boundaries {\n")
        for name, boundary in sorted(boundaries.items(), key=lambda item: int(item[0].split("_")[-1])):
            handle.write(f"  {tcl_list([name, list(boundary), users[boundary]])}\n")
        handle.write("}\nset eco_cells {\n")
        for name, master, connections, origin in cell_records:
            handle.write(f"  {tcl_list([name, master, [list(c) for c in connections]])}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"endpoints compared: {len(new_points)}\n")
        handle.write(f"changed: {len(changed)}\n")
        for key in changed:
            handle.write("  " + " ".join(key) + "\n")
        handle.write(f"cells copied: {len(cell_records)}\n")
        for name, master, connections, origin in cell_records:
            handle.write(f"  {name} {master} (from {origin})\n")
        handle.write(f"boundary points: {len(boundaries)}\n")
        for name, boundary in sorted(boundaries.items()):
            handle.write(f"  {name} " + " ".join(boundary) + "\n")
    print(open(arguments.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
