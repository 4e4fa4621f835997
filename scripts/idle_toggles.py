#!/usr/bin/env python3
# Data toggles of the buses while their valid is low

import argparse
import bisect
import sys
import tomllib
from pathlib import Path

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


class IdleError(Exception):
    pass


def say(text):
    print(f"idle toggles: {text}", file=sys.stderr, flush=True)


# Bus list

def read_buses(path):
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise IdleError(f"cannot read {path}: {error}")
    root = data.get("root", "")
    entries = data.get("bus")
    if not isinstance(entries, list) or not entries:
        raise IdleError(f"{path} lists no [[bus]]")
    buses = []
    for number, entry in enumerate(entries, 1):
        unknown = set(entry) - {"bus", "valid", "clock", "scope", "group", "index"}
        if unknown:
            raise IdleError(f"{path}: bus {number} has unknown keys {sorted(unknown)}")
        for key in ("bus", "clock"):
            if not isinstance(entry.get(key), str) or not entry[key]:
                raise IdleError(f"{path}: bus {number} needs a {key}")
        if not isinstance(entry.get("scope"), str):
            raise IdleError(f"{path}: bus {number} needs a scope, empty for the root")
        # A copy for each index, with {index} in the scope replaced
        indices = entry.get("index", [None])
        for index in indices:
            scope = entry["scope"] if index is None else entry["scope"].replace("{index}", str(index))
            if index is not None and scope == entry["scope"]:
                raise IdleError(f"{path}: bus {number} has an index but no {{index}} in its scope")
            full_scope = ".".join(part for part in (root, scope) if part)
            buses.append({
                "group": entry.get("group", ""),
                "label": f"{scope}.{entry['bus']}" if scope else entry["bus"],
                "bus": f"{full_scope}.{entry['bus']}",
                "valid": f"{full_scope}.{entry['valid']}" if entry.get("valid") else None,
                "clock": f"{full_scope}.{entry['clock']}",
            })
    return buses


# Dump module for the simulator

def write_dump(buses, path, module):
    names = []
    for bus in buses:
        for name in (bus["clock"], bus["valid"], bus["bus"]):
            if name and name not in names:
                names.append(name)
    lines = ["// Dump of the buses counted by scripts/idle_toggles.py", f"module {module};", "  string path;", "",
             "  initial begin", '    if (!$value$plusargs("idle_vcd=%s", path))', f'      path = "{module}.vcd";',
             "    $dumpfile(path);"]
    lines += [f"    $dumpvars(0, {name});" for name in names]
    lines += ["  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    say(f"dump module {module} of {len(names)} signals written to {path}")


# VCD reader

def parse_value(text, width):
    # Return (ones, known) as bit masks, extended to the width as VCD says
    text = text.lower()
    if len(text) < width:
        fill = text[0] if text[0] in "xz" else "0"
        text = fill * (width - len(text)) + text
    elif len(text) > width:
        raise IdleError(f"value of {len(text)} bits for a {width}-bit signal")
    ones = 0
    known = 0
    for character in text:
        ones <<= 1
        known <<= 1
        if character == "1":
            ones |= 1
            known |= 1
        elif character == "0":
            known |= 1
        elif character not in "xz":
            raise IdleError(f"bad value character {character!r}")
    return ones, known


def read_vcd(path, wanted):
    # Return the time unit in seconds, the last time, and for each wanted name its width and changes
    try:
        raw = Path(path).read_bytes()
    except OSError as error:
        raise IdleError(f"cannot read {path}: {error}")
    if not raw.endswith(b"\n"):
        raise IdleError(f"{path} ends inside a line, so it is truncated")
    text = raw.decode("ascii", errors="replace")
    tokens = text.split()
    position = 0
    scopes = []
    variables = {}
    unit = None

    # Read the header up to $enddefinitions
    while True:
        if position >= len(tokens):
            raise IdleError(f"{path} has no $enddefinitions, so it is truncated or not a VCD")
        token = tokens[position]
        if token == "$enddefinitions":
            position = tokens.index("$end", position) + 1
            break
        try:
            end = tokens.index("$end", position)
        except ValueError:
            raise IdleError(f"{path}: {token} is not closed, so the header is truncated")
        body = tokens[position + 1:end]
        if token == "$scope":
            scopes.append(body[1])
        elif token == "$upscope":
            if not scopes:
                raise IdleError(f"{path}: $upscope outside any scope")
            scopes.pop()
        elif token == "$var":
            if len(body) < 4:
                raise IdleError(f"{path}: short $var {' '.join(body)}")
            width = int(body[1])
            name = ".".join(scopes + [body[3]])
            variables[name] = (body[2], width)
        elif token == "$timescale":
            scale = "".join(body)
            digits = scale.rstrip("abcdefghijklmnopqrstuvwxyz")
            if scale[len(digits):] not in TIME_UNITS or digits not in ("1", "10", "100"):
                raise IdleError(f"{path}: unknown timescale {scale}")
            unit = int(digits) * TIME_UNITS[scale[len(digits):]]
        elif not token.startswith("$"):
            raise IdleError(f"{path}: unparsed header word {token}")
        position = end + 1
    if unit is None:
        raise IdleError(f"{path} has no $timescale")

    missing = [name for name in wanted if name not in variables]
    if missing:
        raise IdleError(f"{path} holds no signal {', '.join(missing)}")
    codes = {}
    for name in wanted:
        code, width = variables[name]
        codes.setdefault(code, (width, []))
    changes = {name: codes[variables[name][0]] for name in wanted}

    # Keep the changes of the wanted signals; a $dumpoff section sets every signal unknown
    time = 0
    last_time = None
    widths = {code: width for code, (width, _) in codes.items()}
    known_codes = {code for code, _ in variables.values()}
    while position < len(tokens):
        token = tokens[position]
        position += 1
        first = token[0]
        if first == "#":
            try:
                new_time = int(token[1:])
            except ValueError:
                raise IdleError(f"{path}: bad time {token}")
            if last_time is not None and new_time < last_time:
                raise IdleError(f"{path}: time goes back from {last_time} to {new_time}")
            time = last_time = new_time
        elif first in "bB":
            if position >= len(tokens):
                raise IdleError(f"{path}: vector value {token} without a signal, so the file is truncated")
            code = tokens[position]
            position += 1
            if code not in known_codes:
                raise IdleError(f"{path}: change of an undeclared signal {code} at time {time}")
            if code in codes:
                codes[code][1].append((time, *parse_value(token[1:], widths[code])))
        elif first in "01xXzZ":
            code = token[1:]
            if code not in known_codes:
                raise IdleError(f"{path}: change of an undeclared signal {code!r} at time {time}")
            if code in codes:
                codes[code][1].append((time, *parse_value(token[0], widths[code])))
        elif first in "rR":
            code = tokens[position]
            position += 1
            if code in codes:
                raise IdleError(f"{path}: real value for a counted signal {code}")
        elif token in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall", "$end"):
            continue
        elif token == "$comment":
            position = tokens.index("$end", position) + 1
        else:
            raise IdleError(f"{path}: unparsed word {token} at time {time}")
    if last_time is None:
        raise IdleError(f"{path} has no value changes")
    return unit, last_time, changes


# Counting

def rising_edges(changes):
    edges = []
    previous = None
    for time, ones, known in changes:
        if previous == (0, 1) and (ones, known) == (1, 1):
            edges.append(time)
        previous = (ones, known)
    return edges


def count_bus(bus, changes, edges, first, last):
    # Cycle k runs from rising edge k to edge k+1, both counted from 1, so edge k+1 is
    # edges[k]. Its changes are those at or after edge k and before edge k+1, and its
    # valid is the value that edge k+1 samples.
    width = changes[bus["bus"]][0]
    data = changes[bus["bus"]][1]
    valid_width, valid = changes[bus["valid"]] if bus["valid"] else (1, None)
    if valid_width != 1:
        raise IdleError(f"valid {bus['valid']} is {valid_width} bits wide")
    valid_times = [time for time, _, _ in valid] if valid else []
    cycles = last - first
    high = [False] * cycles
    if valid is not None:
        for cycle in range(first, last):
            index = bisect.bisect_left(valid_times, edges[cycle]) - 1
            if index < 0 or valid[index][2] != 1:
                raise IdleError(f"valid {bus['valid']} is unknown in cycle {cycle}")
            high[cycle - first] = valid[index][1] == 1
    toggles = [0, 0]
    unknown = 0
    previous = None
    for time, ones, known in data:
        if previous is not None:
            cycle = bisect.bisect_right(edges, time)
            if first <= cycle < last:
                both = known & previous[1]
                toggles[high[cycle - first]] += ((ones ^ previous[0]) & both).bit_count()
                unknown += (known ^ previous[1]).bit_count()
        previous = (ones, known)
    cycles_high = sum(high)
    return {"width": width, "cycles": cycles, "cycles_high": cycles_high, "toggles_low": toggles[0],
            "toggles_high": toggles[1], "unknown": unknown}


def rate(toggles, cycles):
    return f"{toggles / cycles:.3f}" if cycles else "no cycles"


def table(rows, title):
    header = ["bus", "valid", "width", "cycles with valid high", "bit toggles per cycle, valid low",
              "bit toggles per cycle, valid high", "bit toggles per cycle, all", "share of toggles in valid-low cycles"]
    lines = [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines) + "\n"


def row(bus, result):
    total = result["toggles_low"] + result["toggles_high"]
    cycles = result["cycles"]
    cells = [f"``{bus['label']}``", f"``{bus['valid'].rsplit('.', 1)[1]}``" if bus["valid"] else "none",
             str(result["width"])]
    if bus["valid"]:
        low_cycles = cycles - result["cycles_high"]
        share = f"{100.0 * result['toggles_low'] / total:.1f} %" if total else "no toggles"
        cells += [f"{result['cycles_high']} ({100.0 * result['cycles_high'] / cycles:.1f} %)",
                  rate(result["toggles_low"], low_cycles), rate(result["toggles_high"], result["cycles_high"]),
                  rate(total, cycles), share]
    else:
        cells += ["no valid", "no valid", "no valid", rate(total, cycles), "no valid"]
    return cells


def count(arguments):
    buses = read_buses(arguments.config)
    wanted = []
    for bus in buses:
        for name in (bus["clock"], bus["valid"], bus["bus"]):
            if name and name not in wanted:
                wanted.append(name)
    say(f"reading {arguments.vcd} for {len(buses)} buses")
    unit, end_time, changes = read_vcd(arguments.vcd, wanted)

    # Fix the window on the first bus's clock and hold every other clock to the same edges
    edges = rising_edges(changes[buses[0]["clock"]][1])
    if len(edges) < 2:
        raise IdleError(f"clock {buses[0]['clock']} has fewer than two rising edges")
    first = arguments.from_cycle if arguments.from_cycle is not None else 1
    last = arguments.to_cycle if arguments.to_cycle is not None else len(edges)
    if first < 1 or last <= first:
        raise IdleError(f"window of cycles {first} to {last} is empty")
    if last > len(edges):
        raise IdleError(f"window ends at cycle {last}, but the VCD has only {len(edges)} rising edges of "
                        f"{buses[0]['clock']}, so it ends at time {end_time}")
    for clock in {bus["clock"] for bus in buses}:
        if rising_edges(changes[clock][1]) != edges:
            raise IdleError(f"clock {clock} does not rise with {buses[0]['clock']}")
    start_ns = edges[first - 1] * unit * 1e9
    end_ns = edges[last - 1] * unit * 1e9
    window = (f"cycles {first} to {last - 1} ({last - first} cycles, {start_ns:.1f} ns to {end_ns:.1f} ns "
              f"of {end_time * unit * 1e9:.1f} ns simulated)")
    say(f"window: {window}")

    groups = {}
    for bus in buses:
        result = count_bus(bus, changes, edges, first, last)
        if result["unknown"]:
            say(f"{bus['label']}: {result['unknown']} bit changes to or from an unknown value left out")
        groups.setdefault(bus["group"] or "Buses", []).append(row(bus, result))
        if bus["valid"]:
            say(f"{bus['label']}: {result['toggles_low']} bit toggles in {result['cycles'] - result['cycles_high']} "
                f"valid-low cycles, {result['toggles_high']} in {result['cycles_high']} valid-high cycles")
        else:
            say(f"{bus['label']}: {result['toggles_low']} bit toggles in {result['cycles']} cycles, no valid")

    text = [f"Counted in {arguments.vcd}, {window}. A cycle runs from one rising edge of the clock to the "
            "next, and its valid is the value that the second edge samples.", ""]
    for group, rows in groups.items():
        text.append(table(rows, group))
    output = "\n".join(text)
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(output)
        say(f"tables written to {arguments.out}")
    else:
        sys.stdout.write(output)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write a dump module for the listed buses")
    dump.add_argument("--config", required=True)
    dump.add_argument("--module", default="idle_dump")
    dump.add_argument("--out", required=True)
    counting = commands.add_parser("count", help="count the toggles in a VCD")
    counting.add_argument("--config", required=True)
    counting.add_argument("--vcd", required=True)
    counting.add_argument("--from-cycle", type=int, help="first cycle, numbered by rising edges from 1")
    counting.add_argument("--to-cycle", type=int, help="cycle after the last one counted")
    counting.add_argument("--out", help="table file; standard output without it")
    arguments = parser.parse_args()
    try:
        if arguments.command == "dump":
            write_dump(read_buses(arguments.config), arguments.out, arguments.module)
        else:
            count(arguments)
    except IdleError as error:
        say(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
