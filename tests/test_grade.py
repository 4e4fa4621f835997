#!/usr/bin/env python3
# Grade script refusal test

import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GRADE = ROOT / "scripts" / "grade.py"

LOOSE_MESSAGES = [
    "setup corner TT is not the kit's slowest corner, SS",
    "hold corner SF is none of the kit's corners",
    "signal transition 400 ps is above the kit's 227 ps",
    "clock transition 60 ps is above the specification's 50 ps",
    "fanout limit 32 is above the specification's 20",
    "derate 4% is below 5%",
    "typical-view derate 8% is below 10%",
    "aging factor 0.98 is below 1.06",
    "trunk layer M10 of starling_fie is not a routing layer",
    "trunk layer M7 of fie_pipe is above the level's top routing layer M6",
]

# A request that stays inside the kit but gives up aging, the slow hold corner
# and the trunk's own layers
WIDE_MESSAGES = [
    "aging factor 1.0 is below 1.06",
    "hold corners ['FF'] leave out the kit's corner SS",
    "trunk layer M2 of starling_fie is outside its layers M6-M7",
    "trunk layer M4 of fie_pipe is outside its layers M5-M6",
]

REAL_LINES = {
    "fresh.sdc": ["set_timing_derate -early 0.95", "set_timing_derate -late 1.05",
                  "set_timing_derate -cell_delay -late 1.1 [get_lib_cells */fakeram_256x64]",
                  "set_max_transition 90 [current_design]", "set_max_transition -clock_path 50 [all_clocks]",
                  "set_max_fanout 20 [current_design]"],
    "aged.sdc": ["set_timing_derate -early 0.95", "set_timing_derate -net_delay -late 1.05",
                 "set_timing_derate -cell_delay -late 1.113",
                 "set_timing_derate -cell_delay -early 0.9 [get_lib_cells */fakeram_256x64]",
                 "set_timing_derate -cell_delay -late 1.166 [get_lib_cells */fakeram_256x64]"],
    "grade.mk": ["GRADE_TRUNK_LAYERS_starling_fie = M6 M7", "GRADE_TRUNK_LAYERS_fie_pipe = M5 M6"],
}


def run(grade_input, out):
    print(f"test_grade: running grade.py on {grade_input.relative_to(ROOT)}", flush=True)
    return subprocess.run([sys.executable, str(GRADE), "--input", str(grade_input), "--out", str(out)],
                          capture_output=True, text=True, cwd=ROOT)


def main():
    failures = []
    with tempfile.TemporaryDirectory() as scratch:
        # Expect the loose request to be refused
        loose_out = Path(scratch) / "loose"
        result = run(ROOT / "tests" / "cases" / "grade_loose.toml", loose_out)
        if result.returncode == 0:
            failures.append("the loose request was accepted")
        for message in LOOSE_MESSAGES:
            if message not in result.stderr:
                failures.append(f"no refusal reading '{message}'")
        if loose_out.exists() and any(loose_out.iterdir()):
            failures.append("the refused run wrote files")
        print(f"test_grade: loose request exit {result.returncode}, {result.stderr.count('REFUSED')} refusals", flush=True)

        # Expect the wide request to be refused too
        wide_out = Path(scratch) / "wide"
        result = run(ROOT / "tests" / "cases" / "grade_wide.toml", wide_out)
        if result.returncode == 0:
            failures.append("the wide request was accepted")
        for message in WIDE_MESSAGES:
            if message not in result.stderr:
                failures.append(f"no refusal reading '{message}'")
        if wide_out.exists() and any(wide_out.iterdir()):
            failures.append("the refused wide run wrote files")
        print(f"test_grade: wide request exit {result.returncode}, {result.stderr.count('REFUSED')} refusals", flush=True)

        # Expect the committed request to pass and give the grade's values
        real_out = Path(scratch) / "real"
        result = run(ROOT / "constraints" / "grade.toml", real_out)
        if result.returncode != 0:
            failures.append(f"the committed request was refused:\n{result.stderr}")
        for name, lines in REAL_LINES.items():
            path = real_out / name
            text = path.read_text() if path.exists() else ""
            failures += [f"{name} lacks '{line}'" for line in lines if line not in text.splitlines()]
        print(f"test_grade: committed request exit {result.returncode}", flush=True)

    for failure in failures:
        print(f"test_grade: FAIL: {failure}", flush=True)
    print("test_grade: PASS" if not failures else f"test_grade: {len(failures)} failures", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
