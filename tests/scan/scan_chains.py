#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced through the text of its SI connections."""

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class NetlistError(Exception):
    pass


# kit cells

def read_kit(paths):
    """Pins, directions and function of every cell in the kit's models."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            cell, _, ports, body = match.groups()
            pins = [p.strip() for p in (ports or "").split(",") if p.strip()]
            direction = {}
            for decl in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in decl.group(2).split(","):
                    direction[pin.strip()] = decl.group(1)
            function = None
            gates = re.findall(r"^\s*(buf|not)\s*\((\w+),\s*(\w+)\);", body, re.M)
            outputs = [p for p in pins if direction.get(p) == "output"]
            inputs = [p for p in pins if direction.get(p) == "input"]
            if len(outputs) == 1 and len(inputs) == 1 and len(gates) == 1:
                kind, target, source = gates[0]
                if target == outputs[0] and source == inputs[0]:
                    function = "buffer" if kind == "buf" else "inverter"
            if "SI" in inputs and "SE" in inputs:
                function = "scan_flop"
            if not inputs and len(outputs) == 1:
                function = "tie"
            cells[cell] = {"pins": pins, "direction": direction, "function": function}
    return cells


def rvt_name(cell):
    match = VT_SUFFIX.match(cell)
    return match.group(1) + "R" if match else cell


# netlist text

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    modules = {}
    stream = list(tokens(Path(path).read_text()))
    position = 0

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def peek():
        return stream[position]

    def read_range():
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def read_expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += read_expression(module)
                if take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = re.match(r"(\d+)'[bB]([01xXzZ_]+)", token).groups()
            return [f"const:{bit}" for bit in value.replace("_", "").rjust(int(width), "0")]
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    while position < len(stream):
        take("module")
        module = Module(take())
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.ports.append(token)
        take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = read_range() if peek() == "[" else None
                while True:
                    name = take()
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if take() == ";":
                        break
            elif keyword == "assign":
                target = read_expression(module)
                take("=")
                source = read_expression(module)
                take(";")
                for left, right in zip(target, source):
                    module.instances[f"assign:{left}"] = {"cell": "assign", "pins": {"Y": [left], "A": [right]}}
            else:
                instance = take()
                pins = {}
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = read_expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[instance] = {"cell": keyword, "pins": pins}
        take("endmodule")
        modules[module.name] = module
    return modules


# chain tracing

class Design:
    def __init__(self, kit, modules):
        self.kit = kit
        self.modules = modules
        self.drivers = {}
        self.chains = {}
        self.roots = {}

    def cell_info(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {"direction": module.direction, "function": "module"}
        if cell == "assign":
            return {"direction": {"Y": "output", "A": "input"}, "function": "buffer"}
        return self.kit.get(rvt_name(cell), {"direction": {}, "function": None})

    def pin_bits(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        return [pin]

    def driver_map(self, name):
        if name not in self.drivers:
            module = self.modules[name]
            drivers = {}
            for instance, entry in module.instances.items():
                info = self.cell_info(entry["cell"])
                for pin, nets in entry["pins"].items():
                    if info["direction"].get(pin) != "output":
                        continue
                    for bit, net in zip(self.pin_bits(entry["cell"], pin), nets):
                        if net in drivers:
                            raise NetlistError(f"{name}: net {net} has two drivers")
                        drivers[net] = (instance, bit)
            self.drivers[name] = drivers
        return self.drivers[name]

    def scan_flops(self, name, prefix=""):
        """Hierarchical names of every scan flop below module name."""
        flops = []
        for instance, entry in self.modules[name].instances.items():
            cell = entry["cell"]
            if cell in self.modules:
                flops += self.scan_flops(cell, prefix + instance + "/")
            elif self.cell_info(cell)["function"] == "scan_flop":
                flops.append(prefix + instance)
        return flops

    def other_flops(self, name, prefix=""):
        """Sequential cells below module name that are not scan flops."""
        others = []
        for instance, entry in self.modules[name].instances.items():
            cell = entry["cell"]
            if cell in self.modules:
                others += self.other_flops(cell, prefix + instance + "/")
            elif re.match(r"(DFF|SDF|DHL|DLL)", cell) and self.cell_info(cell)["function"] != "scan_flop":
                others.append(f"{prefix}{instance} ({cell})")
        return others

    def connection(self, module, instance, bit):
        """Net of module that instance's pin bit connects to."""
        entry = module.instances[instance]
        pin = bit.split("[")[0]
        for pin_bit, net in zip(self.pin_bits(entry["cell"], pin), entry["pins"].get(pin, [])):
            if pin_bit == bit:
                return net
        raise NetlistError(f"{module.name}: {instance} has no connection on {bit}")

    def clock_root(self, name, net):
        """Port of module name, or cell, at the source of a clock net."""
        key = (name, net)
        if key in self.roots:
            return self.roots[key]
        module = self.modules[name]
        path = []
        root = None
        while root is None:
            path.append(net)
            if net in module.direction and module.direction[net] == "input":
                root = f"port:{net}"
                break
            driver = self.driver_map(name).get(net)
            if driver is None:
                root = f"undriven:{net}"
                break
            instance, pin = driver
            cell = module.instances[instance]["cell"]
            function = self.cell_info(cell)["function"]
            if function == "buffer" or function == "inverter":
                net = self.connection(module, instance, "A")
            elif rvt_name(cell).startswith("ICG"):
                net = self.connection(module, instance, "CLK")
            else:
                root = f"cell:{instance} ({cell})"
        for step in path:
            self.roots[(name, step)] = root
        return root

    def trace(self, name):
        """Every chain of module name, traced back from its scan_out bits."""
        if name in self.chains:
            return self.chains[name]
        module = self.modules[name]
        drivers = self.driver_map(name)
        chains = []
        for output in sorted(module.bits("scan_out"), key=bit_index):
            chain = {"scan_out": output, "scan_in": None, "flops": [], "inversions": 0,
                     "clocks": set(), "errors": []}
            net = output
            seen = set()
            while True:
                if net in seen:
                    chain["errors"].append(f"loop at net {net}")
                    break
                seen.add(net)
                if net.startswith("scan_in["):
                    chain["scan_in"] = net
                    break
                if net in module.direction and module.direction[net] == "input":
                    chain["errors"].append(f"reaches input {net}")
                    break
                driver = drivers.get(net)
                if driver is None:
                    chain["errors"].append(f"net {net} has no driver")
                    break
                instance, pin = driver
                cell = module.instances[instance]["cell"]
                function = self.cell_info(cell)["function"]
                if function == "scan_flop":
                    chain["flops"].append(instance)
                    chain["inversions"] += pin == "QN"
                    root = self.clock_root(name, self.connection(module, instance, "CLK"))
                    chain["clocks"].add(root)
                    if not module.instances[instance]["pins"].get("SI"):
                        chain["errors"].append(f"SI of {instance} is not connected")
                        break
                    net = self.connection(module, instance, "SI")
                elif function == "buffer":
                    net = self.connection(module, instance, "A")
                elif function == "inverter":
                    chain["inversions"] += 1
                    net = self.connection(module, instance, "A")
                elif function == "tie":
                    chain["errors"].append(f"tied off by {instance} ({cell})")
                    break
                elif function == "module" and pin.startswith("scan_out["):
                    inner = next(c for c in self.trace(cell) if c["scan_out"] == pin)
                    if inner["errors"] or inner["scan_in"] is None:
                        chain["errors"].append(f"{instance} chain {pin} is broken")
                        break
                    chain["flops"] += [f"{instance}/{flop}" for flop in inner["flops"]]
                    chain["inversions"] += inner["inversions"]
                    for root in inner["clocks"]:
                        if root.startswith("port:"):
                            port_net = self.connection(module, instance, root[5:])
                            chain["clocks"].add(self.clock_root(name, port_net))
                        else:
                            chain["clocks"].add(f"{instance}/{root}")
                    net = self.connection(module, instance, inner["scan_in"])
                else:
                    chain["errors"].append(f"passes through {instance} ({cell}) pin {pin}")
                    break
            chain["flops"].reverse()
            if len(chain["clocks"]) > 1:
                chain["errors"].append("flops of more than one clock")
            chains.append(chain)
        self.chains[name] = chains
        return chains


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def command_aliases(args):
    kit = read_kit(args.kit)
    used = set()
    for path in args.netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", Path(path).read_text(), re.M))
    lines = []
    for cell in sorted(used):
        model = kit.get(rvt_name(cell))
        if model is None:
            raise NetlistError(f"no kit model for {cell}")
        pins = model["pins"]
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {model['direction'][pin]} {pin};")
        if pins:
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            lines.append(f"  {rvt_name(cell)} rvt_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(args.out).write_text("\n".join(lines))
    print(f"{len(used)} cells of other threshold voltages passed to their RVT models")


def command_trace(args):
    kit = read_kit(args.kit)
    modules = {}
    for path in args.netlists:
        modules.update(read_netlist(path))
    if args.top not in modules:
        raise NetlistError(f"module {args.top} is not in {' '.join(args.netlists)}")
    design = Design(kit, modules)
    chains = design.trace(args.top)
    flops = design.scan_flops(args.top)
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    result = {
        "top": args.top,
        "scan_flops": len(flops),
        "on_chains": len(on_chains),
        "repeated": sorted(flop for flop, count in Counter(on_chains).items() if count > 1)[:20],
        "off_chains": sorted(set(flops) - set(on_chains))[:20],
        "off_chain_count": len(set(flops) - set(on_chains)),
        "other_flops": [{"name": name, "allowed": any(fnmatch.fnmatchcase(name, p) for p in args.unscanned)}
                        for name in design.other_flops(args.top)],
        "chains": [],
    }
    for chain in chains:
        result["chains"].append({
            "chain": bit_index(chain["scan_out"]),
            "scan_in": bit_index(chain["scan_in"]) if chain["scan_in"] else None,
            "length": len(chain["flops"]),
            "inverting": chain["inversions"] % 2 == 1,
            "clocks": sorted(chain["clocks"]),
            "errors": chain["errors"],
            "first": chain["flops"][0] if chain["flops"] else None,
            "last": chain["flops"][-1] if chain["flops"] else None,
        })
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    for chain in result["chains"]:
        problems = "; ".join(chain["errors"]) or "traced"
        start = "none" if chain["scan_in"] is None else chain["scan_in"]
        print(f"{args.top} chain {chain['chain']:2} scan_in {start} length {chain['length']:5} "
              f"{'inverting' if chain['inverting'] else 'non-inverting':13} {','.join(chain['clocks'])}: {problems}")
    print(f"{args.top}: {result['scan_flops']} scan flops, {result['on_chains']} on chains, "
          f"{result['off_chain_count']} on none")


def read_simulation(path):
    measured = {}
    ended = False
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r"^scan chain (\d+) length (\d+|none) polarity (\S+) mismatches (\d+|none)$", line.strip())
        if match:
            chain, length, polarity, mismatches = match.groups()
            measured[int(chain)] = {
                "length": None if length == "none" else int(length),
                "polarity": polarity,
                "mismatches": None if mismatches == "none" else int(mismatches),
            }
        elif line.strip() == "scan shift end":
            ended = True
    return measured, ended


def command_report(args):
    trace = json.loads(Path(args.trace).read_text())
    measured, ended = read_simulation(args.log)
    failures = []
    total = 0
    print(f"{'level':12} {'chain':>5} {'clock':9} {'traced':>7} {'measured':>8}  {'polarity':13} result")
    for chain in trace["chains"]:
        index = chain["chain"]
        sim = measured.get(index)
        reasons = list(chain["errors"])
        if chain["scan_in"] is not None and chain["scan_in"] != index:
            reasons.append(f"starts at scan_in[{chain['scan_in']}]")
        expected = "inverting" if chain["inverting"] else "non-inverting"
        if sim is None:
            reasons.append("not simulated")
            length, polarity = "none", "none"
        else:
            length, polarity = sim["length"] or "none", sim["polarity"]
            if sim["length"] is None:
                reasons.append("no marker came out")
            elif sim["length"] != chain["length"]:
                reasons.append(f"{chain['length']} flops traced")
            if sim["length"] is not None and sim["mismatches"] != 0:
                reasons.append(f"{sim['mismatches']} bits differ from the pattern")
            if sim["length"] is not None and sim["polarity"] != expected:
                reasons.append(f"{expected} expected")
            total += sim["length"] or 0
        result = "pass" if not reasons else "FAIL (" + "; ".join(reasons) + ")"
        if reasons:
            failures.append(index)
        clock = ",".join(root.replace("port:", "") for root in chain["clocks"]) or "none"
        print(f"{trace['top']:12} {index:5} {clock:9} {chain['length']:7} {str(length):>8}  {polarity:13} {result}")
    if len(trace["chains"]) != args.chains:
        failures.append("count")
        print(f"{trace['top']}: {len(trace['chains'])} chains traced, {args.chains} expected")
    if total != trace["scan_flops"] or trace["off_chain_count"]:
        failures.append("sum")
        print(f"{trace['top']}: chains measure {total} flops in all, the netlist has {trace['scan_flops']} scan flops")
    if trace["off_chain_count"]:
        print(f"{trace['top']}: {trace['off_chain_count']} scan flops on no chain, first: "
              f"{', '.join(trace['off_chains'][:5])}")
    if trace["repeated"]:
        failures.append("repeated")
        print(f"{trace['top']}: flops on two chains: {', '.join(trace['repeated'][:5])}")
    if args.status != 0:
        failures.append("status")
        print(f"{trace['top']}: the simulator exited with status {args.status} (see {args.log})")
    if not ended:
        failures.append("incomplete")
        print(f"{trace['top']}: the simulation stopped before its end (see {args.log})")
    for other in trace["other_flops"]:
        if other["allowed"]:
            print(f"{trace['top']}: off the chains as intended: {other['name']}")
        else:
            failures.append("unscanned")
            print(f"{trace['top']}: not a scan flop: {other['name']}")
    verdict = "PASS" if not failures else "FAIL"
    print(f"scan shift {trace['top']}: {verdict}, {len(trace['chains'])} chains, "
          f"{total} of {trace['scan_flops']} scan flops shifted")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    aliases = commands.add_parser("aliases")
    aliases.add_argument("--kit", nargs="+", required=True)
    aliases.add_argument("--out", required=True)
    aliases.add_argument("--netlists", nargs="+", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--kit", nargs="+", required=True)
    trace.add_argument("--top", required=True)
    trace.add_argument("--out", required=True)
    trace.add_argument("--unscanned", nargs="*", default=[])
    trace.add_argument("--netlists", nargs="+", required=True)
    report = commands.add_parser("report")
    report.add_argument("--trace", required=True)
    report.add_argument("--log", required=True)
    report.add_argument("--chains", type=int, required=True)
    report.add_argument("--status", type=int, default=0)
    args = parser.parse_args()
    try:
        if args.command == "aliases":
            command_aliases(args)
        elif args.command == "trace":
            command_trace(args)
        else:
            return command_report(args)
    except (NetlistError, OSError, json.JSONDecodeError, IndexError, ValueError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
