#!/usr/bin/env python3
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CHECKS = [
    "lock", "design", "bench", "coverage", "mutants", "gatesim", "size", "equiv", "rtl", "structure",
    "crossings", "frozen", "placement", "macros", "grid", "routing", "antenna", "power", "ir", "drc",
    "lvs", "corners", "parasitics", "slack", "clocks", "electrical", "sdc", "constrained", "exceptions",
    "rebuilt", "levels", "goals", "faults", "record",
]

FIGURES = [
    ("setup_slack_func_SS_ns", "setup slack, func, SS", "ns", "slack"),
    ("setup_slack_shift_SS_ns", "setup slack, shift, SS", "ns", "slack"),
    ("hold_slack_func_FF_ns", "hold slack, func, FF", "ns", "slack"),
    ("hold_slack_shift_FF_ns", "hold slack, shift, FF", "ns", "slack"),
    ("die_width_um", "die width", "um", "placement"),
    ("die_height_um", "die height", "um", "placement"),
    ("die_area_um2", "die area", "um2", "placement"),
    ("core_width_um", "core width", "um", "placement"),
    ("core_height_um", "core height", "um", "placement"),
    ("utilisation_pct", "utilization", "%", "placement"),
    ("synth_cells", "cells after synthesis", "", "size"),
    ("placed_cells", "placed cells", "", "placement"),
    ("all_levels_cells", "cells of all levels", "", "levels"),
    ("clock_latency_ns", "clock latency", "ns", "clocks"),
    ("clock_skew_ns", "clock skew", "ns", "clocks"),
    ("port_skew_ns", "port register skew", "ns", "clocks"),
    ("power_mw", "power", "mW", "power"),
    ("ir_drop_pct", "worst static drop", "%", "ir"),
    ("router_violations", "router violations", "", "routing"),
    ("drc_violations", "DRC violations", "", "drc"),
    ("lines_percent", "line coverage", "%", "coverage"),
    ("branches_percent", "branch coverage", "%", "coverage"),
    ("mutants_percent", "mutants caught", "%", "mutants"),
]

MUTANT_COLUMNS = ["number", "draw", "verdict", "run", "change"]


# machine paths and the names of the programs behind each check stay out of the excerpt
TOOL_WORDS = [
    (r"\bopenroad\b|\bOpenROAD\b|\bOpenSTA\b|\bsta\b", "the timer"),
    (r"\bklayout\b|\bKLayout\b", "the layout checker"),
    (r"\bnetgen\b", "the LVS checker"),
    (r"\bYosys's\b|\byosys's\b", "synthesis's"),
    (r"\bYosys\b|\byosys\b", "synthesis"),
    (r"\bverilator\b|\bVerilator\b|\biverilog\b|\bIcarus\b", "the simulator"),
]


class Gap(Exception):
    pass


def clean(text):
    text = re.sub(r";?\s*see /\S+", "", text)
    text = re.sub(r"/\S*/chaldene-build/", "build/", text)
    text = re.sub(r"/(?:opt|var|work|tmp|usr)/\S+", "(machine path)", text)
    for pattern, word in TOOL_WORDS:
        text = re.sub(pattern, word, text)
    return text


def prose(text):
    # a trailing underscore would make a name into a link, and * or | into markup
    return re.sub(r"([\\`*|]|_(?=\W|$))", r"\\\1", clean(text))


def literal(text):
    return f"``{clean(text)}``" if text else ""


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def checks_section(report):
    checks = report.get("checks")
    not_run = report.get("not_run")
    if not isinstance(checks, dict) or not isinstance(not_run, list):
        raise Gap("report.json has no \"checks\" or no \"not_run\" list")
    absent = [name for name in CHECKS if name not in checks and name not in not_run]
    if absent:
        raise Gap(f"report.json has neither a result nor a \"not run\" entry for {', '.join(absent)}")
    rows = []
    for name in CHECKS + [name for name in checks if name not in CHECKS]:
        if name in not_run and name not in checks:
            rows.append([name, "not run", "left out of this run"])
            continue
        check = checks[name]
        if "status" not in check or not isinstance(check.get("items"), list):
            raise Gap(f"check {name} in report.json has no status or no list of items")
        open_items = [item for item in check["items"] if item.get("status") != "pass"]
        if open_items:
            remark = f"{len(open_items)} of {len(check['items'])} items open or failed, listed below"
        elif check["status"] not in ("pass",):
            remark = prose("; ".join(check.get("notes", [])) or "no reason given in report.json")
        else:
            remark = ""
        rows.append([name, check["status"], remark])
    return table(["check", "status", "remark"], rows, [14, 8, 78])


def split_figure(text):
    match = re.match(r"^(?P<figure>.+?) \((?P<limit>at (?:least|most) [^)]*)\),?\s*(?P<rest>.*)$", text)
    if match:
        return match["figure"], match["limit"], match["rest"]
    return "", "", text


def open_items_section(report):
    if not isinstance(report.get("checks"), dict):
        raise Gap("report.json has no \"checks\"")
    rows = []
    for name, check in report["checks"].items():
        if not isinstance(check.get("items"), list):
            raise Gap(f"check {name} in report.json has no list of items")
        items = [item for item in check["items"] if item.get("status") != "pass"]
        for item in items:
            if "name" not in item or "text" not in item:
                raise Gap(f"an item of check {name} in report.json has no name or no text")
            figure, limit, message = split_figure(item["text"])
            message = clean(message)
            if item.get("pending"):
                message = f"{message}. Pending: {item['pending']}" if message else f"Pending: {item['pending']}"
            rows.append([name, literal(item["name"]), item["status"], prose(figure), prose(limit), prose(message)])
        if not items and check["status"] not in ("pass", "n/a"):
            notes = "; ".join(check.get("notes", [])) or "no failed item and no note in report.json"
            rows.append([name, "(whole check)", check["status"], "", "", prose(notes)])
    if not rows:
        return ["No item of the checks in report.json is open or failed."]
    return table(["check", "item", "status", "figure", "limit", "message"], rows, [10, 12, 6, 10, 10, 52])


def sha256(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def rtl_hierarchy(report):
    # instances of each module, from the RTL that the run read
    sources = {name: digest for name, digest in report.get("inputs", {}).items()
               if re.search(r"(^|/)rtl/[^/]*\.s?v$", name)}
    if not sources:
        raise Gap("report.json lists no RTL among its inputs, so a mutant's module can't be found")
    changed = [name for name, digest in sources.items() if not Path(name).is_file() or sha256(Path(name)) != digest]
    if changed:
        raise Gap(f"the RTL differs from the run's ({', '.join(changed)}), so a mutant's module can't be found")
    bodies = {}
    for name in sources:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(name).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[match[1]] = (name, match[2])
    instances = {}
    pattern = re.compile(r"\b(" + "|".join(sorted(bodies, key=len, reverse=True)) + r")\s*(#\s*\()?")
    for module, (_, body) in bodies.items():
        found = {}
        for match in pattern.finditer(body):
            position = match.end()
            if match[2]:
                depth = 1
                while depth and position < len(body):
                    depth += {"(": 1, ")": -1}.get(body[position], 0)
                    position += 1
            name = re.match(r"\s*(\w+)\s*(?:\[[^\]]*\]\s*)?\(", body[position:])
            if name:
                found[name[1]] = match[1]
        instances[module] = found
    return bodies, instances


def module_of(path, top, hierarchy):
    bodies, instances = hierarchy
    module = top
    for part in path.split(".")[:-1]:
        module = instances.get(module, {}).get(re.sub(r"\[.*\]$", "", part), module)
    if module not in bodies:
        raise Gap(f"the RTL has no module {module}")
    return module, bodies[module][0]


def bench_runs(report, folder):
    bench = report["checks"].get("bench")
    if bench is None:
        raise Gap("report.json has no bench check, which lists the main bench's runs")
    main_runs = [item["name"][4:] for item in bench["items"] if item["name"].startswith("run/")]
    if not main_runs:
        raise Gap("the bench check in report.json lists no run")
    benches = []
    for path in sorted(folder.glob("bench[0-9]*"), key=lambda path: int(path.name[5:])):
        command = path / "build.log.cmd"
        if not command.is_file():
            raise Gap(f"{clean(str(command))} is missing")
        text = command.read_text()
        top = re.search(r"--top-module (\S+)", text)
        files = re.findall(r"\S*?/((?:tb|tests)/\S+\.s?v)\b", text)
        if not top or not files:
            raise Gap(f"{clean(str(command))} names no bench top or no bench file")
        runs = sorted(script.name[:-3] for script in path.glob("*.sh"))
        benches.append({"folder": path.name, "top": top[1], "files": files, "runs": runs})
    if not benches:
        raise Gap(f"{clean(str(folder))} holds no bench folder")
    if sorted(main_runs) != benches[0]["runs"]:
        raise Gap(f"the runs of {benches[0]['folder']} differ from the bench check's in report.json")
    return main_runs, benches


def last_run(folder, number):
    command = folder / "runs" / f"{number}.log.cmd"
    log = folder / "runs" / f"{number}.log"
    if not command.is_file() or not log.is_file():
        raise Gap(f"mutants/runs/{number}.log.cmd or its log is missing")
    match = re.search(r"/(bench\d+)/(\S+)\.sh\b.*\+signoff_mutant=(\d+)\b", command.read_text())
    if not match or int(match[3]) != number:
        raise Gap(f"mutants/runs/{number}.log.cmd names no bench run of mutant {number}")
    ending = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    return match[1], match[2], ending[-1] if ending else "(empty log)"


def survivors_section(report, report_path):
    if "mutants" in (report.get("not_run") or []):
        return ["The mutants check was left out of this run."]
    mutants = (report.get("checks") or {}).get("mutants")
    if mutants is None:
        raise Gap("report.json has no mutants check")
    folder = report_path.parent / "mutants"
    table_path = folder / "mutants.csv"
    if not table_path.is_file():
        raise Gap(f"{clean(str(table_path))} is missing")
    with table_path.open() as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != MUTANT_COLUMNS:
            raise Gap(f"{clean(str(table_path))} has the columns {reader.fieldnames}, not {MUTANT_COLUMNS}")
        rows = list(reader)
    if not rows:
        raise Gap(f"{clean(str(table_path))} lists no mutant")
    survivors = [row for row in rows if row["verdict"] == "survived"]

    # the csv, the check's items and its notes must tell the same story
    noted = {int(number) for number in re.findall(r"^survivor (\d+) ", "\n".join(mutants.get("notes", [])), re.M)}
    if noted != {int(row["number"]) for row in survivors}:
        raise Gap("the survivors of mutants.csv differ from those that report.json notes")
    for item in mutants["items"]:
        counts = re.search(r"(\d+) of (\d+) caught", item.get("text", ""))
        if not counts:
            raise Gap(f"the mutants item {item.get('name')} in report.json gives no count of caught mutants")
        expected = int(counts[2]) - int(counts[1])
        if expected != sum(1 for row in survivors if row["draw"] == item["name"]):
            raise Gap(f"report.json counts {expected} survivors of the draw {item['name']}, mutants.csv another number")

    main_runs, benches = bench_runs(report, folder)
    lines = ["The benches below ran against every mutant. A survivor is a mutant that every run of every bench "
             "passed. The main bench's runs are those of the bench check in report.json, the other benches' "
             "runs are the run scripts in their folders under ``mutants/``, and the last run against each "
             "survivor is the one that ``mutants/runs/NUMBER.log.cmd`` repeats.", ""]
    bench_rows = []
    for index, bench in enumerate(benches):
        role = "main" if index == 0 else "extra"
        bench_rows.append([bench["folder"], role, literal(bench["top"]),
                           ", ".join(literal(name) for name in bench["files"]),
                           ", ".join(literal(run) for run in (main_runs if index == 0 else bench["runs"]))])
    lines += table(["folder", "bench", "top", "files", "runs"], bench_rows, [8, 6, 14, 22, 50])
    lines.append("")
    notes = [note for note in mutants.get("notes", []) if not note.startswith("survivor ")]
    if notes:
        lines += ["Notes of the mutants check:", ""] + [f"- {prose(note)}" for note in notes] + [""]
    if not survivors:
        return lines + [f"No mutant of the {len(rows)} in mutants.csv survived."]

    hierarchy = None
    survivor_rows = []
    for row in survivors:
        number = int(row["number"])
        located = re.match(r"^(rtl/[^:\s]+):(\d+): (.*)$", row["change"])
        if located:
            place, line, change = literal(located[1]), located[2], located[3]
        else:
            logic = re.search(r"in the logic of (\S+?),?(?:\s|$)", row["change"])
            if not logic:
                raise Gap(f"mutant {number} in mutants.csv names neither a file nor the logic it changes")
            hierarchy = hierarchy or rtl_hierarchy(report)
            module, source = module_of(logic[1], report.get("top", report["name"]), hierarchy)
            place, line, change = f"{literal(module)} ({literal(source)})", "not given", row["change"]
        folder_name, run, ending = last_run(folder, number)
        survivor_rows.append([str(number), row["draw"], place, line, prose(change),
                              f"all runs of {', '.join(bench['folder'] for bench in benches)}; last "
                              f"{folder_name} {literal(run)}, which ended {literal(ending)}"])
    lines += table(["mutant", "draw", "file or module", "line", "change", "runs against it"],
                   survivor_rows, [6, 6, 16, 5, 42, 25])
    return lines


def figures_section(report):
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Gap("report.json has no \"figures\"")
    rows, absent = [], []
    for key, label, unit, check in FIGURES:
        figure = figures.get(key)
        if figure is None:
            if check in report.get("not_run", []):
                rows.append([label, f"not run ({check} was left out)"])
                continue
            absent.append(key)
            continue
        value = figure["value"] if isinstance(figure, dict) else figure
        text = f"{value:.4g}" if isinstance(value, float) else str(value)
        rows.append([label, f"{text} {unit}".rstrip()])
    if absent:
        raise Gap(f"report.json lacks the figures {', '.join(absent)}")
    return table(["figure", "value"], rows)


def release_section(path):
    report = json.loads(Path(path).read_text())
    if report.get("release") is not True:
        raise Gap(f"{clean(str(path))} is not a run with the release bars")
    mutants = report.get("checks", {}).get("mutants")
    if not mutants or not mutants.get("items"):
        raise Gap(f"{clean(str(path))} has no mutant figure")
    lines = [f"``signoff run --release`` applies the release bars, under which the mutant figure counts the main "
             f"bench alone and an open item fails. Its run wrote ``{clean(str(path))}``. Verdict: "
             f"**{report.get('verdict', 'not given')}**.", ""]
    lines += table(["mutant draw", "figure"], [[item["name"], clean(item["text"]).split("; see")[0]]
                                               for item in mutants["items"]])
    lines += ["", "Open and failed items of the release run:", ""]
    lines += open_items_section(report)
    return lines


def main(report_path, out_path, commit=None, release_path=None):
    report_path = Path(report_path)
    report = json.loads(report_path.read_text())
    if commit is None:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    name = report.get("name", report_path.parent.name)
    not_run = report.get("not_run") or []
    scope = f"a run that left out {', '.join(not_run)}" if not_run else "a whole sign-off run"
    lines = [f"Sign-off of {name}", "=" * (12 + len(name)), ""]
    lines += [f"Written by ``scripts/signoff_excerpt.py`` from ``{clean(str(report_path))}``, {scope}, with "
              f"commit ``{commit}`` checked out. Verdict: **{report.get('verdict', 'not given')}**.", ""]

    gaps = []
    sections = [
        ("Checks", lambda: checks_section(report)),
        ("Open and failed items", lambda: open_items_section(report)),
        ("Surviving mutants", lambda: survivors_section(report, report_path)),
        ("Figures", lambda: figures_section(report)),
    ]
    if release_path:
        sections.append(("Release run", lambda: release_section(release_path)))
    for title, build in sections:
        lines += [title, "-" * len(title), ""]
        try:
            lines += build()
        except Gap as gap:
            gaps.append(f"{title}: {gap}")
            lines.append(f"**Missing.** This section was not written, because {prose(str(gap))}.")
        lines.append("")

    Path(out_path).write_text("\n".join(lines).rstrip() + "\n")
    for gap in gaps:
        print(f"signoff_excerpt: {report_path}: {gap}", file=sys.stderr)
    return 1 if gaps else 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4, 5):
        sys.exit("usage: signoff_excerpt.py REPORT_JSON OUT_RST [COMMIT [RELEASE_REPORT_JSON]]")
    sys.exit(main(*sys.argv[1:5]))
