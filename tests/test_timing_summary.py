#!/usr/bin/env python3
# Timing summary on damaged session outputs

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "timing_summary.py"
LEVEL = "fie_pipe"
SESSION = "func_aged_SS"


def edit(path, pattern, replacement):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"test_timing_summary: no match for {pattern!r} in {path}")
    path.write_text(changed)


def remove_figures(folder):
    (folder / f"{SESSION}_figures.txt").unlink()


def add_unknown_line(folder):
    path = folder / f"{SESSION}_figures.txt"
    path.write_text(path.read_text() + "setup_wns_total 12.0\n")


def drop_hold_section(folder):
    edit(folder / f"{SESSION}_figures.txt", r"^hold_wns_ps .*\n", "")


def unannotate(folder):
    edit(folder / f"{SESSION}_figures.txt", r"^unannotated_drivers 0$", "unannotated_drivers 12")


def lose_spef(folder):
    edit(folder / f"{SESSION}_figures.txt", r"^input spef .*$", f"input spef {folder / 'absent.spef'}")


def garble_path(folder):
    edit(folder / f"{SESSION}_worst.txt", r"^depth (\d+)$", r"depth \1 cells")


CASES = [
    ("intact sessions", None, 0, None),
    ("missing session", remove_figures, 1, "is missing"),
    ("unknown figure line", add_unknown_line, 1, "unparsed line"),
    ("missing hold figure", drop_hold_section, 1, "has no hold_wns_ps"),
    ("nets without parasitics", unannotate, 1, "without parasitics"),
    ("missing SPEF", lose_spef, 1, "absent.spef is missing"),
    ("unparsed path line", garble_path, 1, "unparsed line"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="session outputs of the pipe")
    parser.add_argument("--out", required=True, help="a scratch folder")
    arguments = parser.parse_args()
    sessions = Path(arguments.sessions)
    if not (sessions / f"{SESSION}_figures.txt").is_file():
        print(f"test_timing_summary: FAIL: {sessions} holds no {SESSION} session")
        sys.exit(1)
    out = Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    results = []

    for name, damage, status, message in CASES:
        folder = out / name.replace(" ", "_")
        shutil.copytree(sessions, folder / "sessions")
        if damage:
            damage(folder / "sessions")
        print(f"test_timing_summary: {name}", flush=True)
        process = subprocess.run([sys.executable, str(SCRIPT), "--level", f"{LEVEL}={folder / 'sessions'}",
                                  "--paths", LEVEL, "--out", str(folder / "tables")],
                                 capture_output=True, text=True, cwd=ROOT)
        written = (folder / "tables" / "timing_summary.rst").is_file()
        good = process.returncode == status and written == (status == 0)
        if message:
            good = good and message in process.stdout
        last = (process.stdout.strip().splitlines() or ["no output"])[-1]
        print(f"test_timing_summary: {name}: {'PASS' if good else 'FAIL'} (exit {process.returncode}: {last})", flush=True)
        if not good:
            print(process.stdout[-2000:] + process.stderr[-2000:], flush=True)
        results.append(good)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
