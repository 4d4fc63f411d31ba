"""One-page summary of a revision's sign-off reports: reports_summary.py DIR REVISION PERIOD LAYOUT"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SCENES = [(mode, corner) for mode in MODES for corner in CORNERS]
SIDES = {"max": "setup", "min": "hold"}


def fail(message):
    sys.exit(f"reports summary: {message}")


def read_rows(path, widths):
    """Tab-separated rows of a figures file, each with one of the given field counts."""
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) not in widths:
            fail(f"unparsed line {number} of {path}: {line!r}")
        rows.append(fields)
    if not rows:
        fail(f"{path} is empty")
    return rows


def timing_figures(folder):
    """{(mode, corner): {(kind, name, side): (wns, tns, ends, failing)}}"""
    figures = {}
    for mode, corner in SCENES:
        scene = {}
        for kind, name, side, wns, tns, ends, failing in read_rows(folder / f"{mode}_{corner}.tsv", (7,)):
            if side not in SIDES:
                fail(f"unknown side {side} in {mode}_{corner}.tsv")
            scene[(kind, name, side)] = (wns, tns, int(ends), int(failing))
        for side in SIDES:
            if ("all", "all", side) not in scene:
                fail(f"no overall {SIDES[side]} figures in {mode}_{corner}.tsv")
        figures[(mode, corner)] = scene
    return figures


def parasitics_of(path):
    """The SPEF named in a report's heading."""
    if not path.is_file():
        fail(f"missing {path}")
    for line in path.read_text().splitlines()[:3]:
        found = re.fullmatch(r"layout \S+, parasitics (\S+)", line)
        if found:
            return found.group(1)
    fail(f"no parasitics named in {path}")


def names_of(figures, kind):
    names = []
    for scene in figures.values():
        for key_kind, name, _side in scene:
            if key_kind == kind and name not in names:
                names.append(name)
    return names


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    revision, period, layout = sys.argv[2:]
    figures = timing_figures(folder)

    lines = []
    add = lines.append
    add(f"icache {revision} revision, clk period {period} ns: summary of the sign-off reports")
    add("")
    spefs = {}
    for mode, corner in SCENES:
        spef = parasitics_of(folder / f"{mode}_{corner}.rpt")
        if spefs.setdefault(corner, spef) != spef:
            fail(f"the {corner} corner's modes were timed on different parasitics")
    typical = parasitics_of(folder / "ir.rpt")
    paths = [spefs["slow"], spefs["fast"], typical]
    if len(set(paths)) == 1:
        add(f"Layout {layout}.odb, parasitics {typical}.")
    else:
        folders = {str(Path(path).parent) for path in paths}
        if len(folders) == 1:
            add(f"Layout {layout}.odb, parasitics by corner in {folders.pop()}:")
            paths = [Path(path).name for path in paths]
        else:
            add(f"Layout {layout}.odb, parasitics by corner:")
        add(f"{paths[0]} (slow), {paths[1]} (fast) and {paths[2]} (typical).")
    add("Slack in ns, one session per mode and corner. TNS sums the negative slack of each")
    add("endpoint, \"fail\" counts failing endpoints. The full tables and paths are in")
    add("MODE_CORNER.rpt and MODE_CORNER.paths.rpt beside this file.")

    # By mode and corner
    add("")
    row = "{:<6} {:<6} {:>9} {:>8} {:>5}   {:>9} {:>8} {:>5}"
    add(row.format("mode", "corner", "setup WNS", "TNS", "fail", "hold WNS", "TNS", "fail"))
    for mode, corner in SCENES:
        cells = []
        for side in SIDES:
            wns, tns, _ends, failing = figures[(mode, corner)][("all", "all", side)]
            cells += [wns, tns, failing]
        add(row.format(mode, corner, *cells))

    # By path group
    scene_titles = [f"{mode} {corner}" for mode, corner in SCENES]
    for side, title in SIDES.items():
        add("")
        add(f"{title.capitalize()} WNS / TNS by path group")
        row = "{:<14}" + " {:>15}" * len(SCENES)
        add(row.format("path group", *scene_titles))
        for name in names_of(figures, "path"):
            cells = []
            for scene in SCENES:
                wns, tns, _ends, _failing = figures[scene].get(("path", name, side), ("-", "-", 0, 0))
                cells.append("-" if wns == "-" else f"{wns} / {tns}")
            if any(cell != "-" for cell in cells):
                add(row.format(name, *cells))

    # By port group, the worst scene of each
    add("")
    add("Port groups: worst WNS and TNS over the four mode and corner sessions")
    row = "{:<23} {:>9} {:>8} {:<11} {:>9} {:>8} {:<11}"
    add(row.format("port group", "setup WNS", "TNS", " in", "hold WNS", "TNS", " in"))
    for name in names_of(figures, "port"):
        cells = []
        for side in SIDES:
            timed = []
            for scene in SCENES:
                wns, tns, _ends, _failing = figures[scene].get(("port", name, side), ("-", "-", 0, 0))
                if wns != "-":
                    timed.append((float(wns), wns, tns, " ".join(scene)))
            if timed:
                _value, wns, _tns, where = min(timed)
                tns = min((entry[2] for entry in timed), key=float)
                cells += [wns, tns, " " + where]
            else:
                cells += ["-", "-", ""]
        add(row.format(name, *cells))

    # Power and IR drop
    power = None
    pins = None
    drops = {}
    for fields in read_rows(folder / "ir.tsv", (2, 3, 5)):
        if fields[0] == "power" and len(fields) == 2:
            power = float(fields[1])
        elif fields[0] == "pins" and len(fields) == 3:
            pins = (int(fields[1]), int(fields[2]))
        elif fields[0] == "ir" and len(fields) == 5:
            drops[(fields[1], fields[2])] = (fields[3], fields[4])
        else:
            fail(f"unparsed line of ir.tsv: {fields!r}")
    if power is None or pins is None or len(drops) != 4:
        fail("ir.tsv lacks the power, the annotation or a rail")

    workload_log = folder / "logs" / "workload.log"
    if not workload_log.is_file():
        fail(f"missing {workload_log}")
    run = re.search(r"^test workload seed 1: (\d+) cycles", workload_log.read_text(), re.MULTILINE)
    if not run:
        fail(f"no cycle count in {workload_log}")

    add("")
    add("Static IR drop at the typical corner (1.2 V, 25 C), workload test=workload seed=1")
    add(f"simulated on the final netlist at {period} ns ({run.group(1)} clk cycles)")
    row = "{:<5} {:<34} {:>8} {:>10}"
    add(row.format("rail", "chip feed", "worst mV", "% of 1.2 V"))
    feeds = {"ends": "each TopMetal1 stripe at both ends", "pins": "whole TopMetal1 pin stripes"}
    for rail in ("VDD", "VSS"):
        for model in ("ends", "pins"):
            millivolts, percent = drops[(rail, model)]
            add(row.format(rail, feeds[model], millivolts, percent))
    annotated, total = pins
    add(f"Total power {power * 1000:.2f} mW. The dump gave {annotated} of {total} pins their activity")
    add(f"({100.0 * annotated / total:.1f}%), averaged over the whole run from time 0, reset included.")
    add("Zero-delay simulation, so glitches are not counted (ir.rpt).")

    print("\n".join(line.rstrip() for line in lines))


if __name__ == "__main__":
    main()
