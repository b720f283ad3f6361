#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
    re.S,
)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            words = list(tokens(stream.read()))
        position = 0

        def statement():
            nonlocal position
            start = position
            while words[position] != ";":
                position += 1
            position += 1
            return words[start:position - 1]

        module = None
        while position < len(words):
            word = words[position]
            if word == "module":
                body = statement()
                module = Module(body[1])
                modules[module.name] = module
            elif word == "endmodule":
                position += 1
                module = None
            elif module is None:
                position += 1
            elif word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                declare(module, statement())
            elif word == "assign":
                body = statement()
                split = body.index("=")
                module.assigns.append((bits(module, body[1:split]), bits(module, body[split + 1:])))
            else:
                module.instances.append(instance(module, statement()))
    return modules


def declare(module, body):
    kind = body[0]
    rest = body[1:]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        msb, lsb = int(rest[1]), int(rest[3])
        width = (msb, lsb)
        rest = rest[close + 1:]
    for name in rest:
        if name == ",":
            continue
        name = plain(name)
        if width:
            module.widths[name] = width
        if kind in ("input", "output", "inout"):
            module.ports[name] = kind


def plain(name):
    return name[1:] if name.startswith("\\") else name


def key(name, index=None):
    # escaped names keep their backslash, so that \a[3] and bit 3 of bus a stay apart
    if index is None:
        return name
    return f"{name}[{index}]"


def bits(module, expression):
    # bit names, most significant first
    result = []
    position = 0
    items = expression
    if items and items[0] == "{":
        items = items[1:-1]
    while position < len(items):
        word = items[position]
        if word == ",":
            position += 1
            continue
        if word == "{":
            depth, end = 0, position
            while True:
                depth += items[end] == "{"
                depth -= items[end] == "}"
                if depth == 0:
                    break
                end += 1
            result += bits(module, items[position:end + 1])
            position = end + 1
            continue
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size)
            if base == "b":
                text = digits.rjust(width, "0")
            else:
                number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
                text = format(number, f"0{width}b")
            result += [f"1'b{bit}" for bit in text[-width:]]
            position += 1
            continue
        name = word
        position += 1
        if position < len(items) and items[position] == "[":
            index = items[position + 1]
            if items[position + 2] == ":":
                high, low = int(index), int(items[position + 3])
                step = -1 if high >= low else 1
                result += [key(name, i) for i in range(high, low + step, step)]
                position += 5
            else:
                result.append(key(name, index))
                position += 3
        elif plain(name) in module.widths and not name.startswith("\\"):
            high, low = module.widths[plain(name)]
            step = -1 if high >= low else 1
            result += [key(name, i) for i in range(high, low + step, step)]
        else:
            result.append(name)
    return result


def instance(module, body):
    master, name = body[0], plain(body[1])
    pins = {}
    position = 3
    while position < len(body) - 1:
        if body[position] == ".":
            pin = body[position + 1]
            depth, end = 0, position + 2
            while True:
                depth += body[end] == "("
                depth -= body[end] == ")"
                if depth == 0:
                    break
                end += 1
            pins[pin] = body[position + 3:end]
            position = end + 1
        else:
            position += 1
    return master, name, pins


class Chains:
    def __init__(self, modules, options):
        self.modules = modules
        self.options = options
        self.traced = {}
        self.routes = {}

    def trace(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        options = self.options

        # scan elements by the bit they load: kind, name, output bit, flops passed, inversion
        loads = defaultdict(list)
        flops = {}
        for master, instance_name, pins in module.instances:
            if master in self.modules:
                inner, _ = self.trace(master)
                ins = bits(module, pins.get(options.scan_in_port, []))
                outs = bits(module, pins.get(options.scan_out_port, []))
                inner_width = width_of(self.modules[master], options.scan_in_port)
                for chain, (length, inverted, out_index) in inner.items():
                    source = ins[inner_width - 1 - chain]
                    target = outs[inner_width - 1 - out_index]
                    loads[source].append(("block", f"{instance_name}/{chain}", target, length, inverted))
            elif master in options.flops:
                source = only(pins.get(options.scan_in_pin), module, instance_name)
                output = "QN" if "QN" in pins else "Q"
                target = only(pins.get(output), module, instance_name)
                flops[instance_name] = None
                loads[source].append(("flop", instance_name, target, 1, output == "QN"))
            elif BUFFER.match(master) or INVERTER.match(master):
                source = only(pins.get("A"), module, instance_name)
                target = only(pins.get("Y"), module, instance_name)
                loads[source].append(("wire", instance_name, target, 0, bool(INVERTER.match(master))))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads[source].append(("wire", "assign", target, 0, False))

        width = width_of(module, options.scan_in_port)
        outputs = {key(options.scan_out_port, i): i for i in range(width)}
        result = {}
        for chain in range(width):
            result[chain] = self.follow(module, loads, flops, outputs, key(options.scan_in_port, chain), chain)
        missed = [flop for flop, owner in flops.items() if owner is None]
        if missed:
            fail(f"{name}: {len(missed)} scan flops are on no chain, for example {missed[0]}")
        total = sum(length for length, _, _ in result.values())
        self.traced[name] = (result, total)
        return result, total

    def follow(self, module, loads, flops, outputs, start, chain):
        net, length, inverted, seen = start, 0, False, set()
        route, own = [], 0
        while True:
            found = self.next_stop(loads, outputs, net)
            if not found:
                fail(f"{module.name}: chain {chain} is broken after {length} flops, at net {net}")
            if len(found) > 1:
                names = ", ".join(stop[1] for stop in found[:4])
                fail(f"{module.name}: chain {chain} branches after {length} flops, at net {net}: {names}")
            kind, name, target, flops_passed, flips = found[0]
            inverted ^= flips
            if kind == "port":
                if own:
                    route.append(f"{own} own")
                self.routes[(module.name, chain)] = route
                return length, inverted, outputs[name]
            if name in seen:
                fail(f"{module.name}: chain {chain} loops back to {name}")
            seen.add(name)
            if kind == "flop":
                if flops[name] is not None:
                    fail(f"{module.name}: flop {name} is on chains {flops[name]} and {chain}")
                flops[name] = chain
                own += 1
            else:
                if own:
                    route.append(f"{own} own")
                own = 0
                route.append(name)
            length += flops_passed
            net = target

    def next_stop(self, loads, outputs, net):
        # scan stops reached through buffers and inverters, with the inversion on the way
        stops = []
        queue = [(net, False)]
        visited = set()
        while queue:
            current, flips = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs:
                stops.append(("port", current, None, 0, flips))
            for kind, name, target, count, inverts in loads.get(current, []):
                if kind == "wire":
                    queue.append((target, flips ^ inverts))
                else:
                    stops.append((kind, name, target, count, flips ^ inverts))
        return stops


def width_of(module, port):
    if port not in module.widths:
        fail(f"{module.name} has no bus {port}")
    high, low = module.widths[port]
    return abs(high - low) + 1


def only(expression, module, name):
    if not expression:
        fail(f"{module.name}: {name} has an unconnected scan pin")
    found = bits(module, expression)
    if len(found) != 1:
        fail(f"{module.name}: {name} has a pin on {len(found)} bits")
    return found[0]


def fail(message):
    print(f"scan chains: error: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flops", required=True, help="scan flop cells, space separated")
    parser.add_argument("--scan-in-pin", default="SI")
    parser.add_argument("--scan-in-port", default="scan_in")
    parser.add_argument("--scan-out-port", default="scan_out")
    parser.add_argument("--spread", type=int, default=1, help="largest difference of chain lengths")
    parser.add_argument("--table", required=True)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()
    options.flops = set(options.flops.split())

    modules = parse(options.netlists)
    if options.top not in modules:
        fail(f"no module {options.top} in the netlists")
    chains = Chains(modules, options)
    result, total = chains.trace(options.top)

    lengths = [length for length, _, _ in result.values()]
    with open(options.table, "w") as table:
        table.write("chain\tlength\tinverted\tscan_out\troute\n")
        for chain, (length, inverted, out_index) in result.items():
            route = ", ".join(chains.routes[(options.top, chain)])
            table.write(f"{chain}\t{length}\t{int(inverted)}\t{out_index}\t{route}\n")
            print(f"chain {chain}: {length} flops, {'inverting' if inverted else 'not inverting'}, "
                  f"to {options.scan_out_port}[{out_index}], through {route}")
    print(f"{options.top}: {len(result)} chains, {total} flops")

    with open(options.plusargs, "w") as stream:
        for chain, (length, inverted, out_index) in result.items():
            stream.write(f"+length_{chain}={length} +inverted_{chain}={int(inverted)} +out_{chain}={out_index}\n")

    crossed = [chain for chain, (_, _, out_index) in result.items() if out_index != chain]
    if crossed:
        fail(f"chains {crossed} end on another chain's output")
    if max(lengths) - min(lengths) > options.spread:
        fail(f"chain lengths range from {min(lengths)} to {max(lengths)}, more than {options.spread} apart")


if __name__ == "__main__":
    main()
