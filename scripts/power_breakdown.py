#!/usr/bin/env python3
# Power breakdown of a signed-off level

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.005
SRAM_MASTER = "fakeram_256x64"
PIPE_MASTER = "fie_pipe"

ROLES = [
    "clock tree drivers and repeaters",
    "clock balance pads",
    "clock gates",
    "registers",
    "hold buffers",
    "slew and length repeaters",
    "timing repair buffers",
    "logic rebuilt by timing repair",
    "port buffers",
    "scan enable and scan out buffers",
    "other logic",
    "tie, tap, fill and decap cells",
    "SRAMs",
    "pipes",
]

STEPS = [
    "synthesis",
    "clock tree",
    "timing repair",
    "hold repair",
    "slew and length repair",
    "ports",
    "scan",
    "ECO",
    "other",
]

CLOCK_TREE_PATTERNS = [
    r"^clock_",
    r"^clkbuf_",
    r"^clkload",
    r"_leaf_\d+$",
    r"_driver_\d+$",
    r"_branch_\d+_\d+$",
    r"_buffer$",
    r"_repeat_\d+(_\d+)?$",
    r"_pad_\d+_\d+$",
    r"_port_pad_\d+$",
]


class BreakdownError(Exception):
    pass


def progress(message):
    print(f"Power: {message}", flush=True)


def leaf_name(name):
    return name.rsplit(".", 1)[-1]


def is_buffer(master):
    return re.match(r"^(BUF|INV|CKINV|HB)", master) is not None


def is_register(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|SDH|SDL)", master) is not None


def is_physical(master):
    return re.match(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)", master) is not None


def is_clock_tree_name(name):
    leaf = leaf_name(name)
    if leaf.startswith("scan_"):
        return False
    return any(re.search(pattern, leaf) for pattern in CLOCK_TREE_PATTERNS)


# Role of one instance, by its master first and then by the name that the
# inserting step gave it
def role_of(name, master):
    leaf = leaf_name(name)
    if master == SRAM_MASTER:
        return "SRAMs"
    if master == PIPE_MASTER:
        return "pipes"
    if master.startswith("ICG"):
        return "clock gates"
    if is_register(master):
        return "registers"
    if is_physical(master):
        return "tie, tap, fill and decap cells"
    if re.match(r"^scan_(enable|out)_buffer", leaf):
        return "scan enable and scan out buffers"
    if re.search(r"(_pad_\d+_\d+|_port_pad_\d+)$", leaf) or leaf.startswith("clock_block_pad_"):
        return "clock balance pads"
    if is_clock_tree_name(name):
        return "clock tree drivers and repeaters"
    if re.match(r"^hold\d+$", leaf):
        return "hold buffers"
    if re.match(r"^(load_slew|max_length|wire)\d+$", leaf):
        return "slew and length repeaters"
    if re.match(r"^(rebuffer|split|clone|gate_clone)\d+$", leaf):
        return "timing repair buffers"
    if re.match(r"^remap\d+$", leaf):
        return "logic rebuilt by timing repair"
    if re.match(r"^(input|output)\d+$", leaf):
        return "port buffers"
    return "other logic"


# Step that inserted a buffer or inverter, by its name
def step_of(name, master):
    role = role_of(name, master)
    leaf = leaf_name(name)
    if role in ("clock tree drivers and repeaters", "clock balance pads"):
        return "clock tree"
    if role == "hold buffers":
        return "hold repair"
    if role == "slew and length repeaters":
        return "slew and length repair"
    if role in ("timing repair buffers", "logic rebuilt by timing repair"):
        return "timing repair"
    if role == "port buffers":
        return "ports"
    if role == "scan enable and scan out buffers":
        return "scan"
    if re.match(r"^_\d+_$", leaf):
        return "synthesis"
    return "other"


def unit_of(name, master, role):
    if "." in name:
        return re.sub(r"__(\d+)__", r"[\1]", name.split(".", 1)[0])
    if master == PIPE_MASTER:
        return name
    if role in ("registers", "other logic"):
        return "(top module)"
    return f"inserted: {role}"


def flavor_of(master):
    if master == SRAM_MASTER:
        return "SRAMs"
    if master == PIPE_MASTER:
        return "pipes"
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if not found:
        return "other"
    return {"SL": "SLVT (_SL)", "L": "LVT (_L)", "R": "RVT (_R)"}[found.group(1)]


# Inputs
def read_json(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path}: {error}")


def figure(report, key, path):
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path}: no figures")
    value = figures.get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise BreakdownError(f"{path}: missing figure {key}")
    return float(value)


def read_macro_mw(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}")
    table = limits.get("power", {}).get("macro_mw", {})
    if SRAM_MASTER not in table:
        raise BreakdownError(f"{path}: no [power] macro_mw.{SRAM_MASTER}")
    return float(table[SRAM_MASTER])


def read_instances(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()!r}")
            try:
                values = [float(text) * 1e3 for text in fields[2:]]
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line: {line.strip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows.append({"name": fields[0], "master": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# Toggle rate and duty of each pin: the set lines, then the loop that
# applies them, which carries no figures
def read_activity(path):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            found = pattern.match(line)
            if found:
                try:
                    activity[tcl_unescape(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise BreakdownError(f"{path}:{number}: unparsed line: {line!r}")
                continue
            if line.startswith("foreach {objects setter}"):
                break
            raise BreakdownError(f"{path}:{number}: unparsed line: {line!r}")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def read_particles(level_dir):
    bench = sorted((level_dir / "bench").glob("run.test=workload,*.log"))
    if len(bench) != 1:
        raise BreakdownError(f"{level_dir / 'bench'}: expected one workload log, found {len(bench)}")
    pattern = re.compile(r"^bench: workload done at cycle (\d+), (\d+) records checked$", re.M)
    counts = {}
    for path in [bench[0], level_dir / "activity" / "run.log"]:
        if not path.is_file():
            continue
        found = pattern.findall(path.read_text())
        if len(found) != 1:
            raise BreakdownError(f"{path}: no single line with the workload's particle count")
        counts[path] = int(found[0][1])
    if bench[0] not in counts:
        raise BreakdownError(f"{bench[0]}: no particle count")
    if len(set(counts.values())) != 1:
        raise BreakdownError("the bench and activity runs give different particle counts: "
                             + ", ".join(f"{path.name} {count}" for path, count in counts.items()))
    particles = counts[bench[0]]
    if particles <= 0:
        raise BreakdownError(f"{bench[0]}: no particles in the workload")
    return particles, bench[0]


def read_lef_sizes(folder):
    sizes = {}
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        raise BreakdownError(f"no LEF files in {folder}")
    for path in paths:
        macro = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return sizes


def unescape_identifier(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


# Flat netlist: ports and each instance's master and pin connections
def read_netlist(path, names_only=False):
    if not path.is_file():
        raise BreakdownError(f"missing file {path}")
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    instances = {}
    statement = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for part in re.split(r";(?=\s)", text):
        body = part.strip()
        if not body:
            continue
        keyword = body.split(None, 1)[0]
        if keyword == "endmodule":
            body = body[len("endmodule"):].strip()
            if not body:
                continue
            keyword = body.split(None, 1)[0]
        if keyword in ("module", "output", "inout", "wire", "assign"):
            continue
        if keyword == "input":
            for bus, name in re.findall(r"input\s+(\[\d+:\d+\]\s+)?(\S+)", body):
                inputs.add(unescape_identifier(name))
            continue
        found = statement.match(body)
        if not found:
            raise BreakdownError(f"{path}: unparsed statement: {body[:120]!r}")
        name = unescape_identifier(found.group(2))
        if names_only:
            instances[name] = None
            continue
        pins = {pin: unescape_identifier(net) for pin, net in connection.findall(found.group(3))}
        instances[name] = (found.group(1), pins)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return inputs, instances


# Clock gating: follow each register's clock pin back through buffers and
# inverters to a clock gate's output or a clock port
def trace_gating(netlist, rows, activity):
    inputs, instances = netlist
    drivers = {}
    for name, (master, pins) in instances.items():
        if master.startswith("ICG") and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name)
        elif is_buffer(master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = ("buffer", name)
    power = {row["name"]: row["total"] for row in rows}

    def walk(net):
        tree = []
        seen = set()
        while net in drivers and drivers[net][0] == "buffer":
            if net in seen:
                raise BreakdownError(f"clock trace: loop at net {net}")
            seen.add(net)
            tree.append(drivers[net][1])
            net = instances[drivers[net][1]][1]["A"]
        if net in drivers:
            return ("gate", drivers[net][1]), tree
        port = re.sub(r"\[\d+\]$", "", net)
        if net in inputs or port in inputs:
            return ("port", net), tree
        return ("other", net), tree

    # A buffer passes every clock edge on, so a register toggles exactly as
    # its gate or port does. A mismatch means the trace went astray.
    def check_clock_rate(name, source, activity):
        own = activity.get(f"{name}.CLK")
        if own is None:
            raise BreakdownError(f"activity: no toggle rate on {name}.CLK")
        if source[0] == "gate":
            expected = activity.get(f"{source[1]}.GCLK")
        elif source[0] == "port":
            expected = activity.get(source[1])
        else:
            return
        if expected is None:
            raise BreakdownError(f"activity: no toggle rate on the clock source {source[1]}")
        if abs(own[0] - expected[0]) > 0.01 * max(expected[0], 1.0):
            raise BreakdownError(f"clock trace: {name}.CLK toggles at {own[0]:.4g}/s, its source {source[1]} "
                                 f"at {expected[0]:.4g}/s")

    gates = {}
    ports = {}
    others = {}
    registers = 0
    for name, (master, pins) in instances.items():
        if master.startswith("ICG"):
            source, tree = walk(pins.get("CLK", ""))
            record = gates.setdefault(name, {"registers": 0, "tree": set(), "register_mw": 0.0})
            record["source"] = source
            continue
        if not is_register(master):
            continue
        if "CLK" not in pins:
            raise BreakdownError(f"register {name} ({master}) has no CLK pin in the netlist")
        registers += 1
        source, tree = walk(pins["CLK"])
        check_clock_rate(name, source, activity)
        if source[0] == "gate":
            record = gates.setdefault(source[1], {"registers": 0, "tree": set(), "register_mw": 0.0})
            record["registers"] += 1
            record["tree"].update(tree)
            record["register_mw"] += power.get(name, 0.0)
        elif source[0] == "port":
            ports[source[1]] = ports.get(source[1], 0) + 1
        else:
            others[source[1]] = others.get(source[1], 0) + 1
    for name, record in gates.items():
        clock = activity.get(f"{name}.CLK")
        gated = activity.get(f"{name}.GCLK")
        if clock is None or gated is None:
            raise BreakdownError(f"activity: no toggle rate on {name}.CLK or {name}.GCLK")
        if clock[0] <= 0:
            raise BreakdownError(f"activity: {name}.CLK never toggles")
        record["open"] = gated[0] / clock[0]
        record["gate_mw"] = power.get(name, 0.0) + sum(power.get(buffer, 0.0) for buffer in record["tree"])
    return {"registers": registers, "gates": gates, "ports": ports, "others": others}


# Tables
def number(value, digits=3):
    return f"{value:,.{digits}f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}")
        for cell in cells[1:]:
            lines.append(f"     - {cell}")
    return "\n".join(lines) + "\n"


def check_close(label, value, expected):
    if abs(value - expected) > TOLERANCE * abs(expected):
        raise BreakdownError(f"{label}: {value:.4f} mW against the report's {expected:.4f} mW, beyond 0.5 %")


def check_sum(label, value, expected):
    if expected == 0 or abs(value - expected) > TOLERANCE * abs(expected):
        raise BreakdownError(f"{label}: {value:.4f} mW against power_mw {expected:.4f} mW, beyond 0.5 %")


def breakdown(args):
    level_dir = Path(args.signoff)
    report_path = level_dir / "report.json"
    report = read_json(report_path)
    level = report.get("name") or level_dir.name
    macro_mw = read_macro_mw(Path(args.limits))
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj",
            "period_ns"]
    figures = {key: figure(report, key, report_path) for key in keys}
    total = figures["power_mw"]
    progress(f"{level}: power_mw {total:.3f} from {report_path}")

    particles, bench_log = read_particles(level_dir)
    progress(f"{level}: {particles} particles in the workload from {bench_log}")

    rows = read_instances(level_dir / "power" / "instances.tsv")
    progress(f"{level}: {len(rows)} instances")
    srams = [row for row in rows if row["master"] == SRAM_MASTER]
    pipes = [row for row in rows if row["master"] == PIPE_MASTER]
    pipe_mw = 0.0
    if pipes:
        if not args.pipe_report:
            raise BreakdownError(f"{level} holds {len(pipes)} pipes: give --pipe-report")
        pipe_path = Path(args.pipe_report)
        pipe_mw = figure(read_json(pipe_path), "power_mw", pipe_path)
        progress(f"{level}: each pipe counted at {pipe_mw:.3f} mW from {pipe_path}")
    additions = {row["name"]: macro_mw for row in srams}
    additions.update({row["name"]: pipe_mw for row in pipes})
    for row in rows:
        row["counted"] = row["total"] + additions.get(row["name"], 0.0)
        row["role"] = role_of(row["name"], row["master"])
        row["unit"] = unit_of(row["name"], row["master"], row["role"])

    liberty = {key: sum(row[key] for row in rows) for key in ("internal", "switching", "leakage", "total")}
    counted = sum(row["counted"] for row in rows)
    for key in ("internal", "switching", "leakage"):
        check_close(f"{key} power of the instances", liberty[key], figures[f"{key}_power_mw"])
    check_sum("instances with SRAM additions and pipes", counted, total)
    check_sum("clock, sequential, combinational and macro power",
              sum(figures[f"{key}_power_mw"] for key in ("clock", "sequential", "combinational", "macro")), total)

    sram_liberty = sum(row["total"] for row in srams)
    out = [f"{level} power\n{'=' * (len(level) + 6)}\n"]
    out.append(f"Figures are from sign-off's power check of the sustained workload at TT ({report_path}). "
               f"Each SRAM counts at its Liberty power plus the specification's {macro_mw:g} mW"
               + (f", and each pipe at its own sign-off figure of {pipe_mw:.3f} mW" if pipes else "")
               + ". The SRAM views are typical only, so every figure that includes the SRAMs is an estimate.\n")

    # Power by class
    additions_mw = total - liberty["internal"] - liberty["switching"] - liberty["leakage"]
    energy_pj = figures["workload_energy_nj"] * 1e3 / particles
    rows_class = [
        ["Internal", number(figures["internal_power_mw"]), "Liberty, all instances"],
        ["Switching", number(figures["switching_power_mw"]), "Liberty, all instances"],
        ["Leakage", number(figures["leakage_power_mw"]), "Liberty, all instances"],
        ["SRAM additions and pipes", number(additions_mw),
         f"{len(srams)} x {macro_mw:g} mW" + (f" + {len(pipes)} x {pipe_mw:.3f} mW" if pipes else "")],
        ["Clock", number(figures["clock_power_mw"]), ""],
        ["Sequential", number(figures["sequential_power_mw"]), ""],
        ["Combinational", number(figures["combinational_power_mw"]), ""],
        ["Macro", number(figures["macro_power_mw"]), "SRAMs and pipes as counted"],
        ["**Total (power_mw)**", f"**{number(total)}**", ""],
        ["Workload length (ns)", number(figures["workload_ns"], 2),
         f"core clock period {figures['period_ns']} ns"],
        ["Workload energy (nJ)", number(figures["workload_energy_nj"], 2), ""],
        ["Particles in the workload", str(particles), bench_log.name],
        ["Energy per particle (pJ)", number(energy_pj, 1),
         "of this level, over the whole block's particles" if level == PIPE_MASTER else "whole block"],
    ]
    out.append(list_table("Power by class (mW)", ["Class", "mW", "Note"], rows_class, [30, 12, 40]))

    # Own logic
    own = total - len(srams) * macro_mw - len(pipes) * pipe_mw
    rows_own = [["Level power (power_mw)", number(total)],
                [f"Less {len(srams)} SRAM additions of {macro_mw:g} mW", number(-len(srams) * macro_mw)]]
    if pipes:
        rows_own.append([f"Less {len(pipes)} pipes at {pipe_mw:.3f} mW", number(-len(pipes) * pipe_mw)])
    rows_own += [["**Own logic, as the project counts it**", f"**{number(own)}**"],
                 [f"of which the {len(srams)} SRAMs' Liberty power (mean {sram_liberty / max(len(srams), 1):.3f} mW)",
                  number(sram_liberty)],
                 ["of which standard cells", number(own - sram_liberty)]]
    out.append(list_table("Own logic power (mW)", ["Item", "mW"], rows_own, [60, 15]))

    # Power by unit
    units = {}
    for row in rows:
        entry = units.setdefault(row["unit"], {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                               "addition": 0.0, "counted": 0.0})
        entry["cells"] += 1
        for key in ("internal", "switching", "leakage", "counted"):
            entry[key] += row[key]
        entry["addition"] += row["counted"] - row["total"]
    check_sum("sum of the units", sum(entry["counted"] for entry in units.values()), total)
    rows_unit = [[name, entry["cells"], number(entry["internal"]), number(entry["switching"]),
                  number(entry["leakage"]), number(entry["addition"]), number(entry["counted"]),
                  f"{100 * entry['counted'] / total:.1f}"]
                 for name, entry in sorted(units.items(), key=lambda item: -item[1]["counted"])]
    rows_unit.append(["**Total**", len(rows), number(liberty["internal"]), number(liberty["switching"]),
                      number(liberty["leakage"]), number(counted - liberty["total"]), f"**{number(counted)}**",
                      "100.0"])
    out.append("Cells whose names carry a unit count in that unit. Cells that the flow inserted with names of "
               "their own count by their role, and synthesized cells and registers of the level's own module "
               "count as the top module.\n")
    out.append(list_table("Power by unit (mW)", ["Unit", "Cells", "Internal", "Switching", "Leakage",
                                                  "SRAM or pipe addition", "Total", "%"], rows_unit))

    # Power by role
    roles = {role: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "counted": 0.0}
             for role in ROLES}
    for row in rows:
        entry = roles[row["role"]]
        entry["cells"] += 1
        for key in ("internal", "switching", "leakage", "counted"):
            entry[key] += row[key]
    check_sum("sum of the roles", sum(entry["counted"] for entry in roles.values()), total)
    rows_role = []
    for role in ROLES:
        entry = roles[role]
        if role == "SRAMs":
            rows_role.append(["SRAMs, Liberty power", entry["cells"], number(entry["internal"]),
                              number(entry["switching"]), number(entry["leakage"]),
                              number(entry["internal"] + entry["switching"] + entry["leakage"])])
            rows_role.append([f"SRAMs, addition of {macro_mw:g} mW each", "", "", "", "",
                              number(len(srams) * macro_mw)])
            continue
        if role == "pipes":
            if pipes:
                rows_role.append([f"pipes, counted at {pipe_mw:.3f} mW each", entry["cells"], "", "", "",
                                  number(entry["counted"])])
            continue
        rows_role.append([role, entry["cells"], number(entry["internal"]), number(entry["switching"]),
                          number(entry["leakage"]), number(entry["counted"])])
    rows_role.append(["**Total**", len(rows), "", "", "", f"**{number(counted)}**"])
    own_roles = {role: entry for role, entry in roles.items() if role not in ("pipes",)}
    largest = max((role for role in own_roles if role != "SRAMs"), key=lambda role: own_roles[role]["counted"])
    out.append("Register internal power is mostly the clock pin's own power, which the Liberty gives on every "
               "clock edge whatever the data does. It is not split from the data pins' share here, because "
               "that table depends on each clock pin's slew and the flop's state, which the sign-off folder "
               f"does not record. Of the standard cells, *{largest}* hold the most power "
               f"({number(own_roles[largest]['counted'])} mW).\n")
    out.append(list_table("Power by cell role (mW)", ["Role", "Cells", "Internal", "Switching", "Leakage", "Total"],
                          rows_role))

    # Leakage by threshold flavor
    flavors = {}
    for row in rows:
        entry = flavors.setdefault(flavor_of(row["master"]), [0, 0.0])
        entry[0] += 1
        entry[1] += row["leakage"]
    check_close("leakage by flavor", sum(entry[1] for entry in flavors.values()), figures["leakage_power_mw"])
    order = ["SLVT (_SL)", "LVT (_L)", "RVT (_R)", "other", "SRAMs", "pipes"]
    rows_flavor = [[name, flavors[name][0], number(flavors[name][1], 4),
                    f"{100 * flavors[name][1] / figures['leakage_power_mw']:.1f}"]
                   for name in order if name in flavors]
    rows_flavor.append(["**Total**", len(rows), f"**{number(liberty['leakage'], 4)}**", "100.0"])
    note = "Pipes leak inside their own figure, which counts apart. " if pipes else ""
    out.append(f"Leakage at TT from the instances' figures. {note}\n")
    out.append(list_table("Leakage by threshold flavor (mW)", ["Flavor", "Cells", "Leakage", "%"], rows_flavor))

    # Buffers and inverters by inserting step
    sizes = read_lef_sizes(args.lef_dir)
    stages = []
    for text in args.stage or []:
        label, _, path = text.partition("=")
        if not path:
            raise BreakdownError(f"--stage {text}: expected LABEL=NETLIST")
        names = set(read_netlist(Path(path), names_only=True)[1])
        progress(f"{level}: stage {label}, {len(names)} instances from {path}")
        stages.append((label, names))
    steps = {step: {"cells": 0, "area": 0.0, "counted": 0.0, "stages": {}} for step in STEPS}
    missing_area = set()
    eco_steps = {}
    cell_area = 0.0
    for row in rows:
        area = sizes.get(row["master"])
        if area is None and row["master"] != PIPE_MASTER:
            missing_area.add(row["master"])
        if row["master"] not in (SRAM_MASTER, PIPE_MASTER) and area is not None:
            cell_area += area
        if not is_buffer(row["master"]):
            continue
        first = "final"
        for label, names in stages:
            if row["name"] in names:
                first = label
                break
        step = step_of(row["name"], row["master"])
        if args.eco and stages and first == "final":
            named = step_of(row["name"], row["master"])
            eco_steps[named] = eco_steps.get(named, 0) + 1
            step = "ECO"
        entry = steps[step]
        entry["cells"] += 1
        entry["area"] += area or 0.0
        entry["counted"] += row["counted"]
        entry["stages"][first] = entry["stages"].get(first, 0) + 1
    if missing_area:
        raise BreakdownError(f"no LEF size for {', '.join(sorted(missing_area))}")
    stage_labels = [label for label, _ in stages] + (["final"] if stages else [])
    rows_step = []
    for step in STEPS:
        entry = steps[step]
        if entry["cells"] == 0 and step in ("ECO", "other"):
            continue
        label = step
        if step == "ECO" and eco_steps:
            label = "ECO (" + ", ".join(f"{count} {named}" for named, count in sorted(eco_steps.items())) + ")"
        rows_step.append([label, entry["cells"], number(entry["area"], 2), number(entry["counted"])]
                         + [entry["stages"].get(label, 0) for label in stage_labels])
    buffers = sum(entry["cells"] for entry in steps.values())
    buffer_area = sum(entry["area"] for entry in steps.values())
    rows_step.append(["**All buffers and inverters**", buffers, number(buffer_area, 2),
                      number(sum(entry["counted"] for entry in steps.values()))]
                     + [sum(entry["stages"].get(label, 0) for entry in steps.values()) for label in stage_labels])
    standard = [row for row in rows if row["master"] not in (SRAM_MASTER, PIPE_MASTER)]
    logic = [row for row in standard if not re.match(r"^(FILLER|DECAP|TAPCELL)", row["master"])]
    logic_area = sum(sizes[row["master"]] for row in logic)
    rows_step.append(["Standard cells without tap, fill and decap", len(logic), number(logic_area, 2), ""]
                     + [""] * len(stage_labels))
    rows_step.append(["All standard cells", len(standard), number(cell_area, 2), ""] + [""] * len(stage_labels))
    macro_area = sum(sizes[row["master"]] for row in srams)
    rows_step.append([f"{len(srams)} SRAMs", len(srams), number(macro_area, 2), ""] + [""] * len(stage_labels))
    text = ("The step comes from the name that each step gives its cells: the clock tree script and its "
            "balance (clock_*, *_leaf_*, *_driver_*, *_branch_*, *_buffer, *_repeat_*, *_pad_*), timing repair "
            "(rebuffer*, split*), hold repair (hold*), slew and length repair (load_slew*, max_length*, wire*), "
            "port buffering (input*, output*) and the scan hook (scan_enable_buffer*, scan_out_buffer*). "
            "Buffers of the placement's design repair are also named rebuffer*, so the timing repair row "
            "holds them too. ")
    if stages:
        text += ("The stage columns count each cell at the first stage database that holds it, so a cell "
                 "that a later stage took out and put back counts at the later stage. ")
        if args.eco:
            text += "Cells that only the final layout holds count as the ECO's. "
    else:
        text += "No stage netlists were given, so cells of an ECO count under the name of their repair. "
    text += ("Areas are the LEF sizes of the masters. Sign-off gives "
             f"{figure(report, 'cell_area_um2', report_path):,.2f} um2 of standard cells "
             f"({figure(report, 'placed_cells', report_path):,.0f} placed cells).\n")
    out.append(text)
    out.append(list_table("Buffers and inverters by inserting step",
                          ["Step", "Cells", "Area (um2)", "Power (mW)"] + stage_labels, rows_step))

    # Clock gating
    netlist = read_netlist(level_dir / "layout" / "final.v")
    activity = read_activity(level_dir / "activity" / "activity.tcl")
    progress(f"{level}: {len(netlist[1])} instances in the netlist, {len(activity)} pins with activity")
    gating = trace_gating(netlist, rows, activity)
    registers = gating["registers"]
    if registers == 0:
        raise BreakdownError(f"{level}: no registers in the netlist")
    gated = sum(record["registers"] for record in gating["gates"].values())
    weighted = sum(record["registers"] * record["open"] for record in gating["gates"].values())
    clock_rate = max(rate for rate, _ in (activity[f"{name}.CLK"] for name in gating["gates"])) \
        if gating["gates"] else 0.0
    rows_summary = [["Registers", registers],
                    ["Behind a clock gate", f"{gated} ({100 * gated / registers:.1f} %)"]]
    for port, count in sorted(gating["ports"].items()):
        rows_summary.append([f"Straight from the port {port}", f"{count} ({100 * count / registers:.1f} %)"])
    for net, count in sorted(gating["others"].items()):
        rows_summary.append([f"From another driver (net {net})", count])
    if gated:
        rows_summary.append(["Mean open share of the gates, weighted by registers", f"{100 * weighted / gated:.1f} %"])
    out.append("Each register's clock pin is followed back through the clock buffers of the final netlist to a "
               "clock gate's output or a clock port. A gate is open for the share of cycles given by its "
               "output's toggle rate over its input's in the workload's activity. Power is the gate, the clock "
               "buffers between it and its registers, and, apart, the registers.\n")
    out.append(list_table("Clock gating summary", ["Item", "Value"], rows_summary, [60, 25]))
    rows_gate = []
    for name, record in sorted(gating["gates"].items(),
                               key=lambda item: (-(item[1]["gate_mw"] + item[1]["register_mw"]), item[0])):
        rows_gate.append([f"``{name}``", record["registers"], f"{100 * record['open']:.1f}",
                          number(record["gate_mw"]), number(record["register_mw"])])
    rows_gate.append(["**Weighted mean**", gated, f"{100 * weighted / gated:.1f}" if gated else "", "", ""])
    out.append(list_table("Clock gates by power", ["Gate", "Registers", "Open (%)", "Gate and tree (mW)",
                                                   "Registers (mW)"], rows_gate))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(out))
    progress(f"{level}: wrote {args.out}")


# Summary for the hand-off folder
def summary(args):
    pipe_dir = Path(args.pipe)
    top_dir = Path(args.top)
    pipe_report = read_json(pipe_dir / "report.json")
    top_report = read_json(top_dir / "report.json")
    macro_mw = read_macro_mw(Path(args.limits))
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj",
            "period_ns"]
    pipe = {key: figure(pipe_report, key, pipe_dir / "report.json") for key in keys}
    top = {key: figure(top_report, key, top_dir / "report.json") for key in keys}
    particles, bench_log = read_particles(top_dir)
    rows = read_instances(top_dir / "power" / "instances.tsv")
    srams = sum(1 for row in rows if row["master"] == SRAM_MASTER)
    pipes = sum(1 for row in rows if row["master"] == PIPE_MASTER)
    sram_liberty = sum(row["total"] for row in rows if row["master"] == SRAM_MASTER)
    pipe_srams = sum(1 for row in read_instances(pipe_dir / "power" / "instances.tsv")
                     if row["master"] == SRAM_MASTER)
    if pipes == 0:
        raise BreakdownError(f"{top_dir}: the top holds no pipes")
    liberty = sum(row["total"] for row in rows)
    check_sum("top instances with SRAM additions and pipes",
              liberty + srams * macro_mw + pipes * pipe["power_mw"], top["power_mw"])
    own = top["power_mw"] - srams * macro_mw - pipes * pipe["power_mw"]
    width = 44
    lines = ["Starling-FIE power summary", ""]
    lines.append(f"Sustained workload at TT: {top['workload_ns']:,.2f} ns at a {top['period_ns']} ns core clock "
                 f"({1e3 / top['period_ns']:,.0f} MHz), {particles} particles.")
    lines.append("")
    lines.append("Power by level (mW)")
    lines.append(f"  {'One pipe (fie_pipe)':<{width}}{pipe['power_mw']:>10.3f}")
    lines.append(f"  {f'{pipes} pipes':<{width}}{pipes * pipe['power_mw']:>10.3f}")
    lines.append(f"  {'Top own logic, SRAMs at Liberty power':<{width}}{own:>10.3f}")
    lines.append(f"  {f'  of which the {srams} SRAMs':<{width}}{sram_liberty:>10.3f}")
    lines.append(f"  {f'Top SRAM additions, {srams} x {macro_mw:g} mW':<{width}}{srams * macro_mw:>10.3f}")
    lines.append(f"  {'Whole block (starling_fie)':<{width}}{top['power_mw']:>10.3f}")
    lines.append("")
    lines.append("Power by class (mW)")
    lines.append(f"  {'':<{width - 20}}{'fie_pipe':>10}{'starling_fie':>16}")
    for key, label in [("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
                       ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"),
                       ("sequential_power_mw", "Sequential"), ("combinational_power_mw", "Combinational"),
                       ("macro_power_mw", "Macro (SRAMs and pipes)"), ("power_mw", "Total")]:
        lines.append(f"  {label:<{width - 20}}{pipe[key]:>10.3f}{top[key]:>16.3f}")
    lines.append("")
    lines.append(f"Workload energy: {top['workload_energy_nj']:,.1f} nJ for the block, "
                 f"{top['workload_energy_nj'] * 1e3 / particles:,.0f} pJ per particle.")
    lines.append("")
    lines.append(f"Each SRAM ({pipe_srams} in each pipe, {srams} in the top) counts at its Liberty power "
                 f"(about {sram_liberty / srams:.1f} mW, nearly all of it internal power) plus the specification's "
                 f"{macro_mw:g} mW, and each pipe at its own sign-off figure. The SRAM views are typical only, "
                 "so every figure that includes the SRAMs is an estimate. Internal, switching and leakage "
                 "power leave out the SRAM additions and the pipes.")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    progress(f"summary: wrote {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off level")
    parser.add_argument("--summary", action="store_true", help="write the hand-off summary of both levels")
    parser.add_argument("--signoff", help="sign-off folder of the level")
    parser.add_argument("--limits", required=True, help="the level's limits file with [power] macro_mw")
    parser.add_argument("--pipe-report", help="the pipe's report.json, for the top")
    parser.add_argument("--lef-dir", help="folder of the kit's LEF files, for cell areas")
    parser.add_argument("--stage", action="append", help="LABEL=NETLIST of a stage database, in flow order")
    parser.add_argument("--eco", action="store_true", help="cells new after the last stage are the ECO's")
    parser.add_argument("--pipe", help="the pipe's sign-off folder, for --summary")
    parser.add_argument("--top", help="the top's sign-off folder, for --summary")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.summary:
            if not args.pipe or not args.top:
                raise BreakdownError("--summary needs --pipe and --top")
            summary(args)
        else:
            if not args.signoff or not args.lef_dir:
                raise BreakdownError("give --signoff and --lef-dir")
            breakdown(args)
    except BreakdownError as error:
        print(f"Power: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
