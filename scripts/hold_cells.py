#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

# Instance names that the layout flow gives: the repair's hold buffers, and the second delay cells behind the
# operand inputs' port buffers.
HOLD_BUFFER = re.compile(r"hold\d+$")
DELAY_CELL = re.compile(r"issue_delay_iss_src_[ab]_\d+(_\d+)?$")
OPERAND_PORT = re.compile(r"iss_src_[ab]\[\d+\]$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


class Failure(Exception):
    pass


# NETLIST
# Each instance with its cell and its pin connections, from a flat Verilog netlist.
def read_netlist(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    instances = {}
    for statement in text.split(";"):
        match = INSTANCE.search(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(statement)}
        instances[name] = (match.group(1), pins)
    if not instances:
        raise Failure(f"no instances read from {path}")
    return instances


def count(path):
    instances = read_netlist(path)
    hold_buffers = [name for name in instances if HOLD_BUFFER.match(name)]
    delay_cells = [name for name in instances if DELAY_CELL.match(name)]

    # Port buffers of the operand inputs, by cell
    port_buffers = collections.Counter()
    for cell, pins in instances.values():
        if pins.get("A", "").lstrip("\\") and OPERAND_PORT.match(pins["A"].lstrip("\\").strip()):
            port_buffers[re.sub(r"_ASAP7_75t_", " ", cell)] += 1
    if sum(port_buffers.values()) == 0:
        raise Failure(f"no operand port buffers found in {path}")
    return len(hold_buffers), len(delay_cells), port_buffers


def main():
    parser = argparse.ArgumentParser(description="Counts the hold buffers of a routed top")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--max", type=int, required=True, help="most hold buffers and second delay cells")
    parser.add_argument("--released", type=Path, help="the released top's netlist, counted for comparison")
    args = parser.parse_args()
    try:
        hold_buffers, delay_cells, port_buffers = count(args.netlist)
        print(f"{args.netlist}: {hold_buffers} hold buffers from repair, {delay_cells} second delay cells "
              f"behind the operand port buffers, {hold_buffers + delay_cells} in all")
        print("operand port buffers: " + ", ".join(f"{n} {cell}" for cell, n in sorted(port_buffers.items())))
        if args.released:
            released, released_delay, _ = count(args.released)
            print(f"{args.released}: {released + released_delay} hold buffers")
    except Failure as failure:
        print(f"FAIL hold cells: {failure}")
        return 1
    total = hold_buffers + delay_cells
    if total > args.max:
        print(f"FAIL hold cells: {total} over the target of {args.max}")
        return 1
    print(f"PASS hold cells: {total}, target at most {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
