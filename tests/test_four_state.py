#!/usr/bin/env python3
# Four-state reset check on RTL with an injected unknown

import argparse
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "four_state.py"


def run_check(config, simulate, out, replace=None):
    command = [sys.executable, str(CHECK), "--config", str(config), "--simulate", simulate, "--out", str(out)]
    if replace:
        command += ["--replace", replace]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True)
    parser.add_argument("configs", nargs="+")
    arguments = parser.parse_args()

    cases = 0
    failures = []
    with tempfile.TemporaryDirectory(prefix="four_state_") as scratch:
        scratch = Path(scratch)
        for number, config_path in enumerate(arguments.configs):
            config = tomllib.loads(Path(config_path).read_text())
            top = config["top"]

            # Pass on the RTL as it is
            cases += 1
            print(f"test_four_state: {top} as written", flush=True)
            result = run_check(config_path, arguments.simulate, scratch / f"{number}_clean")
            if result.returncode == 0 and "FOUR STATE PASS" in result.stdout:
                print("  passed: no unknown control output", flush=True)
            else:
                failures.append(f"{top} as written")
                print(f"  failed: exit {result.returncode}", flush=True)
                print("\n".join(f"    {line}" for line in result.stdout.splitlines()[-12:]), flush=True)

            # Fail on a copy with an unknown reset value
            cases += 1
            inject = config["inject"]
            source = ROOT / inject["file"]
            text = source.read_text()
            if text.count(inject["find"]) != 1:
                failures.append(f"{top} injection")
                print(f"test_four_state: '{inject['find']}' is not in {inject['file']} exactly once", flush=True)
                continue
            copy = scratch / f"{number}_{source.name}"
            copy.write_text(text.replace(inject["find"], inject["replace"]))
            print(f"test_four_state: {top} with '{inject['replace']}' in {inject['file']}", flush=True)
            result = run_check(config_path, arguments.simulate, scratch / f"{number}_injected",
                               f"{inject['file']}={copy}")
            reports = [line for line in result.stdout.splitlines()
                       if line.startswith(f"four_state_tb: {inject['expect']} is ")]
            if result.returncode != 0 and reports:
                print(f"  passed: failed with '{reports[0]}'", flush=True)
            else:
                failures.append(f"{top} injection")
                print(f"  failed: expected {inject['expect']} unknown, got exit {result.returncode}", flush=True)
                print("\n".join(f"    {line}" for line in result.stdout.splitlines()[-12:]), flush=True)

    print(f"{cases - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
