#!/usr/bin/env python3
# ============================================================================
# check_views.py : read back the hand-off views of a revision
# ============================================================================
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "erodium_bin"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCKS = ("gclk", "fclk")
BLOCKED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
TOLERANCE = 0.02
FLOOR_NS = 0.001
SCRIPT = Path(__file__).resolve().parent / "check_views.tcl"

# One setup and hold arc and one clock-to-output arc for each clock
PROBES = [
    ("setup", "seg_valid", "gclk"),
    ("hold", "seg_valid", "gclk"),
    ("output", "rd_data_valid", "gclk"),
    ("setup", "ahb_hwrite", "fclk"),
    ("hold", "ahb_hwrite", "fclk"),
    ("output", "ahb_hrdata[0]", "fclk"),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}", flush=True)


def note(message):
    print(message, flush=True)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(path):
    macro = {"pins": {}, "obstructions": set(), "size": None}
    pin = None
    layer = None
    section = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
            if section == "obs":
                macro["obstructions"].add(layer)
        elif key == "RECT" and section == "pin":
            pin["shapes"].add((layer, *(round(float(value), 3) for value in words[1:5])))
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
    return macro


def read_layout_pins(path):
    pins = {}
    die = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "DIE":
            die = tuple(float(value) for value in words[1:5])
        elif words[0] == "PIN":
            pin = {"direction": words[2], "use": words[3], "shapes": set()}
            pins[words[1]] = pin
        elif words[0] == "RECT":
            pin["shapes"].add((words[1], *(round(float(value), 3) for value in words[2:6])))
    return die, pins


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\w+)\s*:\s*("[^"]*"|[^;\n]*);?|(\})')
    for match in pattern.finditer(text):
        if match.group(3) == "{":
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        elif match.group(6) and len(stack) > 1:
            stack.pop()
    if len(stack) != 1:
        raise ValueError("unbalanced braces in the Liberty file")
    return root


def read_liberty_pins(path):
    root = liberty_groups(path.read_text())
    cells = [group for library in root["groups"] for group in library["groups"] if group["kind"] == "cell"]
    pins = {}
    supplies = set()
    for cell in cells:
        if cell["name"] != TOP:
            continue
        for group in cell["groups"]:
            if group["kind"] == "pg_pin":
                supplies.add(group["name"])
            elif group["kind"] == "pin":
                pins[group["name"]] = group["attributes"].get("direction")
            elif group["kind"] == "bus":
                for member in group["groups"]:
                    if member["kind"] == "pin":
                        pins[member["name"]] = member["attributes"].get("direction", group["attributes"].get("direction"))
    return [cell["name"] for cell in cells], pins, supplies


def read_netlist_ports(path):
    ports = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"module {TOP} ") or line.startswith(f"module {TOP}("):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w\\\[\].$]+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for index in range(int(low), int(high) + step, step):
                        ports[f"{name}[{index}]"] = direction
            elif re.match(r"\s*(wire|endmodule|\w+\s+\w+\s*\()", line) and ports:
                break
    return ports


# ----------------------------------------------------------------------------
# Tool sessions
# ----------------------------------------------------------------------------
def session(tool, step, log, **variables):
    environment = dict(os.environ, CHECK_VIEWS_STEP=step,
                       **{f"CHECK_VIEWS_{key.upper()}": str(value) for key, value in variables.items()})
    command = [tool, "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    if tool == "openroad":
        command[1:1] = ["-threads", "1"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"{step} session timed out")
        return None
    log.write_text(result.stdout + result.stderr)
    if result.returncode or f"STEP {step} done" not in result.stdout:
        fail(f"{step} session did not finish (see {log})")
        return None
    return result.stdout


def arcs(output):
    values = {}
    for line in output.splitlines():
        words = line.split()
        if words and words[0] == "ARC":
            kind, port, clock, edge, value = words[1:6]
            values[(kind, port, clock, edge)] = None if value == "none" else float(value)
    return values


def tcl_list(items):
    return " ".join("{" + " ".join(item) + "}" for item in items)


def write_wrapper(path, pins):
    names = sorted(pins)
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    declarations = []
    connections = []
    for name in singles:
        declarations.append(f"  {pins[name]} {name};")
        connections.append(f"    .{name}({name})")
    for name, indices in sorted(buses.items()):
        direction = pins[f"{name}[{indices[0]}]"]
        declarations.append(f"  {direction} [{max(indices)}:{min(indices)}] {name};")
        connections.append(f"    .{name}({name})")
    ports = ", ".join(singles + sorted(buses))
    path.write_text(f"module {TOP}_wrapper ({ports});\n" + "\n".join(declarations)
                    + f"\n  {TOP} u_block (\n" + ",\n".join(connections) + ");\nendmodule\n")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_files(views):
    needed = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_clocks.csv"]
    needed += [f"{TOP}_{corner}.lib" for corner in CORNERS]
    needed += [f"{TOP}_{corner}.spef" for corner in CORNERS]
    needed += [f"{TOP}_{mode}.sdc" for mode in MODES]
    missing = [name for name in needed if not (views / name).is_file() or not (views / name).stat().st_size]
    for name in missing:
        fail(f"view {name} is missing or empty")
    return not missing


def check_constraints(views, constraints):
    for mode in MODES:
        view = views / f"{TOP}_{mode}.sdc"
        source = constraints / f"{mode}.sdc"
        if view.is_file() and view.read_bytes() != source.read_bytes():
            fail(f"{view.name} differs from {source}")


def check_lef(views, scratch):
    dump = scratch / "layout_pins.txt"
    if session("openroad", "layout", scratch / "layout.log", odb=args.odb, out=dump) is None:
        return set()
    die, layout = read_layout_pins(dump)
    lef = read_lef(views / f"{TOP}.lef")
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] is None or abs(lef["size"][0] - width) > 0.001 or abs(lef["size"][1] - height) > 0.001:
        fail(f"LEF size {lef['size']} differs from the die {width:.3f} x {height:.3f}")
    if lef["obstructions"] != BLOCKED:
        fail(f"LEF obstructions on {sorted(lef['obstructions'])}, expected {sorted(BLOCKED)}")
    for name in sorted(set(layout) - set(lef["pins"])):
        fail(f"layout pin {name} is not in the LEF")
    for name in sorted(set(lef["pins"]) - set(layout)):
        fail(f"LEF pin {name} is not in the layout")
    for name in sorted(set(layout) & set(lef["pins"])):
        ours, theirs = layout[name], lef["pins"][name]
        if ours["direction"] != theirs["direction"]:
            fail(f"pin {name} is {theirs['direction']} in the LEF and {ours['direction']} in the layout")
        if ours["shapes"] != theirs["shapes"]:
            extra = sorted(theirs["shapes"] - ours["shapes"])[:2]
            lost = sorted(ours["shapes"] - theirs["shapes"])[:2]
            fail(f"pin {name} shapes differ: LEF only {extra}, layout only {lost}")
        if any(shape[0] == "TopMetal2" for shape in theirs["shapes"]):
            fail(f"pin {name} has TopMetal2 shapes")
    note(f"LEF {len(lef['pins'])} pins, layout {len(layout)} pins, obstructions {', '.join(sorted(lef['obstructions']))}")
    return {name for name, pin in layout.items() if pin["use"] in ("POWER", "GROUND")}


def check_gds(views):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is not available to read the GDS")
        return
    layout = kdb.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        fail(f"GDS top cells are {tops}, expected {TOP}")
        return
    box = layout.top_cell().dbbox()
    lef = read_lef(views / f"{TOP}.lef")
    if lef["size"] and (box.width() > lef["size"][0] + 0.001 or box.height() > lef["size"][1] + 0.001):
        fail(f"GDS extends {box.width():.3f} x {box.height():.3f} um, beyond the LEF size {lef['size']}")
    note(f"GDS top cell {TOP}, {box.width():.3f} x {box.height():.3f} um")


def check_liberty_pins(views, ports, layout_supplies):
    models = {}
    for corner in CORNERS:
        path = views / f"{TOP}_{corner}.lib"
        cells, pins, supplies = read_liberty_pins(path)
        if supplies != layout_supplies:
            fail(f"{path.name}: supply pins {sorted(supplies)}, the layout has {sorted(layout_supplies)}")
        if cells != [TOP]:
            fail(f"{path.name} holds cells {cells}, expected {TOP}")
        for name in sorted(set(ports) - set(pins)):
            fail(f"{path.name}: netlist port {name} has no pin")
        for name in sorted(set(pins) - set(ports)):
            fail(f"{path.name}: pin {name} is no netlist port")
        for name in sorted(set(pins) & set(ports)):
            if pins[name] != ports[name]:
                fail(f"{path.name}: pin {name} is {pins[name]}, the netlist port is {ports[name]}")
        models[corner] = pins
        note(f"Liberty {corner}: {len(pins)} pins against {len(ports)} netlist ports, supplies {', '.join(sorted(supplies))}")
    return models


def check_parasitics(views, signoff):
    report = Path(signoff) / "report.json"
    if not report.is_file():
        fail(f"no sign-off report at {report}, so the parasitics' layout is unknown")
        return
    digest = hashlib.sha256(Path(args.odb).read_bytes()).hexdigest()
    inputs = json.loads(report.read_text()).get("inputs", {})
    if digest not in [value for name, value in inputs.items() if name.endswith(".odb")]:
        fail(f"the sign-off run in {signoff} did not judge {args.odb}, so its parasitics are of another layout")
    for corner in CORNERS:
        with open(views / f"{TOP}_{corner}.spef") as handle:
            head = handle.read(4096)
        if f'*DESIGN "{TOP}"' not in head:
            fail(f"{TOP}_{corner}.spef is not of design {TOP}")


def check_clock_table(views):
    rows = set()
    with open(views / f"{TOP}_clocks.csv") as handle:
        header = handle.readline().strip().split(",")
        for line in handle:
            row = dict(zip(header, line.strip().split(",")))
            if row.get("group") == "all":
                rows.add((row["clock"], row["mode"], row["corner"]))
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                if (clock, mode, corner) not in rows:
                    fail(f"clock table has no row for {clock} in {mode} at {corner}")


def check_arcs(views, scratch, pins):
    wrapper = scratch / f"{TOP}_wrapper.v"
    write_wrapper(wrapper, pins)
    probes = tcl_list(PROBES)
    for corner in CORNERS:
        spef = views / f"{TOP}_{corner}.spef"
        block = session("sta", "block", scratch / f"block_{corner}.log", libs=os.environ[f"{corner.upper()}_LIB_FILES"],
                        netlist=views / f"{TOP}.v", top=TOP, spef=spef, sdc=views / f"{TOP}_func.sdc", probes=probes)
        if block is None:
            continue
        match = re.search(r"Found (\d+) unannotated drivers", block)
        note(f"{corner}: {match.group(1) if match else 'unknown'} drivers without parasitics")
        missing = re.findall(r"Warning 16(?:48|50): .*not found", block)
        if missing:
            fail(f"{corner}: {len(missing)} SPEF names are not in the netlist, first: {missing[0]}")
        periods = re.findall(r"^CLOCK (\S+) (\S+)$", block, flags=re.M)
        model = session("sta", "model", scratch / f"model_{corner}.log", lib=views / f"{TOP}_{corner}.lib",
                        wrapper=wrapper, top=TOP, clocks=" ".join(" ".join(pair) for pair in periods),
                        probes=probes)
        if model is None:
            continue
        ours, theirs = arcs(block), arcs(model)
        for key in sorted(ours):
            kind, port, clock, edge = key
            reference, value = ours[key], theirs.get(key)
            if reference is None:
                fail(f"{corner}: the block has no {kind} path for {port} ({edge}) on {clock}")
                continue
            if value is None:
                fail(f"{corner}: the Liberty gives no {kind} arc for {port} ({edge}) on {clock}")
                continue
            error = abs(value - reference) / max(abs(reference), 1e-6)
            note(f"{corner}: {kind:6s} {port:14s} {clock} {edge}  block {reference:8.4f}  Liberty {value:8.4f} ns  ({100 * error:.2f}%)")
            # Arcs near zero are held to 1 ps instead of 2% of nothing
            if abs(value - reference) > max(TOLERANCE * abs(reference), FLOOR_NS):
                fail(f"{corner}: {kind} arc of {port} ({edge}) on {clock} is {value:.4f} ns in the Liberty, "
                     f"{reference:.4f} ns in the block ({100 * error:.1f}% apart)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--constraints", default="constraints")
parser.add_argument("--scratch", required=True)
args = parser.parse_args()

views = Path(args.views)
scratch = Path(args.scratch)
scratch.mkdir(parents=True, exist_ok=True)

try:
    if check_files(views):
        check_constraints(views, Path(args.constraints))
        check_parasitics(views, args.signoff)
        check_clock_table(views)
        supplies = check_lef(views, scratch)
        check_gds(views)
        ports = read_netlist_ports(views / f"{TOP}.v")
        if not ports:
            fail(f"no ports of module {TOP} found in the netlist")
        models = check_liberty_pins(views, ports, supplies)
        check_arcs(views, scratch, models["slow"])
except Exception as error:
    fail(f"the check stopped: {type(error).__name__}: {error}")

if failures:
    print(f"{len(failures)} failures")
    print("VIEWS FAIL")
    sys.exit(1)
print("VIEWS PASS")
