#!/usr/bin/env python3
# usage: formal_table.py FORMAL_DIR TASK:EXPECT ...
# EXPECT is pass, fail (a counterexample must be found), reached (every cover reached) or
# record (results are listed, and only a crash or a missing log fails)
import pathlib
import re
import sys


def property_text(directory, line_number):
    line = (directory / "src" / "hmp_formal_checks.v").read_text().splitlines()[line_number - 1]
    match = re.search(r"(cover|assert)\s*\((.*)\);", line)
    return match.group(2) if match else line.strip()


def read_task(directory):
    log = directory / "logfile.txt"
    if not log.exists():
        return None
    text = log.read_text()
    config = (directory / "config.sby").read_text() if (directory / "config.sby").exists() else ""
    result = {"mode": "", "engine": "", "verdict": "missing", "seconds": "", "depth": "", "covers": {}, "failed": []}
    mode = re.search(r"^mode (\w+)", config, re.M)
    engine = re.search(r"\[engines\]\s*\n(.+)", config)
    result["mode"] = mode.group(1) if mode else ""
    result["engine"] = engine.group(1).strip() if engine else ""
    done = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if done:
        result["verdict"] = done[-1]
    seconds = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", text)
    if seconds:
        result["seconds"] = seconds[-1]
    started = [int(step) for step in re.findall(r"(?:Checking cover reachability|Checking assertions) in step (\d+)", text)]
    frames = [int(step) for step in re.findall(r"engine_\d+: (\d+) \+ : Var =", text)]
    if started:
        # a step that was still being checked at the time limit is not done
        cut = result["verdict"] in ("TIMEOUT", "UNKNOWN") and not re.search(r"basecase: .*Status: passed", text)
        result["depth"] = max(started) - (1 if cut else 0)
    if frames:
        result["depth"] = max([result["depth"] or 0] + frames)
    summary = directory / result["verdict"]
    summary_text = summary.read_text() if summary.is_file() else text
    for line, step in re.findall(r"reached cover statement \S+ at hmp_formal_checks\.v:(\d+)\.\S* step (\d+)", summary_text):
        result["covers"][int(line)] = int(step)
    unreached = summary_text.split("unreached cover statements:")[1:]
    for line in re.findall(r"^\s+\S+ at hmp_formal_checks\.v:(\d+)\.", unreached[0] if unreached else "", re.M):
        result["covers"].setdefault(int(line), None)
    for line, step in re.findall(r"failed assertion \S+ at hmp_formal_checks\.v:(\d+)\.\S* step (\d+)", text):
        result["failed"].append((int(line), int(step)))
    return result


def main():
    base = pathlib.Path(sys.argv[1])
    wrong = []
    print(f"{'task':12} {'mode':6} {'engine':14} {'verdict':8} {'time (s)':>8}  result")
    for spec in sys.argv[2:]:
        task, expect = spec.split(":")
        result = read_task(base / task)
        if result is None:
            print(f"{task:12} no log in {base / task}")
            wrong.append(f"{task}: no log")
            continue
        detail = []
        for line, step in sorted(result["covers"].items()):
            text = property_text(base / task, line)
            if step is None:
                depth = result["depth"]
                detail.append(f"cover {text}: undecided, not reached up to step {depth}")
            else:
                detail.append(f"cover {text}: reached in step {step}")
        for line, step in result["failed"]:
            detail.append(f"assert {property_text(base / task, line)}: counterexample in step {step}")
        if result["verdict"] == "PASS" and result["mode"] == "prove":
            detail.append("proven for every reachable state")
        if result["verdict"] == "PASS" and result["mode"] == "bmc":
            detail.append(f"no counterexample up to step {result['depth']}, a bounded result")
        if result["verdict"] in ("UNKNOWN", "TIMEOUT") and result["mode"] in ("prove", "bmc"):
            reached = f", no counterexample up to step {result['depth']}" if result["depth"] else ""
            detail.append(f"undecided{reached}")
        print(f"{task:12} {result['mode']:6} {result['engine']:14} {result['verdict']:8} {result['seconds']:>8}  "
              + (detail[0] if detail else ""))
        for line in detail[1:]:
            print(f"{'':53}{line}")
        verdict = result["verdict"]
        if verdict in ("ERROR", "missing"):
            wrong.append(f"{task}: {verdict}")
        elif expect == "pass" and verdict != "PASS":
            wrong.append(f"{task}: {verdict}, expected a proof")
        elif expect == "fail" and verdict != "FAIL":
            wrong.append(f"{task}: {verdict}, expected a counterexample")
        elif expect == "reached" and any(step is None for step in result["covers"].values()):
            wrong.append(f"{task}: a cover was not reached")
    for line in wrong:
        print(f"FORMAL FAIL {line}")
    if wrong:
        sys.exit(1)
    print("FORMAL PASS")


if __name__ == "__main__":
    main()
