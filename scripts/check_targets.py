#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

SLVT_MAX_PCT = 25.0
SLVT_PATTERN = "*_SL"
# The pipe outline is set before placement from the synthesized area and a
# growth estimate for scan, the clock tree and repair. The routed figure
# then follows the repair, whose cell area moves by about 5% from one run
# to the next, which is 2 points of utilization either way.
UTILIZATION_PCT = 54.0
UTILIZATION_BAND_PCT = 2.0
CHANNEL_MAX_UM = 12.0
# The outline script sets the die width from its height exactly. The band
# leaves room for snapping the die to the site and row grid.
DIE_RATIO = 1.5
DIE_RATIO_BAND = 0.01
TRUNK_MIN_PCT = 95.0
IR_TOTAL_MAX_PCT = 2.0
LEVELS = ("fie_pipe", "starling_fie")
# Clock slew sessions: each level alone and both flat, in each functional
# mode at each corner. Shift sessions are read too where they are present.
CLOCK_SLEW_SCOPES = {"fie_pipe": ("fie_pipe",), "starling_fie": ("starling_fie",), "flat": LEVELS}
CLOCK_SLEW_MODES = ("func_fresh", "func_aged")
CLOCK_SLEW_OPTIONAL_MODES = ("shift_fresh", "shift_aged")
CLOCK_SLEW_CORNERS = ("SS", "TT", "FF")
CLOCK_SLEW_COUNTS = ("clock_sources", "clock_nets", "clock_pins", "clock_sinks", "unannotated_clock_nets", "over_limit")
# Register clock latency of the session, read where given
CLOCK_SLEW_LATENCIES = ("latency_late_mean_ps", "latency_early_mean_ps", "latency_latest_ps")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}


class InputError(Exception):
    pass


class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)

    def area(self):
        return (self.x1 - self.x0) * (self.y1 - self.y0)


# Readers

def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            if not size or not kind:
                raise InputError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[pin] = (direction[1] if direction else "INPUT", use[1] if use else "SIGNAL")
            macros[name] = {"size": (float(size[1]), float(size[2])), "class": kind[1], "pins": pins}
    if not macros:
        raise InputError("no macros in the LEF files")
    return macros


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    design = {
        "path": str(path),
        "name": (re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M) or [None, None])[1],
        "dbu": int(units[1]),
        "die": Rect(min(p[0] for p in points), min(p[1] for p in points),
                    max(p[0] for p in points), max(p[1] for p in points)),
        "rows": [],
        "components": {},
        "nets": {},
        "pins": {},
    }
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        design["rows"].append((row[1],) + tuple(int(value) for value in row.groups()[1:]))

    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        sections[name] = match[1] if match else ""
    if not sections["COMPONENTS"].strip():
        raise InputError(f"{path}: no COMPONENTS")

    placement = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for statement in sections["COMPONENTS"].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise InputError(f"{path}: unreadable component: {statement[:80]}")
        place = placement.search(statement)
        design["components"][match[1]] = {
            "master": match[2],
            "location": (int(place[2]), int(place[3])) if place else None,
            "orientation": place[4] if place else None,
        }

    for statement in sections["PINS"].split(";"):
        match = re.match(r"\s*-\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement, re.S)
        if match:
            design["pins"][match[1]] = match[2]

    # Keep each net's terminals, and its routing as text for the few nets measured
    for statement in sections["NETS"].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise InputError(f"{path}: unreadable net: {statement[:80]}")
        head, plus, rest = statement[match.end():].partition("+")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][match[1]] = {"terminals": terminals, "rest": plus + rest}
    if not design["nets"]:
        raise InputError(f"{path}: no NETS")
    return design


def wire_by_layer(routing):
    # Sum the centre lines of the routed segments by layer, without vias and patches
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    lengths = {}
    layer = None
    previous = None
    index = 0
    routed = False
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            routed = keyword in ROUTE_KEYWORDS
            if routed:
                layer = tokens[index + 2]
                previous = None
                index += 3
            else:
                index += 2
            continue
        if not routed:
            index += 1
            continue
        if token == "NEW":
            layer = tokens[index + 1]
            previous = None
            index += 2
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise InputError(f"unreadable route point: {' '.join(tokens[index:end + 1])}")
            x = previous[0] if values[0] == "*" and previous else int(values[0])
            y = previous[1] if values[1] == "*" and previous else int(values[1])
            if previous is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            index = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "VIRTUAL":
            previous = None
            index += 1
        else:
            # A via name or TAPER
            index += 1
    return lengths


def sha256(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The level model

class Level:
    def __init__(self, name, design, macros):
        self.name = name
        self.design = design
        self.macros = macros
        self.dbu = design["dbu"]
        missing = sorted({item["master"] for item in design["components"].values()} - set(macros))
        if missing:
            raise InputError(f"{design['path']}: no LEF for {', '.join(missing[:5])}")
        self.net_of = {}
        for net, item in design["nets"].items():
            for owner, pin in item["terminals"]:
                self.net_of[(owner, pin)] = net

    def um(self, value):
        return value / self.dbu

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def kind(self, instance):
        return self.macros[self.master(instance)]["class"]

    def box(self, instance, size=None):
        item = self.design["components"][instance]
        if item["location"] is None:
            raise InputError(f"{self.design['path']}: {instance} is not placed")
        width, height = size or self.macros[item["master"]]["size"]
        width, height = round(width * self.dbu), round(height * self.dbu)
        if item["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = item["location"]
        return Rect(x, y, x + width, y + height)

    def core(self):
        # Take the rows and the macros that cut them, since a DEF holds no core box
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.design["rows"]:
            site_height = round(self.row_height() * self.dbu)
            boxes.append(Rect(x, y, x + count_x * step_x, y + max(count_y * step_y, site_height)))
        boxes += [self.box(name) for name in self.design["components"] if self.kind(name) == "BLOCK"]
        if not boxes:
            raise InputError(f"{self.design['path']}: no rows")
        return Rect(min(box.x0 for box in boxes), min(box.y0 for box in boxes),
                    max(box.x1 for box in boxes), max(box.y1 for box in boxes))

    def row_height(self):
        heights = [self.macros[item["master"]]["size"][1] for name, item in self.design["components"].items()
                   if self.macros[item["master"]]["class"] == "CORE"]
        if not heights:
            raise InputError(f"{self.design['path']}: no standard cells")
        return min(heights)

    def logic_cells(self):
        # Standard cells that do logic, as the flow's placement report counts them
        return [name for name in self.design["components"] if self.kind(name) == "CORE"]

    def is_input(self, owner, pin):
        if owner == "PIN":
            return self.design["pins"].get(pin) == "OUTPUT"
        direction, use = self.macros[self.master(owner)]["pins"].get(pin, ("", ""))
        return direction == "INPUT" and use not in ("POWER", "GROUND")

    def outputs(self, owner):
        return [pin for pin, (direction, use) in self.macros[self.master(owner)]["pins"].items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def trunk(self, clock, repeaters, gates, blocks):
        # Walk from the clock pin through repeaters. A net belongs to the trunk
        # while it reaches only repeaters, clock gates and blocks. A net that
        # reaches a register or SRAM clock pin is a leaf net.
        start = self.net_of.get(("PIN", clock))
        if start is None:
            raise InputError(f"{self.design['path']}: no net on the pin {clock}")
        trunk = []
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            following = []
            leaf = False
            for owner, pin in self.design["nets"][net]["terminals"]:
                if owner == "PIN" or not self.is_input(owner, pin):
                    continue
                master = self.master(owner)
                if any(fnmatch.fnmatchcase(master, pattern) for pattern in repeaters):
                    following += [self.net_of[(owner, output)] for output in self.outputs(owner)
                                  if (owner, output) in self.net_of]
                elif not any(fnmatch.fnmatchcase(master, pattern) for pattern in gates) and master not in blocks:
                    leaf = True
            if not leaf:
                trunk.append(net)
                pending += following
        return trunk


# Checks

class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, figure):
        self.results.append((name, passed))
        print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {figure}", flush=True)


def slvt_counts(level):
    cells = level.logic_cells()
    slvt = sum(1 for name in cells if fnmatch.fnmatchcase(level.master(name), SLVT_PATTERN))
    return slvt, len(cells)


def check_slvt(report, levels, partition, instances):
    counts = {}
    for name, level in levels.items():
        slvt, cells = slvt_counts(level)
        counts[name] = (slvt, cells)
        share = 100.0 * slvt / cells if cells else 100.0
        report.add(f"SLVT {name}", cells > 0 and share <= SLVT_MAX_PCT,
                   f"{share:.1f}% ({slvt} of {cells} logic cells; at most {SLVT_MAX_PCT:.0f}%)")
    if partition in counts and len(counts) == len(LEVELS):
        top = [name for name in LEVELS if name != partition][0]
        slvt = counts[top][0] + instances * counts[partition][0]
        cells = counts[top][1] + instances * counts[partition][1]
        share = 100.0 * slvt / cells if cells else 100.0
        report.add("SLVT whole block", cells > 0 and instances > 0 and share <= SLVT_MAX_PCT,
                   f"{share:.1f}% ({slvt} of {cells} logic cells, the top and {instances} pipes; "
                   f"at most {SLVT_MAX_PCT:.0f}%)")


def check_utilization(report, level):
    core = level.core()
    used = 0
    for name in level.design["components"]:
        kind = level.kind(name)
        if kind.startswith(("CORE", "BLOCK")) and kind != "CORE SPACER":
            used += level.box(name).area()
    figure = 100.0 * used / core.area()
    low, high = UTILIZATION_PCT - UTILIZATION_BAND_PCT, UTILIZATION_PCT + UTILIZATION_BAND_PCT
    report.add(f"utilization {level.name}", low <= figure <= high,
               f"{figure:.1f}% of the core {level.um(core.x1 - core.x0):.2f} x {level.um(core.y1 - core.y0):.2f} um "
               f"(cells, taps and SRAMs, no fill; {UTILIZATION_PCT:.0f} +/- {UTILIZATION_BAND_PCT:.0f})")


def check_outline(report, top, pipe):
    die = top.design["die"]
    ratio = (die.x1 - die.x0) / (die.y1 - die.y0)
    report.add("die aspect", abs(ratio - DIE_RATIO) <= DIE_RATIO * DIE_RATIO_BAND,
               f"{top.um(die.x1 - die.x0):.2f} x {top.um(die.y1 - die.y0):.2f} um, {ratio:.3f}:1 "
               f"(target {DIE_RATIO}:1 within {DIE_RATIO_BAND:.0%})")
    if pipe is None:
        return 0
    pipe_die = pipe.design["die"]
    size = (pipe.um(pipe_die.x1 - pipe_die.x0), pipe.um(pipe_die.y1 - pipe_die.y0))
    pipes = [name for name in top.design["components"] if top.master(name) == pipe.name]
    middle = (die.x0 + die.x1) / 2
    columns = {"west": [], "east": []}
    for name in pipes:
        box = top.box(name, size)
        columns["west" if (box.x0 + box.x1) / 2 < middle else "east"].append((box.y0, name, box))
    for column, members in columns.items():
        if len(members) != 2:
            report.add(f"channel {column}", False, f"the {column} column holds {len(members)} pipes, not 2")
            continue
        (_, lower_name, lower), (_, upper_name, upper) = sorted(members)
        gap = top.um(upper.y0 - lower.y1)
        report.add(f"channel {column}", 0 <= gap <= CHANNEL_MAX_UM,
                   f"{gap:.2f} um between {lower_name} and {upper_name} (at most {CHANNEL_MAX_UM:.0f})")
    return len(pipes)


def check_trunk(report, level, clock, layers, repeaters, gates, blocks, flow_report):
    nets = level.trunk(clock, repeaters, gates, blocks)
    lengths = {}
    for net in nets:
        for layer, length in wire_by_layer(level.design["nets"][net]["rest"]).items():
            lengths[layer] = lengths.get(layer, 0) + length
    total = sum(lengths.values())
    assigned = sum(length for layer, length in lengths.items() if layer in layers)
    by_layer = ", ".join(f"{layer} {level.um(length):.1f}" for layer, length in sorted(lengths.items()))
    note = ""
    if flow_report:
        match = re.search(r"^trunk_on_\S+_pct\s+([\d.]+)", read_text(flow_report), re.M)
        note = f"; the flow's report reads {match[1]}%" if match else "; the flow's report has no share"
    if total == 0:
        report.add(f"trunk layers {level.name}", False,
                   f"the trunk of {clock} ({len(nets)} nets) has no routed wire{note}")
        return
    share = 100.0 * assigned / total
    report.add(f"trunk layers {level.name}", share >= TRUNK_MIN_PCT,
               f"{share:.1f}% of {level.um(total):.1f} um on {'-'.join(layers)} "
               f"({len(nets)} nets; {by_layer} um; at least {TRUNK_MIN_PCT:.0f}%){note}")


def read_drop(report, name, path, def_path, limit):
    # The drop on each rail of one level, from its sign-off report of this layout
    try:
        data = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        report.add(f"IR drop {name}", False, f"{path} is no JSON: {error}")
        return None
    if "ir" in data.get("not_run", []) or "ir" not in data.get("checks", {}):
        report.add(f"IR drop {name}", False, f"{path}: sign-off did not run ir")
        return None
    worst = data.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        report.add(f"IR drop {name}", False, f"{path} has no figure ir_drop_pct")
        return None
    rails = {}
    for item in data["checks"]["ir"].get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if match and figure:
            rails[match[1]] = float(figure[1])
    if not rails or abs(max(rails.values()) - worst) > 1e-3:
        report.add(f"IR drop {name}", False, f"{path}: the rails' drops {rails} do not give ir_drop_pct {worst}")
        return None
    if def_path is not None and sha256(def_path) not in data.get("inputs", {}).values():
        report.add(f"IR drop {name}", False, f"{path} is of another layout than {def_path} ({worst:.2f}%)")
        return None
    listed = ", ".join(f"{rail} {drop:.3f}%" for rail, drop in sorted(rails.items()))
    report.add(f"IR drop {name}", worst <= limit, f"{listed} (at most {limit:g}% a rail; {path})")
    return rails


def read_clock_slew(path, scope, mode, corner):
    # One session's result, every line of which must be known
    values = {"inputs": [], "over": []}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) == 3 and fields[0] == "input" and fields[1] in ("netlist", "spef"):
                values["inputs"].append(fields[2])
            elif len(fields) == 3 and fields[0] == "over":
                values["over"].append((fields[1], float(fields[2])))
            elif len(fields) == 2 and fields[0] in ("scope", "design", "mode", "age", "corner", "worst_pin",
                                                     "latency_latest_pin"):
                values[fields[0]] = fields[1]
            elif len(fields) == 2 and fields[0] in ("limit_ps", "worst_ps") + CLOCK_SLEW_LATENCIES:
                values[fields[0]] = float(fields[1])
            elif len(fields) == 2 and fields[0] in CLOCK_SLEW_COUNTS + ("latency_registers", "balance_pads"):
                values[fields[0]] = int(fields[1])
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unreadable line: {line[:80]}")
    missing = [key for key in ("scope", "design", "mode", "age", "corner", "limit_ps", "worst_ps", "worst_pin")
               + CLOCK_SLEW_COUNTS if key not in values]
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    design = "starling_fie" if scope == "flat" else scope
    expected = {"scope": scope, "design": design, "mode": mode, "age": mode.split("_")[1], "corner": corner}
    wrong = [f"{key} {values[key]}" for key, value in expected.items() if values[key] != value]
    if wrong:
        raise InputError(f"{path} is of another session ({', '.join(wrong)})")
    if values["clock_pins"] <= 0 or values["clock_sinks"] <= 0 or values["clock_nets"] <= 0:
        raise InputError(f"{path} reads {values['clock_pins']} clock pins and {values['clock_sinks']} sinks")
    if values["unannotated_clock_nets"]:
        raise InputError(f"{path}: {values['unannotated_clock_nets']} clock nets without parasitics")
    if len(values["over"]) != values["over_limit"] or (not values["over"] and values["worst_ps"] > values["limit_ps"]):
        raise InputError(f"{path}: {values['over_limit']} pins over the limit, but {len(values['over'])} listed "
                         f"and the worst at {values['worst_ps']} ps")
    if not values["inputs"]:
        raise InputError(f"{path} names no netlist or parasitics")
    for name in values["inputs"]:
        if not Path(name).is_file():
            raise InputError(f"{path} read {name}, which is missing now")
        if Path(name).stat().st_mtime > Path(path).stat().st_mtime:
            raise InputError(f"{path} is older than {name}, which it read")
    return values


def check_clock_slew(report, folder, limit_tables):
    # Slew at every pin of every clock net against the specification's limit
    name = "clock slew"
    if folder is None:
        report.add(name, False, "no folder of clock slew sessions given")
        return
    limits = {}
    for scope, levels in CLOCK_SLEW_SCOPES.items():
        found = [limit_tables[level].get("clock_slew_ps") for level in levels]
        if any(not isinstance(limit, (int, float)) for limit in found):
            report.add(name, False, f"no clock_slew_ps in the limits of {' and '.join(levels)}")
            return
        limits[scope] = min(found)
    folder = Path(folder)
    sessions = [(scope, mode, corner, True) for scope in CLOCK_SLEW_SCOPES for mode in CLOCK_SLEW_MODES
                for corner in CLOCK_SLEW_CORNERS]
    sessions += [(scope, mode, corner, False) for scope in CLOCK_SLEW_SCOPES for mode in CLOCK_SLEW_OPTIONAL_MODES
                 for corner in CLOCK_SLEW_CORNERS]
    problems = []
    results = []
    for scope, mode, corner, needed in sessions:
        path = folder / f"{scope}_{mode}_{corner}.txt"
        if not path.is_file():
            if needed:
                problems.append(f"{path.name} is missing")
            continue
        if path.stat().st_size == 0:
            problems.append(f"{path.name} is empty")
            continue
        try:
            values = read_clock_slew(path, scope, mode, corner)
        except InputError as error:
            problems.append(str(error))
            continue
        if abs(values["limit_ps"] - limits[scope]) > 1e-6:
            problems.append(f"{path.name} holds the pins to {values['limit_ps']:g} ps, not the specification's "
                            f"{limits[scope]:g}")
            continue
        results.append((scope, mode, corner, values))

    over = [(scope, mode, corner, pin, slew) for scope, mode, corner, values in results for pin, slew in values["over"]]
    figure = []
    if results:
        scope, mode, corner, values = max(results, key=lambda result: result[3]["worst_ps"])
        figure.append(f"worst {values['worst_ps']:.1f} ps at {values['worst_pin']} ({scope} {mode} {corner})")
        if over:
            failing = sorted({(scope, mode, corner) for scope, mode, corner, _, _ in over})
            pins = sorted({pin for _, _, _, pin, _ in over})
            listed = "" if pins == [values["worst_pin"]] else f" ({', '.join(pins[:3])}{', ...' if len(pins) > 3 else ''})"
            figure.append(f"{len(pins)} {'pin' if len(pins) == 1 else 'pins'} over the limit in {len(failing)} of "
                          f"{len(results)} sessions{listed}")
        else:
            pins = sum(values["clock_pins"] for _, _, _, values in results)
            figure.append(f"{len(results)} sessions, {pins} clock pins read")
    else:
        figure.append("no session read")
    if problems:
        figure.append(f"{len(problems)} {'session' if len(problems) == 1 else 'sessions'} not read: {problems[0]}"
                      + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
    limit_text = "/".join(f"{limit:g}" for limit in sorted(set(limits.values())))
    report.add(name, bool(results) and not over and not problems,
               f"{'; '.join(figure)} (at most {limit_text} ps on clock nets; {folder})")


def main():
    parser = argparse.ArgumentParser(description="Hold the routed levels to the targets that sign-off does not measure.")
    parser.add_argument("--pipe-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="kit, SRAM and pipe abstract LEF")
    parser.add_argument("--grade", required=True, help="the grade settings with the trunk layers")
    parser.add_argument("--pipe-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--pipe-report", required=True, help="the pipe's sign-off report.json")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--pipe-clock-wires", help="the flow's clock wire report of the pipe, shown beside")
    parser.add_argument("--top-clock-wires", help="the flow's clock wire report of the top, shown beside")
    parser.add_argument("--clock-slew", help="the folder of clock slew sessions, one file each")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--repeaters", nargs="+", default=["BUF*", "HB*", "INV*"])
    parser.add_argument("--gates", nargs="+", default=["ICG*"])
    parser.add_argument("--pipes", type=int, default=4, help="pipe instances the top must hold")
    arguments = parser.parse_args()
    print(f"check_targets: {arguments.pipe_def} and {arguments.top_def}", flush=True)

    report = Report()
    partition, top_name = LEVELS
    defs = {partition: arguments.pipe_def, top_name: arguments.top_def}
    reports = {partition: arguments.pipe_report, top_name: arguments.top_report}
    limits_files = {partition: arguments.pipe_limits, top_name: arguments.top_limits}
    clock_wires = {partition: arguments.pipe_clock_wires, top_name: arguments.top_clock_wires}
    try:
        macros = read_lefs(arguments.lef)
        grade = tomllib.loads(read_text(arguments.grade))
        trunk_layers = grade["trunk"]
        limit_tables = {name: tomllib.loads(read_text(path))["limits"] for name, path in limits_files.items()}
        limits = {name: table["ir_drop_pct"] for name, table in limit_tables.items()}
    except (InputError, tomllib.TOMLDecodeError, KeyError) as error:
        report.add("inputs", False, f"{type(error).__name__}: {error}")
        print("check_targets: 0 passed, 1 failed", flush=True)
        sys.exit(1)

    # Read each level's routed layout
    levels = {}
    for name in LEVELS:
        try:
            print(f"check_targets: reading {defs[name]}", flush=True)
            design = read_def(defs[name])
            if design["name"] != name:
                raise InputError(f"{defs[name]} holds {design['name']}, not {name}")
            levels[name] = Level(name, design, macros)
            report.add(f"layout {name}", True,
                       f"{len(design['components'])} instances, {len(design['nets'])} nets ({defs[name]})")
        except InputError as error:
            report.add(f"layout {name}", False, str(error))

    # Hold each level and the block to the targets
    try:
        pipes = arguments.pipes
        if top_name in levels:
            pipes = check_outline(report, levels[top_name], levels.get(partition))
            if partition in levels and pipes != arguments.pipes:
                report.add("pipe instances", False, f"the top holds {pipes} pipes, not {arguments.pipes}")
        if partition in levels:
            check_utilization(report, levels[partition])
        check_slvt(report, levels, partition, pipes)
        for name, level in levels.items():
            blocks = [partition] if name == top_name else []
            check_trunk(report, level, arguments.clock, trunk_layers[name], arguments.repeaters, arguments.gates,
                        blocks, clock_wires[name])
    except InputError as error:
        report.add("layout", False, str(error))

    # Share the static drop between the levels
    drops = {}
    for name in LEVELS:
        path = Path(reports[name])
        if not path.is_file():
            report.add(f"IR drop {name}", False, f"{path} is missing")
            continue
        drop = read_drop(report, name, path, defs[name] if Path(defs[name]).is_file() else None, limits[name])
        if drop is not None:
            drops[name] = drop
    if len(drops) == len(LEVELS):
        rails = sorted(set.union(*(set(found) for found in drops.values())))
        shared = [rail for rail in rails if all(rail in found for found in drops.values())]
        totals = {rail: sum(found[rail] for found in drops.values()) for rail in shared}
        listed = ", ".join(f"{rail} {totals[rail]:.3f}% ({' + '.join(f'{drops[name][rail]:.3f}' for name in LEVELS)})"
                           for rail in shared)
        report.add("IR drop total", shared == rails and all(total <= IR_TOTAL_MAX_PCT for total in totals.values()),
                   f"{listed or 'no rail at both levels'} (at most {IR_TOTAL_MAX_PCT:g}% a rail)"
                   + ("" if shared == rails else f"; rails at one level only: {', '.join(sorted(set(rails) - set(shared)))}"))
    else:
        report.add("IR drop total", False, "needs the drop of both levels")

    check_clock_slew(report, arguments.clock_slew, limit_tables)

    failed = sum(1 for _, passed in report.results if not passed)
    print(f"check_targets: {len(report.results) - failed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
