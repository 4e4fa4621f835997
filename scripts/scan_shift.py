#!/usr/bin/env python3
# Scan shift simulation

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"
VT_SUFFIXES = ("R", "L", "SL")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def read_chains(report):
    chains = []
    try:
        lines = Path(report).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain report {report}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("  "):
            continue
        match = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line.strip())
        if not match:
            fail(f"{report}:{number}: unreadable line: {line.strip()}")
        chains.append((int(match[1]), match[2], int(match[3])))
    if not chains:
        fail(f"{report} lists no chain")
    indexes = [chain[0] for chain in chains]
    if sorted(indexes) != list(range(len(chains))):
        fail(f"{report} numbers its chains {indexes}, not 0 to {len(chains) - 1}")
    return sorted(chains)


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"no module {top} in {netlist}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match[2], re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        fail(f"no port declarations in module {top} of {netlist}")
    return ports


# Copy the kit's cell models once for each threshold voltage. The kit ships
# them for RVT only, and the primitives they share stay in the first copy.
def prepare_models(kit_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = sorted(path for path in Path(kit_dir).glob("*.v") if path.name != "dff.v")
    if not sources:
        fail(f"no cell models in {kit_dir}")
    primitive = re.compile(r"^primitive\b.*?^endprimitive\b", re.S | re.M)
    files = []
    for suffix in VT_SUFFIXES:
        for source in sources:
            text = source.read_text(errors="replace")
            if suffix != "R":
                text = primitive.sub("", text).replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}")
            target = out_dir / f"{source.stem}_{suffix}.v"
            target.write_text(text)
            files.append(target)
    return files


def pattern_bits(generator, count):
    return [generator.randrange(2) for _ in range(count)]


def write_testbench(path, top, ports, chains, holds, scan_in, scan_out, period_ns, extra_cycles, seed):
    generator = random.Random(seed)
    clocks = sorted({clock for _, clock, _ in chains})
    for clock in clocks:
        if clock not in ports or ports[clock][0] != "input":
            fail(f"chain clock {clock} is not an input of {top}")
    for name in (scan_in, scan_out):
        if name not in ports:
            fail(f"{top} has no port {name}")
    chain_count = len(chains)
    if ports[scan_in][1] != chain_count or ports[scan_out][1] != chain_count:
        fail(f"{top} has {ports[scan_in][1]} scan inputs and {ports[scan_out][1]} scan outputs "
             f"for {chain_count} chains")
    for name in holds:
        if name not in ports or ports[name][0] != "input":
            fail(f"held port {name} is not an input of {top}")

    longest = max(length for _, _, length in chains)
    cycles = longest + extra_cycles
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines += ["  );", ""]

    # Patterns and expected lengths
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int CHAINS = {chain_count};")
    lines.append(f"  int lengths [CHAINS] = '{{{', '.join(str(length) for _, _, length in chains)}}};")
    for index, _, _ in chains:
        bits = pattern_bits(generator, cycles)
        value = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"  logic [CYCLES-1:0] pattern_{index} = {cycles}'b{value};")
    lines.append("")

    # Clocks
    half = period_ns / 2
    lines.append("  logic clock = 1'b0;")
    lines.append(f"  always #{half} clock = ~clock;")
    for clock in clocks:
        lines.append(f"  always @(clock) {clock} = clock;")
    lines.append("")

    lines.append("  int errors = 0;")
    lines.append("  int matched [CHAINS];")
    lines.append("  logic [CHAINS-1:0] sample;")
    lines.append("  logic [CHAINS-1:0] expected;")
    lines.append("  logic [CHAINS-1:0] known;")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in clocks:
            continue
        value = holds.get(name, 0)
        lines.append(f"    {name} = {width}'d{value};")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) matched[chain] = 0;")
    lines.append(f"    $display(\"scan_shift_tb: shifting {chain_count} chains for %0d cycles\", CYCLES);")
    lines.append("    @(negedge clock);")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      sample = {scan_out};")
    for index, _, length in chains:
        invert = length % 2
        lines.append(f"      known[{index}] = cycle >= lengths[{index}];")
        lines.append(f"      expected[{index}] = known[{index}] ? pattern_{index}[cycle - lengths[{index}]] ^ 1'b{invert} : 1'bx;")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (sample[chain] !== expected[chain]) begin")
    lines.append("          errors++;")
    lines.append("          if (errors <= 20)")
    lines.append("            $display(\"scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b\",")
    lines.append("                     chain, cycle, sample[chain], expected[chain]);")
    lines.append("        end else if (known[chain]) begin")
    lines.append("          matched[chain]++;")
    lines.append("        end")
    lines.append("      end")
    lines.append(f"      {scan_in} = {{" + ", ".join(f"pattern_{index}[cycle]" for index, _, _ in reversed(chains)) + "};")
    lines.append("      @(negedge clock);")
    lines.append("    end")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++)")
    lines.append("      $display(\"scan_shift_tb: chain %0d length %0d: %0d bits out as shifted in\",")
    lines.append("               chain, lengths[chain], matched[chain]);")
    lines.append("    if (errors == 0) begin")
    lines.append(f"      $display(\"{PASS_LINE}\");")
    lines.append("    end else begin")
    lines.append(f"      $display(\"{FAIL_LINE}: %0d mismatches\", errors);")
    lines.append("      $error(\"scan shift mismatches\");")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="placed netlists, the level's first")
    parser.add_argument("--chains", required=True, help="the level's chain report")
    parser.add_argument("--partition-chains", help="chain report of a hardened partition that the level holds")
    parser.add_argument("--partitions", type=int, default=0, help="instances of that partition, in chain order")
    parser.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="models of macros")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input held in shift")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra-cycles", type=int, default=64, help="cycles compared after the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulate", required=True, help="simulator command that takes -f FILE --top TOP")
    parser.add_argument("--simulator-options", default="", help="further simulator options")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True, help="work folder")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for netlist in arguments.netlist:
        if not Path(netlist).is_file():
            fail(f"no netlist {netlist}")

    # Expected chains: the level's own, then each partition instance's
    chains = read_chains(arguments.chains)
    say(f"{len(chains)} chains of {arguments.top} from {arguments.chains}")
    if arguments.partitions:
        if not arguments.partition_chains:
            fail("--partitions needs --partition-chains")
        block = read_chains(arguments.partition_chains)
        for _ in range(arguments.partitions):
            for _, clock, length in block:
                chains.append((len(chains), clock, length))
        say(f"{arguments.partitions} x {len(block)} partition chains from {arguments.partition_chains}")

    holds = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"bad hold {item}")
        holds[name] = int(value)

    ports = read_ports(arguments.netlist[0], arguments.top)
    testbench = out / "scan_shift_tb.sv"
    cycles = write_testbench(testbench, arguments.top, ports, chains, holds, arguments.scan_in,
                             arguments.scan_out, arguments.period_ns, arguments.extra_cycles, arguments.seed)
    say(f"testbench {testbench}: {cycles} cycles, longest chain {cycles - arguments.extra_cycles}")

    models = prepare_models(arguments.kit_models, out / "cells")
    file_list = out / "files.f"
    entries = [str(testbench.resolve())]
    entries += [str(Path(path).resolve()) for path in arguments.netlist + arguments.model]
    entries += [f"-v {path.resolve()}" for path in models]
    file_list.write_text("\n".join(entries) + "\n")

    # Run the simulator in four states, from an unknown start
    command = shlex.split(arguments.simulate) + shlex.split(arguments.simulator_options)
    command += ["-f", str(file_list.resolve()), "--top", "scan_shift_tb", "--seed", str(arguments.seed)]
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
        if line.startswith("scan_shift_tb:") or line.startswith("SCAN SHIFT"):
            print(line, flush=True)
    passed = any(line.strip() == PASS_LINE for line in output)
    failed = any(line.startswith(FAIL_LINE) for line in output)
    if result.returncode != 0 or not passed or failed:
        for line in output[-15:]:
            if not line.startswith("scan_shift_tb:"):
                print(f"  {line}", flush=True)
        fail(f"{arguments.top}: simulator exit {result.returncode} after {elapsed:.0f} s; log in {log}")
    say(f"PASS {arguments.top}: {len(chains)} chains shifted their patterns in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
