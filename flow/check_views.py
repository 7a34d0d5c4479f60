#!/usr/bin/env python3
# ============================================================================
# check_views.py : read back the hand-off views of a revision
# ============================================================================
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TOP = "erodium_bin"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
CLOCKS = ("gclk", "fclk")
BLOCKED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
TOLERANCE = 0.02
FLOOR_NS = 0.001
SLACK_TOLERANCE_NS = 0.001
JOBS = int(os.environ.get("CHECK_VIEWS_JOBS", "4"))
SCRIPT = Path(__file__).resolve().parent / "check_views.tcl"
GENERATOR = "flow/handoff_sdc.tcl"

# One setup and hold arc and one clock-to-output arc for each clock
PROBES = [
    ("setup", "seg_valid", "gclk"),
    ("hold", "seg_valid", "gclk"),
    ("output", "rd_data_valid", "gclk"),
    ("setup", "ahb_hwrite", "fclk"),
    ("hold", "ahb_hwrite", "fclk"),
    ("output", "ahb_hrdata[0]", "fclk"),
]

# Port groups of each mode, as the project's constraints give them budgets
GRAPHICS_TEST_INPUTS = "test_mode scan_en " + " ".join(f"scan_in[{bit}]" for bit in range(7))
GRAPHICS_TEST_OUTPUTS = " ".join(f"scan_out[{bit}]" for bit in range(7))
SEGMENT_INPUTS = "seg_valid seg_data[*]"
READ_INPUTS = "rd_req_valid rd_req_tile[*] rd_data_ready"
READ_OUTPUTS = "rd_req_ready rd_data_valid rd_data[*] rd_data_last"
AHB_INPUTS = "ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready"
AHB_OUTPUTS = "ahb_hreadyout ahb_hresp ahb_hrdata[*]"
PORT_GROUPS = {
    "func": [
        ("segment_inputs",        "in",  SEGMENT_INPUTS),
        ("seg_ready",             "out", "seg_ready"),
        ("read_inputs",           "in",  READ_INPUTS),
        ("read_outputs",          "out", READ_OUTPUTS),
        ("done_irq",              "out", "done irq"),
        ("ahb_inputs",            "in",  AHB_INPUTS),
        ("ahb_outputs",           "out", AHB_OUTPUTS),
        ("frst_n",                "in",  "frst_n"),
        ("graphics_test_inputs",  "in",  GRAPHICS_TEST_INPUTS),
        ("graphics_test_outputs", "out", GRAPHICS_TEST_OUTPUTS),
        ("fabric_test_input",     "in",  "scan_in[7]"),
        ("fabric_test_output",    "out", "scan_out[7]"),
        ("grst_n",                "in",  "grst_n"),
    ],
    "shift": [
        ("graphics_inputs",  "in",  f"{SEGMENT_INPUTS} {READ_INPUTS} {GRAPHICS_TEST_INPUTS}"),
        ("graphics_outputs", "out", f"seg_ready {READ_OUTPUTS} done irq {GRAPHICS_TEST_OUTPUTS}"),
        ("fabric_inputs",    "in",  f"{AHB_INPUTS} scan_in[7]"),
        ("fabric_outputs",   "out", f"{AHB_OUTPUTS} scan_out[7]"),
        ("resets",           "in",  "grst_n frst_n"),
    ],
}

# Checks that the project's constraints leave without a path. Both sides must
# then find none. Every other check needs a path on both sides.
NO_PATH = {
    ("func", "grst_n", "hold"): "false path",
    ("shift", "resets", "setup"): "held at 1",
    ("shift", "resets", "hold"): "held at 1",
}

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
def run_session(tool, step, log, **variables):
    environment = dict(os.environ, CHECK_VIEWS_STEP=step,
                       **{f"CHECK_VIEWS_{key.upper()}": str(value) for key, value in variables.items()})
    command = [tool, "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    if tool == "openroad":
        command[1:1] = ["-threads", "1"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        log.write_text(f"{step} session timed out after 1800 s\n")
        return False, ""
    log.write_text(result.stdout + result.stderr)
    finished = not result.returncode and f"STEP {step} done" in result.stdout
    return finished, result.stdout


def session(tool, step, log, **variables):
    finished, output = run_session(tool, step, log, **variables)
    if not finished:
        fail(f"{step} session did not finish (see {log})")
        return None
    return output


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
    needed += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    missing = [name for name in needed if not (views / name).is_file() or not (views / name).stat().st_size]
    for name in missing:
        fail(f"view {name} is missing or empty")
    return not missing


def check_handoff_text(views):
    # Commands that read a file or the sign-off helper, outside comments
    reference = re.compile(r"^\s*(source|read_\w+|include|load|package)\b|/opt/|sdc\.tcl|mean_clock_arrival|"
                           r"at_mean_arrival|\$::env|\[exec\b|\[open\b")
    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{TOP}_{mode}_{corner}.sdc"
            lines = path.read_text().splitlines()
            head = "\n".join(line for line in lines[:3] if line.startswith("#"))
            for word in (f"mode {mode}, corner {corner} ", GENERATOR, f"revision {args.revision}"):
                if word not in head:
                    fail(f"{path.name}: the header does not name '{word.strip()}'")
            for number, line in enumerate(lines, 1):
                if not line.lstrip().startswith("#") and reference.search(line):
                    fail(f"{path.name} line {number} refers to a file or helper: {line.strip()[:80]}")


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
                        netlist=views / f"{TOP}.v", top=TOP, spef=spef, sdc=Path(args.constraints) / "func.sdc",
                        probes=probes)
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


def slacks(output):
    values = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "SLACK":
            values[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
    return values


# The project's constraints are read as sign-off reads them, on the final
# database, and the hand-off SDC on the netlist view.
def timing_session(views, scratch, mode, corner, side):
    groups = " ".join(f"{{{name} {direction} {{{ports}}}}}" for name, direction, ports in PORT_GROUPS[mode])
    variables = dict(libs=os.environ[f"{corner.upper()}_LIB_FILES"], spef=views.resolve() / f"{TOP}_{corner}.spef",
                     groups=groups, clocks=" ".join(CLOCKS))
    log = scratch / f"{side}_{mode}_{corner}.log"
    if side == "project":
        return run_session("openroad", side, log, odb=args.odb, sdc=Path(args.constraints).resolve() / f"{mode}.sdc",
                           **variables)
    return run_session("sta", side, log, netlist=views.resolve() / f"{TOP}.v", top=TOP,
                       sdc=views.resolve() / f"{TOP}_{mode}_{corner}.sdc", **variables)


def check_handoff_timing(views, scratch):
    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    tasks = [(mode, corner, side) for mode, corner in cases for side in ("project", "handoff")]
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = dict(zip(tasks, pool.map(lambda task: timing_session(views, scratch, *task), tasks)))
    note(f"Worst slack (ns) of the project's constraints and of the hand-off SDC, "
         f"{len(tasks)} sessions in {time.monotonic() - start:.0f} s")
    note(f"{'mode':5s} {'corner':6s} {'group':22s} {'check':5s} {'project':>9s} {'hand-off':>9s} {'diff':>8s}")
    for mode, corner in cases:
        project_done, project_output = results[(mode, corner, "project")]
        handoff_done, handoff_output = results[(mode, corner, "handoff")]
        name = f"{TOP}_{mode}_{corner}.sdc"
        if not project_done:
            fail(f"{mode} {corner}: the project session did not finish (see {scratch / f'project_{mode}_{corner}.log'})")
        if not handoff_done:
            fail(f"{mode} {corner}: the hand-off session did not finish (see {scratch / f'handoff_{mode}_{corner}.log'})")
        for line in handoff_output.splitlines():
            if line.startswith("SDC "):
                fail(f"{name} does not load cleanly: {line[4:]}")
        if not (project_done and handoff_done):
            continue
        ours, theirs = slacks(project_output), slacks(handoff_output)
        rows = [group[0] for group in PORT_GROUPS[mode]] + [f"clock_{clock}" for clock in CLOCKS]
        for row in rows:
            for check in ("setup", "hold"):
                key = (row, check)
                if key not in ours or key not in theirs:
                    fail(f"{mode} {corner}: no {check} figure for {row} in a session's output")
                    continue
                reference, value = ours[key], theirs[key]
                shown = [f"{figure:9.4f}" if figure is not None else f"{'none':>9s}" for figure in (reference, value)]
                absent = NO_PATH.get((mode, row, check))
                if reference is None or value is None:
                    if absent and reference is None and value is None:
                        note(f"{mode:5s} {corner:6s} {row:22s} {check:5s} {shown[0]} {shown[1]}  ({absent})")
                        continue
                    note(f"{mode:5s} {corner:6s} {row:22s} {check:5s} {shown[0]} {shown[1]}")
                    fail(f"{mode} {corner}: {row} {check} has no timed path in "
                         f"{'either session' if reference is None and value is None else 'one session'}")
                    continue
                difference = value - reference
                note(f"{mode:5s} {corner:6s} {row:22s} {check:5s} {shown[0]} {shown[1]} {difference:8.4f}")
                if absent:
                    fail(f"{mode} {corner}: {row} {check} has a timed path, the constraints leave it without ({absent})")
                if abs(difference) > SLACK_TOLERANCE_NS + 1e-9:
                    fail(f"{mode} {corner}: {row} {check} slack is {value:.4f} ns with {name}, "
                         f"{reference:.4f} ns with the project's constraints")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--constraints", default="constraints")
parser.add_argument("--scratch", required=True)
parser.add_argument("--revision", default="base")
args = parser.parse_args()

views = Path(args.views)
scratch = Path(args.scratch)
scratch.mkdir(parents=True, exist_ok=True)

try:
    if check_files(views):
        check_handoff_text(views)
        check_parasitics(views, args.signoff)
        check_clock_table(views)
        supplies = check_lef(views, scratch)
        check_gds(views)
        ports = read_netlist_ports(views / f"{TOP}.v")
        if not ports:
            fail(f"no ports of module {TOP} found in the netlist")
        models = check_liberty_pins(views, ports, supplies)
        check_arcs(views, scratch, models["slow"])
        check_handoff_timing(views, scratch)
except Exception as error:
    fail(f"the check stopped: {type(error).__name__}: {error}")

if failures:
    print(f"{len(failures)} failures")
    print("VIEWS FAIL")
    sys.exit(1)
print("VIEWS PASS")
