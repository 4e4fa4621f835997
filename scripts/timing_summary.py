#!/usr/bin/env python3
# Timing summary tables and worst paths

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func_fresh", "func_aged", "shift_fresh", "shift_aged"]
CORNERS = ["SS", "TT", "FF"]
SRAM = "fakeram_256x64"

NUMBERS = {
    "setup_wns_ps": float, "setup_tns_ps": float, "setup_failing": int, "setup_wns_sram": int, "setup_failing_sram": int,
    "hold_wns_ps": float, "hold_tns_ps": float, "hold_failing": int, "hold_wns_sram": int, "hold_failing_sram": int,
    "slew_value": float, "slew_limit": float, "slew_slack": float, "slew_sram": int,
    "cap_value": float, "cap_limit": float, "cap_slack": float, "cap_sram": int,
    "fanout_value": float, "fanout_limit": float, "fanout_slack": float, "fanout_sram": int,
    "unannotated_drivers": int, "register_clock_pins": int, "unclocked_register_pins": int,
}
WORDS = ["level", "mode", "corner", "slew_pin", "cap_pin", "fanout_pin"]
LISTS = ["unannotated", "unclocked"]
PATH_KEYS = ["slack_ps", "start", "end", "group", "depth", "cell_delay_ps", "wire_delay_ps", "launch_ps", "capture_ps", "sram"]
# Words on each line of a path, the key included. A cell is named with its
# master, and a group of paths under set_max_delay is called "path delay".
WORD_COUNTS = {"slack_ps": {2}, "start": {2}, "end": {2}, "group": {2, 3}, "depth": {2}, "sram": {2},
               "cell_delay_ps": {3, 4}, "wire_delay_ps": {3}, "launch_ps": {3}, "capture_ps": {3}}


class SummaryError(Exception):
    pass


def say(text):
    print(f"timing summary: {text}", flush=True)


def digest(path, cache={}):
    if path not in cache:
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        cache[path] = hasher.hexdigest()[:12]
    return cache[path]


def shown(path):
    # Name files of the build folder by the link in the checkout
    path = Path(path).resolve()
    for base, prefix in ((ROOT / "build").resolve(), Path("build")), (ROOT, Path()):
        if path.is_relative_to(base):
            return str(prefix / path.relative_to(base))
    return str(path)


def read_figures(path, mode, corner):
    if not path.is_file() or path.stat().st_size == 0:
        raise SummaryError(f"{path} is missing or empty")
    figures = {"input": [], "unannotated": [], "unclocked": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        value = value.strip()
        try:
            if key == "input":
                kind, _, name = value.partition(" ")
                if not name:
                    raise ValueError("no file")
                figures["input"].append((kind, name))
            elif key in NUMBERS:
                figures[key] = NUMBERS[key](value)
            elif key in WORDS and value:
                figures[key] = value
            elif key in LISTS and value:
                figures[key].append(value)
            else:
                raise ValueError("unknown key")
        except ValueError as error:
            raise SummaryError(f"{path}:{number}: unparsed line ({error}): {line}")
    missing = [key for key in list(NUMBERS) + WORDS if key not in figures]
    if missing:
        raise SummaryError(f"{path} has no {', '.join(missing)}")
    if (figures["mode"], figures["corner"]) != (mode, corner):
        raise SummaryError(f"{path} holds {figures['mode']} at {figures['corner']}, not {mode} at {corner}")

    # A figure counts only where every net was annotated and clocked
    if figures["unannotated_drivers"]:
        names = ", ".join(figures["unannotated"][:3])
        raise SummaryError(f"{path}: {figures['unannotated_drivers']} loaded drivers without parasitics"
                           + (f", such as {names}" if names else ""))
    if figures["unclocked_register_pins"]:
        raise SummaryError(f"{path}: {figures['unclocked_register_pins']} register clock pins without a clock")
    if figures["register_clock_pins"] == 0:
        raise SummaryError(f"{path}: no register was timed")
    kinds = {kind for kind, _ in figures["input"]}
    if not {"spef", "sdc", "library"} <= kinds:
        raise SummaryError(f"{path} names no {', '.join(sorted({'spef', 'sdc', 'library'} - kinds))} input")
    for kind, name in figures["input"]:
        if not Path(name).is_file():
            raise SummaryError(f"{path}: the {kind} {name} is missing")
    return figures


def read_paths(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SummaryError(f"{path} is missing or empty")
    records = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            raise SummaryError(f"{path}:{number}: empty line")
        key = words[0]
        if current is None:
            if key == "path" and len(words) == 3 and words[2].isdigit():
                current = {"kind": words[1], "rank": int(words[2])}
            elif key == "none" and len(words) == 2:
                records.setdefault(words[1], [])
            else:
                raise SummaryError(f"{path}:{number}: unparsed line: {line}")
        elif key == "end_path":
            missing = [name for name in PATH_KEYS if name not in current]
            if missing:
                raise SummaryError(f"{path}:{number}: path without {', '.join(missing)}")
            records.setdefault(current["kind"], []).append(current)
            current = None
        elif key in PATH_KEYS and len(words) in WORD_COUNTS[key]:
            try:
                if key in ("slack_ps", "capture_ps"):
                    current[key] = (float(words[1]), " ".join(words[2:]))
                elif key in ("cell_delay_ps", "wire_delay_ps", "launch_ps"):
                    current[key] = (None if words[1] == "-" else float(words[1]), " ".join(words[2:]))
                elif key in ("depth", "sram"):
                    current[key] = int(words[1])
                else:
                    current[key] = " ".join(words[1:])
            except ValueError:
                raise SummaryError(f"{path}:{number}: unparsed line: {line}")
        else:
            raise SummaryError(f"{path}:{number}: unparsed line: {line}")
    if current is not None:
        raise SummaryError(f"{path}: the last path has no end_path")
    return records


def git(*arguments):
    process = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if process.returncode != 0:
        raise SummaryError(f"git {' '.join(arguments)} failed: {process.stderr.strip()}")
    return process.stdout.rstrip("\n")


def provenance():
    commit = git("rev-parse", "HEAD")
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    lines = [f"Commit {commit}"]
    if changed:
        lines.append(f"The working tree differs from it in {', '.join(sorted(changed))}.")
    return lines


def mark(value, estimate, text=None):
    text = f"{value:.1f}" if text is None else text
    return text + ("*" if estimate else "")


def row(figures):
    setup_failing = figures["setup_failing_sram"]
    hold_failing = figures["hold_failing_sram"]
    return [
        mark(figures["setup_wns_ps"], figures["setup_wns_sram"]),
        mark(figures["setup_tns_ps"], setup_failing),
        mark(0, setup_failing, str(figures["setup_failing"])),
        mark(figures["hold_wns_ps"], figures["hold_wns_sram"]),
        mark(figures["hold_tns_ps"], hold_failing),
        mark(0, hold_failing, str(figures["hold_failing"])),
        mark(0, figures["slew_sram"], f"{figures['slew_value']:g}/{figures['slew_limit']:g} ({figures['slew_slack']:g})"),
        mark(0, figures["cap_sram"], f"{figures['cap_value']:g}/{figures['cap_limit']:g} ({figures['cap_slack']:g})"),
        mark(0, figures["fanout_sram"], f"{figures['fanout_value']:g}/{figures['fanout_limit']:g} ({figures['fanout_slack']:g})"),
        "met" if met(figures) else "VIOLATED",
    ]


def met(figures):
    return (figures["setup_failing"] == 0 and figures["hold_failing"] == 0 and figures["setup_wns_ps"] >= 0
            and figures["hold_wns_ps"] >= 0 and min(figures["slew_slack"], figures["cap_slack"], figures["fanout_slack"]) >= 0)


HEADINGS = ["setup WNS", "setup TNS", "setup fail", "hold WNS", "hold TNS", "hold fail",
            "slew/limit (slack)", "cap/limit (slack)", "fanout/limit (slack)", "result"]
NOTE = (f"Times in ps, capacitance in fF. TT is given for reference. A figure marked * is an estimate, because "
        f"it rests on a path or net through an SRAM ({SRAM}), whose timing view is typical only.")


def plain_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for cells in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip())
    return lines


def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{str(cell):<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for cells in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def level_text(level, sessions, header):
    lines = [f"Timing summary of {level}", ""] + header + ["", "Inputs:"]
    seen = []
    for figures in sessions.values():
        for kind, name in figures["input"]:
            if (kind, name) not in seen:
                seen.append((kind, name))
    width = max(len(kind) for kind, _ in seen)
    for kind, name in seen:
        lines.append(f"  {kind:<{width}}  {shown(name)}  (sha256 {digest(name)})")
    lines += ["", NOTE, ""]
    rows = [[mode, corner] + row(figures) for (mode, corner), figures in sessions.items()]
    lines += plain_table(["mode", "corner"] + HEADINGS, rows)
    lines += ["", "Pins of the worst slew, capacitance and fanout:"]
    rows = [[mode, corner, figures["slew_pin"], figures["cap_pin"], figures["fanout_pin"]]
            for (mode, corner), figures in sessions.items()]
    lines += plain_table(["mode", "corner", "slew", "capacitance", "fanout"], rows)
    return lines


def path_text(record):
    slack, _ = record["slack_ps"]
    cell, cell_name = record["cell_delay_ps"]
    wire, wire_name = record["wire_delay_ps"]
    launch, launch_pin = record["launch_ps"]
    capture, capture_clock = record["capture_ps"]
    estimate = ", estimate: through an SRAM" if record["sram"] else ""
    lines = [f"  {record['rank']}. slack {slack:.1f} ps ({record['group']}{estimate})",
             f"     start    {record['start']}",
             f"     end      {record['end']}",
             f"     depth    {record['depth']} cell{'' if record['depth'] == 1 else 's'}"]
    lines.append(f"     cell     {cell:.1f} ps at {cell_name}" if cell is not None and cell >= 0 else "     cell     none")
    lines.append(f"     wire     {wire:.1f} ps on {wire_name}" if wire is not None and wire >= 0 else "     wire     none")
    launch_text = "none" if launch is None else f"{launch:.1f} ps at {'the port, outside delay included' if launch_pin == 'port' else launch_pin}"
    lines.append(f"     launch   {launch_text}")
    lines.append(f"     capture  {capture:.1f} ps ({capture_clock})")
    return lines


def paths_text(level, folder, header):
    lines = [f"Worst paths of {level}", ""] + header + [""]
    lines.append("Depth counts the cells between start and end point. The launch arrival is the")
    lines.append("clock's at the start point's clock pin, late for setup and early for hold, and")
    lines.append("the capture arrival is the clock's at the end point, edge included.")
    sections = [("Setup at SS in func_aged", "func_aged", "SS", "setup"),
                ("Hold at FF in func_aged", "func_aged", "FF", "hold"),
                ("Hold at SS in func_aged", "func_aged", "SS", "hold")]
    for mode in ("shift_fresh", "shift_aged"):
        sections += [(f"Setup from scan_en at SS in {mode}", mode, "SS", "scan_en_setup"),
                     (f"Hold from scan_en at FF in {mode}", mode, "FF", "scan_en_hold"),
                     (f"Hold from scan_en at SS in {mode}", mode, "SS", "scan_en_hold")]
    for title, mode, corner, kind in sections:
        records = read_paths(folder / f"{mode}_{corner}_worst.txt")
        lines += ["", title]
        if kind not in records:
            raise SummaryError(f"{folder / f'{mode}_{corner}_worst.txt'} has no {kind} section")
        if not records[kind]:
            lines.append("  none timed")
        for record in records[kind]:
            lines += path_text(record)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Gather the timing sessions of each level into tables and path lists.")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FOLDER",
                        help="a level and the folder of its session outputs; repeat for each level")
    parser.add_argument("--paths", nargs="*", default=[], help="levels whose worst paths are written")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)

    try:
        header = provenance()
        levels = {}
        for entry in arguments.level:
            name, separator, folder = entry.partition("=")
            if not separator:
                raise SummaryError(f"--level {entry} is not NAME=FOLDER")
            folder = Path(folder)
            if not folder.is_dir():
                raise SummaryError(f"{folder} is missing")
            say(f"reading {len(arguments.modes) * len(arguments.corners)} sessions of {name} in {folder}")
            levels[name] = (folder, {(mode, corner): read_figures(folder / f"{mode}_{corner}_figures.txt", mode, corner)
                                     for mode in arguments.modes for corner in arguments.corners})
            for (mode, corner), figures in levels[name][1].items():
                if figures["level"] != name:
                    raise SummaryError(f"{folder}/{mode}_{corner}_figures.txt times {figures['level']}, not {name}")
        for name in arguments.paths:
            if name not in levels:
                raise SummaryError(f"--paths names {name}, which no --level gives")

        # Build every text before writing any
        texts = {}
        for name, (folder, sessions) in levels.items():
            texts[f"timing_{name}.txt"] = level_text(name, sessions, header)
        for name in arguments.paths:
            texts[f"worst_paths_{name}.txt"] = paths_text(name, levels[name][0], header)
        title = "Starling-FIE timing summary"
        combined = [title, "=" * len(title), ""] + header + ["", NOTE, ""]
        rows = [[name, mode, corner] + row(figures) for name, (_, sessions) in levels.items()
                for (mode, corner), figures in sessions.items()]
        combined += rst_table(["level", "mode", "corner"] + HEADINGS, rows)
        combined += ["", "The inputs of each level are listed in " + ", ".join(f"timing_{name}.txt" for name in levels) + "."]
        texts["timing_summary.rst"] = combined
    except (SummaryError, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)

    out.mkdir(parents=True, exist_ok=True)
    for name, lines in texts.items():
        (out / name).write_text("\n".join(lines) + "\n")
        say(f"wrote {out / name}")
    violated = sum(1 for _, sessions in levels.values() for figures in sessions.values() if not met(figures))
    say(f"{sum(len(sessions) for _, sessions in levels.values())} sessions, {violated} with a violation")


if __name__ == "__main__":
    main()
