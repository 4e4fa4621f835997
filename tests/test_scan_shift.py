#!/usr/bin/env python3
# Scan shift simulation on a broken chain

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SHIFT = ROOT / "scripts" / "scan_shift.py"
BROKEN_CHAIN = 1


def verilog_name(report_name):
    plain = report_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


def scan_input_net(text, instance):
    match = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise SystemExit(f"test_scan_shift: no instance {instance.strip()} in the netlist")
    pin = re.search(r"\.SI\(([^()]*)\)", match[1])
    if not pin:
        raise SystemExit(f"test_scan_shift: {instance.strip()} has no SI connection")
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin[1]


def bypass_flop(netlist, chains, copy):
    # Feed a flop in the middle of the chain from its predecessor's input,
    # which drops the predecessor from the chain
    lines = Path(chains).read_text().splitlines()
    heads = [number for number, line in enumerate(lines) if line.startswith("chain ")]
    head = heads[BROKEN_CHAIN]
    end = heads[BROKEN_CHAIN + 1] if BROKEN_CHAIN + 1 < len(heads) else len(lines)
    flops = [line.strip() for line in lines[head + 1:end] if line.strip()]
    middle = len(flops) // 2
    text = Path(netlist).read_text()
    _, _, previous_net = scan_input_net(text, verilog_name(flops[middle - 1]))
    start, stop, _ = scan_input_net(text, verilog_name(flops[middle]))
    Path(copy).write_text(text[:start] + previous_net + text[stop:])
    return len(flops), flops[middle - 1]


def run_shift(netlist, chains, options, out):
    command = [sys.executable, str(SHIFT), "--netlist", str(netlist), "--chains", str(chains),
               "--out", str(out), *options]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("options", nargs=argparse.REMAINDER, help="-- and the options of scan_shift.py")
    arguments = parser.parse_args()
    options = arguments.options[1:] if arguments.options[:1] == ["--"] else arguments.options

    failures = []
    with tempfile.TemporaryDirectory(prefix="scan_shift_") as scratch:
        scratch = Path(scratch)

        # Shift through the intact netlist
        print("test_scan_shift: intact netlist", flush=True)
        result = run_shift(arguments.netlist, arguments.chains, options, scratch / "intact")
        if result.returncode == 0 and "SCAN SHIFT PASS" in result.stdout:
            print("  passed: every chain shifted its pattern", flush=True)
        else:
            failures.append("intact netlist")
            print(f"  failed: exit {result.returncode}", flush=True)
            print("\n".join(f"    {line}" for line in result.stdout.splitlines()[-15:]), flush=True)

        # Shift through a copy with one flop bypassed
        broken = scratch / "broken.v"
        length, dropped = bypass_flop(arguments.netlist, arguments.chains, broken)
        print(f"test_scan_shift: chain {BROKEN_CHAIN} of {length} flops without {dropped}", flush=True)
        result = run_shift(broken, arguments.chains, options, scratch / "broken")
        expected = f"chain {BROKEN_CHAIN} cycle {length - 1}: scan_out"
        early = [line for line in result.stdout.splitlines() if line.startswith(f"scan_shift_tb: {expected}")]
        if result.returncode != 0 and early and early[0].endswith("expected x"):
            print(f"  passed: failed with '{early[0]}'", flush=True)
        else:
            failures.append("broken chain")
            print(f"  failed: expected a failure starting '{expected}', got exit {result.returncode}", flush=True)
            print("\n".join(f"    {line}" for line in result.stdout.splitlines()[-15:]), flush=True)

    print(f"{2 - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
