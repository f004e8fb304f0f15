#!/usr/bin/python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
SCAN_FLOP = re.compile(r"SDFH")
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL|SDFL)")
BUFFER = re.compile(r"(BUF|HB)\d*x")
INVERTER = re.compile(r"(INV|CKINVDC)x")
VT = re.compile(r"(.*_ASAP7_75t_)(R|L|SL)$")

ROOT = Path(__file__).resolve().parent.parent
SPARE_PREFIX = re.search(r"^set spare_prefix (\S+)", (ROOT / "flow" / "defaults.tcl").read_text(), re.M).group(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []


class Instance:
    __slots__ = ("master", "name", "pins", "si_span")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.si_span = None


class Tokens:
    def __init__(self, text):
        self.stream = (m for m in TOKEN.finditer(text) if not m.group().startswith(("//", "/*")))
        self.ahead = []

    def next(self):
        if self.ahead:
            return self.ahead.pop()
        return next(self.stream, None)

    def peek(self):
        if not self.ahead:
            token = next(self.stream, None)
            if token is None:
                return None
            self.ahead.append(token)
        return self.ahead[-1]

    def expect(self, text):
        token = self.next()
        if token is None or token.group() != text:
            found = "end of file" if token is None else repr(token.group())
            raise SyntaxError(f"expected {text!r}, found {found}")
        return token


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    bits = []
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        number = int(digits)
        bits = [str((number >> i) & 1) for i in range(int(width or 32))][::-1]
    else:
        for digit in digits:
            if digit in "xXzZ?":
                bits += ["x"] * per_digit
            else:
                bits += list(format(int(digit, 16), f"0{per_digit}b"))
    size = int(width) if width else len(bits)
    bits = (["0"] * size + bits)[-size:]
    return ["const" + bit for bit in bits]


def expression(tokens, module):
    token = tokens.peek()
    if token.group() == ")":
        return []
    token = tokens.next()
    text = token.group()
    if text == "{":
        bits = []
        while True:
            bits += expression(tokens, module)
            separator = tokens.next().group()
            if separator == "}":
                return bits
    if "'" in text:
        return constant_bits(text)
    if text.isdigit():
        return constant_bits("32'd" + text)
    name = text
    if tokens.peek().group() == "[":
        tokens.next()
        high = int(tokens.next().group())
        low = high
        if tokens.peek().group() == ":":
            tokens.next()
            low = int(tokens.next().group())
        tokens.expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if name in module.range:
        high, low = module.range[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def declaration(tokens, module, kind):
    span = None
    if tokens.peek().group() == "[":
        tokens.next()
        high = int(tokens.next().group())
        tokens.expect(":")
        low = int(tokens.next().group())
        tokens.expect("]")
        span = (high, low)
    while True:
        name = tokens.next().group()
        if span:
            module.range[name] = span
        if kind != "wire":
            module.direction[name] = kind
        if tokens.next().group() == ";":
            return


def instance(tokens, module, master):
    if tokens.peek().group() == "#":
        raise SyntaxError(f"parameters on {master} are not expected in a netlist")
    item = Instance(master, tokens.next().group().lstrip("\\"))
    tokens.expect("(")
    while tokens.peek().group() != ")":
        tokens.expect(".")
        pin = tokens.next().group()
        opening = tokens.expect("(")
        item.pins[pin] = expression(tokens, module)
        closing = tokens.expect(")")
        if pin == "SI":
            item.si_span = (opening.end(), closing.start())
        if tokens.peek().group() == ",":
            tokens.next()
    tokens.expect(")")
    tokens.expect(";")
    module.instances.append(item)


def parse(path):
    modules = {}
    tokens = Tokens(Path(path).read_text())
    module = None
    while (token := tokens.next()) is not None:
        word = token.group()
        if word == "module":
            module = Module(tokens.next().group())
            modules[module.name] = module
            if tokens.peek().group() == "(":
                tokens.next()
                while (port := tokens.next().group()) != ")":
                    if port != ",":
                        module.ports.append(port)
            tokens.expect(";")
        elif word == "endmodule":
            module = None
        elif word in ("input", "output", "inout", "wire"):
            declaration(tokens, module, word)
        elif word == "assign":
            left = expression(tokens, module)
            tokens.expect("=")
            right = expression(tokens, module)
            tokens.expect(";")
            module.assigns.append((left, right))
        elif module is not None:
            instance(tokens, module, word)
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def port_bit(module, name, index):
    if name not in module.range:
        return name if index == 0 else None
    high, low = module.range[name]
    if not min(high, low) <= index <= max(high, low):
        return None
    return f"{name}[{index}]"


def pin_bit(instance, sub, name, index):
    bits = instance.pins.get(name, [])
    if name not in sub.range:
        return bits[0] if bits else None
    high, low = sub.range[name]
    position = high - index if high >= low else index - high
    return bits[position] if 0 <= position < len(bits) else None


def chain_count(module):
    if "scan_in" not in module.direction:
        return 0
    high, low = module.range.get("scan_in", (0, 0))
    return abs(high - low) + 1


class Trace:
    def __init__(self, modules, patterns):
        self.modules = modules
        self.patterns = patterns
        self.done = {}

    def run(self, name):
        if name in self.done:
            return self.done[name]
        module = self.modules[name]
        errors = []
        nets = Nets()
        for left, right in module.assigns:
            for a, b in zip(left, right):
                nets.join(a, b)

        # chain loads and the nets they lead to
        loads = {}
        scan_flops = []
        spare_flops = []
        plain_flops = []
        subs = []
        for index, item in enumerate(module.instances):
            pins = item.pins
            if item.master in self.modules:
                sub = self.run(item.master)
                subs.append((item, sub))
                for chain in range(len(sub["chains"])):
                    bit = pin_bit(item, self.modules[item.master], "scan_in", chain)
                    if bit is not None:
                        loads.setdefault(nets.find(bit), []).append(("sub", index, chain))
            elif SCAN_FLOP.match(item.master):
                # a spare flop is on no chain while its clock is still tied
                clock = (pins.get("CLK") or [""])[0]
                spare = item.name.lstrip("\\").startswith(SPARE_PREFIX) and clock.startswith(SPARE_PREFIX) and clock.endswith("_tie")
                (spare_flops if spare else scan_flops).append(index)
                if pins.get("SI"):
                    loads.setdefault(nets.find(pins["SI"][0]), []).append(("flop", index, 0))
            elif PLAIN_FLOP.match(item.master):
                plain_flops.append(item.name)
            elif BUFFER.match(item.master) and pins.get("A"):
                loads.setdefault(nets.find(pins["A"][0]), []).append(("buffer", index, 0))
            elif INVERTER.match(item.master) and pins.get("A"):
                loads.setdefault(nets.find(pins["A"][0]), []).append(("inverter", index, 0))
        chains = chain_count(module)
        outputs = {}
        for chain in range(chains):
            bit = port_bit(module, "scan_out", chain)
            if bit is not None:
                outputs.setdefault(nets.find(bit), []).append(chain)

        def endpoints(start):
            found = []
            stack = [(nets.find(start), 0, 0)]
            seen = set()
            while stack:
                net, buffers, inverters = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for chain in outputs.get(net, ()):
                    found.append(("out", chain, 0, buffers, inverters))
                for kind, index, chain in loads.get(net, ()):
                    if kind in ("buffer", "inverter"):
                        output = module.instances[index].pins.get("Y")
                        if output:
                            stack.append((nets.find(output[0]), buffers + (kind == "buffer"),
                                          inverters + (kind == "inverter")))
                    else:
                        found.append((kind, index, chain, buffers, inverters))
            return found

        # walk each chain from its input port
        results = []
        visited = set()
        for chain in range(chains):
            length, invert, order, steps, buffers, inverters = 0, 0, [], [], 0, 0
            net = port_bit(module, "scan_in", chain)
            status = None
            while status is None:
                found = endpoints(net)
                if len(found) != 1:
                    where = module.instances[order[-1]].name if order else f"scan_in[{chain}]"
                    status = f"{'cut' if not found else 'forked'} after {where} ({len(order)} flops)"
                    break
                kind, index, sub_chain, step_buffers, step_inverters = found[0]
                buffers += step_buffers
                inverters += step_inverters
                invert ^= step_inverters & 1
                if kind == "out":
                    status = "ok" if index == chain else f"ends at scan_out[{index}]"
                elif kind == "flop":
                    if index in visited:
                        status = f"loops back to {module.instances[index].name}"
                        break
                    visited.add(index)
                    order.append(index)
                    steps.append(index)
                    length += 1
                    invert ^= 1
                    net = (module.instances[index].pins.get("QN") or [None])[0]
                    if net is None:
                        status = f"{module.instances[index].name} drives no net"
                else:
                    item = module.instances[index]
                    sub_result = self.done[item.master]["chains"][sub_chain]
                    if sub_result["status"] != "ok":
                        status = f"{item.name} chain {sub_chain} is broken"
                        break
                    if (index, sub_chain) in visited:
                        status = f"loops back to {item.name} chain {sub_chain}"
                        break
                    visited.add((index, sub_chain))
                    steps.append(None)
                    length += sub_result["length"]
                    invert ^= sub_result["invert"]
                    buffers += sub_result["buffers"]
                    inverters += sub_result["inverters"]
                    net = pin_bit(item, self.modules[item.master], "scan_out", sub_chain)
                    if net is None:
                        status = f"{item.name} scan_out[{sub_chain}] is open"
            if status != "ok":
                errors.append(f"{name} chain {chain} {status}")
            results.append({"length": length, "invert": invert, "status": status, "order": order,
                            "steps": steps, "buffers": buffers, "inverters": inverters})

        # every scan flop on a chain, plain flops only where the flow keeps them; a spare flop
        # with its clock tied counts only if it is on a chain
        used_spares = [index for index in spare_flops if index in visited]
        scan_flops += used_spares
        total = len(scan_flops) + sum(sub["scan_flops"] for _, sub in subs)
        on_chains = sum(result["length"] for result in results if result["status"] == "ok")
        missed = [module.instances[index].name for index in scan_flops if index not in visited]
        if missed:
            errors.append(f"{name} has {len(missed)} scan flops on no chain, such as {', '.join(missed[:3])}")
        for item, sub in subs:
            for chain in range(len(sub["chains"])):
                if (module.instances.index(item), chain) not in visited:
                    errors.append(f"{name} does not reach {item.name} chain {chain}")
        if on_chains != total:
            errors.append(f"{name} chains hold {on_chains} of {total} scan flops")
        patterns = self.patterns(name)
        kept = [flop for flop in plain_flops if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in patterns)]
        if kept:
            errors.append(f"{name} has {len(kept)} flops without scan outside the synchronizers, such as {', '.join(kept[:3])}")
        for item, sub in subs:
            errors += sub["errors"]
        plain = len(plain_flops) + sum(sub["plain_flops"] for _, sub in subs)
        spares = len(spare_flops) - len(used_spares) + sum(sub["spare_flops"] for _, sub in subs)
        self.done[name] = {"chains": results, "scan_flops": total, "on_chains": on_chains, "plain_flops": plain,
                           "spare_flops": spares, "errors": errors}
        return self.done[name]


def synchronizer_patterns(name):
    config = ROOT / "flow" / f"{name}.cfg.tcl"
    if not config.exists():
        return []
    found = re.search(r"^\s*set\s+synchronizer_patterns\s+\{([^}]*)\}", config.read_text(), re.M)
    return found.group(1).split() if found else []


def cell_models(kit, masters, skip):
    blocks = {}
    primitives = {}
    sources = sorted(Path(kit).glob("asap7sc7p5t_*.v")) + [Path(kit) / "empty.v"]
    for source in sources:
        text = source.read_text()
        for block in re.finditer(r"^\s*(module|primitive)\s+(\w+).*?^\s*end\1\b", text, re.M | re.S):
            if block.group(1) == "primitive":
                primitives.setdefault(block.group(2), block.group(0).strip())
            else:
                blocks.setdefault(block.group(2), block.group(0).strip())
    chosen, missing = [], []
    for master in sorted(masters - skip):
        match = VT.match(master)
        base = match.group(1) + "R" if match else master
        if base not in blocks:
            missing.append(master)
            continue
        chosen.append(re.sub(rf"\b{base}\b", master, blocks[base], count=1))
    return "`timescale 1ns/10ps\n\n" + "\n\n".join(list(primitives.values()) + chosen) + "\n", missing


def dut_text(module):
    roles = {"clk": "clk", "ring_clk": "ring_clk", "rst_n": "rst_n", "ring_rst_n": "ring_rst_n",
             "scan_en": "scan_en", "test_mode": "test_mode", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in module.ports:
        if port in roles:
            connections.append(f".{port}({roles[port]})")
        elif module.direction.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    return f"{module.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n"


def chains_text(result):
    lengths = [str(chain["length"]) if chain["status"] == "ok" else "-1" for chain in result["chains"]]
    inverts = [str(chain["invert"]) for chain in result["chains"]]
    longest = max([chain["length"] for chain in result["chains"]] + [1])
    return (f"localparam int CHAINS = {len(lengths)};\n"
            f"localparam int LONGEST = {longest};\n"
            f"localparam int LENGTH [CHAINS] = '{{{', '.join(lengths)}}};\n"
            f"localparam bit INVERT [CHAINS] = '{{{', '.join(inverts)}}};\n")


def load(paths):
    modules = {}
    for path in paths:
        modules.update(parse(path))
    return modules


def report(level, result):
    for chain, item in enumerate(result["chains"]):
        polarity = "inverting" if item["invert"] else "true"
        print(f"structure chain {chain}: {item['length']} flops, {item['buffers']} buffers, "
              f"{item['inverters']} inverters, {polarity}, {item['status']}")
    print(f"structure {level}: {result['on_chains']} of {result['scan_flops']} scan flops on chains, "
          f"{result['plain_flops']} synchronizer flops without scan, {result['spare_flops']} spare flops on no chain")
    for error in result["errors"]:
        print(f"structure error: {error}")


# two flops of different chains, each in the middle of its chain, trade scan inputs
def break_netlist(source, target, module, result):
    picked = [chain["order"][len(chain["order"]) // 2] for chain in result["chains"] if chain["order"]][:2]
    if len(picked) < 2:
        picked = result["chains"][0]["order"][1:3]
    first, second = (module.instances[index] for index in picked)
    text = Path(source).read_text()
    (a_start, a_end), (b_start, b_end) = sorted([first.si_span, second.si_span])
    text = text[:a_start] + text[b_start:b_end] + text[a_end:b_start] + text[a_start:a_end] + text[b_end:]
    Path(target).write_text(text)
    return first.name, second.name


# a flop in the middle of chain 0 leaves it: the next flop takes its scan input, and its own is tied
def drop_netlist(source, target, module, result):
    order = result["chains"][0]["order"]
    dropped, after = (module.instances[index] for index in order[len(order) // 2:len(order) // 2 + 2])
    text = Path(source).read_text()
    link = text[dropped.si_span[0]:dropped.si_span[1]]
    swaps = [(dropped.si_span, "1'b0"), (after.si_span, link)]
    for (start, end), net in sorted(swaps, reverse=True):
        text = text[:start] + net + text[end:]
    Path(target).write_text(text)
    return dropped.name


# own flops of a chain in runs that no partition interrupts
def flop_runs(chain):
    runs, current = [], []
    for step in chain["steps"] + [None]:
        if step is not None:
            current.append(step)
        elif current:
            runs.append(current)
            current = []
    return runs


# half of a run of one chain moves into the middle of another, and both stay whole: three flops
# trade scan inputs
def unbalance_netlist(source, target, module, result, candidates):
    usable = [number for number in candidates if result["chains"][number]["status"] == "ok"
              and max(map(len, flop_runs(result["chains"][number])), default=0) >= 4]
    if len(usable) < 2:
        return None
    into, away = usable[:2]
    run = max(flop_runs(result["chains"][away]), key=len)
    count = len(run) // 2
    first = (len(run) - count) // 2
    host = max(flop_runs(result["chains"][into]), key=len)
    head, after_run, after_insert = (module.instances[index] for index in
                                     (run[first], run[first + count], host[len(host) // 2]))
    text = Path(source).read_text()
    old = {item.name: text[item.si_span[0]:item.si_span[1]] for item in (head, after_run, after_insert)}
    swaps = [(head.si_span, old[after_insert.name]), (after_run.si_span, old[head.name]),
             (after_insert.si_span, old[after_run.name])]
    for (start, end), net in sorted(swaps, reverse=True):
        text = text[:start] + net + text[end:]
    Path(target).write_text(text)
    return away, into, count, head.name


def chain_span(text):
    found = re.fullmatch(r"(\d+):(\d+)", text or "")
    if not found or int(found.group(1)) > int(found.group(2)):
        return None
    return int(found.group(1)), int(found.group(2))


# longest chain of a span against its mean, with partition chains counted in full
def bound_check(result, ratio, span):
    first, last = span
    chains = result["chains"]
    if last >= len(chains):
        print(f"structure bound: chains {first}:{last} asked, the level has {len(chains)}")
        return False
    broken = [str(number) for number in range(first, last + 1) if chains[number]["status"] != "ok"]
    if broken:
        print(f"structure bound: chains {' '.join(broken)} are not whole, so no bound")
        return False
    lengths = {number: chains[number]["length"] for number in range(first, last + 1)}
    mean = sum(lengths.values()) / len(lengths)
    longest = max(lengths, key=lengths.get)
    share = lengths[longest] / mean if mean else float("inf")
    if share > ratio:
        print(f"structure bound: chain {longest} holds {lengths[longest]} flops, {share:.3f} times the mean "
              f"{mean:.1f} of chains {first}:{last}, over {ratio}")
        return False
    cycles = max(chain["length"] for chain in chains)
    print(f"structure bound: longest {lengths[longest]} flops (chain {longest}), mean {mean:.1f} of chains "
          f"{first}:{last}, ratio {share:.3f} of at most {ratio}, {cycles} cycles per pattern load")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--model", dest="models", action="append", default=[])
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--break", dest="broken", action="store_true")
    mode.add_argument("--unbalance", action="store_true")
    mode.add_argument("--drop", action="store_true")
    parser.add_argument("--bound", type=float)
    parser.add_argument("--bound-chains")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    span = chain_span(args.bound_chains)
    if (args.bound is None) != (args.bound_chains is None) or args.bound_chains is not None and span is None:
        print("structure bound: --bound RATIO needs --bound-chains FIRST:LAST, and the reverse")
        return 1

    modules = load(args.netlists)
    if args.level not in modules:
        print(f"structure error: {args.level} is in none of {' '.join(args.netlists)}")
        return 1
    result = Trace(modules, synchronizer_patterns).run(args.level)
    report(args.level, result)
    (out / "scan_shift_chains.svh").write_text(chains_text(result))
    (out / "scan_shift_dut.svh").write_text(dut_text(modules[args.level]))

    masters = {item.master for module in modules.values() for item in module.instances} - set(modules)
    skip = set()
    for model in args.models:
        skip |= set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    text, missing = cell_models(args.kit, masters, skip)
    (out / "cells.v").write_text(text)
    if missing:
        print(f"structure error: no model for {' '.join(missing)}")
        return 1

    simulated = list(args.netlists)
    if args.broken:
        simulated[0] = str(out / f"{args.level}_broken.v")
        first, second = break_netlist(args.netlists[0], simulated[0], modules[args.level], result)
        print(f"broken copy: {first} and {second} trade scan inputs")
        broken = Trace(load(simulated), synchronizer_patterns).run(args.level)
        report(args.level, broken)
        result = broken
    if args.drop:
        simulated[0] = str(out / f"{args.level}_dropped.v")
        dropped = drop_netlist(args.netlists[0], simulated[0], modules[args.level], result)
        print(f"dropped copy: {dropped} is taken off chain 0")
        result = Trace(load(simulated), synchronizer_patterns).run(args.level)
        report(args.level, result)
        (out / "scan_shift_chains.svh").write_text(chains_text(result))
    if args.unbalance:
        simulated[0] = str(out / f"{args.level}_unbalanced.v")
        candidates = range(span[0], span[1] + 1) if span else range(len(result["chains"]))
        moved = unbalance_netlist(args.netlists[0], simulated[0], modules[args.level], result,
                                  [number for number in candidates if number < len(result["chains"])])
        if moved is None:
            print(f"structure error: {args.level} has no two whole chains with a run of flops to move")
            return 1
        away, into, count, head = moved
        print(f"unbalanced copy: {count} flops of chain {away}, from {head}, moved into chain {into}")
        result = Trace(load(simulated), synchronizer_patterns).run(args.level)
        report(args.level, result)
        # the shift follows the copy's chains, so only the bound tells it apart
        (out / "scan_shift_chains.svh").write_text(chains_text(result))
    (out / "netlists.f").write_text("\n".join(str(Path(path).resolve()) for path in simulated) + "\n")
    bounded = bound_check(result, args.bound, span) if span else True
    return 1 if result["errors"] or not bounded else 0


if __name__ == "__main__":
    sys.exit(main())
