#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from pysat.solvers import Cadical153

import netlists

sys.setrecursionlimit(20000)

# a proof that would encode more gates than this is not tried, and the new netlist's gate is copied instead
MAX_CONE = 3000
CANDIDATES = 3
NAMED_CANDIDATES = 8


class TooLarge(Exception):
    pass


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", [node, parse_and()])
        return node

    def parse_and():
        factors = [parse_not()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            factors.append(parse_not())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_not():
        if peek() == "!":
            take()
            return ("not", [parse_not()])
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise SystemExit(f"sat patch: cannot read function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = parse_or()
    if position[0] != len(tokens):
        raise SystemExit(f"sat patch: cannot read function {text}")
    return node


class Encoder:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.true = self.new_var()
        self.clauses.append([self.true])

    def new_var(self):
        self.count += 1
        return self.count

    def node(self, tree, pins):
        kind, value = tree
        if kind == "pin":
            return pins[value]
        if kind == "const":
            return self.true if value else -self.true
        if kind == "not":
            return -self.node(value[0], pins)
        inputs = [self.node(child, pins) for child in value]
        output = self.new_var()
        if kind == "and":
            for literal in inputs:
                self.clauses.append([-output, literal])
            self.clauses.append([output] + [-literal for literal in inputs])
        elif kind == "or":
            for literal in inputs:
                self.clauses.append([output, -literal])
            self.clauses.append([-output] + inputs)
        else:
            a, b = inputs
            self.clauses += [[-output, a, b], [-output, -a, -b], [output, -a, b], [output, a, -b]]
        return output


class Prover:
    """Proves a net of the new netlist equal to a net of the routed one. Pairs already proved share one variable,
    and leaves with one name share one variable, so each proof stays within the logic between them."""

    def __init__(self, base, new, library):
        self.base = base
        self.new = new
        self.library = library
        self.trees = {}
        self.proved = {}
        self.images = set()
        self.invalid = set()
        self.base_leaf_keys = {}
        self.calls = 0

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.library[master][pin][1]
            if function is None:
                raise SystemExit(f"sat patch: {master}/{pin} has no function")
            self.trees[key] = parse_function(function)
        return self.trees[key]

    def prove(self, new_net, base_net, inverted, fixed=None, base_cut=None, retry=True):
        # With the pairs as cut points a proof can fail where the two sides reach different pairs, since a free
        # variable then stands for logic that the other side computes. Such a proof is tried again without them.
        result = self.attempt(new_net, base_net, inverted, fixed, base_cut, True)
        if result is False and retry:
            result = self.attempt(new_net, base_net, inverted, fixed, base_cut, False)
        return result

    def frontier(self, design, root, stops, new_side):
        """The pairs' routed nets at which a cone from root stops, when it may stop at those in stops."""
        reached = set()
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            if len(seen) > MAX_CONE:
                return None
            if net != root:
                image = self.proved[net][0] if new_side and net in self.proved else (net if not new_side else None)
                if image is not None and image in stops and image not in self.invalid:
                    reached.add(image)
                    continue
            if new_side:
                if self.new.leaf_key(net) is not None:
                    continue
                source, pin = self.new.driver[net]
                if source == "assign":
                    stack.append(pin)
                    continue
                master, pins = self.new.netlist.instances[source]
            else:
                if net in self.base.leaves:
                    continue
                if net not in self.base.created:
                    source, pin = self.base.driver[net]
                    if source == "port" or self.base.leaf_key(net) is not None:
                        continue
                    if source == "assign":
                        stack.append(self.base.read(pin))
                        continue
                master, pins = self.base.inputs_of(net)
            cell = self.library[master]
            stack.extend(connected for name, connected in pins.items() if cell[name.split("[", 1)[0]][0] == "input")
        return reached

    def matched(self, new_net, base_net):
        """Cut points that both cones reach, found by narrowing the set until the two sides agree."""
        stops = self.images
        for _ in range(6):
            new_side = self.frontier(self.new, new_net, stops, True)
            base_side = self.frontier(self.base, base_net, stops, False)
            if new_side is None or base_side is None:
                return None
            common = new_side & base_side
            if common == new_side == base_side:
                return common
            stops = common
        return stops

    def attempt(self, new_net, base_net, inverted, fixed, base_cut, use_pairs):
        self.calls += 1
        encoder = Encoder()
        shared = {}
        leaves = {}
        # Both sides stop at the same pairs only, so that no free variable stands for logic that the other side
        # computes from its leaves.
        matched = set()
        if use_pairs:
            matched = self.matched(new_net, base_net)
            if matched is None:
                return None
        cut = matched if base_cut is None else base_cut
        budget = [MAX_CONE]

        def leaf(key):
            if fixed and key in fixed:
                return encoder.true if fixed[key] else -encoder.true
            if key not in leaves:
                leaves[key] = encoder.new_var()
            return leaves[key]

        def shared_var(base_image):
            if base_image not in shared:
                shared[base_image] = encoder.new_var()
            return shared[base_image]

        def gate(design, net, memo, encode_input):
            budget[0] -= 1
            if budget[0] < 0:
                raise TooLarge
            master, pins = design.inputs_of(net)
            cell = self.library[master]
            pin_vars = {name: encode_input(connected) for name, connected in pins.items()
                        if cell[name.split("[", 1)[0]][0] == "input"}
            return encoder.node(self.tree(master, design.output_pin(net)), pin_vars)

        new_memo = {}

        def encode_new(net, root=False):
            if net in new_memo:
                return new_memo[net]
            if net.startswith("1'b"):
                value = encoder.true if net.endswith("1") else -encoder.true
            elif use_pairs and not root and net in self.proved and self.proved[net][0] in matched:
                image, polarity = self.proved[net]
                value = -shared_var(image) if polarity else shared_var(image)
            else:
                key = self.new.leaf_key(net)
                source = self.new.driver[net][0]
                if key is not None:
                    value = leaf(key)
                elif source == "assign":
                    value = encode_new(self.new.driver[net][1])
                else:
                    value = gate(self.new, net, new_memo, encode_new)
            new_memo[net] = value
            return value

        base_memo = {}

        def encode_base(net, root=False):
            if net in base_memo:
                return base_memo[net]
            if net.startswith("1'b"):
                value = encoder.true if net.endswith("1") else -encoder.true
            elif not root and net in cut:
                value = shared_var(net)
            elif net in self.base.leaves:
                value = leaf(self.base_leaf_keys.get(net, ("new", net)))
            elif net in self.base.created:
                value = gate(self.base, net, base_memo, encode_base)
            else:
                key = self.base.leaf_key(net)
                source = self.base.driver[net][0]
                if key is not None:
                    value = leaf(key)
                elif source == "assign":
                    value = encode_base(self.base.read(self.base.driver[net][1]))
                else:
                    value = gate(self.base, net, base_memo, encode_base)
            base_memo[net] = value
            return value

        try:
            a = encode_new(new_net, root=True)
            b = encode_base(base_net, root=True)
        except TooLarge:
            return None
        if inverted:
            b = -b
        with Cadical153(bootstrap_with=encoder.clauses) as solver:
            solver.add_clause([a, b])
            solver.add_clause([-a, -b])
            return not solver.solve()

    def record(self, new_net, base_net, inverted):
        self.proved[new_net] = (base_net, inverted)
        self.images.add(base_net)


def main():
    parser = argparse.ArgumentParser(description="proved patch of a routed netlist toward a resynthesized one")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--ignore", nargs="*", default=[], help="endpoints that layout rewires, as patterns")
    parser.add_argument("--take-over", default=None,
                        help="file of the new netlist's nets that alone may take over routed nets, a pattern a line")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = netlists.read_liberty(args.liberty)
    base_netlist = netlists.Netlist(args.base)
    new_netlist = netlists.Netlist(args.new)
    base = netlists.Design(base_netlist, library)
    new = netlists.Design(new_netlist, library)

    sequential = netlists.SEQUENTIAL
    register_name = netlists.register_name
    base_registers = {register_name(name) for name, (master, _) in base_netlist.instances.items()
                      if sequential.match(master)}
    new_registers = {name: entry for name, entry in new_netlist.instances.items()
                     if sequential.match(entry[0]) and register_name(name) not in base_registers}
    for name, (master, _) in new_registers.items():
        if not master.startswith("DFFHQN"):
            raise SystemExit(f"sat patch: new register {name} is a {master}")

    # Values on random words only propose pairs; every pair that the patch relies on is proved.
    def rank(net):
        source, _ = base.driver[net]
        if source == "port":
            return 2
        if source != "assign" and re.match(r"^(BUF|HB)", base_netlist.instances[source][0]):
            return 1
        return 0

    by_value = {}
    base_leaf = {}
    for net in sorted(base.driver):
        value = base.value(net)
        by_value.setdefault(value, []).append(net)
        key = base.leaf_key(net)
        if key is not None and (key not in base_leaf or rank(net) < rank(base_leaf[key])):
            base_leaf[key] = net
    for nets in by_value.values():
        nets.sort(key=rank)

    prover = netlists_prover = Prover(base, new, library)

    base_ends = base.endpoints()
    new_ends = {}
    for key, (name, pin, net) in new.endpoints().items():
        if name in new_registers or any(fnmatch.fnmatchcase(key, ignored) for ignored in args.ignore):
            continue
        if key not in base_ends:
            raise SystemExit(f"sat patch: endpoint {key} is not in the routed netlist")
        new_ends[key] = net

    def input_nets(design, net):
        source, pin = design.driver[net]
        if source == "port" or design.leaf_key(net) is not None:
            return []
        if source == "assign":
            return [pin]
        master, pins = design.netlist.instances[source]
        cell = library[master]
        return [n for p, n in pins.items() if cell[p.split("[", 1)[0]][0] == "input"]

    order = []
    seen = set()
    roots = list(new_ends.values()) + [pins["D"] for _, pins in new_registers.values()]
    for root in roots:
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                order.append(net)
                continue
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            stack.append((net, True))
            stack.extend((n, False) for n in input_nets(new, net))

    # pairs, leaves first
    tried = 0
    for net in order:
        key = new.leaf_key(net)
        if key is not None:
            if key in base_leaf:
                prover.record(net, base_leaf[key], False)
            continue
        if new.driver[net][0] == "assign":
            continue
        value = new.value(net)
        candidates = [(b, False) for b in by_value.get(value, [])[:CANDIDATES]]
        candidates += [(b, True) for b in by_value.get(~value & netlists.MASK, [])[:CANDIDATES]]
        for candidate, inverted in candidates:
            tried += 1
            if prover.prove(net, candidate, inverted):
                prover.record(net, candidate, inverted)
                break
    print(f"sat patch: {len(prover.proved)} of {len(order)} nets of the new netlist proved equal to routed nets "
          f"({tried} proofs tried)")

    # endpoints whose function changed
    changed = []
    for key, net in sorted(new_ends.items()):
        base_net = base_ends[key][2]
        if prover.proved.get(net) == (base_net, False):
            continue
        if prover.prove(net, base_net, False) is True:
            continue
        changed.append((key, base_ends[key], net))
    print(f"sat patch: {len(changed)} endpoints changed, {len(new_registers)} new registers")

    # Copies of the new netlist's gates read only pairs whose routed net keeps its function.
    commands = []
    counter = [0]

    def new_name():
        counter[0] += 1
        return f"{args.prefix}net_{counter[0]}"

    def register_output(name):
        return f"{args.prefix}{register_name(name)}_QN"

    for name in new_registers:
        base.leaves[register_output(name)] = 0
        prover.base_leaf_keys[register_output(name)] = f"reg:{register_name(name)}:QN"

    def add_cell(master, connections, output_pin):
        output = new_name()
        inputs = {pin: net for pin, net in connections.items() if library[master][pin][0] == "input"}
        base.created[output] = (master, inputs, output_pin)
        outputs = {pin: (output if pin == output_pin else None) for pin, (direction, _) in library[master].items()
                   if direction == "output" and pin in connections}
        commands.append(("cell", output, master, {**inputs, **outputs}))
        return output

    def resolver():
        memo = {}

        def resolve(net):
            if net in memo:
                return memo[net]
            if net.startswith("1'b"):
                raise SystemExit(f"sat patch: a constant {net} reaches the patch")
            source, pin = new.driver[net]
            pair = prover.proved.get(net)
            if source in new_registers:
                memo[net] = register_output(source)
            elif pair is not None and pair[0] not in prover.invalid:
                image, inverted = pair
                memo[net] = add_cell(args.inverter, {"A": image, "Y": None}, "Y") if inverted else image
            elif source == "port":
                raise SystemExit(f"sat patch: port {net} has no net in the routed netlist")
            elif source == "assign":
                memo[net] = resolve(pin)
            else:
                master, pins = new_netlist.instances[source]
                if sequential.match(master):
                    raise SystemExit(f"sat patch: register {source} has no match in the routed netlist")
                connections = {name: resolve(connected) for name, connected in pins.items()
                               if library[master][name][0] == "input"}
                connections.update({name: None for name, connected in pins.items()
                                    if library[master][name][0] == "output"})
                memo[net] = add_cell(master, connections, pin)
            return memo[net]
        return resolve

    # A net that the change alters takes over the loads of the routed net that equals it while the new registers
    # hold their reset values, so that the logic behind that net carries the change without a copy. Every routed
    # net whose function may change with it is no longer a pair, and the endpoints behind it are proved again.
    reset_keys = {f"reg:{register_name(name)}:QN": 1 for name in new_registers}
    held = netlists.Design(new_netlist, library, {key: netlists.MASK for key in reset_keys})
    region = set()
    stack = [net for _, _, net in changed] + [pins["D"] for _, pins in new_registers.values()]
    while stack:
        net = stack.pop()
        if net in region or net.startswith("1'b"):
            continue
        region.add(net)
        stack.extend(input_nets(new, net))

    readers = {}
    for net, loads in base.loads.items():
        readers[net] = [instance for instance, _ in loads]

    def taint(start):
        stack = [start]
        while stack:
            net = stack.pop()
            for instance in readers.get(net, []):
                master, pins = base_netlist.instances[instance]
                for pin, connected in pins.items():
                    if (library.get(master) and library[master][pin.split("[", 1)[0]][0] == "output"
                            and not sequential.match(master) and connected not in prover.invalid):
                        prover.invalid.add(connected)
                        stack.append(connected)
            for output, (master, inputs, _) in base.created.items():
                if net in inputs.values() and output not in prover.invalid:
                    prover.invalid.add(output)
                    stack.append(output)

    # A replacement that reads, through the routed logic, the net whose loads it takes over would close a loop. The
    # patch's own cells keep reading the routed net itself, so a replacement built on that net (a gate inserted on
    # it) closes none.
    def reaches(start, target):
        stack, seen = [(start, False)], set()
        while stack:
            net, routed = stack.pop()
            if net == target:
                if routed:
                    return True
                continue
            if net in seen or net.startswith("1'b") or net in base.leaves:
                continue
            seen.add(net)
            if net in base.created:
                stack.extend((n, False) for n in base.created[net][1].values())
                continue
            source, pin = base.driver[net]
            if source == "port" or base.leaf_key(net) is not None:
                continue
            if source == "assign":
                stack.append((base.read(pin), True))
                continue
            stack.extend((base.read(n), True) for n in input_nets(base, net))
        return False

    # Where the change's entry points are named, only they take over routed nets, each by a pair that must be found.
    named = None
    if args.take_over is not None:
        with open(args.take_over) as listing:
            names = [line.strip() for line in listing if line.strip() and not line.lstrip().startswith("#")]
        if not names:
            raise SystemExit(f"sat patch: {args.take_over} names no net")
        # brackets are a bus's, as in the synthesis script's names
        patterns = [re.sub(r"([\[\]])", r"[\1]", p) for p in names]
        named = {net for net in order if any(fnmatch.fnmatchcase(net, p) for p in patterns)}
        unmatched = [t for t, p in zip(names, patterns) if not any(fnmatch.fnmatchcase(n, p) for n in named)]
        if unmatched:
            raise SystemExit(f"sat patch: no net of the new netlist's changed logic fits {' '.join(unmatched)}")
        print(f"sat patch: {len(named)} named nets may take over routed nets", flush=True)

    substitutions = []
    take_resolve = resolver()
    for net in order:
        if net not in region or net in prover.proved or new.leaf_key(net) is not None:
            continue
        if named is not None and net not in named:
            continue
        if new.driver[net][0] == "assign":
            continue
        value = held.value(net)
        # A named net takes over every routed net that equals it or its complement: synthesis may have built the
        # same function more than once.
        limit = NAMED_CANDIDATES if named is not None else CANDIDATES
        candidates = [(b, False) for b in by_value.get(value, [])[:limit]]
        candidates += [(b, True) for b in by_value.get(~value & netlists.MASK, [])[:limit]]
        taken = 0
        for candidate, inverted in candidates:
            if candidate in base.subs or candidate in prover.invalid or rank(candidate) == 2:
                continue
            if prover.prove(net, candidate, inverted, fixed=reset_keys) is not True:
                continue
            copy = take_resolve(net)
            replacement = add_cell(args.inverter, {"A": copy, "Y": None}, "Y") if inverted else copy
            if reaches(replacement, candidate):
                continue
            base.subs[candidate] = replacement
            substitutions.append((candidate, replacement))
            prover.invalid.add(candidate)
            taint(candidate)
            # the copy equals the new net, so the logic behind the taken-over net can be proved against it
            prover.invalid.discard(copy)
            prover.record(net, copy, False)
            taken += 1
            if named is None:
                break
        if named is not None:
            print(f"sat patch: named net {net} takes over {taken} routed nets", flush=True)
    print(f"sat patch: {len(substitutions)} nets taken over, {len(prover.invalid)} routed nets behind them", flush=True)

    # The pairs behind the taken-over nets are found again on the patched routed netlist, by values and proofs, so
    # that the endpoints behind them can be proved in small steps.
    if substitutions:
        for net, (image, _) in list(prover.proved.items()):
            if image in prover.invalid:
                del prover.proved[net]
        base.values = {}
        for name in new_registers:
            base.values[register_output(name)] = new.value(new_registers[name][1]["QN"])
        by_patched = {}
        for net in sorted(prover.invalid):
            if net in base.driver or net in base.created:
                by_patched.setdefault(base.value(net), []).append(net)
        found = 0
        for step, net in enumerate(order):
            if step % 5000 == 0:
                print(f"sat patch: pairing again, {step} of {len(order)} nets, {found} pairs", flush=True)
            if net in prover.proved:
                continue
            if new.leaf_key(net) is not None or new.driver[net][0] == "assign":
                continue
            value = new.value(net)
            candidates = [(b, False) for b in by_patched.get(value, [])[:CANDIDATES]]
            candidates += [(b, True) for b in by_patched.get(~value & netlists.MASK, [])[:CANDIDATES]]
            for candidate, inverted in candidates:
                if prover.prove(net, candidate, inverted) is True:
                    prover.record(net, candidate, inverted)
                    prover.invalid.discard(candidate)
                    found += 1
                    break
        print(f"sat patch: {found} pairs found again behind the taken-over nets")

    # Every endpoint that changed or stands behind a taken-over net is proved again on the patched routed netlist,
    # and one that does not hold is connected to its own copy.
    final_resolve = resolver()
    direct = []
    changed_keys = {entry[0] for entry in changed}
    for step, (key, net) in enumerate(sorted(new_ends.items())):
        if step % 2000 == 0:
            print(f"sat patch: proving endpoints again, {step} of {len(new_ends)}", flush=True)
        base_net = base.read(base_ends[key][2])
        was_changed = key in changed_keys
        if not was_changed and base_net not in prover.invalid and base_net == base_ends[key][2]:
            continue
        if prover.prove(net, base_net, False) is True:
            continue
        direct.append((key, base_ends[key], final_resolve(net)))
    for name, (master, pins) in sorted(new_registers.items()):
        drive = re.match(r"DFFHQNx(\d)", master).group(1)
        commands.append(("register", register_name(name), args.scan_cell.replace("x1_", f"x{drive}_"),
                         final_resolve(pins["D"])))
    for key, (instance, pin, _), net in direct:
        commands.append(("connect", instance, pin, net))
    print(f"sat patch: {len(direct)} endpoints connected to their own copies")

    # cells that the patch reads
    needed = set()
    stack = [replacement for _, replacement in substitutions] + [command[3] for command in commands
                                                                  if command[0] in ("register", "connect")]
    while stack:
        net = stack.pop()
        if net in needed or net not in base.created:
            continue
        needed.add(net)
        stack.extend(base.created[net][1].values())
    commands = [command for command in commands if command[0] != "cell" or command[1] in needed]
    for old, replacement in substitutions:
        commands.append(("take", old, replacement))
    created = [(command[1], command[2]) for command in commands if command[0] == "cell"]
    created += [(command[1], command[2]) for command in commands if command[0] == "register"]

    with open(args.tcl, "w") as out:
        out.write(f"# generated by flow/eco/sat_patch.py from {args.base} and {args.new}; do not edit\n")
        for command in commands:
            if command[0] == "cell":
                _, output, master, connections = command
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections.items() if net)
                out.write(f"patch_cell {output.replace('net_', 'cell_', 1)} {master} {{{pins}}}\n")
            elif command[0] == "register":
                _, name, master, data = command
                out.write(f"patch_register {{{name}}} {master} {{{data}}} {{{args.prefix}{name}_QN}}\n")
            elif command[0] == "take":
                _, old, replacement = command
                out.write(f"patch_take_over {{{old}}} {{{replacement}}}\n")
            else:
                _, instance, pin, net = command
                kind = "port" if instance == "port" else "pin"
                out.write(f"patch_connect {kind} {{{instance}}} {pin} {{{net}}}\n")

    with open(args.report, "w") as out:
        out.write(f"nets proved equal {len(prover.proved)} of {len(order)}\n")
        out.write(f"nets taken over {len(substitutions)}\n")
        for old, replacement in substitutions:
            out.write(f"  {old} by {replacement}\n")
        out.write(f"endpoints connected to copies {len(direct)}\n")
        out.write(f"endpoints changed {len(changed)}\n")
        for key, _, _ in changed:
            out.write(f"  {key}\n")
        out.write(f"new registers {len(new_registers)}\n")
        for name in sorted(new_registers):
            out.write(f"  {register_name(name)}\n")
        out.write(f"cells created {len(created)}\n")
        for name, master in created:
            out.write(f"  {name} {master}\n")
    print(f"sat patch: {len(created)} cells created, {prover.calls} proofs in all")


if __name__ == "__main__":
    main()
