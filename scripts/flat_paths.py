#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

SESSIONS = [("func", "slow", "setup"), ("func", "fast", "hold"), ("shift", "slow", "setup"), ("shift", "fast", "hold")]
CORNERS = {"slow": "SS", "fast": "FF"}
BEGIN = ".. written by scripts/flat_paths.py from here to the end marker; edit the script, not this section"
END = ".. end of the section written by scripts/flat_paths.py"
LIBRARY_CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
}


class Unparsed(Exception):
    pass


def clean(text):
    return re.sub(r"/\S*/chaldene-build/", "build/", text)


def literal(text):
    return f"``{text}``"


def domain(pin):
    # cells of the top sit at the first level of the hierarchy, a partition's one level down
    return pin.split("/")[0] if pin.count("/") >= 2 else "top"


def instance(pin):
    return pin.rsplit("/", 1)[0]


def endpoint(name, kind):
    owner = name.split("/")[0] if "/" in name else "top"
    clock = re.search(r"clocked by (\S+)", kind)
    what = re.match(r"(input|output) port", kind)
    what = what[0] if what else "register"
    return f"{literal(name)} ({owner} {what}{', ' + clock[1] if clock else ''})"


def parse_line(line, columns, start):
    entry = {}
    for match in re.finditer(r"\S+", line[:start]):
        if match.group() in ("^", "v"):
            continue
        column = next((name for name, end in columns.items() if abs(match.end() - end) <= 1), None)
        if column is None:
            raise Unparsed(f"no column for {match.group()!r} in: {line.strip()}")
        try:
            entry[column] = float(match.group())
        except ValueError:
            raise Unparsed(f"not a number, {match.group()!r} in: {line.strip()}")
    text = line[start:].strip()
    if match := re.fullmatch(r"(\S+) \(net\)", text):
        entry.update(kind="net", name=match[1])
    elif match := re.fullmatch(r"(\S+) \((in|out)\)", text):
        entry.update(kind="port", name=match[1])
    elif match := re.fullmatch(r"(\S+/\S+) \((\w+)\)", text):
        entry.update(kind="pin", name=match[1], cell=match[2])
    else:
        entry.update(kind="label", name=text)
    return entry


def parse_report(path):
    text = path.read_text()
    paths = text.count("Startpoint: ")
    if paths == 0:
        raise Unparsed(f"{path.name} holds no path")
    head = re.search(r"Startpoint: (\S+)\s*\(([^)]*)\)\s*Endpoint: (\S+)\s*\(([^)]*)\)\s*"
                     r"Path Group: (.*)\nPath Type: (max|min)", text)
    if not head:
        raise Unparsed(f"{path.name} has no startpoint, endpoint, group or type")
    lines = text[head.end():].splitlines()
    header = next((index for index, line in enumerate(lines) if line.lstrip().startswith("Fanout")), None)
    if header is None:
        raise Unparsed(f"{path.name} has no column header")
    columns = {}
    for match in re.finditer(r"\S+", lines[header]):
        columns[match.group()] = match.end()
    start = lines[header].index("Description")
    del columns["Description"]

    arrival, required, part = [], [], None
    for line in lines[header + 1:]:
        if line.startswith("----"):
            if part is None:
                part = arrival
                continue
            break
        if not line.strip():
            if part is arrival and arrival and arrival[-1]["name"] == "data arrival time":
                part = required
            continue
        if part is None:
            raise Unparsed(f"{path.name}: a line before the first rule: {line.strip()}")
        part.append(parse_line(line, columns, start))
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not arrival or not required or arrival[-1]["name"] != "data arrival time" \
            or required[-1]["name"] != "data required time" or not slack:
        raise Unparsed(f"{path.name} lacks the arrival, the required time or the slack")
    return {
        "paths": paths,
        "start": head[1], "start_kind": head[2], "end": head[3], "end_kind": head[4],
        "group": head[5], "type": head[6],
        "arrival": arrival[:-1], "arrival_time": arrival[-1]["Time"],
        "required": required[:-1], "required_time": required[-1]["Time"],
        "slack": float(slack[1]),
    }


def find(entries, test, what, report):
    for index, entry in enumerate(entries):
        if test(entry):
            return index
    raise Unparsed(f"{report}: no line for {what}")


def analyse(path_report, name):
    arrival, required = path_report["arrival"], path_report["required"]
    start, end = path_report["start"], path_report["end"]
    launch_edge = next((entry["Time"] for entry in arrival if entry["name"].startswith("clock ")
                        and entry["name"].endswith("edge)")), 0.0)
    budget = []

    # launch side: a register's clock pin, or an input delay after its reference clock
    if path_report["start_kind"].startswith("input port"):
        port = find(arrival, lambda entry: entry["kind"] == "port" and entry["name"] == start, start, name)
        first = port - 1 if port and arrival[port - 1]["name"] == "input external delay" else port
        timed = [entry for entry in arrival[:first] if "Time" in entry]
        reference = timed[-1]["Time"] if timed else launch_edge
        if timed and timed[-1]["kind"] == "pin":
            budget.append((f"launch clock at {literal(timed[-1]['name'])}", reference - launch_edge))
        else:
            budget.append(("launch clock", reference - launch_edge))
        if first != port:
            budget.append(("input delay", arrival[first]["Delay"]))
            data_start = reference + arrival[first]["Delay"]
        else:
            data_start = reference
        clock_lines, data = arrival[:first], arrival[first:]
        launch_pin = None
    else:
        clock_pin = find(arrival, lambda entry: entry["kind"] == "pin" and instance(entry["name"]) == start,
                         f"the clock pin of {start}", name)
        budget.append(("launch clock", arrival[clock_pin]["Time"] - launch_edge))
        data_start = arrival[clock_pin]["Time"]
        clock_lines, data = arrival[:clock_pin + 1], arrival[clock_pin + 1:]
        launch_pin = arrival[clock_pin]["name"]

    pins = [entry for entry in data if entry["kind"] in ("pin", "port")]
    if not pins or (pins[-1]["name"] != end and instance(pins[-1]["name"]) != end):
        raise Unparsed(f"{name}: the data path does not end at {end}")
    budget.append(("data path", path_report["arrival_time"] - data_start))

    # capture side: the clock at the end register, then uncertainty, library time and any exception
    capture_edge = next((entry["Time"] for entry in required if entry["name"].startswith("clock ")
                         and entry["name"].endswith("edge)")), None)
    capture_pins = [index for index, entry in enumerate(required)
                    if entry["kind"] == "pin" and instance(entry["name"]) == end]
    check = None
    for entry in required:
        if entry["name"] in LIBRARY_CHECKS:
            check = LIBRARY_CHECKS[entry["name"]]
    if capture_edge is not None and capture_pins:
        budget.append(("capture clock", required[capture_pins[-1]]["Time"] - capture_edge))
    capture_lines = required[:capture_pins[-1] + 1] if capture_pins else []
    for entry in required:
        if entry["name"] in ("max_delay", "min_delay", "output external delay", "clock uncertainty",
                             "clock reconvergence pessimism") or entry["name"] in LIBRARY_CHECKS:
            if "Delay" not in entry:
                raise Unparsed(f"{name}: no delay on {entry['name']}")
            if entry["name"] == "clock reconvergence pessimism" and entry["Delay"] == 0:
                continue
            budget.append((entry["name"].replace("library ", ""), entry["Delay"]))
        if entry["name"] == "output external delay":
            check = f"output {'setup' if path_report['type'] == 'max' else 'hold'}"
    if check is None:
        raise Unparsed(f"{name}: no setup, hold, recovery, removal or output check among the required lines")
    if any(entry["name"] in ("max_delay", "min_delay") for entry in required):
        check += f" against set_{'max' if path_report['type'] == 'max' else 'min'}_delay"

    computed = path_report["required_time"] - path_report["arrival_time"]
    if path_report["type"] == "min":
        computed = -computed
    if abs(computed - path_report["slack"]) > 0.15:
        raise Unparsed(f"{name}: slack {path_report['slack']} against {computed:.1f} from the times")

    # the partition boundaries that the path crosses, clock paths included
    crossings = []
    for label, lines in (("data", data), ("launch clock", clock_lines), ("capture clock", capture_lines)):
        previous = None
        for entry in lines:
            if entry["kind"] not in ("pin", "port"):
                continue
            here = domain(entry["name"])
            if previous is not None and here != previous:
                wire = f", wire {entry['Delay']:.1f}" if "Delay" in entry else ""
                crossings.append(f"{label}: {previous} to {here} at {literal(entry['name'])}{wire}")
            previous = here
        if label == "data" and not crossings:
            crossings.append(f"data: none, all in {previous}")

    # the largest steps of the data path, cells and wires alike
    steps, net, previous_pin = [], None, launch_pin
    for entry in data:
        if entry["kind"] == "net":
            net = entry["name"]
            continue
        if entry["kind"] not in ("pin", "port") or "Delay" not in entry:
            continue
        if entry["kind"] == "pin" and previous_pin and instance(previous_pin) == instance(entry["name"]):
            steps.append((entry["Delay"], f"{literal(instance(entry['name']))} ({entry['cell']})"))
        elif entry["kind"] == "pin":
            if net is None:
                raise Unparsed(f"{name}: no net before {entry['name']}")
            steps.append((entry["Delay"], f"wire {literal(net)} to {literal(entry['name'])}"))
        previous_pin = entry["name"]
    if not steps:
        raise Unparsed(f"{name}: no cell or wire in the data path")
    cells = sum(1 for _, text in steps if not text.startswith("wire "))
    steps.sort(key=lambda step: -step[0])
    largest = [f"{text} {delay:.1f}" for delay, text in steps[:3]]

    return {
        "check": check,
        "slack": path_report["slack"],
        "start": endpoint(start, path_report["start_kind"]),
        "end": endpoint(end, path_report["end_kind"]),
        "budget": ", ".join(f"{label} {value:.1f}" for label, value in budget) + f", {cells} cells",
        "crossings": "; ".join(crossings),
        "largest": "; ".join(largest),
        "paths": path_report["paths"],
    }


def summary_slack(folder, mode, corner, check):
    path = folder / f"{mode}_{corner}.summary"
    if not path.is_file():
        raise Unparsed(f"{path.name} is missing")
    match = re.search(rf"\b{check} (-?[\d.]+) ps", path.read_text())
    if not match:
        raise Unparsed(f"{path.name} gives no {check} slack")
    return float(match[1])


def section(folder, commit):
    rows, ties = [], []
    for mode, corner, check in SESSIONS:
        name = f"{mode}_{corner}_worst_{check}.rpt"
        report = folder / name
        if not report.is_file():
            raise Unparsed(f"{name} is missing")
        path = analyse(parse_report(report), name)
        summary = summary_slack(folder, mode, corner, check)
        if abs(summary - path["slack"]) > 0.05:
            raise Unparsed(f"{name} has a slack of {path['slack']} ps, the session's summary {summary} ps")
        if path["paths"] > 1:
            ties.append(f"{mode} at {CORNERS[corner]} ({path['paths']} paths)")
        rows.append([mode, CORNERS[corner], path["check"], f"{path['slack']:+.1f}", path["start"], path["end"],
                     path["budget"], path["crossings"], path["largest"]])

    lines = [BEGIN, "",
             f"Written by ``scripts/flat_paths.py`` from the worst-path reports in ``{clean(str(folder))}``, "
             f"on the layouts of commit ``{commit}``. Each flat timing session reports its worst setup path "
             "at SS or its worst hold path at FF in full, with the clock paths expanded. Times are in ps.", "",
             "The budget gives the launch clock's arrival at the start register, or the input delay and the "
             "arrival of the clock that it refers to, then the data path and the capture clock's arrival "
             "with the terms that the required time adds. A crossing is a step between the top and a "
             "partition (``u_slice0`` to ``u_slice3``, ``u_level``). The largest steps are the cells and "
             "wires of the data path with the largest delays.", ""]
    if ties:
        lines += [f"Other paths lie within 0.05 ps of the worst in {', '.join(ties)}, and the first is shown.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "   :widths: 6 5 8 6 14 14 17 15 15", ""]
    header = ["mode", "corner", "check", "slack", "start", "end", "budget", "crossings", "largest steps"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines += ["", END]
    return lines


def main(folder, document, commit=None):
    folder, document = Path(folder), Path(document)
    if commit is None:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    try:
        lines = section(folder, commit)
    except Unparsed as error:
        print(f"flat_paths: {folder}: {error}", file=sys.stderr)
        return 1
    text = document.read_text()
    if BEGIN in text:
        if END not in text:
            print(f"flat_paths: {document} has the start marker of its section but not the end one", file=sys.stderr)
            return 1
        before, rest = text.split(BEGIN, 1)
        after = rest.split(END, 1)[1]
        text = before + "\n".join(lines) + after
    else:
        text = text.rstrip("\n") + "\n\nWorst paths\n-----------\n\n" + "\n".join(lines) + "\n"
    document.write_text(text)
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: flat_paths.py FLAT_FOLDER RST [COMMIT]")
    sys.exit(main(*sys.argv[1:4]))
