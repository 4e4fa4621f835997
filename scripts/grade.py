#!/usr/bin/env python3
# Grade settings from the installed kit

import argparse
import gzip
import os
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER_TAG = re.compile(r"_(SS|TT|FF)_")
REFERENCE_CELL = "BUFx4_ASAP7_75t_L"
TIME_SCALE_PS = {"1ps": 1.0, "1ns": 1000.0}

# Least derates that sign-off accepts, in percent
OCV_FLOOR_PCT = 5.0
TYPICAL_VIEW_FLOOR_PCT = 10.0

# Long-life grade: the least aging factor, and the layers that each level's
# clock trunk may use
AGING_FLOOR = 1.06
TRUNK_LAYERS = {"starling_fie": {"M6", "M7"}, "fie_pipe": {"M5", "M6"}}


def say(text):
    print(f"grade: {text}", flush=True)


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", errors="replace") as stream:
            return stream.read()
    return path.read_text(errors="replace")


def first_number(pattern, text):
    found = re.search(pattern + r"\s*:\s*([-0-9.eE+]+)", text)
    return float(found[1]) if found else None


class Library:
    def __init__(self, path):
        text = read_text(path)
        tag = CORNER_TAG.search(path.name)
        self.path = path
        self.corner = tag[1] if tag else None
        unit = re.search(r'time_unit\s*:\s*"([^"]+)"', text)
        if not unit or unit[1] not in TIME_SCALE_PS:
            raise SystemExit(f"grade: {path.name} has no time unit that this script knows")
        scale = TIME_SCALE_PS[unit[1]]
        self.voltage = first_number(r"\bnom_voltage", text)
        self.temperature = first_number(r"\bnom_temperature", text)
        limits = re.findall(r"max_transition\s*:\s*([0-9.eE+-]+)", text)
        self.transition_ps = min((float(value) * scale for value in limits), default=None)
        fanouts = re.findall(r"max_fanout\s*:\s*([0-9.eE+-]+)", text)
        self.fanout = min((float(value) for value in fanouts), default=None)
        self.cells = set(re.findall(r'cell\s*\(\s*"?([\w.]+)"?\s*\)', text))
        self.reference_ps = None
        start = text.find(f"cell ({REFERENCE_CELL})")
        if start >= 0:
            rise = text.find("cell_rise", start)
            values = re.search(r"values\s*\(([^)]*)\)", text[rise:])
            numbers = [float(value) for value in re.findall(r"[-0-9.eE+]+", values[1])]
            self.reference_ps = scale * sum(numbers) / len(numbers)


def level_order(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found[1]) if found else None


def routing_layers(lef):
    text = lef.read_text(errors="replace")
    return [name for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M) if kind == "ROUTING"]


def read_limits(folder, level):
    path = folder / f"{level}.limits.toml"
    if not path.exists():
        return None
    with path.open("rb") as stream:
        return tomllib.load(stream)


def check(grade, libraries, layers, limits):
    refusals = []

    # Setup corner
    setup = grade["setup"]
    corners = sorted({library.corner for library in libraries if library.corner})
    speeds = {}
    for library in libraries:
        if library.corner and library.reference_ps is not None:
            speeds.setdefault(library.corner, []).append(library.reference_ps)
    means = {corner: sum(values) / len(values) for corner, values in speeds.items()}
    if not means:
        raise SystemExit(f"grade: no Liberty file of the kit has {REFERENCE_CELL}")
    slowest = max(means, key=means.get)
    say("mean rise of " + REFERENCE_CELL + ": " + ", ".join(f"{corner} {means[corner]:.1f} ps" for corner in sorted(means)))
    if setup["corner"] != slowest:
        refusals.append(f"setup corner {setup['corner']} is not the kit's slowest corner, {slowest}")
    own = [library for library in libraries if library.corner == setup["corner"]]
    if own:
        volts = {library.voltage for library in own}
        degrees = {library.temperature for library in own}
        if volts != {setup["voltage_v"]}:
            refusals.append(f"setup corner {setup['corner']} is at {sorted(volts)} V in the kit, not {setup['voltage_v']} V")
        if degrees != {setup["temperature_c"]}:
            refusals.append(f"setup corner {setup['corner']} is at {sorted(degrees)} C in the kit, not {setup['temperature_c']} C")

    # Hold corners: the fastest and the slowest at least
    fastest = min(means, key=means.get)
    for corner in grade["hold"]["corners"]:
        if corner not in corners:
            refusals.append(f"hold corner {corner} is none of the kit's corners {corners}")
    for corner in sorted({fastest, slowest}):
        if corner not in grade["hold"]["corners"]:
            refusals.append(f"hold corners {grade['hold']['corners']} leave out the kit's corner {corner}")

    # Transitions
    bounded = [library for library in libraries if library.transition_ps is not None]
    tightest = min(bounded, key=lambda library: library.transition_ps)
    say(f"kit transition limit {tightest.transition_ps:g} ps ({tightest.path.name})")
    wanted = grade["transition"]
    for kind, key, spec_key in (("signal", "signal_ps", "max_slew_ns"), ("clock", "clock_ps", "clock_slew_ps")):
        value = wanted[key]
        if value <= 0:
            refusals.append(f"{kind} transition {value} ps is not positive")
        if value > tightest.transition_ps:
            refusals.append(f"{kind} transition {value} ps is above the kit's {tightest.transition_ps:g} ps ({tightest.path.name})")
        for level, table in limits.items():
            bar = table.get("timing", {}).get(spec_key) if kind == "signal" else table.get("limits", {}).get(spec_key)
            bar_ps = bar * 1000 if bar is not None and kind == "signal" else bar
            if bar_ps is not None and value > bar_ps + 1e-9:
                refusals.append(f"{kind} transition {value} ps is above the specification's {bar_ps:g} ps for {level}")

    # Fanout
    fanout = grade["fanout"]["max"]
    kit_fanouts = [library.fanout for library in libraries if library.fanout is not None]
    if kit_fanouts:
        say(f"kit fanout limit {min(kit_fanouts):g}")
    else:
        say("the kit's Liberty sets no fanout limit, so the specification's is the ceiling")
    if fanout < 1:
        refusals.append(f"fanout limit {fanout} is below 1")
    if kit_fanouts and fanout > min(kit_fanouts):
        refusals.append(f"fanout limit {fanout} is above the kit's {min(kit_fanouts):g}")
    for level, table in limits.items():
        bar = table.get("timing", {}).get("max_fanout")
        if bar is not None and fanout > bar:
            refusals.append(f"fanout limit {fanout} is above the specification's {bar} for {level}")

    # Derates
    derate = grade["derate"]
    if derate["ocv_pct"] < OCV_FLOOR_PCT:
        refusals.append(f"derate {derate['ocv_pct']}% is below {OCV_FLOOR_PCT:g}%")
    if derate["typical_view_pct"] < max(TYPICAL_VIEW_FLOOR_PCT, derate["ocv_pct"]):
        refusals.append(f"typical-view derate {derate['typical_view_pct']}% is below {max(TYPICAL_VIEW_FLOOR_PCT, derate['ocv_pct']):g}%")
    if derate["aging_late"] < AGING_FLOOR:
        refusals.append(f"aging factor {derate['aging_late']} is below {AGING_FLOOR:g}")
    for cell in derate["typical_view_cells"]:
        views = {library.corner or "typical" for library in libraries if cell in library.cells}
        if not views:
            refusals.append(f"typical-view cell {cell} is in no Liberty file of the kit")
        elif views != {"typical"}:
            say(f"{cell} has views {sorted(views)}, and is still derated as a typical view")

    # Clock trunk layers: each level's own, or fewer of them
    for level, allowed in TRUNK_LAYERS.items():
        names = grade["trunk"].get(level, [])
        if not names:
            refusals.append(f"no trunk layers are given for {level}")
        for name in names:
            if name not in allowed:
                refusals.append(f"trunk layer {name} of {level} is outside its layers {'-'.join(sorted(allowed))}")
    for level, names in grade["trunk"].items():
        if level not in limits:
            refusals.append(f"trunk layers are given for {level}, which has no limits file")
            continue
        top = limits[level].get("routing", {}).get("top_layer")
        for name in names:
            if name not in layers:
                refusals.append(f"trunk layer {name} of {level} is not a routing layer of the technology LEF")
            elif top and level_order(name) and level_order(top) and level_order(name) > level_order(top):
                refusals.append(f"trunk layer {name} of {level} is above the level's top routing layer {top}")

    return refusals


def factor(value):
    return f"{round(value, 6):g}"


def derates(grade, aged):
    derate = grade["derate"]
    ocv = derate["ocv_pct"] / 100
    view = derate["typical_view_pct"] / 100
    aging = derate["aging_late"] if aged else 1.0
    lines = [f"set_timing_derate -early {factor(1 - ocv)}"]
    if aged:
        lines.append(f"set_timing_derate -net_delay -late {factor(1 + ocv)}")
        lines.append(f"set_timing_derate -cell_delay -late {factor((1 + ocv) * aging)}")
    else:
        lines.append(f"set_timing_derate -late {factor(1 + ocv)}")
    for cell in derate["typical_view_cells"]:
        lines.append(f"set_timing_derate -cell_delay -early {factor(1 - view)} [get_lib_cells */{cell}]")
        lines.append(f"set_timing_derate -cell_delay -late {factor((1 + view) * aging)} [get_lib_cells */{cell}]")
    return lines


def write_outputs(grade, out):
    out.mkdir(parents=True, exist_ok=True)
    wanted = grade["transition"]
    limits = [
        f"set_max_transition {wanted['signal_ps']:g} [current_design]",
        f"set_max_transition -clock_path {wanted['clock_ps']:g} [all_clocks]",
        f"set_max_fanout {grade['fanout']['max']:g} [current_design]",
    ]
    for age in ("fresh", "aged"):
        title = f"# Starling-FIE grade, {age} (ps)"
        text = "\n".join([title, "", "# Derates", *derates(grade, age == "aged"), "", "# Design rules", *limits, ""])
        (out / f"{age}.sdc").write_text(text)
        say(f"wrote {out / (age + '.sdc')}")

    make = ["# Starling-FIE grade settings", ""]
    make.append(f"GRADE_SETUP_CORNER = {grade['setup']['corner']}")
    make.append(f"GRADE_HOLD_CORNERS = {' '.join(grade['hold']['corners'])}")
    make.append(f"GRADE_MAX_TRANSITION_PS = {wanted['signal_ps']:g}")
    make.append(f"GRADE_CLOCK_TRANSITION_PS = {wanted['clock_ps']:g}")
    make.append(f"GRADE_MAX_FANOUT = {grade['fanout']['max']:g}")
    for level, names in grade["trunk"].items():
        make.append(f"GRADE_TRUNK_LAYERS_{level} = {' '.join(names)}")
    (out / "grade.mk").write_text("\n".join(make) + "\n")
    say(f"wrote {out / 'grade.mk'}")

    tcl = ["# Starling-FIE grade settings", ""]
    tcl.append(f"set grade_setup_corner {grade['setup']['corner']}")
    tcl.append(f"set grade_hold_corners {{{' '.join(grade['hold']['corners'])}}}")
    tcl.append(f"set grade_max_transition_ps {wanted['signal_ps']:g}")
    tcl.append(f"set grade_clock_transition_ps {wanted['clock_ps']:g}")
    tcl.append(f"set grade_max_fanout {grade['fanout']['max']:g}")
    pairs = " ".join(f"{level} {{{' '.join(names)}}}" for level, names in grade["trunk"].items())
    tcl.append(f"set grade_trunk_layers [dict create {pairs}]")
    (out / "grade.tcl").write_text("\n".join(tcl) + "\n")
    say(f"wrote {out / 'grade.tcl'}")


def main():
    parser = argparse.ArgumentParser(description="Write the grade's derates, design rules and trunk layers from the installed kit.")
    parser.add_argument("--input", type=Path, default=ROOT / "constraints" / "grade.toml")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "grade")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff", help="folder of the locked LEVEL.limits.toml files")
    parser.add_argument("--kit", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    options = parser.parse_args()

    # Read the request
    say(f"reading {options.input}")
    with options.input.open("rb") as stream:
        grade = tomllib.load(stream)

    # Read the kit
    files = sorted(path for path in (options.kit / "lib" / "NLDM").iterdir() if path.name.endswith((".lib", ".lib.gz")))
    if not files:
        raise SystemExit(f"grade: no Liberty files under {options.kit / 'lib' / 'NLDM'}")
    say(f"reading {len(files)} Liberty files under {options.kit / 'lib' / 'NLDM'}")
    libraries = [Library(path) for path in files]
    lef = options.kit / "lef" / "asap7_tech_1x_201209.lef"
    layers = routing_layers(lef)
    say(f"routing layers of {lef.name}: {' '.join(layers)}")
    limits = {level: table for level in grade["trunk"] if (table := read_limits(options.limits, level)) is not None}
    say(f"specification limits read for {', '.join(sorted(limits)) or 'no level'}")

    # Judge the request
    refusals = check(grade, libraries, layers, limits)
    if refusals:
        for name in ("fresh.sdc", "aged.sdc", "grade.mk", "grade.tcl"):
            (options.out / name).unlink(missing_ok=True)
        for text in refusals:
            print(f"grade: REFUSED: {text}", file=sys.stderr)
        print(f"grade: {len(refusals)} values in {options.input} are looser than the kit or the specification; nothing written", file=sys.stderr)
        return 1

    write_outputs(grade, options.out)
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
