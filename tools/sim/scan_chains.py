#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
NET = rf"{IDENTIFIER}(?:\s*\[\d+\])?"
MODULE = re.compile(rf"^\s*module\s+({IDENTIFIER})", re.M)
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*?)\)\s*;", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*(\{{[^}}]*\}}|{NET})?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire|assign)\b")
STITCHED = re.compile(r"FLW-0931\] Scan chain (\d+): (\d+) flops")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


# A bus pin joined to a concatenation gets one net a bit, the first net on the highest bit.
def connections(text):
    pins = {}
    for pin, net in CONNECTION.findall(text):
        if net.startswith("{"):
            nets = [bare(part) for part in re.findall(NET, net[1:-1])]
            for bit, part in enumerate(reversed(nets)):
                pins[f"{bare(pin)}[{bit}]"] = part
        elif net:
            pins[bare(pin)] = bare(net)
    return pins


# NETLIST
# Each module maps a net to the instance pins on it. A kit cell drives a net from an output pin, and
# an instance of a module that the netlists define drives it from a scan output, so a hardened block
# is traced through its own chains.
class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self.read(Path(path))

    def read(self, path):
        text = path.read_text()
        for body in re.split(r"\bendmodule\b", text):
            match = MODULE.search(body)
            if not match:
                continue
            name = bare(match.group(1))
            drivers = {}
            statements = body[match.end():].split(";")
            for statement in statements:
                if DECLARATION.match(statement) or not statement.strip():
                    continue
                instance = INSTANCE.match(statement + ";")
                if not instance:
                    continue
                cell, inst = bare(instance.group(1)), bare(instance.group(2))
                pins = connections(instance.group(3))
                for pin, net in pins.items():
                    drivers.setdefault(net, []).append((cell, inst, pin, pins))
            self.modules[name] = drivers

    def driver(self, module, net):
        for cell, inst, pin, pins in self.modules[module].get(net, []):
            if cell in self.modules:
                if pin.startswith("scan_out"):
                    return cell, inst, pin, pins
            elif pin in CELL_OUTPUTS:
                return cell, inst, pin, pins
        return None

    # Walks from scan_out[chain] back to a scan input, counting scan flops and inversions.
    def trace(self, module, chain):
        net = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        path = []
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return {"flops": flops, "inversions": inversions, "input": net, "blocks": path}
            found = self.driver(module, net)
            if found is None:
                raise ValueError(f"{module} chain {chain}: net {net} has no driver on the chain")
            cell, inst, pin, pins = found
            if cell in self.modules:
                index = int(re.search(r"\[(\d+)\]", pin).group(1))
                inner = self.trace(cell, index)
                flops += inner["flops"]
                inversions += inner["inversions"]
                path.append(f"{inst}:{index}")
                net = pins[inner["input"]]
            elif cell.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                net = pins["SI"]
            elif cell.startswith("INV"):
                inversions += 1
                net = pins["A"]
            elif cell.startswith("BUF") or cell.startswith("HB"):
                net = pins["A"]
            else:
                raise ValueError(f"{module} chain {chain}: {cell} {inst} sits on the chain")
            if net is None:
                raise ValueError(f"{module} chain {chain}: open input on {inst}")


def stitched_lengths(log_folder):
    lengths = {}
    logs = sorted(Path(log_folder).glob("*.log"))
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            match = STITCHED.search(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise ValueError(f"no stitching report in {log_folder}")
    return lengths


# EXPECTED LENGTHS
# A chain that the stitching of this level did not report is chain (n mod block chains) of a hardened
# block, as the interface specification numbers the top's chains.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--logs", required=True, help="step logs of this level")
    parser.add_argument("--block-logs", help="step logs of the hardened block")
    parser.add_argument("--block-chains", type=int, default=4)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        if arguments.top not in netlist.modules:
            raise ValueError(f"no module {arguments.top} in the netlists")
        own = stitched_lengths(arguments.logs)
        block = stitched_lengths(arguments.block_logs) if arguments.block_logs else {}
        ports = [net for net in netlist.modules[arguments.top] if re.fullmatch(r"scan_out\[\d+\]", net)]
        chains = sorted(int(re.search(r"\d+", port).group()) for port in ports)
        if not chains or chains != list(range(len(chains))):
            raise ValueError(f"scan outputs of {arguments.top} are not numbered 0 to N-1: {chains}")

        rows = []
        for chain in chains:
            traced = netlist.trace(arguments.top, chain)
            if chain in own:
                expected = own[chain]
            elif chain % arguments.block_chains in block:
                expected = block[chain % arguments.block_chains]
            else:
                raise ValueError(f"chain {chain} has no reported length")
            rows.append((chain, expected, traced["inversions"] % 2, traced["flops"], traced["input"]))
    except (OSError, ValueError, KeyError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    # The bench reads length and polarity by $readmemh. The traced count goes to the log only.
    with open(arguments.table, "w") as table:
        for chain, expected, inverted, flops, start in rows:
            table.write(f"{expected:x} {inverted:x}\n")
    for chain, expected, inverted, flops, start in rows:
        print(f"chain {chain}: stitched {expected}, traced {flops} from {start}, "
              f"{'inverting' if inverted else 'true'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
