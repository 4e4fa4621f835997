#!/usr/bin/env python3
# Power breakdown on hand-made sign-off folders

import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
CASES = ROOT / "tests" / "cases"


def run(work, extra=()):
    top = work / "power_top"
    command = [sys.executable, str(SCRIPT), "--signoff", str(top), "--limits", str(CASES / "power_limits.toml"),
               "--pipe-report", str(work / "power_pipe" / "report.json"), "--lef-dir", str(CASES / "power_lef"),
               "--stage", f"route={top / 'stages' / 'route.v'}", "--eco", "--out", str(work / "top.rst"), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def run_summary(work):
    command = [sys.executable, str(SCRIPT), "--summary", "--pipe", str(work / "power_pipe"),
               "--top", str(work / "power_top"), "--limits", str(CASES / "power_limits.toml"),
               "--out", str(work / "summary.txt")]
    return subprocess.run(command, capture_output=True, text=True)


def fresh(base):
    work = Path(tempfile.mkdtemp(dir=base))
    for name in ("power_top", "power_pipe"):
        shutil.copytree(CASES / name, work / name)
    return work


def edit(path, pattern, replacement):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"test_power_breakdown: no match for {pattern!r} in {path}")
    path.write_text(changed)


def table_rows(text, title):
    block = text.split(f".. list-table:: {title}\n", 1)[1].split("\n\n", 2)[1]
    rows = []
    for line in block.splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:]])
        elif line.startswith("     - "):
            rows[-1].append(line[7:])
    return {row[0]: row[1:] for row in rows}


def expect(failures, label, value, wanted):
    if value != wanted:
        failures.append(f"{label}: {value!r}, expected {wanted!r}")


def check_good(base, failures):
    work = fresh(base)
    result = run(work)
    if result.returncode != 0:
        failures.append(f"good case failed: {result.stderr.strip()}")
        return
    text = (work / "top.rst").read_text()
    classes = table_rows(text, "Power by class (mW)")
    expect(failures, "total", classes["**Total (power_mw)**"][0], "**20.100**")
    expect(failures, "additions", classes["SRAM additions and pipes"][0], "14.000")
    expect(failures, "particles", classes["Particles in the workload"][0], "4")
    expect(failures, "energy per particle", classes["Energy per particle (pJ)"][0], "5,025.0")
    own = table_rows(text, "Own logic power (mW)")
    expect(failures, "own logic", own["**Own logic, as the project counts it**"][0], "**6.100**")
    expect(failures, "SRAM Liberty", own["of which the 1 SRAMs' Liberty power (mean 3.100 mW)"][0], "3.100")
    units = table_rows(text, "Power by unit (mW)")
    expect(failures, "unit u_store", units["u_store"], ["4", "3.700", "0.200", "0.100", "4.000", "8.000", "39.8"])
    expect(failures, "unit u_pipe0", units["u_pipe0"][-2], "10.000")
    roles = table_rows(text, "Power by cell role (mW)")
    expect(failures, "clock tree role", roles["clock tree drivers and repeaters"], ["3", "0.500", "0.400", "0.000", "0.900"])
    expect(failures, "register role", roles["registers"][-1], "0.800")
    expect(failures, "hold role", roles["hold buffers"][-1], "0.100")
    expect(failures, "other logic", roles["other logic"][-1], "0.500")
    flavors = table_rows(text, "Leakage by threshold flavor (mW)")
    expect(failures, "LVT leakage", flavors["LVT (_L)"], ["2", "0.1000", "33.3"])
    steps = table_rows(text, "Buffers and inverters by inserting step")
    expect(failures, "ECO step", steps["ECO (1 hold repair)"], ["1", "0.25", "0.100", "0", "1"])
    expect(failures, "clock tree step", steps["clock tree"], ["3", "1.00", "0.900", "3", "0"])
    expect(failures, "port step", steps["ports"][0], "1")
    gating = table_rows(text, "Clock gating summary")
    expect(failures, "gated registers", gating["Behind a clock gate"][0], "1 (50.0 %)")
    gates = table_rows(text, "Clock gates by power")
    expect(failures, "gate", gates["``u_store.u_icg``"], ["1", "25.0", "0.400", "0.500"])

    result = run_summary(work)
    if result.returncode != 0:
        failures.append(f"summary failed: {result.stderr.strip()}")
        return
    summary = (work / "summary.txt").read_text()
    for wanted in ["Top own logic, SRAMs at Liberty power            6.100",
                   "Whole block (starling_fie)                      20.100",
                   "5,025 pJ per particle"]:
        if wanted not in summary:
            failures.append(f"summary lacks {wanted!r}")
    print("test_power_breakdown: good case passes with the expected figures")


def check_pad_role(base, failures):
    # A balance pad takes its own role, and its step stays the clock tree's
    work = fresh(base)
    for name in ("power/instances.tsv", "layout/final.v", "stages/route.v"):
        path = work / "power_top" / name
        path.write_text(path.read_text().replace("clock_registers_0", "clock_registers_pad_1_0"))
    result = run(work)
    if result.returncode != 0:
        failures.append(f"pad case failed: {result.stderr.strip()}")
        return
    text = (work / "top.rst").read_text()
    roles = table_rows(text, "Power by cell role (mW)")
    expect(failures, "pad role", roles.get("clock balance pads"), ["1", "0.100", "0.100", "0.000", "0.200"])
    expect(failures, "clock tree role without the pad", roles["clock tree drivers and repeaters"],
           ["2", "0.400", "0.300", "0.000", "0.700"])


def remove_power(work):
    path = work / "power_top" / "report.json"
    report = json.loads(path.read_text())
    del report["figures"]["power_mw"]
    path.write_text(json.dumps(report))


def garble_instance(work):
    edit(work / "power_top" / "power" / "instances.tsv", r"^hold1\t.*$", "hold1\tBUFx2_ASAP7_75t_L\t0.00005 0.00005")


def shift_total(work):
    edit(work / "power_top" / "report.json", r'"power_mw": 20.1,', '"power_mw": 20.3,')


def remove_particles(work):
    edit(work / "power_top" / "bench" / "run.test=workload,seed=1.log", r"^bench: workload done at .*\n", "")


def garble_activity(work):
    edit(work / "power_top" / "activity" / "activity.tcl", r"^set .*u_icg\.GCLK.*$", "set u_store.u_icg.GCLK 5e8")


def stray_clock(work):
    edit(work / "power_top" / "activity" / "activity.tcl", r"^(set .*data_q.*CLK\)\") \{5e\+08", r"\1 {2e+09")


BAD_CASES = [
    ("missing power_mw", remove_power, "missing figure power_mw"),
    ("garbled instance line", garble_instance, "unparsed line"),
    ("total off by 1 %", shift_total, "beyond 0.5 %"),
    ("no particle count", remove_particles, "particle count"),
    ("garbled activity line", garble_activity, "unparsed line"),
    ("register clock rate unlike its gate", stray_clock, "clock trace"),
]


def main():
    failures = []
    with tempfile.TemporaryDirectory() as base:
        base = Path(base)
        check_good(base, failures)
        check_pad_role(base, failures)
        for label, damage, message in BAD_CASES:
            work = fresh(base)
            damage(work)
            result = run(work)
            if result.returncode == 0:
                failures.append(f"{label}: passed")
            elif message not in result.stderr:
                failures.append(f"{label}: failed without {message!r}: {result.stderr.strip()}")
            else:
                print(f"test_power_breakdown: {label} fails as it should: {result.stderr.strip()}")
    for failure in failures:
        print(f"test_power_breakdown: FAIL {failure}")
    if failures:
        return 1
    print("test_power_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
