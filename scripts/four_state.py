#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PASS_LINE = "FOUR STATE PASS"
FAIL_LINE = "FOUR STATE FAIL"
HOLD_EDGES = 8
RUN_CYCLES = 64


def say(text):
    print(f"four_state: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_ports(files, top):
    for path in files:
        text = (ROOT / path).read_text()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)\);", text, re.S | re.M)
        if match:
            header = re.sub(r"//[^\n]*", "", match[1])
            ports = re.findall(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?"
                               r"(?:\[[^\]]*\]\s*)*(\w+)", header)
            if not ports:
                fail(f"no ports in the header of {top} in {path}")
            return {name: direction for direction, name in ports}
    fail(f"no module {top} in the design files")


def write_testbench(path, config, ports):
    top = config["top"]
    clocks = config["clocks"]
    resets = config["resets"]
    held = config.get("inputs", {})
    outputs = config["outputs"]
    for name in list(clocks) + list(resets) + list(held):
        if ports.get(name) != "input":
            fail(f"{name} is not an input of {top}")
    for name, clock in outputs.items():
        if ports.get(name) != "output":
            fail(f"{name} is not an output of {top}")
        if clock not in clocks:
            fail(f"output {name} is sampled by {clock}, which is not a clock")
    for name, reset in resets.items():
        if reset.get("clock") not in clocks:
            fail(f"reset {name} has no clock of the list")
    for name, value in held.items():
        if value not in (0, 1):
            fail(f"input {name} is held at {value}; give 0 or 1 (all bits)")

    lines = ["`timescale 1ns/1ps", "module four_state_tb;", ""]
    for name in clocks:
        lines.append(f"  logic {name} = 1'b0;")
    for name, reset in resets.items():
        lines.append(f"  logic {name} = 1'b{reset.get('active', 0)};")
    for name in outputs:
        lines.append(f"  wire {name};")
    lines += ["", f"  {top} dut ("]
    connections = []
    for name, direction in ports.items():
        if name in clocks or name in resets or name in outputs:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({repr_value(held.get(name))})")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    # Clocks
    for name, period in clocks.items():
        lines.append(f"  always #{period / 2:.4f} {name} = ~{name};")
    lines.append("")

    # Sample every control output on the falling edge of its clock
    lines += ["  bit checking = 1'b0;", "  int unknowns = 0;", "  int samples = 0;", ""]
    for clock in sorted(set(outputs.values())):
        lines.append(f"  always @(negedge {clock}) begin")
        lines.append("    if (checking) begin")
        for name, sampled_by in outputs.items():
            if sampled_by != clock:
                continue
            lines.append("      samples++;")
            lines.append(f"      if ($isunknown({name})) begin")
            lines.append("        unknowns++;")
            lines.append("        if (unknowns <= 20)")
            lines.append(f"          $display(\"four_state_tb: {name} is %b at %0t ps\", {name}, $realtime);")
            lines.append("      end")
        lines.append("    end")
        lines.append("  end")
        lines.append("")

    lines.append("  initial begin")
    lines.append("    $display(\"four_state_tb: every reset asserted from power-up\");")
    lines.append("    fork")
    for name, reset in resets.items():
        lines.append(f"      repeat (4) @(posedge {reset['clock']});")
    lines.append("    join")
    lines.append("    checking = 1'b1;")

    # Release every reset, then each alone in mid-run
    lines.append("    fork")
    for name, reset in resets.items():
        clock = reset["clock"]
        level = reset.get("active", 0)
        lines.append(f"      begin repeat ({HOLD_EDGES - 4}) @(posedge {clock}); @(negedge {clock}); "
                     f"{name} = 1'b{1 - level}; end")
    lines.append("    join")
    lines.append("    $display(\"four_state_tb: every reset released at %0t ps\", $realtime);")
    slowest = max(clocks, key=clocks.get)
    lines.append(f"    repeat ({RUN_CYCLES}) @(posedge {slowest});")
    for name, reset in resets.items():
        clock = reset["clock"]
        level = reset.get("active", 0)
        lines.append(f"    #{clocks[clock] / 3:.4f} {name} = 1'b{level};")
        lines.append(f"    $display(\"four_state_tb: {name} asserted alone at %0t ps\", $realtime);")
        lines.append(f"    repeat ({HOLD_EDGES}) @(posedge {clock});")
        lines.append(f"    @(negedge {clock}) {name} = 1'b{1 - level};")
        lines.append(f"    $display(\"four_state_tb: {name} released at %0t ps\", $realtime);")
        lines.append(f"    repeat ({RUN_CYCLES}) @(posedge {slowest});")
    lines.append("    checking = 1'b0;")
    lines.append("    $display(\"four_state_tb: %0d samples of the control outputs, %0d unknown\", samples, unknowns);")
    lines.append("    if (samples > 0 && unknowns == 0) begin")
    lines.append(f"      $display(\"{PASS_LINE}\");")
    lines.append("    end else begin")
    lines.append(f"      $display(\"{FAIL_LINE}\");")
    lines.append("      $error(\"unknown control outputs after reset\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def repr_value(value):
    return {None: "'x", 0: "'0", 1: "'1"}[value]


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after each reset.")
    parser.add_argument("--config", required=True, help="the level's description in tests/cases")
    parser.add_argument("--simulate", required=True, help="simulator command that takes -f FILE --top TOP")
    parser.add_argument("--replace", action="append", default=[], help="SOURCE=COPY: simulate a changed copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True, help="work folder")
    arguments = parser.parse_args()

    try:
        config = tomllib.loads(Path(arguments.config).read_text())
        design = json.loads((ROOT / config["design"]).read_text())
        files = list(design["files"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {arguments.config} or its design description: {error}")
    missing = [key for key in ("top", "clocks", "resets", "outputs") if not config.get(key)]
    if missing:
        fail(f"{arguments.config} gives no {', '.join(missing)}")
    top = config["top"]
    say(f"{top}: {len(files)} source files, outputs {', '.join(config['outputs'])}")

    replacements = {}
    for item in arguments.replace:
        source, _, copy = item.partition("=")
        if source not in files or not Path(copy).is_file():
            fail(f"bad replacement {item}")
        replacements[source] = str(Path(copy).resolve())
        say(f"simulating {copy} in place of {source}")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    ports = read_ports(files, top)
    testbench = out / "four_state_tb.sv"
    write_testbench(testbench, config, ports)
    sources = [replacements.get(path, str((ROOT / path).resolve())) for path in files]
    sources += [str((ROOT / path).resolve()) for path in config.get("models", [])]
    file_list = out / "files.f"
    file_list.write_text("\n".join(sources + [str(testbench.resolve())]) + "\n")

    command = shlex.split(arguments.simulate) + ["-f", str(file_list.resolve()), "--top", "four_state_tb",
                                                 "--seed", str(arguments.seed)]
    log = out / "simulation.log"
    say(f"running: {' '.join(command)}")
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulator ran past {arguments.timeout} s; log in {log}")
    except OSError as error:
        fail(f"cannot start the simulator: {error}")
    elapsed = time.monotonic() - start
    output = log.read_text(errors="replace").splitlines()
    for line in output:
        if line.startswith("four_state_tb:") or line.startswith("FOUR STATE"):
            print(line, flush=True)
    passed = any(line.strip() == PASS_LINE for line in output)
    if result.returncode != 0 or not passed or any(line.startswith(FAIL_LINE) for line in output):
        for line in output[-10:]:
            if not line.startswith("four_state_tb:"):
                print(f"  {line}", flush=True)
        fail(f"{top}: simulator exit {result.returncode} after {elapsed:.0f} s; log in {log}")
    say(f"PASS {top}: no control output unknown after any reset ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
