#!/usr/bin/env python3
# Floorplan check on damaged layouts

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(level, def_file, chains, lefs):
    command = [sys.executable, str(CHECK), "--level", level, "--def", str(def_file), "--chains", str(chains),
               "--settings", "flow/common.mk", f"flow/{level}/config.mk",
               "--limits", f"signoff/{level}.limits.toml", "--package", "rtl/common/fie_pkg.sv",
               "--lef", *lefs]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def replace_once(path, pattern, replacement):
    text = path.read_text()
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"test_check_floorplan: cannot damage {path.name}: no match for {pattern}")
    path.write_text(changed)


def move_pin_west(path, pin):
    replace_once(path, rf"(^\s*- {re.escape(pin)} \+ NET[^;]*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) \w+ ;)", r"\g<1>35\g<2>")


def turn_macro(path, instance, orientation):
    replace_once(path, rf"(^\s*- {re.escape(instance)} \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )\w+( ;)",
                 rf"\g<1>{orientation}\g<2>")


def lengthen_chain(path, extra):
    # Move the first flops of chain 1 to the end of chain 0
    lines = path.read_text().splitlines()
    heads = [number for number, line in enumerate(lines) if line.startswith("chain ")]
    first, second = heads[0], heads[1]
    moved = lines[second + 1:second + 1 + extra]
    chain_zero = lines[first + 1:second]
    header_zero = re.sub(r"length \d+", f"length {len(chain_zero) + extra}", lines[first])
    header_one = re.sub(r"length (\d+)", lambda match: f"length {int(match[1]) - extra}", lines[second])
    result = [header_zero] + chain_zero + moved + [header_one] + lines[second + 1 + extra:]
    path.write_text("\n".join(lines[:first] + result) + "\n")
    return len(chain_zero) + extra


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pipe-def", required=True)
    parser.add_argument("--pipe-chains", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--top-chains")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--partition-lef", help="the pipe abstract, for the top")
    arguments = parser.parse_args()

    cases = []
    failures = []
    with tempfile.TemporaryDirectory(prefix="floorplan_") as scratch:
        scratch = Path(scratch)
        pipe_def = scratch / "pipe.def"
        pipe_chains = scratch / "pipe_chains.txt"

        def fresh_pipe():
            shutil.copyfile(arguments.pipe_def, pipe_def)
            shutil.copyfile(arguments.pipe_chains, pipe_chains)

        # Pass on the real layout
        def intact():
            fresh_pipe()
            return "fie_pipe", pipe_def, pipe_chains, None, None
        cases.append(("intact pipe", intact))

        def pin_moved():
            fresh_pipe()
            move_pin_west(pipe_def, "plane_valid")
            return "fie_pipe", pipe_def, pipe_chains, "pin edge", "not: plane_valid"
        cases.append(("pin on the west edge", pin_moved))

        def macro_turned():
            fresh_pipe()
            turn_macro(pipe_def, "u_particle_buf.u_ram.u_macro", "N")
            return "fie_pipe", pipe_def, pipe_chains, "SRAM orientation", "u_particle_buf.u_ram.u_macro N, pins west away"
        cases.append(("SRAM turned to face the core edge", macro_turned))

        def chain_too_long():
            fresh_pipe()
            length = lengthen_chain(pipe_chains, 100)
            return "fie_pipe", pipe_def, pipe_chains, "chain length", f"longest chain 0 with {length} flops"
        cases.append(("chain of more than 1,500 flops", chain_too_long))

        def truncated():
            fresh_pipe()
            text = pipe_def.read_text()
            pipe_def.write_text(text[:text.index("COMPONENTS")])
            return "fie_pipe", pipe_def, pipe_chains, "inputs", "no COMPONENTS section"
        cases.append(("truncated DEF", truncated))

        if arguments.top_def:
            top_def = scratch / "top.def"

            def top_intact():
                shutil.copyfile(arguments.top_def, top_def)
                return "starling_fie", top_def, Path(arguments.top_chains), None, None
            cases.append(("intact top", top_intact))

            def pipe_not_mirrored():
                shutil.copyfile(arguments.top_def, top_def)
                turn_macro(top_def, "u_pipe1", "N")
                return "starling_fie", top_def, Path(arguments.top_chains), "pipe orientation", "u_pipe1 N (planned FN)"
            cases.append(("u_pipe1 not mirrored", pipe_not_mirrored))

        for title, prepare in cases:
            level, def_file, chains, check, message = prepare()
            lefs = list(arguments.lef) + ([arguments.partition_lef] if level == "starling_fie" else [])
            print(f"test_check_floorplan: {title}", flush=True)
            result = run_check(level, def_file, chains, lefs)
            lines = result.stdout.splitlines()
            if check is None:
                ok = result.returncode == 0 and not any(line.startswith("FAIL") for line in lines)
                expected = "exit 0, no FAIL line"
            else:
                hits = [line for line in lines if line.startswith("FAIL") and line[6:].startswith(check)
                        and message in line]
                ok = result.returncode != 0 and bool(hits)
                expected = f"non-zero exit and 'FAIL  {check}' naming '{message}'"
            if ok:
                print(f"  passed: {expected}", flush=True)
            else:
                failures.append(title)
                print(f"  failed: expected {expected}, got exit {result.returncode}", flush=True)
                for line in lines[-25:] + result.stderr.splitlines()[-10:]:
                    print(f"    {line}", flush=True)

    print(f"{len(cases) - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
