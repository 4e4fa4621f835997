#!/usr/bin/env python3
# Port window table on hand-made and damaged results

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "port_window.py"
RESULTS = ROOT / "tests" / "cases" / "port_window_good"

# Rows of the hand-made results: setup 9.43 ps at SS, hold 32.10 ps fresh and
# 16.97 ps aged at FF, so the window is 9.43 + 16.97 = 26.40 ps
ROWS = [
    ["func_aged", "SS", "setup +9.4", "``u_grid_rx.u_link.edge_data_q[39]$_DFF_P_/D``", "``grid_data[39]``", "66", "5.2"],
    ["func_fresh", "FF", "hold +32.1", "``u_grid_rx.u_link.edge_data_q[46]$_DFF_P_/D``", "``grid_data[46]``", "66", "4.9"],
    ["func_aged", "FF", "hold +17.0", "``u_grid_rx.u_link.edge_valid_q$_DFF_P_/D``", "``grid_valid``", "66", "4.1"],
]
WINDOW = ["window", "SS + FF", "26.4", "setup at SS +9.4, hold at FF +17.0 (func_aged)", "", "", ""]


def edit(path, pattern, replacement):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"test_port_window: no match for {pattern!r} in {path}")
    path.write_text(changed)


def table_rows(text):
    rows = []
    for line in text.splitlines():
        if line.startswith("   * -"):
            rows.append([line[len("   * -"):].strip()])
        elif line.startswith("     -") and rows:
            rows[-1].append(line[len("     -"):].strip())
    return rows


def check_intact(folder):
    rows = table_rows((folder / "port_window.rst").read_text())
    problems = []
    if rows[1:4] != ROWS:
        problems.append(f"session rows {rows[1:4]}")
    if rows[4:] != [WINDOW]:
        problems.append(f"window row {rows[4:]}")
    return problems


def check_fresh_worse(folder):
    rows = table_rows((folder / "port_window.rst").read_text())
    window = ["window", "SS + FF", "21.7", "setup at SS +9.4, hold at FF +12.3 (func_fresh)", "", "", ""]
    return [] if rows[-1] == window else [f"window row {rows[-1]}"]


def fresh_worse(folder):
    edit(folder / "hold_func_fresh_FF.txt", r"^worst_ps .*$", "worst_ps 12.30")


def remove_corner(folder):
    (folder / "hold_func_aged_FF.txt").unlink()


def empty_result(folder):
    (folder / "setup_func_aged_SS.txt").write_text("")


def garble_line(folder):
    path = folder / "hold_func_aged_FF.txt"
    path.write_text(path.read_text() + "worst 16.97 ps\n")


def garble_number(folder):
    edit(folder / "setup_func_aged_SS.txt", r"^worst_ps (\S+)$", r"worst_ps \1ps")


def drop_worst(folder):
    edit(folder / "hold_func_fresh_FF.txt", r"^worst_ps .*\n", "")


def truncate(folder):
    path = folder / "setup_func_aged_SS.txt"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(lines[:len(lines) // 2]))


def swap_corner(folder):
    edit(folder / "hold_func_aged_FF.txt", r"^corner FF$", "corner SS")


def other_spef(folder):
    edit(folder / "setup_func_aged_SS.txt", r"parasitics/SS\.spef$", "parasitics/FF.spef")


def fresh_view(folder):
    edit(folder / "hold_func_aged_FF.txt", r"fie_pipe_fast_aged\.lib$", "fie_pipe_fast_fresh.lib")


def no_paths(folder):
    edit(folder / "setup_func_aged_SS.txt", r"^paths 66$", "paths 0")


def other_ports(folder):
    edit(folder / "hold_func_fresh_FF.txt", r"^ports grid_\*$", "ports part_*")


def fail_session(folder):
    edit(folder / "sessions.tsv", r"^hold_func_aged_FF\t4\.1\t$", "hold_func_aged_FF\t900.0\ttimer timed out after 900 s")


CASES = [
    ("intact results", None, 0, "port window: 26.4 ps", check_intact, True),
    ("fresh hold worse", fresh_worse, 0, "port window: 21.7 ps", check_fresh_worse, True),
    ("missing corner", remove_corner, 1, "hold_func_aged_FF.txt is missing", None, False),
    ("empty result", empty_result, 1, "setup_func_aged_SS.txt is empty", None, False),
    ("garbled line", garble_line, 1, "unparsed line 'worst 16.97 ps'", None, False),
    ("garbled figure", garble_number, 1, "unparsed line 'worst_ps 9.43ps'", None, False),
    ("no worst line", drop_worst, 1, "hold_func_fresh_FF.txt has no worst_ps line", None, False),
    ("truncated result", truncate, 1, "setup_func_aged_SS.txt has no", None, False),
    ("result of another corner", swap_corner, 1, "holds hold in func_aged at SS", None, False),
    ("extraction of another corner", other_spef, 1, "parasitics/FF.spef at SS", None, False),
    ("fresh view in an aged session", fresh_view, 1, "did not read the pipe's view fie_pipe_fast_aged.lib", None, False),
    ("no path", no_paths, 1, "checked 0 paths", None, False),
    ("other ports", other_ports, 1, "the sessions timed different ports", None, False),
    ("timed out session", fail_session, 1, "hold_func_aged_FF: timer timed out after 900 s", None, False),
]


def run_cases(out):
    results = []
    for name, damage, status, message, check, table in CASES:
        folder = out / name.replace(" ", "_")
        shutil.copytree(RESULTS, folder)
        if damage:
            damage(folder)
        print(f"test_port_window: {name}", flush=True)
        process = subprocess.run([sys.executable, str(SCRIPT), "--out", str(folder)],
                                 capture_output=True, text=True, cwd=ROOT)
        written = (folder / "port_window.rst").is_file()
        problems = []
        if process.returncode != status:
            problems.append(f"exit {process.returncode}, not {status}")
        if written != table:
            problems.append("table written" if written else "no table")
        if message not in process.stdout:
            problems.append(f"no '{message}'")
        if check and written:
            problems += check(folder)
        last = (process.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"test_port_window: {name}: {'PASS' if not problems else 'FAIL'} ({last})", flush=True)
        if problems:
            print("  " + "; ".join(problems), flush=True)
            print(process.stdout[-2000:] + process.stderr[-2000:], flush=True)
        results.append(not problems)
    return results


def run_timer_cases(out):
    # Sessions of a timer that fails, hangs or ends without a result, on stand-in inputs
    inputs = out / "inputs"
    names = ["tech.lef", "cells_SS.lib", "cells_FF.lib", "top.sdc", "grade/fresh.sdc", "grade/aged.sdc",
             "views/fie_pipe.lef", "views/fie_pipe_slow_aged.lib", "views/fie_pipe_fast_fresh.lib",
             "views/fie_pipe_fast_aged.lib", "signoff/starling_fie/layout/final.v",
             "signoff/starling_fie/parasitics/SS.spef", "signoff/starling_fie/parasitics/FF.spef"]
    for name in names:
        path = inputs / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"stand-in {name}\n")
    arguments = ["--signoff", str(inputs / "signoff"), "--views", str(inputs / "views"), "--sdc", str(inputs / "top.sdc"),
                 "--grade-dir", str(inputs / "grade"), "--lef", str(inputs / "tech.lef"),
                 "--liberty", "SS", str(inputs / "cells_SS.lib"), "--liberty", "FF", str(inputs / "cells_FF.lib")]
    hang = f"{sys.executable} -c \"import time; time.sleep(30)\""
    cases = [("failing timer", ["--timer", "false"], "setup_func_aged_SS: timer ended with 1"),
             ("hanging timer", ["--timer", hang, "--timeout", "1"], "hold_func_aged_FF: timer timed out after 1 s"),
             ("timer without result", ["--timer", "true"], "hold_func_fresh_FF: no result"),
             ("missing view", ["--timer", "true", "--views", str(inputs / "absent")], "fie_pipe.lef is missing"),
             ("missing corner's Liberty", ["--timer", "true", "--liberty", "FF"], "--liberty FF lists no file"),
             ("too many jobs", ["--timer", "true", "--jobs", "4"], "--jobs 4 is outside 1 to 3")]
    results = []
    for name, extra, message in cases:
        folder = out / name.replace(" ", "_").replace("'", "")
        print(f"test_port_window: {name}", flush=True)
        process = subprocess.run([sys.executable, str(SCRIPT)] + arguments + extra + ["--out", str(folder)],
                                 capture_output=True, text=True, cwd=ROOT)
        good = process.returncode == 1 and message in process.stdout and not (folder / "port_window.rst").exists()
        last = (process.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"test_port_window: {name}: {'PASS' if good else 'FAIL'} ({last})", flush=True)
        if not good:
            print(process.stdout[-2000:] + process.stderr[-2000:], flush=True)
        results.append(good)
    return results


def main():
    parser = argparse.ArgumentParser(description="Tests of the port window table.")
    parser.add_argument("--out", default=str(ROOT / "build" / "flat" / "port_window" / "test"))
    arguments = parser.parse_args()
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    results = run_cases(out) + run_timer_cases(out / "timer")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
