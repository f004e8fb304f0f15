#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap
from pathlib import Path

EDGES = (("north", "x"), ("south", "x"), ("east", "y"), ("west", "y"))

# orientation of a pin's shapes around its placed point
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def read_def(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    units = die = None
    lines = []
    with path.open() as file:
        inside = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                lines.append(line)
    if units is None or die is None or not lines:
        raise InputError(f"{path} has no units, die area or pins")

    pins = []
    for entry in " ".join(lines).split(" - ")[1:]:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise InputError(f"{path}: pin {name} is not placed")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, *corners in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            x0, y0, x1, y1 = (int(value) for value in corners)
            (ax, ay), (bx, by) = ORIENT[orientation](x0, y0), ORIENT[orientation](x1, y1)
            shapes.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                           origin_x + max(ax, bx), origin_y + max(ay, by)))
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    return units, die, pins


def read_lef_pins(path, level, units):
    if not path.is_file() or path.stat().st_size == 0:
        raise InputError(f"{path} is missing or empty")
    text = path.read_text()
    macro = re.search(rf"MACRO {re.escape(level)}\b(.*?)END {re.escape(level)}\b", text, re.S)
    if not macro:
        raise InputError(f"{path} has no macro {level}")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", macro.group(1), re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"LAYER (\S+) ;", body)
        rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if layer and rect:
            pins[name] = (layer.group(1), *(round(float(value) * units) for value in rect.groups()))
    return pins


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if y1 >= die[3]:
        return "north"
    if y0 <= die[1]:
        return "south"
    if x1 >= die[2]:
        return "east"
    if x0 <= die[0]:
        return "west"
    return None


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def index_ranges(indices):
    ranges = []
    for index in sorted(set(indices)):
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in ranges)


def order_of(indices):
    if len(indices) < 2:
        return ""
    if indices == sorted(indices):
        return "ascending"
    if indices == sorted(indices, reverse=True):
        return "descending"
    # the router places pins by name, where fe_data[100] comes before fe_data[10]
    by_name = sorted(indices, key=lambda index: f"{index}]")
    if indices == by_name:
        return "by name"
    if indices == by_name[::-1]:
        return "by name, reversed"
    return "mixed"


def segments(pins, units, gap):
    # a bus is one segment until its next pin along the edge lies more than gap away
    buses = {}
    for pin in pins:
        base, index = split_name(pin["name"])
        buses.setdefault(base, []).append((pin["position"], index, pin["layer"]))
    found = []
    for base, items in buses.items():
        items.sort()
        group = [items[0]]
        for item in items[1:]:
            if item[0] - group[-1][0] > gap * units:
                found.append((base, group))
                group = [item]
            else:
                group.append(item)
        found.append((base, group))
    found.sort(key=lambda segment: (segment[1][0][0], segment[0]))

    rows = []
    for number, (base, group) in enumerate(found):
        positions = [item[0] for item in group]
        indices = [item[1] for item in group]
        low, high = positions[0], positions[-1]
        name = base if indices[0] is None else f"{base}[{index_ranges(indices)}]"
        steps = [after - before for before, after in zip(positions, positions[1:])]
        if not steps:
            pitch = ""
        elif max(steps) - min(steps) <= 1:
            pitch = f"{steps[0] / units:.3f}"
        else:
            pitch = f"{min(steps) / units:.3f} to {max(steps) / units:.3f}"
        shared = sorted({other for index, (other, other_group) in enumerate(found)
                         if index != number and other_group[0][0] <= high and other_group[-1][0] >= low})
        mixed = ", ".join(shared[:3]) + (f" and {len(shared) - 3} more" if len(shared) > 3 else "")
        layers = "/".join(sorted({item[2] for item in group}, key=lambda layer: int(layer.lstrip("M"))))
        rows.append([name, str(len(group)), layers, pitch, f"{low / units:.3f}", f"{high / units:.3f}",
                     "" if indices[0] is None else order_of(indices), mixed])
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = {}
        for shape in pin["shapes"]:
            by_layer.setdefault(shape[0], []).append(shape)
        for layer, shapes in sorted(by_layer.items()):
            horizontal = (shapes[0][3] - shapes[0][1]) >= (shapes[0][4] - shapes[0][2])
            centres = sorted((y0 + y1) / 2 if horizontal else (x0 + x1) / 2 for _, x0, y0, x1, y1 in shapes)
            widths = {(y1 - y0) if horizontal else (x1 - x0) for _, x0, y0, x1, y1 in shapes}
            steps = {round(after - before) for before, after in zip(centres, centres[1:])}
            pitch = "" if not steps else " or ".join(f"{step / units:.3f}" for step in sorted(steps))
            axis = "y" if horizontal else "x"
            rows.append([pin["name"], layer, "horizontal" if horizontal else "vertical", str(len(shapes)),
                         " or ".join(f"{width / units:.3f}" for width in sorted(widths)), pitch,
                         f"{axis} {centres[0] / units:.3f}", f"{axis} {centres[-1] / units:.3f}"])
    return rows


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def level_section(level, def_path, lef_path, gap):
    units, die, pins = read_def(def_path)
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        raise InputError(f"{def_path} has no signal pins")

    if lef_path:
        lef = read_lef_pins(lef_path, level, units)
        differ = []
        for pin in signals:
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            seen = lef.get(pin["name"])
            if seen is None or seen[0] != layer or max(abs(a - b) for a, b in zip(seen[1:], (x0, y0, x1, y1))) > 1:
                differ.append(pin["name"])
        differ += sorted(set(lef) - {pin["name"] for pin in signals})
        if differ:
            raise InputError(f"{lef_path} and {def_path} differ on {len(differ)} pins, such as "
                             f"{' '.join(differ[:5])}: the abstract is not from this layout")

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    summary = (f"``{level}`` is {width:.3f} x {height:.3f} um with {len(signals)} signal pins, read from "
               f"``{def_path}``" + (f" and checked against ``{lef_path}``." if lef_path else "."))
    lines = [level, "-" * len(level), "", textwrap.fill(summary, 79), ""]
    edges = {}
    for pin in signals:
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        if edge is None:
            raise InputError(f"{def_path}: pin {pin['name']} is on no edge")
        axis = dict(EDGES)[edge]
        pin["layer"] = shape[0]
        pin["position"] = (shape[1] + shape[3]) / 2 if axis == "x" else (shape[2] + shape[4]) / 2
        edges.setdefault(edge, []).append(pin)

    header = ["pins", "count", "layers", "pitch", "from", "to", "order", "mixed with"]
    for edge, axis in EDGES:
        if edge not in edges:
            continue
        title = f"{edge.capitalize()} edge, {len(edges[edge])} pins, {axis} from the {'west' if axis == 'x' else 'south'} end"
        lines += [title, "~" * len(title), ""]
        lines += table(header, segments(edges[edge], units, gap)) + [""]

    supplies = supply_rows(pins, units)
    if supplies:
        title = "Supply pins"
        lines += [title, "~" * len(title), ""]
        lines += table(["net", "layer", "straps", "count", "width", "pitch", "first", "last"], supplies) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin order of each level from its routed DEF")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "DEF"),
                        help="level name, its DEF and, for a partition, its LEF")
    parser.add_argument("--gap", type=float, default=5.0, help="um between two pins of a bus that split it")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    introduction = (
        "This file is generated by ``scripts/pin_order.py`` from the routed layout of each level. "
        "Every pin is placed by its level's pin plan (``flow/LEVEL.pins.tcl``, rules in ``floorplan.rst``, "
        "\"Pin plan\"), so each bus is expected in index order with nothing mixed in, but for the level "
        "engine's two request ports, whose bits the plan alternates. "
        "Each edge lists its pins from the west end (north and south edges) or the south end (east and west "
        "edges) in the level's own frame, in um. A row is one bus, or the part of it whose neighbouring "
        f"pins lie within {arguments.gap:g} um of each other. The order gives the bus indices along the edge, "
        "where \"by name\" means the text order of the pin names (0, 100, 101, and so on) and \"by name, "
        "reversed\" the same from the other end. The last column names the buses whose rows overlap it.")
    lines = [".. generated by scripts/pin_order.py (make pin-order), do not edit", "",
             "Pin order", "=========", "", textwrap.fill(introduction, 79), ""]
    try:
        for level in arguments.level:
            if len(level) not in (2, 3):
                parser.error("--level takes a name, a DEF and an optional LEF")
            lines += level_section(level[0], Path(level[1]), Path(level[2]) if len(level) == 3 else None,
                                   arguments.gap)
    except InputError as error:
        print(f"pin_order: {error}", file=sys.stderr)
        return 1
    arguments.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"pin_order: {arguments.out} written for {' '.join(level[0] for level in arguments.level)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
