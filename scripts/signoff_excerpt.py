#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path

FIGURES = [
    ("setup_slack_func_SS_ns", "setup slack, func, SS", "ns"),
    ("setup_slack_shift_SS_ns", "setup slack, shift, SS", "ns"),
    ("hold_slack_func_FF_ns", "hold slack, func, FF", "ns"),
    ("hold_slack_shift_FF_ns", "hold slack, shift, FF", "ns"),
    ("die_width_um", "die width", "um"),
    ("die_height_um", "die height", "um"),
    ("die_area_um2", "die area", "um2"),
    ("core_width_um", "core width", "um"),
    ("core_height_um", "core height", "um"),
    ("utilisation_pct", "utilization", "%"),
    ("synth_cells", "cells after synthesis", ""),
    ("placed_cells", "placed cells", ""),
    ("all_levels_cells", "cells of all levels", ""),
    ("clock_latency_ns", "clock latency", "ns"),
    ("clock_skew_ns", "clock skew", "ns"),
    ("port_skew_ns", "port register skew", "ns"),
    ("power_mw", "power", "mW"),
    ("ir_drop_pct", "worst static drop", "%"),
    ("router_violations", "router violations", ""),
    ("drc_violations", "DRC violations", ""),
    ("lines_percent", "line coverage", "%"),
    ("branches_percent", "branch coverage", "%"),
    ("mutants_percent", "mutants caught", "%"),
]


# machine paths and the names of the programs behind each check stay out of the excerpt
TOOL_WORDS = [
    (r"\bopenroad\b|\bOpenROAD\b|\bOpenSTA\b|\bsta\b", "the timer"),
    (r"\bklayout\b|\bKLayout\b", "the layout checker"),
    (r"\bnetgen\b", "the LVS checker"),
    (r"\bYosys's\b|\byosys's\b", "synthesis's"),
    (r"\bYosys\b|\byosys\b", "synthesis"),
    (r"\bverilator\b|\bVerilator\b|\biverilog\b|\bIcarus\b", "the simulator"),
]


def clean(text):
    text = re.sub(r";?\s*see /\S+", "", text)
    text = re.sub(r"/\S*/chaldene-build/", "build/", text)
    text = re.sub(r"/(?:opt|var|work|tmp|usr)/\S+", "(machine path)", text)
    for pattern, word in TOOL_WORDS:
        text = re.sub(pattern, word, text)
    return text


def main(report_path, out_path, commit=None):
    report = json.loads(Path(report_path).read_text())
    if commit is None:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    lines = [f"Sign-off of {report['name']}", "=" * (12 + len(report["name"])), ""]
    lines += [f"Written by ``scripts/signoff_excerpt.py`` from ``{clean(str(report_path))}``, with commit "
              f"``{commit}`` checked out. Verdict: **{report['verdict']}**.", ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - check", "     - status", "     - failed items"]
    for name, check in report["checks"].items():
        failed = [f"{item['name']}: {clean(item['text'])}" for item in check.get("items", []) if item["status"] not in ("pass",)]
        lines += [f"   * - {name}", f"     - {check['status']}", f"     - {'; '.join(failed)[:600] if failed else ''}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - figure", "     - value"]
    for key, label, unit in FIGURES:
        figure = report["figures"].get(key)
        if figure is None:
            continue
        value = figure["value"] if isinstance(figure, dict) else figure
        text = f"{value:.4g}" if isinstance(value, float) else str(value)
        lines += [f"   * - {label}", f"     - {text} {unit}".rstrip()]
    Path(out_path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:4])
