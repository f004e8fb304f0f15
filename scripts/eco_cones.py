#!/usr/bin/env python3
"""Functional ECO plan: the cones that a patched netlist changes, mapped onto spare cells.

Every net of both netlists gets a signature by random simulation from the same values at the
leaves (register outputs, ports, outputs of partitions and macros). Sinks whose signatures
differ, and registers that only the patched netlist has, are the change. Their fan-in cones in
the patched netlist are cut wherever a net of the routed base has the same signature, and the
gates left over are mapped onto the nearest free spare cell of the same kind.
"""
import argparse
import gzip
import hashlib
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import Nets, load  # noqa: E402

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ROOT = Path(__file__).resolve().parent.parent


def read_text(path):
    data = Path(path).read_bytes()
    return (gzip.decompress(data) if path.endswith(".gz") else data).decode()


def liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for line in read_text(path).splitlines():
            line = line.strip()
            found = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = cells.setdefault(found.group(1), {"inputs": [], "functions": {}, "sequential": False, "outputs": []})
                pin = None
                continue
            if cell is None:
                continue
            found = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"(ff|latch|statetable|ff_bank|latch_bank)\s*\(", line):
                cell["sequential"] = True
            found = re.match(r"direction\s*:\s*\"?(\w+)", line)
            if found and pin:
                (cell["inputs"] if found.group(1) == "input" else cell["outputs"]).append(pin)
            found = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if found and pin:
                cell["functions"][pin] = found.group(1)
    return cells


def python_function(text, pins):
    expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ")
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{re.escape(pin)}\b", f"v[{pin!r}]", expression)
    return expression.strip()


def signature(key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(WIDTH // 8), "little")


def plain(name):
    return name.lstrip("\\").replace("\\", "")


class Netlist:
    """One flat module: drivers, loads and a signature for every net."""

    def __init__(self, path, top, cells):
        self.module = load([path])[top]
        self.cells = cells
        self.nets = Nets()
        for left, right in self.module.assigns:
            for a, b in zip(left, right):
                self.nets.join(a, b)
        self.driver = {}
        self.loads = {}
        self.leaf = {}
        for port in self.module.ports:
            bits = self.bits(port)
            for index, bit in enumerate(reversed(bits)):
                key = ("port", port, index if len(bits) > 1 else None)
                if self.module.direction.get(port) == "input":
                    self.driver[self.nets.find(bit)] = key
                    self.leaf[self.nets.find(bit)] = key
                else:
                    self.loads.setdefault(self.nets.find(bit), []).append(key)
        self.instances = {plain(item.name): item for item in self.module.instances}
        for item in self.module.instances:
            cell = cells.get(item.master)
            for pin, bits in item.pins.items():
                for index, bit in enumerate(reversed(bits)):
                    net = self.nets.find(bit)
                    key = ("pin", plain(item.name), pin, index if len(bits) > 1 else None)
                    if cell is not None and pin in cell["outputs"]:
                        self.driver[net] = key
                        if cell["sequential"] or pin not in cell["functions"]:
                            self.leaf[net] = ("pin", plain(item.name), pin, None)
                    elif cell is not None:
                        self.loads.setdefault(net, []).append(key)
        # pins of partitions and macros without a view drive the nets that nothing else drives
        for item in self.module.instances:
            if item.master in cells:
                continue
            for pin, bits in item.pins.items():
                for index, bit in enumerate(reversed(bits)):
                    net = self.nets.find(bit)
                    key = ("pin", plain(item.name), pin, index if len(bits) > 1 else None)
                    if net.startswith("const"):
                        continue
                    if net not in self.driver:
                        self.driver[net] = key
                        self.leaf[net] = key
                    elif self.driver[net] != key:
                        self.loads.setdefault(net, []).append(key)
        self.values = {}
        self.simulate()

    def bits(self, port):
        if port in self.module.range:
            high, low = self.module.range[port]
            step = -1 if high >= low else 1
            return [f"{port}[{i}]" for i in range(high, low + step, step)]
        return [port]

    def net_of(self, bit):
        return self.nets.find(bit)

    def input_net(self, item, pin):
        bits = item.pins.get(pin)
        return self.nets.find(bits[0]) if bits else None

    def simulate(self):
        order = []
        state = {}
        for item in self.module.instances:
            cell = self.cells.get(item.master)
            if cell is None or cell["sequential"]:
                continue
            order.append(item)
        functions = {}
        for item in order:
            cell = self.cells[item.master]
            functions[item.master] = {pin: compile(python_function(text, cell["inputs"]), item.master, "eval")
                                      for pin, text in cell["functions"].items()
                                      if pin in cell["outputs"] and text not in ("0", "1")}
        gate_of = {}
        for item in order:
            for pin in self.cells[item.master]["outputs"]:
                if item.pins.get(pin):
                    gate_of[self.nets.find(item.pins[pin][0])] = (item, pin)
        sys.setrecursionlimit(100000)

        def value(net):
            if net in self.values:
                return self.values[net]
            if net.startswith("const"):
                result = MASK if net == "const1" else 0
            elif net in self.leaf:
                result = signature(self.leaf[net])
            elif net in gate_of:
                item, pin = gate_of[net]
                text = self.cells[item.master]["functions"].get(pin)
                if text in ("0", "1"):
                    result = MASK if text == "1" else 0
                else:
                    state[net] = "busy"
                    inputs = {name: value(self.input_net(item, name)) if item.pins.get(name) else 0
                              for name in self.cells[item.master]["inputs"]}
                    result = eval(functions[item.master][pin], {}, {"v": inputs}) & MASK
            else:
                result = signature(("undriven", net))
            self.values[net] = result
            return result

        for net in list(gate_of) + list(self.leaf):
            value(net)
        self.gate_of = gate_of
        self.value = value


def sinks(netlist):
    """Register data pins, partition and macro inputs, and output ports, by key."""
    found = {}
    for item in netlist.module.instances:
        cell = netlist.cells.get(item.master)
        if cell is not None and cell["sequential"]:
            for pin in ("D",):
                if item.pins.get(pin):
                    found[("pin", plain(item.name), pin, None)] = netlist.input_net(item, pin)
        elif cell is None or not cell["functions"]:
            for pin, bits in item.pins.items():
                if pin.startswith("scan_"):
                    continue
                for index, bit in enumerate(reversed(bits)):
                    net = netlist.net_of(bit)
                    key = ("pin", plain(item.name), pin, index if len(bits) > 1 else None)
                    if netlist.driver.get(net) != key and not net.startswith("const"):
                        found[key] = net
    for port in netlist.module.ports:
        if netlist.module.direction.get(port) != "output" or port.startswith("scan_"):
            continue
        bits = netlist.bits(port)
        for index, bit in enumerate(reversed(bits)):
            found[("port", port, index if len(bits) > 1 else None)] = netlist.net_of(bit)
    return found


def read_def(path):
    text = read_text(path)
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        where = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", found.group(3))
        if where:
            places[found.group(1).replace("\\", "")] = (found.group(1), found.group(2), int(where.group(1)), int(where.group(2)))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for found in re.finditer(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section, re.S):
        pins[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, pins, units


def location(key, places, pins):
    if key[0] == "port":
        name = key[1] if key[2] is None else f"{key[1]}[{key[2]}]"
        return pins.get(name)
    entry = places.get(key[1])
    return entry[2:] if entry else None


def tcl_ref(key, places):
    if key[0] == "port":
        return "{port " + (key[1] if key[2] is None else f"{key[1]}[{key[2]}]") + "}"
    name = places[key[1]][0] if key[1] in places else key[1]
    pin = key[2] if key[3] is None else f"{key[2]}[{key[3]}]"
    return "{drive {" + name + "} " + pin + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--neighbour", action="append", default=[],
                        help="NEW=OLD: a new register takes OLD's clock, scan enable and place in its chain")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = liberty(args.lib)
    base = Netlist(args.base, args.top, cells)
    patched = Netlist(args.patched, args.top, cells)
    places, pins, units = read_def(args.base_def)
    report = []

    # the change: sinks whose function differs, and registers new in the patched netlist
    base_sinks = sinks(base)
    patched_sinks = sinks(patched)
    changed = []
    for key, net in sorted(patched_sinks.items(), key=str):
        if key not in base_sinks:
            if key[0] == "pin" and key[1] not in base.instances:
                changed.append(key)
                continue
            report.append(f"error: sink {key} is in the patched netlist alone")
            continue
        if patched.value(net) != base.value(base_sinks[key]):
            changed.append(key)
    missing = [key for key in base_sinks if key not in patched_sinks and key[1] in patched.instances]
    for key in missing:
        report.append(f"error: sink {key} is in the base alone")
    new_registers = sorted(name for name, item in patched.instances.items()
                           if name not in base.instances and cells.get(item.master, {}).get("sequential"))

    # base nets by signature, with the place of their driver
    by_signature = {}
    net_of_key = {}
    for net, key in base.driver.items():
        if key[0] == "pin" and key[1].startswith(args.spare_prefix):
            continue
        value = base.value(net)
        if value in (0, MASK):
            continue
        by_signature.setdefault(value, []).append(key)
        net_of_key[key] = net

    # A signal is read where the base's own logic reads it: after the buffers, hold delays among
    # them, that the base put between its driver and its functional loads. Scan inputs and
    # buffers are no functional loads.
    def buffered_depth(net, seen=()):
        key = base.driver.get(net)
        if not key or key[0] != "pin" or net in seen:
            return 0
        item = base.instances.get(key[1])
        if item is None or not re.match(r"(BUF|HB)", item.master):
            return 0
        source = base.input_net(item, "A")
        if source is None or base.value(source) != base.value(net):
            return 0
        return 1 + buffered_depth(source, seen + (net,))

    def buffered_depth_of(key):
        return buffered_depth(net_of_key[key])

    def functional(net):
        for key in base.loads.get(net, []):
            if key[0] == "port":
                return True
            item = base.instances.get(key[1])
            if key[2] != "SI" and item is not None and not re.match(r"(BUF|HB)", item.master):
                return True
        return False

    # the cones, cut at base nets of the same function; new registers are gates of the plan too
    gates = {}
    order = []

    def cone(net, sink_place):
        value = patched.value(net)
        if net in patched.leaf and patched.leaf[net][0] == "pin" and patched.leaf[net][1] in new_registers:
            register = patched.leaf[net][1]
            visit(patched.instances[register], sink_place)
            return ("new", register, patched.leaf[net][2])
        if net.startswith("const"):
            return ("const", 1 if net == "const1" else 0)
        if value in by_signature:
            return ("base", value)
        if (~value & MASK) in by_signature:
            return ("inverted", ~value & MASK)
        if net not in patched.gate_of:
            raise SystemExit(f"error: {net} has no base net of its function and no gate to copy")
        item, pin = patched.gate_of[net]
        visit(item, sink_place)
        return ("new", plain(item.name), pin)

    def visit(item, sink_place):
        name = plain(item.name)
        if name in gates:
            gates[name]["sinks"].append(sink_place)
            return
        cell = cells[item.master]
        gates[name] = {"master": item.master, "inputs": {}, "outputs": {}, "sinks": [sink_place]}
        for pin in cell["outputs"]:
            if item.pins.get(pin):
                gates[name]["outputs"][pin] = patched.input_net(item, pin)
        for pin in cell["inputs"]:
            if pin == "CLK" or pin not in item.pins:
                continue
            gates[name]["inputs"][pin] = cone(patched.input_net(item, pin), sink_place)
        order.append(name)

    rewires = []
    for key in changed:
        if key[0] == "pin" and key[1] in new_registers:
            continue
        sink_place = location(key, places, pins)
        rewires.append((key, cone(patched_sinks[key], sink_place)))
    for register in new_registers:
        neighbours = dict(item.split("=", 1) for item in args.neighbour)
        old = neighbours.get(register)
        if old is None or old not in places:
            raise SystemExit(f"error: new register {register} needs --neighbour {register}=OLD in the base")
        visit(patched.instances[register], places[old][2:])

    # a base net of the inverse function takes a spare inverter
    inverted = {}
    for name in list(order):
        for pin, source in gates[name]["inputs"].items():
            if source[0] == "inverted" and source[1] not in inverted:
                inverter = f"inverter_{len(inverted)}"
                inverted[source[1]] = inverter
                gates[inverter] = {"master": None, "kind": "inv", "inputs": {"A": ("base", source[1])},
                                   "outputs": {"Y": None}, "sinks": list(gates[name]["sinks"])}
                order.insert(0, inverter)
            if source[0] == "inverted":
                gates[name]["inputs"][pin] = ("new", inverted[source[1]], "Y")

    # A gate's place: the sinks of its cone and, for each base signal that it reads, the mean
    # place of the base logic that reads that signal, since the new gate takes over from it
    def read_place(value):
        keys = by_signature[value]
        readable = [key for key in keys if functional(net_of_key[key])] or keys
        key = max(readable, key=buffered_depth_of)
        points = [location(load, places, pins) for load in base.loads.get(net_of_key[key], [])]
        points = [point for point in points if point] or [location(key, places, pins)]
        points = [point for point in points if point]
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def place_of(name):
        points = list(gates[name]["sinks"])
        for source in gates[name]["inputs"].values():
            if source[0] == "base":
                points.append(read_place(source[1]))
        points = [point for point in points if point]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # spares by master, nearest first
    spares = {}
    for plain_name, (name, master, x, y) in places.items():
        if plain_name.startswith(args.spare_prefix) and "_tie_" not in plain_name:
            kind = re.match(rf"{re.escape(args.spare_prefix)}c\d+_(\w+)_\d+$", plain_name)
            spares.setdefault(master, []).append((plain_name, name, x, y, kind.group(1) if kind else ""))
    flavour = re.search(r"(_ASAP7_75t_\w+)$", next(iter(spares))).group(1) if spares else ""
    used = set()
    mapping = {}
    for name in order:
        gate = gates[name]
        master = gate["master"]
        if master is None:
            choices = [entry for entries in spares.values() for entry in entries if entry[4] == gate["kind"]]
        elif cells.get(master, {}).get("sequential"):
            choices = [entry for entries in spares.values() for entry in entries if entry[4] == "dff"]
        else:
            base_master = re.sub(r"_ASAP7_75t_\w+$", "", master)
            choices = [entry for entry in spares.get(base_master + flavour, [])]
        x, y = place_of(name)
        free = [entry for entry in choices if entry[0] not in used]
        if not free:
            raise SystemExit(f"error: no free spare for {name} ({master})")
        best = min(free, key=lambda entry: abs(entry[2] - x) + abs(entry[3] - y))
        used.add(best[0])
        mapping[name] = best
        gate["distance"] = (abs(best[2] - x) + abs(best[3] - y)) / units

    # of the base nets of one function, the one that functional logic reads after the most buffers,
    # then the nearest to the spare that reads it
    def base_ref(value, spare):
        keys = by_signature[value]
        readable = [key for key in keys if functional(net_of_key[key])] or keys
        best = min(readable, key=lambda key: (-buffered_depth(net_of_key[key]),
                                              math.dist(location(key, places, pins) or (1e12, 1e12), spare[2:4])))
        return best

    def ref(source, spare):
        if source[0] == "base":
            return tcl_ref(base_ref(source[1], spare), places)
        if source[0] == "new":
            return "{new " + mapping[source[1]][0] + " " + source[2] + "}"
        return "{tie}"

    lines = [f"# generated by scripts/eco_cones.py from {args.patched} and {args.base}", "set eco_gates {"]
    for name in order:
        spare = mapping[name]
        pins_text = " ".join(f"{pin} {ref(source, spare)}" for pin, source in gates[name]["inputs"].items())
        outputs = " ".join(gates[name]["outputs"])
        lines.append(f"    {{{{{spare[1]}}} {{{pins_text}}} {{{outputs}}}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    for key, source in rewires:
        spare = (None, None, *(location(key, places, pins) or (0, 0)))
        target = places[key[1]][0] if key[0] == "pin" else key[1]
        lines.append(f"    {{{{{target}}} {key[2]} {ref(source, spare)}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    neighbours = dict(item.split("=", 1) for item in args.neighbour)
    for register in new_registers:
        lines.append(f"    {{{{{register}}} {{{mapping[register][1]}}} {{{places[neighbours[register]][0]}}}}}")
    lines.append("}")
    Path(args.plan).write_text("\n".join(lines) + "\n")

    report.insert(0, f"changed sinks {len(changed)}, new registers {len(new_registers)}, gates {len(order)}")
    for key in changed:
        report.append(f"changed: {' '.join(str(part) for part in key if part is not None)}")
    for name in order:
        gate = gates[name]
        spare = mapping[name]
        cluster = re.match(rf"({re.escape(args.spare_prefix)}c\d+)", spare[0]).group(1)
        report.append(f"gate {name} ({gate['master'] or gate['kind']}) -> {spare[0]} in {cluster} at "
                      f"{spare[2] / units:.2f} {spare[3] / units:.2f}, {gate['distance']:.1f} um from its ideal place")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if any(line.startswith("error") for line in report) else 0


if __name__ == "__main__":
    sys.exit(main())
