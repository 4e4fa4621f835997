#!/usr/bin/env python3
# Idle toggle count on a hand-written VCD

import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "idle_toggles.py"
CASES = ROOT / "tests" / "cases"

# Cycles 1 to 7 of the case: valid high in 2, 3 and 6, and the data bits that change
# in each cycle are 0, 2, 2, 1, 3, 4 and 0 (the change to and from x in cycle 7 is
# left out). The word has no valid and changes by 8 bits in cycle 1 and 7 in cycle 3.
FULL_ROWS = {
    "u_link.data": ["``valid``", "4", "3 (42.9 %)", "1.000", "2.667", "1.714", "33.3 %"],
    "u_link.word": ["none", "8", "no valid", "no valid", "no valid", "2.143", "no valid"],
}
WINDOW_ROWS = {
    "u_link.data": ["``valid``", "4", "2 (66.7 %)", "1.000", "2.000", "1.667", "20.0 %"],
    "u_link.word": ["none", "8", "no valid", "no valid", "no valid", "2.333", "no valid"],
}


def say(text):
    print(f"test_idle_toggles: {text}", flush=True)


def rows_of(text):
    # Cells of each body row of the list-tables, keyed by the bus
    rows = {}
    for block in re.findall(r"^   \* - (.*?)(?=^   \* - |\Z)", text, flags=re.M | re.S):
        cells = [block.splitlines()[0]] + re.findall(r"^     - (.*)$", block, flags=re.M)
        if cells[0] != "bus":
            rows[cells[0].strip("`")] = cells[1:]
    return rows


def edit(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"test_idle_toggles: {old!r} is not once in {path}")
    path.write_text(text.replace(old, new))


def rename_bus(folder):
    edit(folder / "idle_buses.toml", 'bus = "data"', 'bus = "data_q"')


def rename_valid(folder):
    edit(folder / "idle_buses.toml", 'valid = "valid"', 'valid = "valid_q"')


def cut_inside_line(folder):
    path = folder / "idle_good.vcd"
    text = path.read_text()
    path.write_text(text[:text.index("b1100 #") + 3])


def cut_header(folder):
    path = folder / "idle_good.vcd"
    text = path.read_text()
    path.write_text(text[:text.index("$upscope")])


def cut_after_cycle_five(folder):
    path = folder / "idle_good.vcd"
    text = path.read_text()
    path.write_text(text[:text.index("#55\n")])


def unknown_valid(folder):
    edit(folder / "idle_good.vcd", '$dumpvars\n0!\n0"\n', '$dumpvars\n0!\nx"\n')


def check_rows(expected):
    def check(output):
        rows = rows_of(output)
        return all(rows.get(bus) == cells for bus, cells in expected.items()), f"rows {rows}"
    return check


# name, damage, window, exit status, what the output must hold
COUNT_CASES = [
    ("whole case", None, [], 0, check_rows(FULL_ROWS)),
    ("window of cycles 2 to 4", None, ["--from-cycle", "2", "--to-cycle", "5"], 0, check_rows(WINDOW_ROWS)),
    ("bus not in the VCD", rename_bus, [], 1, "holds no signal tb.u_link.data_q"),
    ("valid not in the VCD", rename_valid, [], 1, "holds no signal tb.u_link.valid_q"),
    ("file cut inside a line", cut_inside_line, [], 1, "truncated"),
    ("file cut in the header", cut_header, [], 1, "no $enddefinitions"),
    ("file cut before the window ends", cut_after_cycle_five, ["--to-cycle", "8"], 1, "only 5 rising edges"),
    ("window past the end", None, ["--to-cycle", "9"], 1, "only 8 rising edges"),
    ("valid unknown in the window", unknown_valid, [], 1, "is unknown in cycle 1"),
]


def run_count(folder, name, damage, window, status, expected):
    shutil.copy(CASES / "idle_good.vcd", folder)
    shutil.copy(CASES / "idle_buses.toml", folder)
    if damage:
        damage(folder)
    say(name)
    process = subprocess.run([sys.executable, str(SCRIPT), "count", "--config", str(folder / "idle_buses.toml"),
                              "--vcd", str(folder / "idle_good.vcd"), *window], capture_output=True, text=True)
    good = process.returncode == status
    detail = (process.stderr.strip().splitlines() or ["no output"])[-1]
    if callable(expected):
        matched, detail = expected(process.stdout)
        good = good and matched
    else:
        good = good and expected in process.stderr and not process.stdout
    say(f"{name}: {'PASS' if good else 'FAIL'} (exit {process.returncode}: {detail})")
    if not good:
        print(process.stdout[-2000:] + process.stderr[-2000:], flush=True)
    return good


def run_dump(folder):
    say("dump module")
    out = folder / "idle_dump.sv"
    process = subprocess.run([sys.executable, str(SCRIPT), "dump", "--config", str(CASES / "idle_buses.toml"),
                              "--out", str(out)], capture_output=True, text=True)
    dumped = re.findall(r"\$dumpvars\(0, (\S+)\);", out.read_text()) if out.is_file() else []
    good = process.returncode == 0 and dumped == ["tb.u_link.clk", "tb.u_link.valid", "tb.u_link.data", "tb.u_link.word"]
    say(f"dump module: {'PASS' if good else 'FAIL'} (signals {dumped})")
    return good


def main():
    results = []
    with tempfile.TemporaryDirectory() as scratch:
        for number, case in enumerate(COUNT_CASES):
            folder = Path(scratch) / str(number)
            folder.mkdir()
            results.append(run_count(folder, *case))
        results.append(run_dump(Path(scratch)))
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
