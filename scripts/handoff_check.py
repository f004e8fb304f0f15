#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")


def view_names(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"constraints/{level}_{mode}.sdc" for mode in MODES]
    names += [f"constraints/{level}_ports.sdc", "constraints/hmp_environment.sdc"]
    return names


TCL_COMMON = r"""
proc fail {message} {
    puts "handoff error: $message"
    exit 1
}

proc note {message} {
    puts "handoff: $message"
}

# constraint queries that match nothing are counted
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::unmatched 0
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found]} {
                puts "handoff error: QUERY $args matches nothing"
                incr ::unmatched
            }
            return $found
        }]
    }
    read_sdc $file
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    return $::unmatched
}
"""

TCL_VIEWS = r"""
read_lef $tech_lef
read_lef $level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { fail "$level.lef holds no macro $level" }
if {![$master isBlock]} { fail "$level in $level.lef is no block" }
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
}
if {![llength $pins]} { fail "$level in $level.lef has no signal pins" }
note [format "%s.lef: macro %s, %.3f x %.3f um, %d signal pins" $level $level \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $pins]]

define_corners {*}$corners
foreach corner $corners {
    set file ${level}_$corner.lib
    read_liberty -corner $corner $file
    set cells [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cells]} { fail "$file holds no cell $level" }
    set cell [lindex $cells 0]
    set missing {}
    foreach pin $pins {
        if {[$cell find_liberty_port $pin] eq "NULL"} { lappend missing $pin }
    }
    if {[llength $missing]} { fail "$file lacks [llength $missing] pins of the LEF, such as [lrange $missing 0 4]" }
    set count [llength [get_lib_pins -quiet ${level}_$corner/$level/*]]
    if {$count != [llength $pins]} { fail "$file has $count pins, the LEF [llength $pins]" }
    note "$file: cell $level, $count pins as in the LEF"
}

# one instance of the view, linked from both
set file [open $wrapper w]
puts $file "module handoff_wrapper;\n  $level u_view ();\nendmodule"
close $file
read_verilog $wrapper
link_design handoff_wrapper
set inst [[ord::get_db_block] findInst u_view]
if {$inst eq "NULL" || [[$inst getMaster] getName] ne $level} { fail "a wrapper does not link $level" }
note "wrapper links $level from the LEF and the Liberty"
"""

TCL_NETLIST = r"""
foreach lib $libs { read_liberty $lib }
read_verilog $level.v
link_design $level
set cells [llength [get_cells -quiet *]]
if {!$cells} { fail "$level.v has no cells in $level" }
note "$level.v: $cells cells linked"

set unmatched [read_checked_sdc constraints/${level}_$mode.sdc]
if {$unmatched} { fail "$unmatched queries of constraints/${level}_$mode.sdc match nothing" }
set clocks [lmap clock [all_clocks] { get_name $clock }]
if {![llength $clocks]} { fail "constraints/${level}_$mode.sdc makes no clock" }
note "constraints/${level}_$mode.sdc: clocks $clocks"

if {$spef} {
    read_spef $level.spef
    set nets [llength [get_nets -quiet *]]
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
        fail "no annotation report after reading $level.spef"
    }
    # outputs on no net, such as an adder's unused CON or a spare cell's, have no parasitics
    set spares [regexp -all -line {^\s*spare_\S+} $report]
    set unannotated [expr {$unannotated - $spares}]
    if {$unannotated * 100 > $nets} { fail "$level.spef leaves $unannotated of $nets nets unannotated, spare cells aside" }
    note "$level.spef: $unannotated of $nets nets unannotated, and $spares outputs of spare cells"
}
"""


def run_timer(folder, name, script, settings):
    timer = shlex.split(os.environ["TIMER"])
    with tempfile.TemporaryDirectory() as temporary:
        lines = [f"set {key} {{{value}}}" for key, value in settings.items()]
        lines.append(f"set wrapper {{{Path(temporary) / 'wrapper.v'}}}")
        body = TCL_COMMON + "\n".join(lines) + "\n" + script + f'\nputs "handoff session {name} done"\n'
        path = Path(temporary) / f"{name}.tcl"
        path.write_text(body)
        result = subprocess.run(timer + [str(path)], cwd=folder, capture_output=True, text=True)
    output = result.stdout + result.stderr
    logs = folder.parent / "logs"
    logs.mkdir(exist_ok=True)
    log = logs / f"{folder.name}_{name}.log"
    log.write_text(output)
    findings = [line[len("handoff error: "):] for line in output.splitlines() if line.startswith("handoff error: ")]
    if result.returncode or f"handoff session {name} done" not in output:
        errors = [line for line in output.splitlines() if "error" in line.lower()][:1]
        return findings or [f"session {name} stopped (exit {result.returncode}) {' '.join(errors)}, see {log}"]
    for line in output.splitlines():
        if line.startswith("handoff: "):
            print(f"  {line[len('handoff: '):]}")
    return findings


def check_gds(folder, level):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(folder / f"{level}.gds"))
    except RuntimeError as error:
        return [f"{level}.gds cannot be read: {error}"]
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return [f"{level}.gds has top cells {' '.join(tops) or 'none'}, not {level} alone"]
    top = layout.cell(level)
    shapes = 0
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        shapes += sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    box = top.dbbox()
    if not shapes or box.empty():
        return [f"{level}.gds: cell {level} holds no shapes"]

    # the outline must be the LEF's
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", (folder / f"{level}.lef").read_text())
    if not size:
        return [f"{level}.lef has no SIZE"]
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
        return [f"{level}.gds is {box.width():.3f} x {box.height():.3f} um, the LEF {width} x {height} um"]
    print(f"  {level}.gds: top cell {level}, {len(list(top.called_cells()))} cells below, {shapes} shapes, "
          f"{box.width():.3f} x {box.height():.3f} um as in the LEF")
    return []


def main():
    parser = argparse.ArgumentParser(description="read every hand-off view of a level back")
    parser.add_argument("root", type=Path, help="hand-off folder, one folder per level below it")
    parser.add_argument("level")
    parser.add_argument("--partitions", nargs="*", default=[], help="levels whose Liberty views the netlist needs")
    arguments = parser.parse_args()
    folder = arguments.root.resolve() / arguments.level
    level = arguments.level

    problems = []
    for name in view_names(level):
        path = folder / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name} is empty")
    for partition in arguments.partitions:
        path = arguments.root.resolve() / partition / f"{partition}_slow.lib"
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{path} is missing or empty")
    if problems:
        for problem in problems:
            print(f"{level}: {problem}")
        print(f"{level}: hand-off FAILED")
        return 1

    print(f"{level}: reading back the views in {folder}")
    libs = os.environ["CELL_LIBS"].split()
    libs += [str(arguments.root.resolve() / partition / f"{partition}_slow.lib") for partition in arguments.partitions]
    problems += run_timer(folder, "views", TCL_VIEWS,
                          {"level": level, "tech_lef": os.environ["TECH_LEF"], "corners": " ".join(CORNERS)})
    for mode in MODES:
        problems += run_timer(folder, mode, TCL_NETLIST,
                              {"level": level, "mode": mode, "libs": " ".join(libs), "spef": int(mode == "func")})
    problems += check_gds(folder, level)

    for problem in problems:
        print(f"{level}: {problem}")
    if problems:
        print(f"{level}: hand-off FAILED")
        return 1
    print(f"{level}: {len(view_names(level))} views read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
