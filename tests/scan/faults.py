#!/usr/bin/env python3
"""Faulty copies of a netlist or the RTL, which the scan and reset checks must reject."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import scan_chains  # noqa: E402


class FaultError(Exception):
    pass


def instance_span(text, name):
    """Start and end of the statement that places instance name."""
    escaped = "\\" + name + " " if re.search(r"[^\w]", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if match is None:
        raise FaultError(f"instance {name} not found")
    end = text.index(";", match.end())
    return match.start(), end + 1


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", f".{pin}({net})", statement)
    if count != 1:
        raise FaultError(f"{name} has no single {pin} connection")
    old = re.search(r"\." + pin + r"\(([^()]*)\)", statement).group(1).strip()
    return text[:start] + changed + text[end:], old


def add_cells(text, module, lines):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^endmodule", text, re.S | re.M)
    if match is None:
        raise FaultError(f"module {module} not found")
    position = match.end() - len("endmodule")
    return text[:position] + "\n".join(lines) + "\n" + text[position:]


def traced(kit, netlists, top):
    modules = {}
    for netlist in netlists if isinstance(netlists, list) else [netlists]:
        modules.update(scan_chains.read_netlist(netlist))
    design = scan_chains.Design(scan_chains.read_kit(kit), modules)
    return design, design.trace(top)


def command_scan(args):
    text = Path(args.netlist).read_text()
    design, chains = traced(args.kit, args.netlist, args.top)
    chain = chains[args.chain]
    flops = chain["flops"]
    middle = len(flops) // 2
    tie = [" wire fault_low;", " TIELOx1_ASAP7_75t_L fault_tie (.L(fault_low));"]
    if args.fault == "broken":
        text, _ = reconnect(text, flops[middle], "SI", "fault_low")
        note = f"chain {args.chain} cut at flop {middle + 1} of {len(flops)} ({flops[middle]})"
    else:
        text, source = reconnect(text, flops[middle], "SI", "fault_low")
        text, _ = reconnect(text, flops[middle + 1], "SI", "fault_low")
        text, _ = reconnect(text, flops[middle + 2], "SI", source)
        note = (f"flops {middle + 1} and {middle + 2} of chain {args.chain} taken out "
                f"({flops[middle]}, {flops[middle + 1]})")
    text = add_cells(text, args.top, tie)
    Path(args.out).write_text(text)
    print(f"{args.out}: {note}")


def own_flop_pair(chain, top):
    """Middle flop of a chain that is followed by another flop of the same module."""
    flops = chain["flops"]
    candidates = [i for i in range(len(flops) - 1) if "/" not in flops[i] and "/" not in flops[i + 1]]
    if not candidates:
        raise FaultError(f"{top} chain has no two flops of its own in a row")
    index = candidates[len(candidates) // 2]
    return flops[index], flops[index + 1]


def command_swap(args):
    text = Path(args.netlist).read_text()
    design, chains = traced(args.kit, args.netlists, args.top)
    module = design.modules[args.top]
    first, first_next = own_flop_pair(chains[args.chain], args.top)
    second, second_next = own_flop_pair(chains[args.other], args.top)
    first_out = design.connection(module, first, "QN")
    second_out = design.connection(module, second, "QN")
    text, first_in = reconnect(text, first, "SI", "fault_swap")
    text, second_in = reconnect(text, second, "SI", first_in)
    text, _ = reconnect(text, first, "SI", second_in)
    text, _ = reconnect(text, first_next, "SI", second_out)
    text, _ = reconnect(text, second_next, "SI", first_out)
    Path(args.out).write_text(text)
    print(f"{args.out}: {first} of chain {args.chain} and {second} of chain {args.other} change places")


def command_reset_netlist(args):
    text = Path(args.netlist).read_text()
    design, _ = traced(args.kit, args.netlist, args.top)
    module = design.modules[args.top]
    drivers = design.driver_map(args.top)
    net = args.output
    while True:
        if net not in drivers:
            raise FaultError(f"no flop found behind {args.output}")
        instance, pin = drivers[net]
        function = design.cell_info(module.instances[instance]["cell"])["function"]
        if function == "scan_flop":
            break
        if function not in ("buffer", "inverter"):
            raise FaultError(f"{args.output} is driven through {instance}, not a buffer")
        net = design.connection(module, instance, "A")
    output_net = design.connection(module, instance, pin)

    # the flop keeps its value while rst_n is low instead of clearing
    text, data = reconnect(text, instance, "D", "fault_d")
    cells = [
        " wire fault_q;",
        " wire fault_in_reset;",
        " wire fault_d;",
        f" INVx1_ASAP7_75t_L fault_state (.A({output_net}), .Y(fault_q));",
        f" INVx1_ASAP7_75t_L fault_reset (.A({args.reset}), .Y(fault_in_reset));",
        f" AO22x1_ASAP7_75t_L fault_hold (.A1({args.reset}), .A2({data}), .B1(fault_in_reset), .B2(fault_q), .Y(fault_d));",
    ]
    text = add_cells(text, args.top, cells)
    Path(args.out).write_text(text)
    print(f"{args.out}: {instance} behind {args.output} holds its value in reset")


def command_reset_rtl(args):
    source = Path(args.file)
    lines = source.read_text().splitlines(keepends=True)
    pattern = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*1'b0;\s*$")
    hits = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(hits) != 1:
        raise FaultError(f"{source}: {len(hits)} reset assignments of {args.register}, expected one")
    del lines[hits[0]]
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / source.name).write_text("".join(lines))
    files = json.loads(Path(args.design).read_text())["files"]
    if str(source) not in files:
        raise FaultError(f"{source} is not in {args.design}")
    listed = [str(out / source.name) if name == str(source) else name for name in files]
    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"{out / source.name}: line {hits[0] + 1} removed, {args.register} is no longer reset")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("scan")
    scan.add_argument("--fault", choices=["broken", "dropped"], required=True)
    scan.add_argument("--chain", type=int, required=True)
    swap = commands.add_parser("swap")
    swap.add_argument("--chain", type=int, required=True)
    swap.add_argument("--other", type=int, required=True)
    swap.add_argument("--netlists", nargs="+", required=True)
    reset_netlist = commands.add_parser("reset-netlist")
    reset_netlist.add_argument("--output", required=True)
    reset_netlist.add_argument("--reset", default="rst_n")
    for command in (scan, swap, reset_netlist):
        command.add_argument("--kit", nargs="+", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--netlist", required=True)
        command.add_argument("--out", required=True)
    reset_rtl = commands.add_parser("reset-rtl")
    reset_rtl.add_argument("--design", required=True)
    reset_rtl.add_argument("--file", required=True)
    reset_rtl.add_argument("--register", required=True)
    reset_rtl.add_argument("--out-dir", required=True)
    args = parser.parse_args()
    try:
        handlers = {"scan": command_scan, "swap": command_swap, "reset-netlist": command_reset_netlist,
                    "reset-rtl": command_reset_rtl}
        handlers[args.command](args)
    except (FaultError, scan_chains.NetlistError, OSError, IndexError) as error:
        print(f"faults: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
