#!/usr/bin/env python3
# Leakage tables on hand-made and damaged sessions

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "leakage.py"
SESSIONS = ROOT / "tests" / "cases" / "leakage_sessions"
SIGNOFF = ROOT / "tests" / "cases" / "leakage_signoff"

# Figures of the hand-made sessions, worked out from their cell lines
TOTALS = [
    ["fie_pipe (one pipe)", "0.8867", "0.4667", "0.4867"],
    ["starling_fie (top cells and SRAMs)", "2.2624", "2.0944", "2.1024"],
    ["block (top and 4 pipes)", "5.8092", "3.9612", "4.0492"],
]
FLAVOR_ROWS = [
    ["SS", "fie_pipe (one pipe)", "0.3500", "0.1000", "0.0500", "0.3867", "39.5", "70.0"],
    ["SS", "block (top and 4 pipes)", "1.5000", "0.4500", "0.2500", "3.6092", "25.8", "68.2"],
    ["FF", "starling_fie (top cells and SRAMs)", "0.0160", "0.0080", "0.0080", "2.0624", "0.8", "50.0"],
]
CLASS_ROWS = [
    ["SS", "block (top and 4 pipes)", "0.4500", "0.7000", "1.0500", "3.6092"],
    ["TT", "fie_pipe (one pipe)", "0.0200", "0.0300", "0.0500", "0.3867"],
]
CHECK_ROWS = [
    ["fie_pipe", "0.4867", "0.4867", "+0.00", "agrees"],
    ["starling_fie", "2.1024", "2.1024", "+0.00", "agrees"],
]


def edit(path, pattern, replacement):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"test_leakage: no match for {pattern!r} in {path}")
    path.write_text(changed)


def list_tables(text):
    # Rows of each list-table, keyed by its title
    tables = {}
    title = None
    for line in text.splitlines():
        if line.startswith(".. list-table:: "):
            title = line[len(".. list-table:: "):]
            tables[title] = []
        elif title and line.startswith("   * - "):
            tables[title].append([line[len("   * - "):]])
        elif title and line.startswith("     - "):
            tables[title][-1].append(line[len("     - "):])
        elif title and line and not line.startswith("   "):
            title = None
    return tables


def check_figures(folder):
    tables = list_tables((folder / "leakage.rst").read_text())
    problems = []

    def table(prefix):
        found = [rows for title, rows in tables.items() if title.startswith(prefix)]
        if len(found) != 1:
            problems.append(f"no single table '{prefix}'")
            return []
        return found[0]

    totals = table("Leakage in mW, the project's own figures")
    if totals and totals[1:] != TOTALS:
        problems.append(f"totals {totals[1:]}")
    if totals and totals[0][1:] != ["SS (100 C, 0.63 V)", "FF (0 C, 0.77 V)", "TT (25 C, 0.7 V)"]:
        problems.append(f"corner heads {totals[0][1:]}")
    flavors = table("Leakage by threshold flavor")
    problems += [f"no flavor row {row}" for row in FLAVOR_ROWS if row not in flavors]
    classes = table("Leakage by cell class")
    problems += [f"no class row {row}" for row in CLASS_ROWS if row not in classes]
    check = table("TT leakage against sign-off")
    if check and check[1:] != CHECK_ROWS:
        problems.append(f"cross-check {check[1:]}")
    sessions = table("Sessions")
    if sessions and ["starling_fie", "SS", "6.5", "190", "113537"] not in sessions:
        problems.append("no time of the top's SS session")
    return problems


def check_cool_corner(folder):
    text = (folder / "leakage.rst").read_text()
    if "The kit's SS libraries are at 25 C, not at the required 100 C." not in text:
        return ["no caption on the SS temperature"]
    return []


def check_disagreement(folder):
    rows = list_tables((folder / "leakage.rst").read_text()).get("TT leakage against sign-off's report, within 3 %", [])
    if ["starling_fie", "2.1024", "2.0000", "+5.12", "DIFFERS"] not in rows:
        return ["no row of the disagreement"]
    return []


def remove_session(sessions, signoff):
    (sessions / "starling_fie_FF.txt").unlink()


def empty_session(sessions, signoff):
    (sessions / "fie_pipe_TT.txt").write_text("")


def drop_leakage_line(sessions, signoff):
    edit(sessions / "fie_pipe_SS.txt", r"^leakage_w .*\n", "")


def garble_line(sessions, signoff):
    path = sessions / "fie_pipe_SS.txt"
    path.write_text(path.read_text() + "leakage 0.8867 mW\n")


def garble_number(sessions, signoff):
    edit(sessions / "starling_fie_TT.txt", r"^leakage_w (\S+)$", r"leakage_w \1mW")


def truncate(sessions, signoff):
    path = sessions / "starling_fie_SS.txt"
    lines = path.read_text().splitlines(keepends=True)
    path.write_text("".join(lines[:len(lines) // 2]))


def unbalance_cells(sessions, signoff):
    edit(sessions / "fie_pipe_FF.txt", r"^cell NAND2xp5_ASAP7_75t_SL 200 \S+$", "cell NAND2xp5_ASAP7_75t_SL 200 4.200000e-05")


def drop_group(sessions, signoff):
    edit(sessions / "fie_pipe_FF.txt", r"^group clock .*\n", "")


def unknown_flavor(sessions, signoff):
    edit(sessions / "fie_pipe_TT.txt", r"^cell INVx1_ASAP7_75t_R ", "cell INVx1_ASAP7_75t_SRAM ")


def miss_activity(sessions, signoff):
    edit(sessions / "fie_pipe_SS.txt", r"^activity_annotated \d+$", "activity_annotated 150000")


def swap_corner(sessions, signoff):
    edit(sessions / "fie_pipe_FF.txt", r"^corner FF$", "corner SS")


def fail_session(sessions, signoff):
    edit(sessions / "sessions.tsv", r"^fie_pipe\tSS\t8\.5\t$", "fie_pipe\tSS\t1200.0\ttimer timed out after 1200 s")


def move_signoff(sessions, signoff):
    path = signoff / "starling_fie" / "report.json"
    data = json.loads(path.read_text())
    data["figures"]["leakage_power_mw"] = 2.0
    path.write_text(json.dumps(data))


def lose_signoff_figure(sessions, signoff):
    path = signoff / "fie_pipe" / "report.json"
    path.write_text(json.dumps({"name": "fie_pipe", "figures": {}}))


def cool_slow_corner(sessions, signoff):
    for level in ("fie_pipe", "starling_fie"):
        path = sessions / f"{level}_SS.txt"
        path.write_text(re.sub(r"temperature 100 voltage", "temperature 25 voltage", path.read_text()))


CASES = [
    ("intact sessions", None, 0, None, check_figures, True),
    ("SS libraries at 25 C", cool_slow_corner, 0, None, check_cool_corner, True),
    ("missing session", remove_session, 1, "starling_fie_FF.txt is missing", None, False),
    ("empty session", empty_session, 1, "fie_pipe_TT.txt is empty", None, False),
    ("no leakage line", drop_leakage_line, 1, "has no leakage_w line", None, False),
    ("unknown line", garble_line, 1, "unparsed line 'leakage 0.8867 mW'", None, False),
    ("garbled figure", garble_number, 1, "unparsed line", None, False),
    ("truncated session", truncate, 1, "starling_fie_SS.txt has no", None, False),
    ("cells off the total", unbalance_cells, 1, "the cells add up to", None, False),
    ("missing class", drop_group, 1, "no leakage of the clock group", None, False),
    ("cell of no flavor", unknown_flavor, 1, "has no threshold flavor", None, False),
    ("pins without activity", miss_activity, 1, "150000 of 164249 workload entries", None, False),
    ("session of another corner", swap_corner, 1, "holds fie_pipe at SS", None, False),
    ("timed out session", fail_session, 1, "fie_pipe_SS: timer timed out", None, False),
    ("sign-off disagrees", move_signoff, 1, "starling_fie at TT differs from sign-off by +5.12 %", check_disagreement, True),
    ("sign-off figure missing", lose_signoff_figure, 1, "has no leakage_power_mw figure", None, False),
]


def run_cases(out):
    results = []
    for name, damage, status, message, check, tables in CASES:
        folder = out / name.replace(" ", "_")
        sessions = folder / "sessions"
        signoff = folder / "signoff"
        shutil.copytree(SESSIONS, sessions)
        shutil.copytree(SIGNOFF, signoff)
        if damage:
            damage(sessions, signoff)
        print(f"test_leakage: {name}", flush=True)
        process = subprocess.run([sys.executable, str(SCRIPT), "--signoff", str(signoff), "--out", str(sessions)],
                                 capture_output=True, text=True, cwd=ROOT)
        written = (sessions / "leakage.rst").is_file()
        problems = []
        if process.returncode != status:
            problems.append(f"exit {process.returncode}, not {status}")
        if written != tables:
            problems.append("tables written" if written else "no tables")
        if message and message not in process.stdout:
            problems.append(f"no '{message}'")
        if check and written:
            problems += check(sessions)
        last = (process.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"test_leakage: {name}: {'PASS' if not problems else 'FAIL'} ({last})", flush=True)
        if problems:
            print("  " + "; ".join(problems), flush=True)
            print(process.stdout[-2000:] + process.stderr[-2000:], flush=True)
        results.append(not problems)
    return results


def run_timer_cases(out):
    # Sessions of a timer that hangs, or ends without a result, on stand-in inputs
    inputs = out / "inputs"
    files = {"tech.lef": "", "cells_SS.lib": "", "cells_FF.lib": "", "cells_TT.lib": "",
             "views/fie_pipe.lef": "", "grade/fresh.sdc": "", "sdc/fie_pipe.sdc": "", "sdc/starling_fie.sdc": ""}
    for corner, view in (("SS", "slow"), ("FF", "fast"), ("TT", "typical")):
        files[f"views/fie_pipe_{view}_fresh.lib"] = ""
    for level in ("fie_pipe", "starling_fie"):
        for name in ["layout/final.v", "activity/activity.tcl", "report.json"] + \
                [f"parasitics/{corner}.spef" for corner in ("SS", "FF", "TT")]:
            files[f"signoff/{level}/{name}"] = ""
    for name in files:
        path = inputs / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(f"stand-in {name}\n")
    arguments = ["--signoff", str(inputs / "signoff"), "--views", str(inputs / "views"), "--sdc-dir", str(inputs / "sdc"),
                 "--grade-dir", str(inputs / "grade"), "--lef", str(inputs / "tech.lef"),
                 "--liberty", "SS", str(inputs / "cells_SS.lib"), "--liberty", "FF", str(inputs / "cells_FF.lib"),
                 "--liberty", "TT", str(inputs / "cells_TT.lib")]
    cases = [("hanging timer", ["--timer", f"{sys.executable} -c \"import time; time.sleep(30)\"", "--timeout", "1"], "timer timed out after 1 s"),
             ("timer without result", ["--timer", "true"], "fie_pipe_SS: no result"),
             ("failing timer", ["--timer", "false"], "timer ended with 1"),
             ("missing view", ["--timer", "true", "--views", str(inputs / "absent")], "fie_pipe.lef is missing")]
    results = []
    for name, extra, message in cases:
        folder = out / name.replace(" ", "_")
        print(f"test_leakage: {name}", flush=True)
        process = subprocess.run([sys.executable, str(SCRIPT)] + arguments + extra + ["--out", str(folder)],
                                 capture_output=True, text=True, cwd=ROOT)
        good = process.returncode == 1 and message in process.stdout and not (folder / "leakage.rst").exists()
        last = (process.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"test_leakage: {name}: {'PASS' if good else 'FAIL'} ({last})", flush=True)
        if not good:
            print(process.stdout[-2000:] + process.stderr[-2000:], flush=True)
        results.append(good)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="a scratch folder; a temporary one if not given")
    arguments = parser.parse_args()
    with tempfile.TemporaryDirectory() as scratch:
        out = Path(arguments.out or scratch)
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        results = run_cases(out) + run_timer_cases(out / "timer")
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
