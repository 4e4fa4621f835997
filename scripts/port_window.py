#!/usr/bin/env python3
# Timing window of an input link at the top

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "starling_fie"
PARTITION = "fie_pipe"
VIEW_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MAX_JOBS = 3

# Setup at the slow corner aged, hold at the fast corner fresh and aged
SESSIONS = [("setup", "func_aged", "SS"), ("hold", "func_fresh", "FF"), ("hold", "func_aged", "FF")]


class InputError(Exception):
    pass


def check_file(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise InputError(f"{path} is empty")


def session_name(check, mode, corner):
    return f"{check}_{mode}_{corner}"


def read_result(path, check, mode, corner):
    # Parse one session's result, refusing any line it does not know
    single = {"design": str, "mode": str, "age": str, "corner": str, "check": str, "ports": str,
              "input_ports": int, "paths": int, "worst_ps": float,
              "startpoint": str, "endpoint": str}
    result = {"inputs": {}, "liberty": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path.name} line {number}"
        if not fields:
            continue
        key = fields[0]
        try:
            if key in single and len(fields) == 2:
                if key in result:
                    raise InputError(f"{where}: {key} given twice")
                result[key] = single[key](fields[1])
            elif key == "input" and len(fields) == 3 and fields[1] in ("netlist", "spef"):
                result["inputs"][fields[1]] = fields[2]
            elif key == "input" and len(fields) == 3 and fields[1] == "liberty":
                result["liberty"].append(fields[2])
            else:
                raise InputError(f"{where}: unparsed line '{line.strip()[:80]}'")
        except ValueError:
            raise InputError(f"{where}: unparsed line '{line.strip()[:80]}'")

    # Check that every figure is present and belongs to this session
    for key in single:
        if key not in result:
            raise InputError(f"{path.name} has no {key} line")
    for kind in ("netlist", "spef"):
        if kind not in result["inputs"]:
            raise InputError(f"{path.name} names no {kind}")
    if (result["check"], result["mode"], result["corner"]) != (check, mode, corner):
        raise InputError(f"{path.name} holds {result['check']} in {result['mode']} at {result['corner']}")
    if result["design"] != DESIGN:
        raise InputError(f"{path.name} timed {result['design']}, not {DESIGN}")
    if Path(result["inputs"]["spef"]).stem != corner:
        raise InputError(f"{path.name} read {result['inputs']['spef']} at {corner}")
    view = f"{PARTITION}_{VIEW_NAMES[corner]}_{result['age']}.lib"
    if not mode.endswith("_" + result["age"]) or view not in [Path(name).name for name in result["liberty"]]:
        raise InputError(f"{path.name} did not read the pipe's view {view}")
    if result["input_ports"] <= 0 or result["paths"] <= 0:
        raise InputError(f"{path.name} checked {result['paths']} paths from {result['input_ports']} ports")
    return result


def run_session(arguments, check, mode, corner, libraries):
    name = session_name(check, mode, corner)
    out = Path(arguments.out)
    result = out / f"{name}.txt"
    log = out / f"{name}.log"
    result.unlink(missing_ok=True)
    age = mode.rsplit("_", 1)[1]
    views = Path(arguments.views)
    signoff = Path(arguments.signoff) / DESIGN
    environment = dict(os.environ)
    environment.update({
        "FIE_WINDOW_DESIGN": DESIGN,
        "FIE_WINDOW_MODE": mode,
        "FIE_WINDOW_CORNER": corner,
        "FIE_WINDOW_CHECK": check,
        "FIE_WINDOW_PORTS": " ".join(arguments.ports),
        "FIE_WINDOW_NETLIST": str((signoff / "layout" / "final.v").resolve()),
        "FIE_WINDOW_SPEF": str((signoff / "parasitics" / f"{corner}.spef").resolve()),
        "FIE_WINDOW_LEF": " ".join(str(Path(lef).resolve()) for lef in arguments.lef + [views / f"{PARTITION}.lef"]),
        "FIE_WINDOW_LIBERTY": " ".join(str(Path(library).resolve()) for library in
                                       libraries + [views / f"{PARTITION}_{VIEW_NAMES[corner]}_{age}.lib"]),
        "FIE_WINDOW_SDC": str(Path(arguments.sdc).resolve()),
        "FIE_WINDOW_OUT": str(result.resolve()),
        "FIE_GRADE_DIR": str(Path(arguments.grade_dir).resolve()),
    })
    command = shlex.split(arguments.timer) + [str(Path(arguments.script).resolve())]
    print(f"port window: {name} started", flush=True)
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
            problem += ": " + lines[-1].strip()[:200]
    elif not result.is_file():
        problem = "no result"
    print(f"port window: {name} {'FAIL: ' + problem if problem else 'done'} in {seconds:.1f} s", flush=True)
    return {"name": name, "seconds": seconds, "problem": problem}


def write_times(path, runs):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["session", "seconds", "problem"])
        for run in runs:
            writer.writerow([run["name"], f"{run['seconds']:.1f}", run["problem"]])


def read_times(path):
    times = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["session", "seconds", "problem"]:
        raise InputError(f"{path} has no header of session, seconds and problem")
    for row in rows[1:]:
        if len(row) != 3:
            raise InputError(f"{path}: unparsed row {row}")
        try:
            times[row[0]] = (float(row[1]), row[2])
        except ValueError:
            raise InputError(f"{path}: unparsed row {row}")
    return times


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    lines.append("")
    return lines


def write_table(results, times, out):
    setup = results[SESSIONS[0]]
    holds = [results[session] for session in SESSIONS[1:]]
    hold = min(holds, key=lambda result: result["worst_ps"])
    window = setup["worst_ps"] + hold["worst_ps"]
    ports = {result["ports"] for result in results.values()}
    if len(ports) != 1:
        raise InputError(f"the sessions timed different ports: {', '.join(sorted(ports))}")
    ports = ports.pop()
    rows = []
    for session in SESSIONS:
        result = results[session]
        seconds = times.get(session_name(*session), (None, ""))[0]
        rows.append([result["mode"], result["corner"], f"{result['check']} {result['worst_ps']:+.1f}",
                     f"``{result['endpoint']}``", f"``{result['startpoint']}``", str(result["paths"]),
                     f"{seconds:.1f}" if seconds is not None else "-"])
    rows.append(["window", "SS + FF", f"{window:.1f}",
                 f"setup at SS {setup['worst_ps']:+.1f}, hold at FF {hold['worst_ps']:+.1f} ({hold['mode']})",
                 "", "", ""])
    lines = list_table(f"Timing window of {ports.replace(',', ' ')} at {DESIGN} (ps)",
                       ["Mode", "Corner", "Worst slack (ps)", "Endpoint", "Port", "Paths", "Time (s)"], rows)
    lines.append(f"Netlist: {setup['inputs']['netlist']}")
    lines.append("")
    text = "\n".join(lines)
    (out / "port_window.rst").write_text(text)
    print(text, flush=True)
    return window


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold from input ports of the top, and their sum.")
    parser.add_argument("--timer", help="command that runs an OpenROAD Tcl script; without it, the results in --out "
                                        "are read as they are")
    parser.add_argument("--script", default=str(ROOT / "scripts" / "port_window.tcl"))
    parser.add_argument("--signoff", help="sign-off's folder, with a folder of the top")
    parser.add_argument("--views", help="the pipe's hardened views")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / f"{DESIGN}.sdc"))
    parser.add_argument("--grade-dir")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--liberty", nargs="+", action="append", default=[], metavar=("CORNER", "FILE"),
                        help="a corner and its Liberty files; repeat for each corner")
    parser.add_argument("--ports", nargs="+", default=["grid_*"], help="port name patterns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "port_window.rst").unlink(missing_ok=True)

    # Run the sessions, at most three at once
    if arguments.timer:
        try:
            if not 1 <= arguments.jobs <= MAX_JOBS:
                raise InputError(f"--jobs {arguments.jobs} is outside 1 to {MAX_JOBS}")
            libraries = {}
            for entry in arguments.liberty:
                if len(entry) < 2:
                    raise InputError(f"--liberty {entry[0]} lists no file")
                libraries[entry[0]] = entry[1:]
            missing = sorted({corner for _, _, corner in SESSIONS} - set(libraries))
            if missing:
                raise InputError(f"no Liberty for {', '.join(missing)}")
            if not arguments.signoff or not arguments.views or not arguments.grade_dir:
                raise InputError("running the sessions needs --signoff, --views and --grade-dir")
            files = [arguments.script, arguments.sdc, Path(arguments.views) / f"{PARTITION}.lef"] + arguments.lef
            files.append(Path(arguments.signoff) / DESIGN / "layout" / "final.v")
            for check, mode, corner in SESSIONS:
                age = mode.rsplit("_", 1)[1]
                files += [Path(arguments.signoff) / DESIGN / "parasitics" / f"{corner}.spef",
                          Path(arguments.views) / f"{PARTITION}_{VIEW_NAMES[corner]}_{age}.lib",
                          Path(arguments.grade_dir) / f"{age}.sdc"] + libraries[corner]
            for file in files:
                check_file(file)
        except (InputError, OSError) as error:
            print(f"port window: FAIL: {error}", flush=True)
            sys.exit(1)
        print(f"port window: {len(SESSIONS)} sessions from {' '.join(arguments.ports)}, {arguments.jobs} at a time, "
              f"into {out}", flush=True)
        for stale in [out / "sessions.tsv"] + [out / f"{session_name(*session)}.txt" for session in SESSIONS]:
            stale.unlink(missing_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = [pool.submit(run_session, arguments, check, mode, corner, libraries[corner])
                       for check, mode, corner in SESSIONS]
            runs = [future.result() for future in futures]
        write_times(out / "sessions.tsv", runs)

    # Read every result
    problems = []
    times = {}
    if (out / "sessions.tsv").is_file():
        try:
            times = read_times(out / "sessions.tsv")
        except InputError as error:
            problems.append(str(error))
    for name, (_, problem) in times.items():
        if problem:
            problems.append(f"{name}: {problem}")
    results = {}
    for session in SESSIONS:
        path = out / f"{session_name(*session)}.txt"
        try:
            check_file(path)
            results[session] = read_result(path, *session)
        except (InputError, OSError) as error:
            problems.append(str(error))

    if not problems:
        try:
            window = write_table(results, times, out)
            print(f"port window: {window:.1f} ps", flush=True)
        except (InputError, OSError) as error:
            problems.append(str(error))
            (out / "port_window.rst").unlink(missing_ok=True)
    for problem in problems:
        print(f"port window: FAIL: {problem}", flush=True)
    print(f"port window: {'FAIL' if problems else 'PASS'}, {len(results)} of {len(SESSIONS)} results read", flush=True)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
