#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import math
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ENGINE_SOURCE = ROOT / "scripts" / "fault_sample.cpp"

AND, OR, NOT, ZERO, ONE = -1, -2, -3, -4, -5
NET_FAULT, SLOT_FAULT, FREEZE_FAULT = 0, 1, 2


# Units by hierarchy name, with the tile's own operand registers and the ports whose buffers each drives.
UNITS = (
    ("adder", ("u_adder",)),
    ("multiplier", ("u_multiplier",)),
    ("sum-across", ("u_sum_across",)),
    ("result stage", ("u_result", "out_data", "out_par")),
    ("injection", ("u_inject",)),
    ("control", ("u_control",)),
    ("residue checker", ("u_residue_check", "out_err")),
    ("operand registers", ("t0_a", "t0_addend")),
    ("clock network", ()),
    ("tile level", ()),
)
REQUIRED_UNITS = ("adder", "multiplier", "sum-across", "result stage", "injection")
SIGNED_DECISIONS = ("CMPGTS", "MINS", "MAXS")


class Failure(Exception):
    pass


# LIBERTY
# Only what the simulation needs is read: pin directions, output functions, the flop's next state
# and the clock gate's pins.
LIBERTY_ITEM = re.compile(
    r'\bcell\s*\(\s*"?([\w.]+)"?\s*\)'
    r'|(?<![\w])pin\s*\(\s*"?(\w+)"?\s*\)'
    r'|\bdirection\s*:\s*(\w+)'
    r'|(?<![\w])function\s*:\s*"([^"]*)"'
    r'|\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
    r'|\bnext_state\s*:\s*"([^"]*)"'
    r'|\bclock_gating_integrated_cell\s*:\s*"?(\w+)'
    r'|\bclock_gate_(enable|test|clock|out)_pin\s*:\s*true'
)
LIBERTY_LINE = re.compile(r"^[ \t]*(?:cell|pin|direction|function|ff|next_state|clock_gat\w*)\b.*$", re.M)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clock_gate = {}


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = "\n".join(LIBERTY_LINE.findall(handle.read()))
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            name, pin_name, direction, function, state, state_inverse, next_state, gating, gate_pin = match.groups()
            if name is not None:
                cell = Cell(name) if name in wanted else None
                if cell:
                    cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif pin_name is not None:
                pin = pin_name
            elif direction is not None and pin:
                cell.directions[pin] = direction
            elif function is not None and pin:
                cell.functions[pin] = function
            elif state is not None:
                cell.state = (state, state_inverse)
            elif next_state is not None:
                cell.next_state = next_state
            elif gating is not None:
                cell.clock_gate["kind"] = gating
            elif gate_pin is not None and pin:
                cell.clock_gate[gate_pin] = pin
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Failure(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# BOOLEAN FUNCTIONS
# Liberty's operators by binding: ! and ', then ^, then * & or juxtaposition, then + |.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!'^*&+|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise Failure(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            right = primary()
            node = ("or", ("and", node, ("not", right)), ("and", ("not", node), right))
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise Failure(f"cannot read function {text}")
    return tree


def compile_function(tree, inputs):
    program = []

    def emit(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in inputs:
                raise Failure(f"function reads {node[1]}, which the cell does not have here")
            program.append(inputs.index(node[1]))
        elif kind == "const":
            program.append(ONE if node[1] else ZERO)
        elif kind == "not":
            emit(node[1])
            program.append(NOT)
        else:
            emit(node[1])
            emit(node[2])
            program.append(AND if kind == "and" else OR)

    emit(tree)
    return program


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(child) for child in tree[1:]))


# NETLIST
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*({IDENTIFIER}(?:\s*\[\d+\])?)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*$")


def bare(name):
    name = name.strip()
    return re.sub(r"\s+", "", name[1:] if name.startswith("\\") else name)


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        raise Failure(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Failure(f"module {top} in {path} has no endmodule, so the file is cut short")
    body = text[start.end():end]
    header, _, body = body.partition(";")
    ports = {"input": [], "output": []}
    instances = []
    for statement in body.split(";"):
        port = PORT.match(statement)
        if port:
            direction, high, low, name = port.groups()
            if high is None:
                ports[direction].append(name)
            else:
                step = 1 if int(low) <= int(high) else -1
                ports[direction] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            continue
        if re.match(r"^\s*(wire|assign)\b", statement) or not statement.strip():
            if re.match(r"^\s*assign\b", statement):
                raise Failure("the netlist has assign statements, which this reader does not take")
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise Failure(f"cannot read statement: {statement.strip()[:80]}")
        pins = {bare(pin): bare(net) for pin, net in CONNECTION.findall(instance.group(3)) if net}
        instances.append((bare(instance.group(1)), bare(instance.group(2)), pins))
    return ports, instances


# CIRCUIT
class Circuit:
    def __init__(self, netlist, top, liberty):
        self.ports, self.instances = read_netlist(netlist, top)
        self.cells = read_liberty(liberty, {cell for cell, _, _ in self.instances})
        self.net_index = {}
        self.slot_index = {}
        self.gates = []
        self.flops = []
        self.clock_gates = []
        self.constants = []
        self.fault_sites = []
        self.build()

    def net(self, name):
        return self.net_index.setdefault(name, len(self.net_index))

    def slot(self, instance, pin):
        return self.slot_index.setdefault((instance, pin), len(self.slot_index))

    def build(self):
        for name in self.ports["input"] + self.ports["output"]:
            self.net(name)

        # Clock network: from the clock port through buffers, inverters and clock gates.
        readers = defaultdict(list)
        for cell_name, instance, pins in self.instances:
            cell = self.cells[cell_name]
            for pin, net in pins.items():
                if cell.directions.get(pin) == "input":
                    readers[net].append((cell_name, instance, pin, pins))
        self.readers = readers
        clock_nets = {"clk"}
        clock_cells = set()
        frontier = ["clk"]
        while frontier:
            net = frontier.pop()
            for cell_name, instance, pin, pins in readers[net]:
                cell = self.cells[cell_name]
                if cell.clock_gate and pin == cell.clock_gate.get("clock"):
                    output = pins.get(cell.clock_gate["out"])
                elif cell.state is None and re.match(r"(BUF|INV|HB)", cell_name):
                    output = pins.get("Y")
                elif cell.state is not None and cell.functions:
                    continue
                else:
                    raise Failure(f"the clock reaches {instance} ({cell_name}) pin {pin} as data")
                clock_cells.add(instance)
                if output and output not in clock_nets:
                    clock_nets.add(output)
                    frontier.append(output)
        driver = {}
        for cell_name, instance, pins in self.instances:
            for pin, net in pins.items():
                if self.cells[cell_name].directions.get(pin) == "output":
                    driver[net] = (cell_name, instance, pin, pins)

        # The clock pins a flop depends on: every pin on its path back to the port, and its gate.
        def clock_path(net):
            pins = []
            gate = None
            while net != "clk":
                if net not in driver:
                    raise Failure(f"clock net {net} has no driver")
                cell_name, instance, pin, connections = driver[net]
                cell = self.cells[cell_name]
                pins.append((instance, pin))
                if cell.clock_gate:
                    if gate is not None:
                        raise Failure(f"two clock gates in series at {instance}")
                    gate = instance
                    net = connections[cell.clock_gate["clock"]]
                    pins.append((instance, cell.clock_gate["clock"]))
                else:
                    net = connections["A"]
                    pins.append((instance, "A"))
            return pins, gate

        self.clock_cells = clock_cells
        gate_index = {}
        freeze = defaultdict(list)
        combinational = []
        for cell_name, instance, pins in self.instances:
            cell = self.cells[cell_name]
            if instance in clock_cells and not cell.clock_gate:
                continue
            if cell.clock_gate:
                enable = cell.clock_gate["enable"]
                test = cell.clock_gate["test"]
                gate_index[instance] = len(self.clock_gates)
                self.clock_gates.append((self.net(pins[enable]), self.slot(instance, enable),
                                         self.net(pins[test]), self.slot(instance, test)))
                self.fault_sites += [(instance, enable, SLOT_FAULT, self.slot(instance, enable)),
                                     (instance, test, SLOT_FAULT, self.slot(instance, test))]
            elif cell.state is not None:
                clock_pin = next((pin for pin in pins if self.cells[cell_name].directions.get(pin) == "input"
                                  and pins[pin] in clock_nets), None)
                if clock_pin is None:
                    # A flop off every clock with no output net (a spare) holds no state of the design.
                    if any(pins.get(pin) for pin, way in cell.directions.items() if way == "output"):
                        raise SystemExit(f"{instance}: a flop on no clock drives a net")
                    continue
                path, gate = clock_path(pins[clock_pin])
                index = len(self.flops)
                for site in [(instance, clock_pin)] + path:
                    freeze[site].append(index)
                tree = parse_function(cell.next_state)
                inputs = sorted(variables(tree))
                outputs = [pin for pin in pins if cell.directions.get(pin) == "output"]
                if len(outputs) != 1 or cell.functions[outputs[0]] not in cell.state:
                    raise Failure(f"{cell_name}: only flops with one output that is the state itself are handled")
                output = outputs[0]
                self.flops.append({
                    "output": self.net(pins[output]),
                    "invert": cell.functions[output] == cell.state[1],
                    "inputs": [(self.net(pins[pin]), self.slot(instance, pin)) for pin in inputs],
                    "program": compile_function(tree, inputs),
                    "gate": gate,
                })
                self.fault_sites += [(instance, pin, SLOT_FAULT, self.slot(instance, pin)) for pin in inputs]
                self.fault_sites.append((instance, output, NET_FAULT, self.net(pins[output])))
            else:
                combinational.append((cell_name, instance, pins))
        for flop in self.flops:
            flop["gate"] = gate_index[flop["gate"]] if flop["gate"] is not None else -1
        for (instance, pin), flops in freeze.items():
            self.fault_sites.append((instance, pin, FREEZE_FAULT, tuple(sorted(set(flops)))))

        # Combinational cells in the order of their inputs.
        pending = []
        for cell_name, instance, pins in combinational:
            cell = self.cells[cell_name]
            inputs = sorted(pin for pin in pins if cell.directions.get(pin) == "input")
            for pin in inputs:
                self.fault_sites.append((instance, pin, SLOT_FAULT, self.slot(instance, pin)))
            for pin in sorted(pin for pin in pins if cell.directions.get(pin) == "output"):
                if pin not in cell.functions:
                    raise Failure(f"{cell_name} pin {pin} has no function")
                tree = parse_function(cell.functions[pin])
                used = [name for name in inputs if name in variables(tree)]
                gate = {
                    "output": self.net(pins[pin]),
                    "inputs": [(self.net(pins[name]), self.slot(instance, name)) for name in used],
                    "program": compile_function(tree, used),
                }
                self.fault_sites.append((instance, pin, NET_FAULT, self.net(pins[pin])))
                if used:
                    pending.append(gate)
                else:
                    value = 1 if gate["program"] == [ONE] else 0
                    self.constants.append((gate["output"], value))

        known = {self.net_index[name] for name in self.ports["input"]}
        known |= {flop["output"] for flop in self.flops} | {net for net, _ in self.constants}
        consumers = defaultdict(list)
        waiting = []
        for gate in pending:
            unknown = {net for net, _ in gate["inputs"] if net not in known}
            waiting.append(len(unknown))
            for net in unknown:
                consumers[net].append(len(waiting) - 1)
        ready = [i for i, count in enumerate(waiting) if count == 0]
        while ready:
            index = ready.pop()
            gate = pending[index]
            self.gates.append(gate)
            for reader in consumers.pop(gate["output"], []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(self.gates) != len(pending):
            raise Failure(f"{len(pending) - len(self.gates)} cells sit on a combinational loop or an undriven net")

    # A cell that synthesis or repair left outside the hierarchy is placed with the first register,
    # hierarchical cell or output port that it feeds.
    def place(self, instance):
        if instance in self.clock_cells:
            return "clock tree"
        if "/" in instance:
            return instance.split("/")[0]
        if "$" in instance:
            return re.sub(r"(\[\d+\])?\$.*$", "", instance)
        if not hasattr(self, "outputs_of"):
            self.outputs_of = {}
            self.registers = set()
            self.output_ports = set(self.ports["output"])
            for cell_name, name, pins in self.instances:
                cell = self.cells[cell_name]
                if cell.state is not None:
                    self.registers.add(name)
                self.outputs_of[name] = [net for pin, net in pins.items() if cell.directions.get(pin) == "output"]
        seen = {instance}
        frontier = [instance]
        while frontier:
            following = []
            for name in frontier:
                if name != instance and ("/" in name or name in self.registers):
                    return re.sub(r"(\[\d+\])?\$.*$", "", name.split("/")[0])
                for net in self.outputs_of[name]:
                    if net in self.output_ports:
                        return re.sub(r"\[\d+\]$", "", net)
                    for _, reader, _, _ in self.readers[net]:
                        if reader not in seen:
                            seen.add(reader)
                            following.append(reader)
            frontier = following
        return "top level"

    # UNITS
    # A cell inside a module belongs to that module's unit, and clock buffers and clock gates form their own.
    # A top-level cell goes to the one unit that its logic reaches, ignoring scan inputs, which are idle in
    # the functional workload. Where it reaches several, it goes to the unit that drives it, so the inverters
    # and buffers on the operand register outputs join the operand registers.
    def unit(self, instance):
        if not hasattr(self, "unit_prefixes"):
            self.unit_prefixes = {prefix: name for name, prefixes in UNITS for prefix in prefixes}
            self.driver_of = {}
            self.inputs_of = {}
            for cell_name, name, pins in self.instances:
                cell = self.cells[cell_name]
                self.inputs_of[name] = [net for pin, net in pins.items() if cell.directions.get(pin) == "input"]
                for pin, net in pins.items():
                    if cell.directions.get(pin) == "output":
                        self.driver_of[net] = name
            self.place(instance)
        if instance in self.clock_cells:
            return "clock network"
        own = self.destination(instance)
        if instance in self.registers:
            return self.unit_prefixes.get(own, "tile level")
        reached = set()
        seen = {instance}
        frontier = [instance]
        while frontier:
            following = []
            for name in frontier:
                for net in self.outputs_of[name]:
                    if net in self.output_ports:
                        reached.add(re.sub(r"\[\d+\]$", "", net))
                    for cell_name, reader, pin, _ in self.readers[net]:
                        if reader in seen or (pin == "SI" and self.cells[cell_name].state is not None):
                            continue
                        seen.add(reader)
                        if reader in self.clock_cells:
                            reached.add("clock")
                        elif self.destination(reader) is None:
                            following.append(reader)
                        elif own is None and "/" in reader and reader not in self.registers:
                            reached.add(self.unit(reader))
                        elif self.destination(reader) != own:
                            reached.add(self.destination(reader))
            frontier = following
        names = {name for name, _ in UNITS}
        units = {name if name in names else self.unit_prefixes.get(name, "clock network" if name == "clock"
                                                                    else "tile level") for name in reached}
        if own is not None:
            # Synthesis sometimes moves a cell that feeds several units into one of their modules,
            # such as an operand register's output inverter, so such a cell goes to the unit driving it.
            if len(units - {self.unit_prefixes.get(own)}) < 2:
                return self.unit_prefixes.get(own, "tile level")
        elif len(units) == 1:
            return units.pop()
        elif not units:
            return "tile level"
        sources = set()
        seen = {instance}
        frontier = [instance]
        while frontier:
            following = []
            for name in frontier:
                for net in self.inputs_of[name]:
                    driver = self.driver_of.get(net)
                    if driver is None or driver in seen:
                        continue
                    seen.add(driver)
                    if self.destination(driver) is not None:
                        sources.add(self.unit_prefixes.get(self.destination(driver), "tile level"))
                    elif driver not in self.clock_cells:
                        following.append(driver)
            frontier = following
        if own is not None:
            return sources.pop() if len(sources) == 1 else self.unit_prefixes.get(own, "tile level")
        return sources.pop() if len(sources) == 1 else "tile level"

    # The module or top-level register that a cell is part of, or None for top-level logic.
    def destination(self, instance):
        if "/" in instance:
            return instance.split("/")[0]
        if instance in self.registers:
            return re.sub(r"(\[\d+\])?\$.*$", "", instance)
        return None

    def bits(self, port, width):
        return [self.net_index[f"{port}[{bit}]"] for bit in range(width)]


# OPERATIONS
OPCODES = {
    "ADD": 0x00, "SUB": 0x01, "CMPEQ": 0x02, "CMPGTU": 0x04, "CMPGTS": 0x05, "MINU": 0x06, "MINS": 0x07,
    "MAXU": 0x08, "MAXS": 0x09, "MULEU": 0x0C, "MULES": 0x0D, "MULOU": 0x0E, "MULOS": 0x0F,
    "SUMWU": 0x10, "SUMWS": 0x11, "SUMDU": 0x12, "SUMDS": 0x13, "SUMQU": 0x14, "SUMQS": 0x15,
}
WIDTHS = (8, 16, 32, 64, 128)


def legal_operations():
    pairs = []
    for name in ("ADD", "SUB", "CMPEQ", "CMPGTU", "CMPGTS", "MINU", "MINS", "MAXU", "MAXS"):
        pairs += [(name, width) for width in WIDTHS]
    for name in ("MULEU", "MULES", "MULOU", "MULOS"):
        pairs += [(name, width) for width in (8, 16, 32)]
    pairs += [(name, width) for name in ("SUMWU", "SUMWS") for width in (8, 16)]
    pairs += [(name, 32) for name in ("SUMDU", "SUMDS", "SUMQU", "SUMQS")]
    return pairs


def operation_class(name):
    return 1 if name.startswith("MUL") else 2 if name.startswith("SUM") else 0


def elements(value, width):
    return [(value >> (width * i)) & ((1 << width) - 1) for i in range(128 // width)]


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def pack(values, width):
    return sum((value & ((1 << width) - 1)) << (width * i) for i, value in enumerate(values))


def reference(name, width, a, b):
    is_signed = OPCODES[name] & 1 and name not in ("SUB",)
    extend = (lambda v, w: signed(v, w)) if is_signed else (lambda v, w: v)
    mask = (1 << width) - 1
    pairs = list(zip(elements(a, width), elements(b, width)))
    if name == "ADD":
        return pack([x + y for x, y in pairs], width)
    if name == "SUB":
        return pack([x - y for x, y in pairs], width)
    if name == "CMPEQ":
        return pack([mask if x == y else 0 for x, y in pairs], width)
    if name.startswith("CMPGT"):
        return pack([mask if extend(x, width) > extend(y, width) else 0 for x, y in pairs], width)
    if name.startswith("MIN"):
        return pack([x if extend(x, width) <= extend(y, width) else y for x, y in pairs], width)
    if name.startswith("MAX"):
        return pack([x if extend(x, width) >= extend(y, width) else y for x, y in pairs], width)
    if name.startswith("MUL"):
        odd = name.startswith("MULO")
        products = [extend(x, width) * extend(y, width) for x, y in pairs[odd::2]]
        return pack(products, 2 * width)
    group = {"SUMW": 32, "SUMD": 64, "SUMQ": 128}[name[:4]]
    sources = elements(a, width)
    per_group = group // width
    sums = [sum(extend(v, width) for v in sources[i:i + per_group]) for i in range(0, len(sources), per_group)]
    return pack(sums, group)


# Operands mix uniform values with equal, zero, all-ones and sign-boundary elements, so that
# equality, carries across whole elements and signed selects all occur.
def operand_pair(generator, width):
    a = generator.getrandbits(128)
    b = generator.getrandbits(128)
    mask = (1 << width) - 1
    special = (0, 1, mask, 1 << (width - 1), (1 << (width - 1)) - 1)
    a_elements = elements(a, width)
    b_elements = elements(b, width)
    for i in range(len(a_elements)):
        draw = generator.random()
        if draw < 0.15:
            b_elements[i] = a_elements[i]
        elif draw < 0.3:
            a_elements[i] = generator.choice(special)
        elif draw < 0.45:
            b_elements[i] = generator.choice(special)
    return pack(a_elements, width), pack(b_elements, width)


# An add-class operation two cycles behind a long one would meet it in the result stage, which the
# top never allows, so a free cycle goes between them.
def schedule(seed, repeats):
    generator = random.Random(seed)
    work = legal_operations() * repeats
    generator.shuffle(work)
    cycles = []
    issued = []
    reset_cycles = 8
    for _ in range(reset_cycles):
        cycles.append({"rst_n": 0, "in_valid": 0})
    cycles.append({"rst_n": 1, "in_valid": 0})
    for name, width in work:
        while operation_class(name) == 0 and cycles[-2].get("long"):
            cycles.append({"rst_n": 1, "in_valid": 0})
        a, b = operand_pair(generator, width)
        latency = 2 if operation_class(name) == 0 else 4
        issued.append({"name": name, "width": width, "a": a, "b": b, "cycle": len(cycles),
                       "result_cycle": len(cycles) + latency, "class": operation_class(name),
                       "expected": reference(name, width, a, b)})
        cycles.append({"rst_n": 1, "in_valid": 1, "op": OPCODES[name], "width": WIDTHS.index(width),
                       "a": a, "b": b, "long": operation_class(name) != 0})
    for _ in range(6):
        cycles.append({"rst_n": 1, "in_valid": 0})

    # Idle cycles carry random operands and codes, which the tile must ignore.
    for cycle in cycles:
        if not cycle["in_valid"]:
            cycle.update(op=generator.getrandbits(5), width=generator.getrandbits(3),
                         a=generator.getrandbits(128), b=generator.getrandbits(128))
    issued.sort(key=lambda operation: operation["result_cycle"])
    return cycles, issued


# ENGINE
def engine(build):
    digest = hashlib.sha256(ENGINE_SOURCE.read_bytes()).hexdigest()[:12]
    binary = build / f"fault_engine_{digest}"
    if not binary.exists():
        result = subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", "-o", str(binary), str(ENGINE_SOURCE)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"engine does not compile:\n{result.stderr[-2000:]}")
    return binary


def write_model(circuit, cycles, issued, path):
    inputs = [name for name in circuit.ports["input"] if name != "clk"]
    with open(path, "w") as out:
        out.write(f"nets {len(circuit.net_index)} {max(1, len(circuit.slot_index))}\n")
        out.write(f"constants {len(circuit.constants)}\n")
        for net, value in circuit.constants:
            out.write(f"{net} {value}\n")

        def gate_line(output, invert, inputs, program):
            pairs = " ".join(f"{net} {slot}" for net, slot in inputs)
            return f"{output} {int(invert)} {len(inputs)} {pairs} {len(program)} {' '.join(map(str, program))}\n"

        out.write(f"gates {len(circuit.gates)}\n")
        for gate in circuit.gates:
            out.write(gate_line(gate["output"], False, gate["inputs"], gate["program"]))
        out.write(f"flops {len(circuit.flops)}\n")
        for flop in circuit.flops:
            out.write(gate_line(flop["output"], flop["invert"], flop["inputs"], flop["program"]).rstrip("\n"))
            out.write(f" {flop['gate']}\n")
        out.write(f"clock_gates {len(circuit.clock_gates)}\n")
        for gate in circuit.clock_gates:
            out.write(" ".join(map(str, gate)) + "\n")
        out.write(f"inputs {len(inputs)} {' '.join(str(circuit.net_index[name]) for name in inputs)}\n")
        for section, port, width in (("data", "out_data", 128), ("parity", "out_par", 16), ("errors", "out_err", 16)):
            out.write(f"{section} {width} {' '.join(map(str, circuit.bits(port, width)))}\n")

        out.write(f"stimulus {len(cycles)}\n")
        for cycle in cycles:
            values = {"rst_n": cycle["rst_n"], "in_valid": cycle["in_valid"]}
            for port, width, field in (("in_op", 5, "op"), ("in_width", 3, "width"), ("in_a", 128, "a"),
                                       ("in_b", 128, "b")):
                for bit in range(width):
                    values[f"{port}[{bit}]"] = (cycle[field] >> bit) & 1
            out.write("".join(str(values.get(name, 0)) for name in inputs) + "\n")
        out.write(f"observations {len(issued)}\n")
        for operation in issued:
            out.write(f"{operation['result_cycle']} {operation['class']} {OPCODES[operation['name']]}\n")


def write_faults(faults, path):
    with open(path, "w") as out:
        out.write(f"{len(faults)}\n")
        for instance, pin, kind, site, polarity in faults:
            sites = site if kind == FREEZE_FAULT else (site,)
            out.write(f"{kind} {polarity} {len(sites)} {' '.join(map(str, sites))}\n")


def run_engine(binary, model, faults, out, threads):
    fault_file = out.with_suffix(".faults")
    write_faults(faults, fault_file)
    result = subprocess.run([str(binary), str(model), str(fault_file), str(out), str(threads)],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0:
        raise Failure(f"engine exit {result.returncode}: {result.stderr.strip()[-500:]}")
    lines = out.read_text().splitlines()
    good_count = int(lines[0].split()[1])
    good = [line.split() for line in lines[1:1 + good_count]]
    outcomes = []
    for line in lines[2 + good_count:]:
        fields = line.split()
        if len(fields) != 9:
            raise Failure(f"engine outcome has {len(fields)} fields, not 9")
        outcomes.append(tuple(map(int, fields[:7])) + tuple(fields[7:]))
    if len(outcomes) != len(faults):
        raise Failure("engine returned fewer outcomes than faults")
    return good, outcomes


# The fault-free lanes must give the reference result, even parity and no check flag, or nothing
# that follows can be trusted.
def check_good_machine(good, issued):
    wrong = []
    for operation, (data, parity, errors) in zip(issued, good):
        value = int(data, 2)
        expected_parity = sum((bin((operation["expected"] >> (8 * i)) & 0xFF).count("1") & 1) << i for i in range(16))
        if value != operation["expected"] or int(parity, 2) != expected_parity or int(errors, 2) != 0:
            wrong.append(f"{operation['name']} at width {operation['width']}, issued in cycle {operation['cycle']}: "
                         f"result {value:032x}, expected {operation['expected']:032x}, check flags {int(errors, 2):04x}")
    if len(good) != len(issued):
        wrong.append(f"{len(good)} fault-free results for {len(issued)} operations")
    return wrong


# COVERAGE
# Three-sigma bound on the coverage C of the whole population from the coverage x of a random sample
# of Ns faults: C = x + (4.5 / Ns) * (1 +- sqrt(1 + 0.44 * Ns * x * (1 - x))). It is the solution of
# |x - C| = 3 * sqrt(C * (1 - C) / Ns) and holds for Ns much smaller than the population.
def three_sigma(x, sample):
    spread = math.sqrt(1 + 0.44 * sample * x * (1 - x))
    return max(0.0, x + 4.5 / sample * (1 - spread)), min(1.0, x + 4.5 / sample * (1 + spread))


# The bound is widest at x = 0.5, so this many result-corrupting faults keep it within the margin at any coverage.
def required_sample(margin):
    sample = 10
    while max(abs(edge - 0.5) for edge in three_sigma(0.5, sample)) > margin:
        sample += 10
    return sample


# SAMPLING PLAN
# Each plan walks its own seeded random order of its population and stops at the fault that brings the
# count of result-corrupting faults to the plan's size, or at the end of the population, which is then
# simulated whole.
class Plan:
    def __init__(self, name, members, needed, seed):
        self.name = name
        self.members = members
        self.order = list(members)
        random.Random(seed).shuffle(self.order)
        self.seed = seed
        self.needed = needed
        self.taken = 0
        self.corrupting = 0

    def done(self):
        return self.corrupting >= self.needed or self.taken == len(self.order)

    def census(self):
        return self.taken == len(self.order)

    def advance(self, outcomes):
        while not self.done() and self.order[self.taken] in outcomes:
            self.corrupting += outcomes[self.order[self.taken]][0] > 0
            self.taken += 1

    def request(self, outcomes, size):
        wanted = []
        for index in self.order[self.taken:]:
            if len(wanted) >= size:
                break
            if index not in outcomes:
                wanted.append(index)
        return wanted

    def sample(self):
        return self.order[:self.taken]


# ESCAPE CLASSES
def element_width(operation):
    if operation["class"] == 1:
        return 2 * operation["width"]
    if operation["class"] == 2:
        return {"SUMW": 32, "SUMD": 64, "SUMQ": 128}[operation["name"][:4]]
    return operation["width"]


def element_errors(operation, data):
    width = element_width(operation)
    long_signed = operation["class"] != 0 and OPCODES[operation["name"]] & 1
    value = signed if long_signed else (lambda v, w: v)
    errors = []
    for index, (faulty, expected) in enumerate(zip(elements(data, width), elements(operation["expected"], width))):
        if faulty != expected:
            errors.append((index, value(faulty, width) - value(expected, width)))
    return errors


def opcode_names(mask):
    return [name for name, code in OPCODES.items() if mask >> code & 1]


# An escape is put in the first class that explains it. Operand registers, control, the clock and the scan
# enable feed the unit and the residue generators alike, so the prediction moves with the result. Otherwise
# the first operation that escaped shows the cause. An arithmetic or select element error that is a multiple
# of 15 aliases. An escape confined to signed compare, min and max comes from a sign bit that the decision
# and its check share. Compare masks are checked bit by bit, so a compare escape means a wrong shadow.
# What is left moved result and prediction together through a path shared inside the tile.
def escape_class(unit, outcome, issued):
    if unit in SHARED_UNITS:
        return SHARED_UNITS[unit]
    operation = issued[outcome[6]]
    errors = element_errors(operation, int(outcome[7], 16))
    compare = operation["name"].startswith("CMP")
    if not compare and errors and all(error % 15 == 0 for _, error in errors):
        return "aliasing"
    names = opcode_names(outcome[5])
    if names and all(name in SIGNED_DECISIONS for name in names):
        return "compare sign bits"
    if compare:
        return "compare decision"
    return "shared path"


SHARED_UNITS = {"operand registers": "operand registers", "control": "shared control",
                "clock network": "clock network", "tile level": "scan enable"}
ESCAPE_CLASSES = ("aliasing", "operand registers", "compare sign bits", "compare decision", "shared control",
                  "clock network", "scan enable", "shared path")


def fail(message):
    print(f"FAIL fault_sample: {message}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="vxu_tile")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeats", type=int, default=4, help="times each legal operation and width is issued")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-margin", type=float, default=0.01, help="three-sigma half width for the tile")
    parser.add_argument("--unit-margin", type=float, default=0.03, help="three-sigma half width for each unit")
    parser.add_argument("--exhaustive", action="store_true", help="also simulate every fault of the universe")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    started = time.time()
    try:
        out.mkdir(parents=True, exist_ok=True)
        for path in [arguments.netlist] + arguments.liberty:
            if not Path(path).is_file():
                raise Failure(f"missing {path}")
        circuit = Circuit(arguments.netlist, arguments.top, arguments.liberty)
        cycles, issued = schedule(arguments.seed, arguments.repeats)
        model = out / "model.txt"
        write_model(circuit, cycles, issued, model)
        binary = engine(out)

        # UNIVERSE
        faults = [(instance, pin, kind, site, polarity) for instance, pin, kind, site in circuit.fault_sites
                  for polarity in (0, 1)]
        unit_of = {}
        for cell_name, instance, _ in circuit.instances:
            unit_of[instance] = circuit.unit(instance)
        fault_unit = [unit_of[fault[0]] for fault in faults]
        names = [name for name, _ in UNITS]
        members = {name: [] for name in names}
        for index, name in enumerate(fault_unit):
            members[name].append(index)
        cells = Counter(unit_of.values())
        pins = Counter(unit_of[instance] for instance, _, _, _ in circuit.fault_sites)
        empty = [name for name in REQUIRED_UNITS if not members[name]]
        if empty:
            raise Failure(f"no cell of {', '.join(empty)} in the netlist, so its hierarchy name has changed")

        print(f"netlist: {arguments.netlist}, {len(circuit.instances)} cells, {len(circuit.flops)} flops, "
              f"{len(circuit.clock_gates)} clock gates, {len(circuit.gates)} logic functions")
        print(f"workload: {len(issued)} operations ({len(legal_operations())} operation and width pairs, "
              f"{arguments.repeats} each) in {len(cycles)} cycles")
        print(f"fault universe: {len(faults)} stuck-at faults on {len(circuit.fault_sites)} pins "
              f"(both polarities on every pin, uncollapsed)")

        # SAMPLE
        tile_needed = required_sample(arguments.tile_margin)
        unit_needed = required_sample(arguments.unit_margin)
        plans = [Plan("tile", range(len(faults)), tile_needed, arguments.seed)]
        plans += [Plan(name, members[name], unit_needed, f"{arguments.seed}:{name}") for name in names]
        outcomes = {}
        batch = 63 * 8 * arguments.threads

        def simulate(indices):
            for first in range(0, len(indices), 63 * 256):
                chunk = indices[first:first + 63 * 256]
                good, results = run_engine(binary, model, [faults[index] for index in chunk],
                                           out / "outcomes.txt", arguments.threads)
                wrong = check_good_machine(good, issued)
                if wrong:
                    raise Failure("the fault-free tile disagrees with the reference:\n  " + "\n  ".join(wrong[:5]))
                outcomes.update(zip(chunk, results))

        while not all(plan.done() for plan in plans):
            wanted = set()
            for plan in plans:
                if not plan.done():
                    missing = plan.needed - plan.corrupting
                    wanted.update(plan.request(outcomes, max(batch, 2 * missing)))
            simulate(sorted(wanted))
            for plan in plans:
                plan.advance(outcomes)
        if arguments.exhaustive:
            simulate([index for index in range(len(faults)) if index not in outcomes])
    except (Failure, OSError, ValueError, subprocess.TimeoutExpired) as error:
        return fail(error)

    # RESULTS
    print(f"fault-free run: {len(issued)} results equal to the reference, no check flag")
    print(f"sampling: tile {tile_needed} result-corrupting faults for +-{100 * arguments.tile_margin:g} points, "
          f"each unit {unit_needed} for +-{100 * arguments.unit_margin:g} points, seed {arguments.seed}")
    print(f"simulated: {len(outcomes)} faults ({100 * len(outcomes) / len(faults):.1f}% of the universe)")
    print()
    header = (f"{'unit':18s} {'cells':>6s} {'pins':>6s} {'faults':>7s} {'sampled':>7s} {'corrupt':>7s} "
              f"{'flagged':>7s} {'x %':>6s} {'3-sigma %':>13s} {'once %':>6s} {'false':>6s}")
    print(header)
    figures = []
    escapes = {}
    for plan in plans:
        sample = plan.sample()
        corrupting = [index for index in sample if outcomes[index][0] > 0]
        flagged = [index for index in corrupting if outcomes[index][1] == outcomes[index][0]]
        once = [index for index in corrupting if outcomes[index][1] > 0]
        false_alarms = [index for index in sample if outcomes[index][0] == 0 and outcomes[index][4] > 0]
        population = len(plan.order)
        unit_cells = len(circuit.instances) if plan.name == "tile" else cells[plan.name]
        unit_pins = len(circuit.fault_sites) if plan.name == "tile" else pins[plan.name]
        escapes[plan.name] = [index for index in corrupting if outcomes[index][1] != outcomes[index][0]]
        if not corrupting:
            if plan.name == "tile" or plan.name in REQUIRED_UNITS:
                return fail(f"{plan.name}: no result-corrupting fault in its sample, so no coverage figure")
            print(f"{plan.name:18s} {unit_cells:6d} {unit_pins:6d} {population:7d} {len(sample):7d} {0:7d} "
                  f"{'':7s} {'none':>6s} {'':>13s} {'':>6s} {len(false_alarms):6d}")
            continue
        x = len(flagged) / len(corrupting)
        low, high = (x, x) if plan.census() else three_sigma(x, len(corrupting))
        interval = "exact" if plan.census() else f"{100 * low:.1f}-{100 * high:.1f}"
        print(f"{plan.name:18s} {unit_cells:6d} {unit_pins:6d} {population:7d} {len(sample):7d} {len(corrupting):7d} "
              f"{len(flagged):7d} {100 * x:6.2f} {interval:>13s} {100 * len(once) / len(corrupting):6.2f} "
              f"{len(false_alarms):6d}")
        key = plan.name.replace(" ", "_").replace("-", "_")
        figures.append(f"FIGURE fault_coverage_pct {key} {100 * x:.2f} {100 * low:.2f} {100 * high:.2f}")
    print("columns: corrupt = sampled faults that corrupt a result; flagged = those flagged on every corrupted "
          "result; once = share flagged on at least one; false = uncorrupting faults that raise a flag")

    # Classes over the tile sample, each with its share of the result-corrupting faults and its bound.
    tile_corrupting = sum(outcomes[index][0] > 0 for index in plans[0].sample())
    tile_classes = Counter(escape_class(fault_unit[index], outcomes[index], issued) for index in escapes["tile"])
    print()
    print(f"escape classes in the tile sample (share of its {tile_corrupting} result-corrupting faults):")
    for name in ESCAPE_CLASSES:
        share = tile_classes[name] / tile_corrupting
        low, high = three_sigma(share, tile_corrupting)
        print(f"  {name:20s} {tile_classes[name]:6d} {100 * share:6.2f}%  ({100 * low:.2f}-{100 * high:.2f}%)")
        figures.append(f"FIGURE fault_escape_pct {name.replace(' ', '_')} {100 * share:.2f} {100 * low:.2f} "
                       f"{100 * high:.2f}")
    sign_register = re.compile(r"t0_(a|addend)\[(\d+)\]")
    sign_escapes = [index for index in escapes["tile"] if fault_unit[index] == "operand registers"
                    and sign_register.match(faults[index][0])
                    and int(sign_register.match(faults[index][0]).group(2)) % 8 == 7]
    signed_escapes = [index for index in escapes["tile"]
                      if any(name in SIGNED_DECISIONS for name in opcode_names(outcomes[index][5]))]
    print(f"  operand sign-bit registers (within operand registers): {len(sign_escapes)} "
          f"({100 * len(sign_escapes) / tile_corrupting:.2f}%)")
    print(f"  escaping at least once on a signed compare, min or max (any class): {len(signed_escapes)} "
          f"({100 * len(signed_escapes) / tile_corrupting:.2f}%)")
    figures.append(f"FIGURE fault_escape_pct operand_sign_bits {100 * len(sign_escapes) / tile_corrupting:.2f}")
    print("escape classes in each unit sample:")
    for plan in plans[1:]:
        classes = Counter(escape_class(fault_unit[index], outcomes[index], issued) for index in escapes[plan.name])
        if classes:
            print(f"  {plan.name:18s} " + ", ".join(f"{name} {count}" for name, count in classes.most_common()))

    if arguments.exhaustive:
        print()
        print("whole universe:")
        for plan in plans:
            corrupting = [index for index in plan.members if outcomes[index][0] > 0]
            flagged = [index for index in corrupting if outcomes[index][1] == outcomes[index][0]]
            if corrupting:
                x = len(flagged) / len(corrupting)
                print(f"  {plan.name:18s} {len(corrupting):7d} corrupt, {len(flagged):7d} flagged, C = {100 * x:.2f}%")
                figures.append(f"FIGURE fault_coverage_all_pct {plan.name.replace(' ', '_').replace('-', '_')} "
                               f"{100 * x:.2f}")

    with open(out / "sample.tsv", "w") as table:
        table.write("unit\tinstance\tpin\tstuck_at\tcorrupted\tflagged\tfalse_alarms\tescaped_opcodes\tclass\t"
                    "first_escape\telement_errors\n")
        sampled = sorted(set().union(*(plan.sample() for plan in plans)))
        for index in sampled:
            instance, pin, _, _, polarity = faults[index]
            result = outcomes[index]
            escaped = 0 < result[0] != result[1]
            kind = escape_class(fault_unit[index], result, issued) if escaped else ""
            first = ""
            errors = ""
            if escaped:
                operation = issued[result[6]]
                first = f"{operation['name']}.{operation['width']}@{operation['cycle']}"
                errors = " ".join(f"{element}:{error}" for element, error in
                                  element_errors(operation, int(result[7], 16))[:8])
            table.write(f"{fault_unit[index]}\t{instance}\t{pin}\t{polarity}\t{result[0]}\t{result[1]}\t{result[4]}\t"
                        f"{','.join(opcode_names(result[5]))}\t{kind}\t{first}\t{errors}\n")
    print()
    for figure in figures:
        print(figure)
    print(f"fault sampling took {time.time() - started:.0f} s with {arguments.threads} threads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
