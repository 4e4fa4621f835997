#!/usr/bin/env python3
# Leakage by corner, flavor and cell class

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["SS", "FF", "TT"]
LEVELS = ["fie_pipe", "starling_fie"]
PARTITION = "fie_pipe"
SRAM_CELLS = ["fakeram_256x64"]
VIEW_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
FLAVORS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
GROUPS = ["sequential", "combinational", "clock", "macro", "pad"]
REQUIRED_TEMPERATURE = {"SS": 100.0}
# Relative agreement of sums that the session rounds to seven digits
SUM_TOLERANCE = 1e-5


class InputError(Exception):
    pass


def check_file(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise InputError(f"{path} is empty")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", cell)
    return match.group(1) if match else None


def session_name(level, corner):
    return f"{level}_{corner}"


def read_session(path, level, corner, partition):
    # Parse one session's result, refusing any line it does not know
    session = {"libraries": [], "cells": {}, "groups": {}, "inputs": {}}
    single = {"level": str, "corner": str, "mode": str, "activity_entries": int, "activity_annotated": int,
              "instances": int, "leakage_w": float}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path.name} line {number}"
        try:
            if not fields:
                continue
            key = fields[0]
            if key in single and len(fields) == 2:
                if key in session:
                    raise InputError(f"{where}: {key} given twice")
                session[key] = single[key](fields[1])
            elif key == "input" and len(fields) == 3:
                session["inputs"][fields[1]] = fields[2]
            elif key == "library" and len(fields) == 8 and fields[2::2] == ["temperature", "voltage", "unit"]:
                session["libraries"].append({"path": fields[1], "temperature": float(fields[3]),
                                             "voltage": float(fields[5]), "unit": fields[7]})
            elif key == "partition" and len(fields) == 3:
                session["partition"] = (fields[1], int(fields[2]))
            elif key == "group" and len(fields) == 3 and fields[1] in GROUPS:
                session["groups"][fields[1]] = float(fields[2])
            elif key == "cell" and len(fields) == 4:
                if fields[1] in session["cells"]:
                    raise InputError(f"{where}: cell {fields[1]} given twice")
                session["cells"][fields[1]] = (int(fields[2]), float(fields[3]))
            else:
                raise InputError(f"{where}: unparsed line '{line.strip()[:80]}'")
        except ValueError:
            raise InputError(f"{where}: unparsed line '{line.strip()[:80]}'")

    # Check that every figure is present and adds up
    for key in single:
        if key not in session:
            raise InputError(f"{path.name} has no {key} line")
    missing = [group for group in GROUPS if group not in session["groups"]]
    if missing:
        raise InputError(f"{path.name} has no leakage of the {', '.join(missing)} group")
    if (session["level"], session["corner"]) != (level, corner):
        raise InputError(f"{path.name} holds {session['level']} at {session['corner']}")
    if session["mode"] != "func_fresh":
        raise InputError(f"{path.name} was taken in {session['mode']}, not func_fresh")
    for kind in ("netlist", "spef", "activity"):
        if kind not in session["inputs"]:
            raise InputError(f"{path.name} names no {kind}")
    if Path(session["inputs"]["spef"]).stem != corner:
        raise InputError(f"{path.name} read {session['inputs']['spef']} at {corner}")
    if not session["libraries"]:
        raise InputError(f"{path.name} names no library")
    if not session["cells"]:
        raise InputError(f"{path.name} lists no cells")
    if session["activity_entries"] == 0 or session["activity_annotated"] != session["activity_entries"]:
        raise InputError(f"{path.name}: {session['activity_annotated']} of {session['activity_entries']} "
                         "workload entries matched the netlist")
    if session["instances"] != sum(count for count, _ in session["cells"].values()):
        raise InputError(f"{path.name}: the cell counts do not add up to {session['instances']} instances")
    if session["leakage_w"] <= 0:
        raise InputError(f"{path.name}: leakage is {session['leakage_w']} W")
    total = session["leakage_w"]
    for what, parts in (("cells", [value for _, value in session["cells"].values()]),
                        ("groups", list(session["groups"].values()))):
        if abs(sum(parts) - total) > SUM_TOLERANCE * total:
            raise InputError(f"{path.name}: the {what} add up to {sum(parts):.6e} W, not {total:.6e} W")
    if session["groups"]["pad"] != 0:
        raise InputError(f"{path.name}: pad cells leak {session['groups']['pad']:.6e} W")

    # Split the cells by flavor
    split = {"SRAM": 0.0, "partition": 0.0}
    split.update({name: 0.0 for _, name in FLAVORS})
    for cell, (count, value) in session["cells"].items():
        suffix = flavor(cell)
        if cell in SRAM_CELLS:
            split["SRAM"] += value
        elif cell == partition:
            split["partition"] += value
        elif suffix in dict(FLAVORS):
            split[dict(FLAVORS)[suffix]] += value
        else:
            raise InputError(f"{path.name}: cell {cell} has no threshold flavor of the kit")
    macros = split["SRAM"] + split["partition"]
    if abs(macros - session["groups"]["macro"]) > SUM_TOLERANCE * total:
        raise InputError(f"{path.name}: the macro group leaks {session['groups']['macro']:.6e} W, "
                         f"and the SRAMs and partitions {macros:.6e} W")
    if level != partition:
        if "partition" not in session:
            raise InputError(f"{path.name} counts no {partition} instances")
        if session["partition"][0] != partition:
            raise InputError(f"{path.name} holds instances of {session['partition'][0]}, not {partition}")
    session["flavors"] = split
    return session


def operating_points(session, corner):
    # The standard cells of one corner must share one temperature and voltage
    cells = {(library["temperature"], library["voltage"]) for library in session["libraries"]
             if Path(library["path"]).name.startswith("asap7sc7p5t")}
    srams = {(library["temperature"], library["voltage"]) for library in session["libraries"]
             if any(name in Path(library["path"]).name for name in SRAM_CELLS)}
    if len(cells) != 1:
        raise InputError(f"the {corner} cell libraries are at {sorted(cells) or 'no operating point'}")
    if len(srams) != 1:
        raise InputError(f"the {corner} SRAM libraries are at {sorted(srams) or 'no operating point'}")
    return cells.pop(), srams.pop()


def run_session(arguments, level, corner, libraries):
    name = session_name(level, corner)
    out = Path(arguments.out)
    result = out / f"{name}.txt"
    log = out / f"{name}.log"
    result.unlink(missing_ok=True)
    signoff = Path(arguments.signoff) / level
    environment = dict(os.environ)
    environment.update({
        "FIE_LEAKAGE_LEVEL": level,
        "FIE_LEAKAGE_CORNER": corner,
        "FIE_LEAKAGE_NETLIST": str((signoff / "layout" / "final.v").resolve()),
        "FIE_LEAKAGE_SPEF": str((signoff / "parasitics" / f"{corner}.spef").resolve()),
        "FIE_LEAKAGE_ACTIVITY": str((signoff / "activity" / "activity.tcl").resolve()),
        "FIE_LEAKAGE_SDC": str((Path(arguments.sdc_dir) / f"{level}.sdc").resolve()),
        "FIE_LEAKAGE_LEF": " ".join(str(Path(lef).resolve()) for lef in arguments.lef),
        "FIE_LEAKAGE_LIBERTY": " ".join(str(Path(library).resolve()) for library in libraries),
        "FIE_LEAKAGE_OUT": str(result.resolve()),
        "FIE_GRADE_DIR": str(Path(arguments.grade_dir).resolve()),
    })
    if level != PARTITION:
        views = Path(arguments.views)
        environment["FIE_LEAKAGE_PARTITION"] = PARTITION
        environment["FIE_LEAKAGE_LEF"] += " " + str((views / f"{PARTITION}.lef").resolve())
        environment["FIE_LEAKAGE_VIEWS"] = str((views / f"{PARTITION}_{VIEW_NAMES[corner]}_fresh.lib").resolve())
    command = shlex.split(arguments.timer) + [str(Path(arguments.script).resolve())]
    print(f"leakage: {name} started", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     cwd=ROOT, timeout=arguments.timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = f"timed out after {arguments.timeout} s"
        except OSError as error:
            status = f"not started ({error})"
    seconds = time.monotonic() - start
    problem = ""
    if status != 0:
        problem = f"timer ended with {status}" if isinstance(status, int) else f"timer {status}"
        lines = [line for line in log.read_text(errors="replace").splitlines() if re.search(r"\bError\b|\bERROR\b", line)]
        if lines:
            problem += ": " + lines[-1].strip()[:160]
    elif not result.is_file():
        problem = "no result"
    print(f"leakage: {name} {'FAIL: ' + problem if problem else 'done'} in {seconds:.1f} s", flush=True)
    return {"level": level, "corner": corner, "seconds": seconds, "problem": problem}


def write_times(path, runs):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["level", "corner", "seconds", "problem"])
        for run in runs:
            writer.writerow([run["level"], run["corner"], f"{run['seconds']:.1f}", run["problem"]])


def read_times(path):
    times = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["level", "corner", "seconds", "problem"]:
        raise InputError(f"{path} has no header of level, corner, seconds and problem")
    for row in rows[1:]:
        if len(row) != 4:
            raise InputError(f"{path}: unparsed row {row}")
        try:
            times[(row[0], row[1])] = (float(row[2]), row[3])
        except ValueError:
            raise InputError(f"{path}: unparsed row {row}")
    return times


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def signoff_leakage(path):
    data = json.loads(Path(path).read_text())
    try:
        return float(data["figures"]["leakage_power_mw"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path} has no leakage_power_mw figure")


def write_tables(arguments, sessions, times, out):
    corners = arguments.corners
    pipe = {corner: sessions[(PARTITION, corner)] for corner in corners}
    top = {corner: sessions[("starling_fie", corner)] for corner in corners}
    copies = {top[corner]["partition"][1] for corner in corners}
    if len(copies) != 1:
        raise InputError(f"the top's sessions count {sorted(copies)} instances of {PARTITION}")
    copies = copies.pop()

    # Figures of the pipe, the top's own cells and SRAMs, and the whole block
    def figures(corner):
        rows = {}
        for label, session in ((PARTITION, pipe[corner]), ("starling_fie", top[corner])):
            flavors = session["flavors"]
            groups = session["groups"]
            rows[label] = {
                "total": session["leakage_w"] - flavors["partition"],
                "SLVT": flavors["SLVT"], "LVT": flavors["LVT"], "RVT": flavors["RVT"], "SRAM": flavors["SRAM"],
                "registers": groups["sequential"], "clock": groups["clock"],
                "combinational": groups["combinational"], "SRAMs": groups["macro"] - flavors["partition"],
            }
        rows["block"] = {key: rows["starling_fie"][key] + copies * rows[PARTITION][key] for key in rows[PARTITION]}
        return rows

    table = {corner: figures(corner) for corner in corners}
    labels = {PARTITION: f"{PARTITION} (one pipe)", "starling_fie": "starling_fie (top cells and SRAMs)",
              "block": f"block (top and {copies} pipes)"}
    points = {corner: operating_points(pipe[corner], corner) for corner in corners}
    for corner in corners:
        if operating_points(top[corner], corner) != points[corner]:
            raise InputError(f"the levels were read at different operating points at {corner}")

    lines = ["Leakage of Starling-FIE, fresh", "=" * 30, ""]
    lines.append("These are the project's own figures from the timer's power analysis, not sign-off's. Each level "
                 "is read alone from sign-off's netlist and extraction in the fresh functional mode, with the "
                 "state of every pin taken from sign-off's activity of the sustained workload.")
    lines.append("")
    in_views = max(top[corner]["flavors"]["partition"] for corner in corners)
    if in_views == 0:
        lines.append(f"The pipes' hardened views carry no leakage, so the top's sessions count none for them. The "
                     f"block rows add the top's own figure and {copies} times the pipe's.")
    else:
        lines.append(f"The pipes' hardened views carry up to {milliwatts(in_views)} mW, which the top's rows leave "
                     f"out. The block rows add the top's own figure and {copies} times the pipe's session.")
    lines.append("")

    # Operating points
    caption = []
    for corner, required in REQUIRED_TEMPERATURE.items():
        if corner in points and points[corner][0][0] != required:
            caption.append(f"The kit's {corner} libraries are at {points[corner][0][0]:g} C, not at the required "
                           f"{required:g} C.")
    sram_points = {points[corner][1] for corner in corners}
    if len(sram_points) == 1 and len(corners) > 1:
        temperature, voltage = sram_points.pop()
        caption.append(f"The SRAM has one Liberty view ({temperature:g} C, {voltage:g} V), so its leakage is the "
                       "same estimate at every corner.")
    rows = [[corner, f"{points[corner][0][0]:g}", f"{points[corner][0][1]:g}", f"{points[corner][1][0]:g}",
             f"{points[corner][1][1]:g}"] for corner in corners]
    lines += list_table("Operating points read from the Liberty headers",
                        ["Corner", "Cells (C)", "Cells (V)", "SRAM (C)", "SRAM (V)"], rows)
    lines += caption + ([""] if caption else [])

    # Totals
    title = "Leakage in mW, the project's own figures" + (" (" + " ".join(caption) + ")" if caption else "")
    rows = [[labels[level]] + [milliwatts(table[corner][level]["total"]) for corner in corners]
            for level in (PARTITION, "starling_fie", "block")]
    lines += list_table(title, ["Level"] + [f"{corner} ({points[corner][0][0]:g} C, {points[corner][0][1]:g} V)"
                                            for corner in corners], rows)

    # Flavors and classes
    rows = []
    for corner in corners:
        for level in (PARTITION, "starling_fie", "block"):
            figure = table[corner][level]
            cells = figure["SLVT"] + figure["LVT"] + figure["RVT"]
            rows.append([corner, labels[level], milliwatts(figure["SLVT"]), milliwatts(figure["LVT"]),
                         milliwatts(figure["RVT"]), milliwatts(figure["SRAM"]),
                         f"{100 * figure['SLVT'] / figure['total']:.1f}",
                         f"{100 * figure['SLVT'] / cells:.1f}" if cells > 0 else "-"])
    lines += list_table("Leakage by threshold flavor in mW, the project's own figures",
                        ["Corner", "Level", "SLVT (_SL)", "LVT (_L)", "RVT (_R)", "SRAMs", "SLVT share of total (%)",
                         "SLVT share of cells (%)"], rows)
    rows = []
    for corner in corners:
        for level in (PARTITION, "starling_fie", "block"):
            figure = table[corner][level]
            rows.append([corner, labels[level], milliwatts(figure["registers"]), milliwatts(figure["clock"]),
                         milliwatts(figure["combinational"]), milliwatts(figure["SRAMs"])])
    lines += list_table("Leakage by cell class in mW, the project's own figures",
                        ["Corner", "Level", "Registers", "Clock network", "Combinational", "SRAMs"], rows)
    lines.append("Registers exclude clock gates, which count in the clock network with its buffers and inverters. "
                 "Fill, decap and tap cells count as combinational.")
    lines.append("")

    # Cross-check with sign-off
    problems = []
    if "TT" not in corners:
        problems.append("no TT session to compare with sign-off")
    else:
        rows = []
        for level in LEVELS:
            own_figure = table["TT"][level]["total"] * 1e3
            theirs = signoff_leakage(Path(arguments.signoff) / level / "report.json")
            difference = 100 * (own_figure - theirs) / theirs
            verdict = "agrees" if abs(difference) <= arguments.tolerance_pct else "DIFFERS"
            if verdict != "agrees":
                problems.append(f"{level} at TT differs from sign-off by {difference:+.2f} %")
            rows.append([level, f"{own_figure:.4f}", f"{theirs:.4f}", f"{difference:+.2f}", verdict])
        lines += list_table(f"TT leakage against sign-off's report, within {arguments.tolerance_pct:g} %",
                            ["Level", "This script (mW)", "Sign-off (mW)", "Difference (%)", "Result"], rows)

    # Sessions
    rows = []
    for level in LEVELS:
        for corner in corners:
            session = sessions[(level, corner)]
            seconds, _ = times.get((level, corner), (None, ""))
            rows.append([level, corner, f"{seconds:.1f}" if seconds is not None else "-", str(session["instances"]),
                         f"{session['activity_annotated']}"])
    lines += list_table("Sessions", ["Level", "Corner", "Time (s)", "Cells", "Pins with activity"], rows)
    spefs = {}
    for (level, corner), session in sessions.items():
        spefs.setdefault(level, set()).add(session["inputs"]["spef"])
    lines.append("Inputs:")
    lines.append("")
    for level in LEVELS:
        session = sessions[(level, corners[0])]
        lines.append(f"- {level} netlist {session['inputs']['netlist']}")
        lines.append(f"- {level} activity {session['inputs']['activity']}")
        paths = sorted(spefs[level])
        if all(Path(path).is_file() for path in paths):
            digests = {digest(path) for path in paths}
            note = " (identical files)" if len(digests) == 1 and len(paths) > 1 else ""
        else:
            note = ""
        lines.append(f"- {level} extraction {', '.join(paths)}{note}")
    lines.append("")

    text = "\n".join(lines)
    (out / "leakage.rst").write_text(text)
    print(text, flush=True)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Leakage of each level at each corner, one timer session each.")
    parser.add_argument("--timer", help="command that runs an OpenROAD Tcl script; without it, the sessions in --out "
                                        "are read as they are")
    parser.add_argument("--script", default=str(ROOT / "scripts" / "leakage.tcl"))
    parser.add_argument("--signoff", required=True, help="sign-off's folder, with a folder of each level")
    parser.add_argument("--views", help="the pipe's hardened views")
    parser.add_argument("--sdc-dir", default=str(ROOT / "constraints"))
    parser.add_argument("--grade-dir")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", action="append", default=[], metavar=("CORNER", "FILE"),
                        help="a corner and its Liberty files; repeat for each corner")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--tolerance-pct", type=float, default=3.0, help="agreement with sign-off's TT figure")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "leakage.rst").unlink(missing_ok=True)
    jobs = [(level, corner) for level in LEVELS for corner in arguments.corners]

    # Run the sessions, at most --jobs at once
    if arguments.timer:
        try:
            libraries = {}
            for entry in arguments.liberty:
                if len(entry) < 2:
                    raise InputError(f"--liberty {entry[0]} lists no file")
                libraries[entry[0]] = entry[1:]
            missing = [corner for corner in arguments.corners if corner not in libraries]
            if missing:
                raise InputError(f"no Liberty for {', '.join(missing)}")
            if not arguments.views or not arguments.grade_dir:
                raise InputError("running the sessions needs --views and --grade-dir")
            files = [arguments.script] + arguments.lef
            for level, corner in jobs:
                signoff = Path(arguments.signoff) / level
                files += [signoff / "layout" / "final.v", signoff / "parasitics" / f"{corner}.spef",
                          signoff / "activity" / "activity.tcl", signoff / "report.json",
                          Path(arguments.sdc_dir) / f"{level}.sdc"] + libraries[corner]
                if level != PARTITION:
                    files += [Path(arguments.views) / f"{PARTITION}.lef",
                              Path(arguments.views) / f"{PARTITION}_{VIEW_NAMES[corner]}_fresh.lib"]
            files.append(Path(arguments.grade_dir) / "fresh.sdc")
            for file in files:
                check_file(file)
        except (InputError, OSError) as error:
            print(f"leakage: FAIL: {error}", flush=True)
            sys.exit(1)
        print(f"leakage: {len(jobs)} sessions, {arguments.jobs} at a time, into {out}", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = [pool.submit(run_session, arguments, level, corner, libraries[corner]) for level, corner in jobs]
            runs = [future.result() for future in futures]
        write_times(out / "sessions.tsv", runs)

    # Read every session
    problems = []
    times = {}
    if (out / "sessions.tsv").is_file():
        try:
            times = read_times(out / "sessions.tsv")
        except InputError as error:
            problems.append(str(error))
    for (level, corner), (_, problem) in times.items():
        if problem:
            problems.append(f"{session_name(level, corner)}: {problem}")
    sessions = {}
    for level, corner in jobs:
        path = out / f"{session_name(level, corner)}.txt"
        try:
            check_file(path)
            sessions[(level, corner)] = read_session(path, level, corner, PARTITION)
        except (InputError, OSError) as error:
            problems.append(str(error))

    if not problems:
        try:
            problems += write_tables(arguments, sessions, times, out)
        except (InputError, OSError) as error:
            problems.append(str(error))
            (out / "leakage.rst").unlink(missing_ok=True)
    for problem in problems:
        print(f"leakage: FAIL: {problem}", flush=True)
    print(f"leakage: {'FAIL' if problems else 'PASS'}, {len(sessions)} of {len(jobs)} sessions read", flush=True)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
