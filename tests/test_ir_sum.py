import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "ir_sum.py"
INSTANCES = {"hmp_slice": [], "hmp_level_engine": [], "hmp_top": ["u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_level"]}


def write_rail(folder, rail, rows):
    folder.mkdir(parents=True, exist_ok=True)
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    lines += [f"{instance},{rail},M1,0,0,{voltage}" for instance, voltage in rows]
    (folder / f"{rail}.voltage.csv").write_text("\n".join(lines) + "\n")


def build(tmp_path, partition_drop, top_drop):
    for level in ("hmp_slice", "hmp_level_engine"):
        folder = tmp_path / level / "ir"
        write_rail(folder, "VDD", [("source", 0.7), ("cell", 0.7 - partition_drop)])
        write_rail(folder, "VSS", [("source", 0.0), ("cell", partition_drop)])
    folder = tmp_path / "hmp_top" / "ir"
    write_rail(folder, "VDD", [("source", 0.7)] + [(name, 0.7 - top_drop) for name in INSTANCES["hmp_top"]])
    write_rail(folder, "VSS", [("source", 0.0)] + [(name, top_drop) for name in INSTANCES["hmp_top"]])


def run(tmp_path):
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path)], capture_output=True, text=True)


def test_within_limit(tmp_path):
    build(tmp_path, 0.005, 0.010)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.strip().endswith("IR PASS")


def test_sum_over_limit(tmp_path):
    build(tmp_path, 0.010, 0.012)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "IR FAIL" in result.stdout


def test_missing_results(tmp_path):
    build(tmp_path, 0.005, 0.010)
    (tmp_path / "hmp_top" / "ir" / "VSS.voltage.csv").unlink()
    result = run(tmp_path)
    assert result.returncode != 0
    assert "missing" in result.stderr + result.stdout
