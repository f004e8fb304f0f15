#!/usr/bin/env python3
import csv
import sys
from pathlib import Path

LIMIT_PCT = 3.0
PARTITIONS = {"hmp_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "hmp_level_engine": ["u_level"]}
RAILS = {"VDD": "power", "VSS": "ground"}


def voltages(path):
    if not path.is_file():
        sys.exit(f"IR FAIL: {path} is missing")
    with path.open() as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"IR FAIL: {path} has no rows")
    return rows


def drops(rows, kind):
    """Drop of each row in volts, from the rail's own nominal level."""
    values = [float(row["Voltage"]) for row in rows]
    nominal = max(values) if kind == "power" else 0.0
    return nominal, [(row, nominal - value if kind == "power" else value) for row, value in zip(rows, values)]


def main(build, top):
    failed = False
    for rail, kind in RAILS.items():
        top_nominal, top_drops = drops(voltages(build / top / "ir" / f"{rail}.voltage.csv"), kind)
        supply = top_nominal if kind == "power" else drops(voltages(build / top / "ir" / "VDD.voltage.csv"), "power")[0]
        for level, instances in PARTITIONS.items():
            own = max(drop for _, drop in drops(voltages(build / level / "ir" / f"{rail}.voltage.csv"), kind)[1])
            for instance in instances:
                at_pins = [drop for row, drop in top_drops if row["Instance"] == instance]
                if not at_pins:
                    print(f"IR FAIL {rail} {instance}: no supply pin of the instance in the top's results")
                    failed = True
                    continue
                total = 100 * (own + max(at_pins)) / supply
                status = "pass" if total <= LIMIT_PCT else "FAIL"
                failed |= status == "FAIL"
                print(f"{rail} {instance}: own {1000 * own:.2f} mV, top at its pins {1000 * max(at_pins):.2f} mV, "
                      f"sum {total:.2f}% of {supply:.3f} V (at most {LIMIT_PCT}%) {status}")
    print("IR FAIL" if failed else "IR PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff"), sys.argv[2] if len(sys.argv) > 2 else "hmp_top"))
