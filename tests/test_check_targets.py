#!/usr/bin/env python3
# Target check on damaged layouts and reports

import argparse
import concurrent.futures
import hashlib
import json
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_targets.py"
SLEW_SCOPES = {"fie_pipe": "fie_pipe", "starling_fie": "starling_fie", "flat": "starling_fie"}
SLEW_MODES = ("func_fresh", "func_aged")
SLEW_CORNERS = ("SS", "TT", "FF")
# The credit gate's repeater at the top, as release 1.1 left it
SLEW_PIN = "u_force_merge.u_credit_gate.u_icg_buffer_repeat_2/A"
SLEW_RELEASE_PS = 74.5


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def write_report(path, def_path, drop, ran_ir=True):
    # A sign-off report of the layout, as far as the check reads it
    rails = [{"name": "drop/VDD", "text": f"{drop:.5f} % at a cell"},
             {"name": "drop/VSS", "text": f"{drop / 2:.5f} % at a cell"}]
    data = {
        "verdict": "PARTIAL",
        "not_run": [] if ran_ir else ["ir"],
        "figures": {"ir_drop_pct": drop},
        "checks": {"ir": {"status": "pass", "items": rails}} if ran_ir else {},
        "inputs": {str(def_path): sha256(def_path)},
    }
    Path(path).write_text(json.dumps(data))


def clock_slew_limit():
    limits = [tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())["limits"]["clock_slew_ps"]
              for level in ("fie_pipe", "starling_fie")]
    return min(limits)


def write_clock_slew(folder, inputs):
    # Sessions that read every clock pin and find the worst a few ps inside the limit
    folder.mkdir()
    limit = clock_slew_limit()
    for scope, design in SLEW_SCOPES.items():
        for mode in SLEW_MODES:
            for corner in SLEW_CORNERS:
                lines = [f"scope {scope}", f"design {design}", f"mode {mode}", f"age {mode.split('_')[1]}",
                         f"corner {corner}", f"limit_ps {limit:g}"]
                lines += [f"input netlist {inputs[0]}", f"input spef {inputs[1]}"]
                lines += ["clock_sources 2", "clock_nets 1942", "clock_pins 8896", "clock_sinks 5014",
                          "unannotated_clock_nets 0", f"worst_ps {limit - 6:.1f}", "worst_pin clock_trunk_2/A",
                          "over_limit 0"]
                (folder / f"{scope}_{mode}_{corner}.txt").write_text("\n".join(lines) + "\n")


def slew_over_limit(folder):
    assert SLEW_RELEASE_PS > clock_slew_limit()
    path = folder / "starling_fie_func_aged_SS.txt"
    text = path.read_text().replace("over_limit 0\n", f"over_limit 1\nover {SLEW_PIN} {SLEW_RELEASE_PS}\n")
    text = re.sub(r"^worst_ps .*$", f"worst_ps {SLEW_RELEASE_PS}", text, flags=re.M)
    path.write_text(re.sub(r"^worst_pin .*$", f"worst_pin {SLEW_PIN}", text, flags=re.M))


def slew_limit_of_signal_nets(folder):
    # A session that held the clock pins to the signal nets' limit
    path = folder / "flat_func_fresh_FF.txt"
    text = re.sub(r"^limit_ps .*$", "limit_ps 90", path.read_text(), flags=re.M)
    path.write_text(re.sub(r"^worst_ps .*$", f"worst_ps {SLEW_RELEASE_PS}", text, flags=re.M))


def replace(path, pattern, replacement, count=1):
    text = Path(path).read_text()
    changed, found = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if found == 0:
        raise SystemExit(f"test_check_targets: cannot damage {Path(path).name}: no match for {pattern}")
    Path(path).write_text(changed)
    return found


def move_instance(path, instance, dy):
    pattern = rf"(^\s*- {re.escape(instance)} \S+ \+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))"
    replace(path, pattern, lambda match: f"{match[1]}{int(match[2]) + dy}{match[3]}")


def widen_die(path, factor):
    def scaled(match):
        return f"DIEAREA ( {match[1]} {match[2]} ) ( {round(int(match[3]) * factor)} {match[4]} ) ;"
    replace(path, r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", scaled)


def swap_to_slvt(path, share):
    # Turn every n-th RVT or LVT logic cell into its SLVT twin
    text = Path(path).read_text()
    step = max(1, round(1 / share))
    position = {"count": 0}

    def swap(match):
        position["count"] += 1
        if position["count"] % step:
            return match[0]
        return f"{match[1]}_ASAP7_75t_SL "
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    body = re.sub(r"(\b(?!FILLER|TAPCELL|DECAP)\w+)_ASAP7_75t_[RL] ", swap, text[start:end])
    Path(path).write_text(text[:start] + body + text[end:])


def add_far_row(path):
    # A row beyond the layout stretches the core that the rows outline
    text = Path(path).read_text()
    row = re.search(r"^ROW \S+ (\S+) -?\d+ (-?\d+) (\w+) DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)
    if not row:
        raise SystemExit("test_check_targets: no row to copy")
    far = int(row[2]) + 1000000
    line = f"ROW ROW_FAR {row[1]} 0 {far} {row[3]} DO 2000 BY 1 STEP {row[4]} 0 ;\n"
    at = text.index("\nCOMPONENTS")
    Path(path).write_text(text[:at + 1] + line + text[at + 1:])


def lower_clock_wires(path, layers):
    # Route every clock net on M3 in place of the trunk layers
    text = Path(path).read_text()
    start = text.index("\nNETS")
    trunk = "|".join(layers)

    def lowered(match):
        return re.sub(rf"\b(ROUTED|NEW) (?:{trunk}) ", r"\1 M3 ", match[0])
    body = re.sub(r"^\s*- [^;]*?\+ USE CLOCK[^;]*;", lowered, text[start:], flags=re.M)
    Path(path).write_text(text[:start] + body)


def cut_components(path):
    text = Path(path).read_text()
    Path(path).write_text(text[:text.index("\nCOMPONENTS") + 200])


def run_check(files, extra):
    command = [sys.executable, str(CHECK), "--pipe-def", str(files["pipe_def"]), "--top-def", str(files["top_def"]),
               "--pipe-report", str(files["pipe_report"]), "--top-report", str(files["top_report"]),
               "--clock-slew", str(files["clock_slew"]), *extra]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def items(output):
    found = {}
    for line in output.splitlines():
        match = re.match(r"(PASS|FAIL)  (.+?)\s{2,}", line)
        if match:
            found[match[2].strip()] = match[1]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pipe-def", required=True, help="the routed pipe")
    parser.add_argument("--top-def", required=True, help="the routed or placed top")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("rest", nargs=argparse.REMAINDER, help="-- and the check's other arguments")
    arguments = parser.parse_args()
    extra = arguments.rest[1:] if arguments.rest[:1] == ["--"] else arguments.rest

    with tempfile.TemporaryDirectory(prefix="targets_") as scratch:
        scratch = Path(scratch)

        # Each case damages copies of the inputs and names the item that must fail
        def prepare(name, damage=None, pipe_drop=0.4, top_drop=0.5, ran_ir=True, report_layout=None, slew_damage=None):
            folder = scratch / name
            folder.mkdir()
            files = {"pipe_def": folder / "fie_pipe.def", "top_def": folder / "starling_fie.def",
                     "pipe_report": folder / "fie_pipe.json", "top_report": folder / "starling_fie.json",
                     "clock_slew": folder / "clock_slew"}
            shutil.copyfile(arguments.pipe_def, files["pipe_def"])
            shutil.copyfile(arguments.top_def, files["top_def"])
            if damage:
                damage(files)
            write_report(files["pipe_report"], report_layout or files["pipe_def"], pipe_drop, ran_ir)
            write_report(files["top_report"], files["top_def"], top_drop)
            write_clock_slew(files["clock_slew"], (files["top_def"], files["pipe_def"]))
            if slew_damage:
                slew_damage(files["clock_slew"])
            return files

        other_layout = scratch / "other.def"
        shutil.copyfile(arguments.top_def, other_layout)
        cases = [
            ("intact", {}, []),
            ("SLVT", {"damage": lambda files: swap_to_slvt(files["pipe_def"], 0.3)}, ["SLVT fie_pipe", "SLVT whole block"]),
            ("utilization", {"damage": lambda files: add_far_row(files["pipe_def"])}, ["utilization fie_pipe"]),
            ("channel", {"damage": lambda files: move_instance(files["top_def"], "u_pipe0", 5000)},
             ["channel west"]),
            ("aspect", {"damage": lambda files: widen_die(files["top_def"], 1.05)}, ["die aspect"]),
            ("pipe trunk", {"damage": lambda files: lower_clock_wires(files["pipe_def"], ["M5", "M6"])},
             ["trunk layers fie_pipe"]),
            ("top trunk", {"damage": lambda files: lower_clock_wires(files["top_def"], ["M6", "M7"])},
             ["trunk layers starling_fie"]),
            ("drop of a level", {"pipe_drop": 1.2}, ["IR drop fie_pipe"]),
            ("drop of the block", {"pipe_drop": 1.6, "top_drop": 0.5}, ["IR drop fie_pipe", "IR drop total"]),
            ("no ir run", {"ran_ir": False}, ["IR drop fie_pipe", "IR drop total"]),
            ("report of another layout", {"report_layout": other_layout}, ["IR drop fie_pipe", "IR drop total"]),
            ("cut layout", {"damage": lambda files: cut_components(files["pipe_def"])}, ["layout fie_pipe"]),
            ("clock slew over the limit", {"slew_damage": slew_over_limit}, ["clock slew"]),
            ("clock slew session missing", {"slew_damage": lambda folder: (folder / "flat_func_aged_TT.txt").unlink()},
             ["clock slew"]),
            ("clock slew session empty", {"slew_damage": lambda folder: (folder / "fie_pipe_func_fresh_SS.txt").write_text("")},
             ["clock slew"]),
            ("clock slew unreadable line", {"slew_damage": lambda folder: replace(
                folder / "fie_pipe_func_aged_FF.txt", r"^clock_pins 8896$", "clock_pins 8896 at FF")}, ["clock slew"]),
            ("clock slew without parasitics", {"slew_damage": lambda folder: replace(
                folder / "starling_fie_func_fresh_TT.txt", r"^unannotated_clock_nets 0$", "unannotated_clock_nets 3")},
             ["clock slew"]),
            ("clock slew no pins", {"slew_damage": lambda folder: replace(
                folder / "flat_func_aged_SS.txt", r"^clock_pins 8896$", "clock_pins 0")}, ["clock slew"]),
            ("clock slew other limit", {"slew_damage": slew_limit_of_signal_nets}, ["clock slew"]),
        ]

        def run_case(case):
            name, settings, expected = case
            files = prepare(name.replace(" ", "_"), **settings)
            return case, run_check(files, extra)

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            results = list(pool.map(run_case, cases))

        baseline = items(results[0][1].stdout)
        passed = 0
        failed = 0
        skipped = 0
        # A placed top has no trunk wires yet, so its trunk case waits for a routed top
        routed_top = baseline.get("trunk layers starling_fie") == "PASS"
        for (name, _, expected), process in results:
            found = items(process.stdout)
            if name == "top trunk" and not routed_top:
                print(f"test_check_targets: {name}: SKIP (the intact top fails its trunk item, so it is not routed)",
                      flush=True)
                skipped += 1
                continue
            if name == "intact":
                # The intact inputs must pass every item that a damaged copy fails
                needed = sorted({item for case, _, names in cases for item in names
                                 if case != "top trunk" or routed_top})
                wrong = [item for item in needed if baseline.get(item) != "PASS"]
                good = not wrong and bool(found)
                detail = "passes " + ", ".join(needed) if good else f"does not pass {', '.join(wrong) or 'anything'}"
            else:
                flipped = [item for item in expected if found.get(item) == "FAIL"]
                untouched = [item for item, status in found.items()
                             if item not in expected and status != baseline.get(item)]
                good = process.returncode == 1 and flipped == expected and not untouched
                detail = (f"exit {process.returncode}, fails {', '.join(flipped) or 'nothing expected'}"
                          + (f", also changed {', '.join(untouched)}" if untouched else ""))
            print(f"test_check_targets: {name}: {'PASS' if good else 'FAIL'} ({detail})", flush=True)
            if not good:
                print(process.stdout[-3000:] + process.stderr[-2000:], flush=True)
            passed += good
            failed += not good

    print(f"{passed} passed, {failed} failed" + (f", {skipped} skipped" if skipped else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
