#!/usr/bin/env python3
# Flat timing on damaged inputs

import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODE = "func_aged"
CORNER = "SS"
# A period cut that no layout at 909 ps can absorb
CUT_PERIOD_PS = 600.0


def option_values(command, option):
    # The values that follow an option, up to the next option
    at = len(command) - 1 - command[::-1].index(option)
    values = []
    for word in command[at + 1:]:
        if word.startswith("--"):
            break
        values.append(word)
    return values


def cut_period(sdc, copy):
    text = Path(sdc).read_text()
    changed, count = re.subn(r"(set core_period \[expr \{\$fie_shift \? 10000\.0 : )909\.0(\}\])",
                             rf"\g<1>{CUT_PERIOD_PS}\g<2>", text)
    if count != 1:
        raise SystemExit(f"test_flat_timing: cannot find the core period in {sdc}")
    Path(copy).write_text(changed)


def truncate_spef(spef, copy, keep):
    # Keep the header, the name map and the first part of the nets
    text = Path(spef).read_text()
    starts = [match.start() for match in re.finditer(r"^\*D_NET ", text, re.M)]
    if len(starts) < 10:
        raise SystemExit(f"test_flat_timing: {spef} holds too few nets to cut")
    Path(copy).write_text(text[:starts[int(len(starts) * keep)]])


def run(command, out):
    process = subprocess.run(command + ["--out", str(out)], capture_output=True, text=True, cwd=ROOT)
    row = None
    table = Path(out) / "flat_timing.txt"
    if table.is_file():
        for line in table.read_text().splitlines():
            words = line.split()
            if words[:2] == [MODE, CORNER]:
                row = line
    return process, row


def setup_wns(row):
    try:
        return float(row.split()[2])
    except (AttributeError, IndexError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--out", required=True, help="a scratch folder")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the flat timing command, without --sdc and --out")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    command = command + ["--modes", MODE, "--corners", CORNER]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    results = []

    def report(name, good, detail, process=None):
        print(f"test_flat_timing: {name}: {'PASS' if good else 'FAIL'} ({detail})", flush=True)
        if not good and process is not None:
            print(process.stdout[-3000:] + process.stderr[-2000:], flush=True)
        results.append(good)

    # Refuse a missing SPEF before any session starts
    process, _ = run(command + ["--sdc", arguments.sdc, "--partition-spef", str(out / "absent.spef")], out / "missing")
    good = process.returncode == 1 and "absent.spef is missing" in process.stdout and "started" not in process.stdout
    report("missing SPEF", good, f"exit {process.returncode}", process)

    # Refuse a SPEF of the other level
    top_spef = option_values(command, "--top-spef")[0].split("=")[-1]
    process, _ = run(command + ["--sdc", arguments.sdc, "--partition-spef", top_spef], out / "swapped")
    good = process.returncode == 1 and "not fie_pipe" in process.stdout and "started" not in process.stdout
    report("SPEF of the top as the pipe's", good, f"exit {process.returncode}", process)

    # Time the intact inputs, a cut period and a cut SPEF side by side
    cut_sdc = out / "cut_period.sdc"
    cut_period(arguments.sdc, cut_sdc)
    partition_spef = option_values(command, "--partition-spef")[0].split("=")[-1]
    cut_spef = out / "cut_partition.spef"
    truncate_spef(partition_spef, cut_spef, 0.7)
    runs = {
        "intact": command + ["--sdc", arguments.sdc],
        "cut period": command + ["--sdc", str(cut_sdc)],
        "cut SPEF": command + ["--sdc", arguments.sdc, "--partition-spef", str(cut_spef)],
    }
    print(f"test_flat_timing: timing {', '.join(runs)} in {MODE} at {CORNER}", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        futures = {name: pool.submit(run, words + ["--jobs", "1"], out / name.replace(" ", "_"))
                   for name, words in runs.items()}
        done = {name: future.result() for name, future in futures.items()}

    intact_process, intact_row = done["intact"]
    intact_wns = setup_wns(intact_row)
    # The intact inputs may miss timing, but must be read whole
    report("intact inputs", intact_wns is not None and "without parasitics" not in intact_row,
           f"exit {intact_process.returncode}: {intact_row}", intact_process)

    process, row = done["cut period"]
    wns = setup_wns(row)
    # A port path whose outside delay is half the period loses only half the cut
    drop = CUT_PERIOD_PS - 909.0
    good = (process.returncode == 1 and wns is not None and intact_wns is not None and wns < 0
            and wns < intact_wns + drop / 4 and "setup" in row)
    report(f"core period cut to {CUT_PERIOD_PS:.0f} ps", good,
           f"exit {process.returncode}, setup WNS {wns} against {intact_wns} intact", process)

    process, row = done["cut SPEF"]
    good = process.returncode == 1 and row is not None and "without parasitics" in row
    report("pipe SPEF cut to 70% of its nets", good, f"exit {process.returncode}: {row}", process)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
