#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func_fresh", "func_aged", "shift_fresh", "shift_aged"]
CORNERS = ["SS", "TT", "FF"]
FIGURES = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


class InputError(Exception):
    pass


def by_corner(entries, corners, what):
    # Each entry is PATH for every corner or CORNER=PATH for one
    paths = {}
    for entry in entries:
        corner, separator, path = entry.partition("=")
        if separator:
            if corner not in CORNERS:
                raise InputError(f"{what}: {entry} names no corner of {', '.join(CORNERS)}")
            if corner in corners:
                paths[corner] = path
        else:
            for corner in corners:
                paths.setdefault(corner, entry)
    missing = [corner for corner in corners if corner not in paths]
    if missing:
        raise InputError(f"{what}: no file for {', '.join(missing)}")
    return paths


def check_file(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    if path.stat().st_size == 0:
        raise InputError(f"{path} is empty")


def spef_design(path):
    with open(path, errors="replace") as handle:
        for _ in range(40):
            line = handle.readline()
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
    raise InputError(f"{path} has no *DESIGN line")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def read_result(path):
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        values[key] = value.strip()
    for key in FIGURES:
        values[key] = float(values[key])
    for key in ("unannotated_drivers", "register_clock_pins", "unclocked_register_pins"):
        values[key] = int(values[key])
    return values


def run_session(arguments, mode, corner, libraries, top_spef, partition_spef):
    name = f"{mode}_{corner}"
    out = Path(arguments.out)
    result = out / f"{name}.txt"
    log = out / f"{name}.log"
    result.unlink(missing_ok=True)
    (out / f"{name}_figures.txt").unlink(missing_ok=True)
    environment = dict(os.environ)
    environment.update({
        "FIE_FLAT_MODE": mode,
        "FIE_FLAT_CORNER": corner,
        "FIE_FLAT_TOP": arguments.top,
        "FIE_FLAT_PARTITION": arguments.partition,
        "FIE_FLAT_INSTANCES": " ".join(arguments.instances),
        "FIE_FLAT_LEF": " ".join(str(Path(lef).resolve()) for lef in arguments.lef),
        "FIE_FLAT_LIBERTY": " ".join(str(Path(library).resolve()) for library in libraries),
        "FIE_FLAT_SDC": str(Path(arguments.sdc).resolve()),
        "FIE_FLAT_TOP_NETLIST": str(Path(arguments.top_netlist).resolve()),
        "FIE_FLAT_PARTITION_NETLIST": str(Path(arguments.partition_netlist).resolve()),
        "FIE_FLAT_TOP_SPEF": str(Path(top_spef).resolve()),
        "FIE_FLAT_PARTITION_SPEF": str(Path(partition_spef).resolve()),
        "FIE_FLAT_OUT": str(result.resolve()),
        "FIE_FLAT_PATHS": str((out / f"{name}_paths.txt").resolve()),
        "FIE_FLAT_FIGURES": str((out / f"{name}_figures.txt").resolve()),
        "FIE_GRADE_DIR": str(Path(arguments.grade_dir).resolve()),
    })
    command = shlex.split(arguments.timer) + [str(Path(arguments.script).resolve())]
    print(f"flat timing: {name} started", flush=True)
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                     cwd=ROOT, timeout=arguments.timeout)
            status = process.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except OSError as error:
            status = f"not started ({error})"
    seconds = time.monotonic() - start

    problems = []
    values = None
    if status != 0:
        problems.append(f"timer ended with {status}" if isinstance(status, int) else f"timer {status}")
    if result.is_file():
        try:
            values = read_result(result)
        except (KeyError, ValueError) as error:
            problems.append(f"unreadable result ({error})")
    else:
        problems.append("no result")
    if values:
        if values["setup_wns_ps"] < 0 or values["setup_tns_ps"] < 0:
            problems.append("setup")
        if values["hold_wns_ps"] < 0 or values["hold_tns_ps"] < 0:
            problems.append("hold")
        if values["unannotated_drivers"]:
            problems.append(f"{values['unannotated_drivers']} loaded drivers without parasitics")
        if values["unclocked_register_pins"]:
            problems.append(f"{values['unclocked_register_pins']} registers without a clock")
        if values["register_clock_pins"] == 0:
            problems.append("no registers")
    if status != 0:
        lines = [line for line in log.read_text(errors="replace").splitlines() if re.search(r"\bError\b|\bERROR\b", line)]
        if lines:
            problems.append(lines[-1].strip()[:160])
    verdict = "PASS" if not problems else "FAIL"
    print(f"flat timing: {name} {verdict} in {seconds:.0f} s" + (f": {'; '.join(problems)}" if problems else ""),
          flush=True)
    return {"mode": mode, "corner": corner, "values": values, "problems": problems, "seconds": seconds}


def write_table(arguments, sessions, inputs, path):
    lines = [f"Flat timing of {arguments.top} with {arguments.partition} under {' '.join(arguments.instances)}", ""]
    width = max(len(label) for label, _ in inputs)
    for label, file in inputs:
        lines.append(f"{label:<{width}}  {file}  (sha256 {digest(file)})")
    top_spefs = {digest(file) for label, file in inputs if label.startswith("top SPEF")}
    partition_spefs = {digest(file) for label, file in inputs if label.startswith("partition SPEF")}
    if len(top_spefs) == len(partition_spefs) == 1 and len(arguments.corners) > 1:
        lines.append("Every corner reads the same top and partition parasitics, as the kit has one RC set.")
    lines.append("")
    lines.append(f"{'mode':<12} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}  result")
    lines.append(f"{'':<12} {'':<6} {'(ps)':>10} {'(ps)':>10} {'(ps)':>10} {'(ps)':>10}")
    for session in sessions:
        values = session["values"]
        if values:
            figures = " ".join(f"{values[key]:>10.1f}" for key in FIGURES)
        else:
            figures = " ".join(f"{'-':>10}" for _ in FIGURES)
        result = "PASS" if not session["problems"] else "FAIL: " + "; ".join(session["problems"])
        lines.append(f"{session['mode']:<12} {session['corner']:<6} {figures}  {result}")
    failed = sum(1 for session in sessions if session["problems"])
    lines.append("")
    lines.append(f"{len(sessions) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    path.write_text(text)
    print(text, end="", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, one session a mode and corner.")
    parser.add_argument("--timer", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--script", default=str(ROOT / "scripts" / "flat_timing.tcl"))
    parser.add_argument("--top", default="starling_fie")
    parser.add_argument("--partition", default="fie_pipe")
    parser.add_argument("--instances", nargs="+", default=["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", nargs="+", required=True, metavar="[CORNER=]SPEF")
    parser.add_argument("--partition-spef", nargs="+", required=True, metavar="[CORNER=]SPEF")
    parser.add_argument("--sdc", required=True, help="the top's constraints, which take the mode from FIE_MODE")
    parser.add_argument("--grade-dir", required=True)
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner and its Liberty files; repeat for each corner")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and SRAM LEF, which OpenROAD needs to link")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = out / "flat_timing.txt"
    table.unlink(missing_ok=True)
    print(f"flat timing: {arguments.top} in {len(arguments.modes)} modes at {', '.join(arguments.corners)}, "
          f"{arguments.jobs} at a time, into {out}", flush=True)

    # Check every input before the first session
    try:
        libraries = {}
        for entry in arguments.liberty:
            if len(entry) < 2:
                raise InputError(f"--liberty {entry[0]} lists no file")
            libraries[entry[0]] = entry[1:]
        missing = [corner for corner in arguments.corners if corner not in libraries]
        if missing:
            raise InputError(f"no Liberty for {', '.join(missing)}")
        top_spef = by_corner(arguments.top_spef, arguments.corners, "--top-spef")
        partition_spef = by_corner(arguments.partition_spef, arguments.corners, "--partition-spef")
        files = [arguments.script, arguments.sdc, arguments.top_netlist, arguments.partition_netlist]
        files += list(top_spef.values()) + list(partition_spef.values())
        files += [library for corner in arguments.corners for library in libraries[corner]] + arguments.lef
        for file in files:
            check_file(file)
        for corner in arguments.corners:
            for design, spef in ((arguments.top, top_spef[corner]), (arguments.partition, partition_spef[corner])):
                found = spef_design(spef)
                if found != design:
                    raise InputError(f"{spef} describes {found}, not {design}")
        grade = Path(arguments.grade_dir)
        for age in ("fresh", "aged"):
            check_file(grade / f"{age}.sdc")
    except (InputError, OSError) as error:
        print(f"flat timing: FAIL: {error}", flush=True)
        sys.exit(1)

    inputs = [("top netlist", arguments.top_netlist), ("partition netlist", arguments.partition_netlist),
              ("constraints", arguments.sdc)]
    for corner in arguments.corners:
        inputs.append((f"top SPEF {corner}", top_spef[corner]))
        inputs.append((f"partition SPEF {corner}", partition_spef[corner]))

    # Run one session for each mode and corner
    jobs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run_session, arguments, mode, corner, libraries[corner],
                               top_spef[corner], partition_spef[corner]) for mode, corner in jobs]
        sessions = [future.result() for future in futures]

    write_table(arguments, sessions, inputs, table)
    sys.exit(1 if any(session["problems"] for session in sessions) else 0)


if __name__ == "__main__":
    main()
