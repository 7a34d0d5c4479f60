#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst-path and hold-cell tables in reStructuredText
# ============================================================================
import argparse
import json
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

SESSIONS = ("func_slow", "func_fast", "shift_slow", "shift_fast", "repair_slow", "repair_fast")
SCAN_DATA_PINS = {"SCD"}
BIT = re.compile(r"\[\d+\]")
NOTICE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------
def read_documents(path):
    """The JSON documents of a report file in order. Tool notices between
    them are passed over, and any other text fails."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    decoder = json.JSONDecoder()
    documents = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return documents
        if text[position] == "{":
            try:
                document, position = decoder.raw_decode(text, position)
            except json.JSONDecodeError as error:
                raise Unreadable(f"{path}: {error}")
            if not isinstance(document.get("checks"), list):
                raise Unreadable(f"{path}: a document without a checks list")
            documents.append(document["checks"])
            continue
        end = text.find("\n", position)
        line = text[position:end if end >= 0 else len(text)]
        if not NOTICE.match(line):
            raise Unreadable(f"{path}: unparsed line '{line}'")
        position = end if end >= 0 else len(text)


def read_facts(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    facts = {"macros": set(), "periods": {}, "references": {}, "branches": {}, "census": [], "hold_cells": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "CLOCK" and len(fields) == 3:
            facts["periods"][fields[1]] = float(fields[2])
        elif kind == "MACRO" and len(fields) == 2:
            facts["macros"].add(fields[1])
        elif kind == "REFERENCE" and len(fields) == 5:
            facts["references"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif kind == "BRANCH" and len(fields) == 4:
            facts["branches"][fields[1]] = fields[3]
        elif kind == "CENSUS" and len(fields) == 4:
            facts["census"].append((fields[1], fields[2], int(fields[3])))
        elif kind == "HOLDCELL" and len(fields) == 4:
            facts["hold_cells"].append((fields[1], fields[2], fields[3]))
        else:
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
    return facts


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
def ns(seconds):
    return 1e9 * seconds


def owner(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


class Timed:
    """One check from a report, with the figures that the tables need."""

    def __init__(self, check, facts):
        self.check = check
        self.points = check["source_path"]
        if not self.points:
            raise Unreadable(f"a path to {check.get('endpoint')} without points")
        self.start = check["startpoint"]
        self.end = check["endpoint"]
        self.setup = check["path_type"] == "max"
        self.slack = ns(check["slack"])
        self.margin = ns(check.get("margin", 0.0))
        self.launch = check.get("source_clock", "")
        self.capture = check.get("target_clock", "")
        self.start_port = self.points[0]["instance"] == ""
        self.end_port = self.points[-1]["instance"] == ""
        self.start_sram = self.points[0]["cell"] in facts["macros"]
        self.end_sram = self.points[-1]["cell"] in facts["macros"]
        self.ignores_latency = check["type"] == "path_delay"

        # Cells that the data passes, without the launch and capture cells
        first = self.points[0]["instance"]
        last = self.points[-1]["instance"]
        cells = []
        for point in self.points:
            name = point["instance"]
            if name and name not in (first, last) and name not in cells:
                cells.append(name)
        self.cells = cells

        # Clock arrivals, without the edge time. A port path counts from the
        # budget's reference register, late for setup and early for hold.
        self.launch_pin = self.capture_pin = ""
        self.launch_arrival = self.capture_arrival = None
        source = check.get("source_clock_path") or []
        target = check.get("target_clock_path") or []
        if len(source) >= 2:
            self.launch_pin = source[-1]["pin"]
            self.launch_arrival = ns(source[-1]["arrival"] - source[0]["arrival"])
        elif self.start_port and self.launch in facts["references"]:
            pin, late, early = facts["references"][self.launch]
            self.launch_pin = pin
            self.launch_arrival = late if self.setup else early
        if len(target) >= 2:
            self.capture_pin = target[-1]["pin"]
            self.capture_arrival = ns(target[-1]["arrival"] - target[0]["arrival"])

    @property
    def skew(self):
        if self.ignores_latency or self.launch_arrival is None or self.capture_arrival is None:
            return None
        return self.capture_arrival - self.launch_arrival

    def crossing(self):
        return bool(self.launch and self.capture and self.launch != self.capture)

    def scan(self):
        return (self.end.rsplit("/", 1)[-1] in SCAN_DATA_PINS or self.start.startswith("scan_in[")
                or self.end.startswith("scan_out["))

    def category(self):
        if self.scan():
            return "scan"
        if self.crossing():
            return "crossing"
        if self.start_port or self.end_port:
            return "port"
        if self.start_sram:
            return "SRAM read"
        if self.end_sram:
            return "SRAM write"
        if self.start.startswith("u_lane") and self.end.startswith("u_lane"):
            return "lane loop"
        return "register"

    def pair(self):
        return BIT.sub("", self.start), BIT.sub("", self.end)


def worst_pairs(checks, count, keep=lambda path: True):
    """The worst path of each startpoint and endpoint pair, bit indices
    dropped, with the number of further endpoints under it."""
    rows = {}
    for path in sorted(checks, key=lambda path: path.slack):
        if not keep(path):
            continue
        key = path.pair()
        if key in rows:
            rows[key][1] += 1
        else:
            rows[key] = [path, 0]
    return list(rows.values())[:count]


def timed_checks(documents, facts):
    paths = []
    for document in documents:
        for check in document:
            if check.get("path_group") == "asynchronous":
                continue
            paths.append(Timed(check, facts))
    return paths


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def figure(value, digits=3):
    return "n/a" if value is None else f"{value:+.{digits}f}"


def table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) else " "
            lines.append(("   * - " if index == 0 else "     - ") + text)
    lines.append("")


def literal(name):
    return f"``{name}``"


def path_table(lines, rows):
    body = []
    for path, more in rows:
        body.append([literal(path.start), literal(path.end), f"{path.slack:+.3f}", figure(path.skew),
                     str(len(path.cells)), path.category(), str(more) if more else ""])
    table(lines, ["Startpoint", "Endpoint", "Slack (ns)", "Skew (ns)", "Depth", "Class", "Bits"],
          body, [30, 34, 8, 8, 6, 10, 4])


def heading(lines, text, mark):
    lines.extend([text, mark * len(text), ""])


# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
def hold_class(path, branches):
    if path.scan():
        return "scan shift"
    if path.start_port or path.end_port:
        return "ports"
    for pin in (path.launch_pin, path.capture_pin):
        if pin not in branches:
            raise Unreadable(f"clock pin {pin or '(none)'} of the path to {path.end} is on no clock branch")
    if branches[path.launch_pin] == branches[path.capture_pin]:
        return "functional, one branch"
    return "functional, across branches"


HOLD_CLASSES = ("scan shift", "functional, one branch", "functional, across branches", "ports", "no timed path")


def hold_delay(path, names):
    """Delay of the hold cells on a path, ns, from their pins' arrivals."""
    total = 0.0
    arrivals = {}
    for point in path.points:
        if point["instance"] in names:
            arrivals.setdefault(point["instance"], []).append(point["arrival"])
    for times in arrivals.values():
        total += ns(max(times) - min(times))
    return total, len(arrivals)


def hold_records(session_dir, facts):
    documents = read_documents(session_dir / "hold_cells.json")
    cells = facts["hold_cells"]
    if len(documents) != len(cells):
        raise Unreadable(f"{session_dir}: {len(cells)} hold cells but {len(documents)} reports")
    names = {name for name, master, pin in cells}
    records = {}
    for (name, master, pin), document in zip(cells, documents):
        paths = [Timed(check, facts) for check in document]
        if not paths:
            records[name] = None
            continue
        path = min(paths, key=lambda path: path.slack)
        if not any(point["pin"] == pin for point in path.points):
            raise Unreadable(f"the path reported through {pin} does not pass it")
        delay, count = hold_delay(path, names)
        records[name] = (path, delay, count)
    return records


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, type=Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--shift-rows", type=int, default=5)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    facts = {session: read_facts(arguments.sessions / session / "facts.txt") for session in SESSIONS}
    listing = {}
    for session in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        documents = read_documents(arguments.sessions / session / "paths.json")
        listing[session] = timed_checks(documents, facts[session])
    registers = {}
    for session in ("func_slow", "func_fast"):
        documents = read_documents(arguments.sessions / session / "registers.json")
        registers[session] = timed_checks(documents, facts[session])

    name = {"base": "base", "revb": "Rev B"}.get(arguments.revision, arguments.revision)
    lines = []
    heading(lines, f"Worst paths of the {name} layout", "=")
    lines.append(f"The tables were written by ``{arguments.command}`` from the following inputs, with one "
                 "OpenROAD session for each mode and corner and the project's SDC of the mode.")
    lines.append("")
    table(lines, ["Input", "File"], [
        ["Database", literal(arguments.odb)],
        ["Parasitics, slow corner", literal(arguments.spef_slow)],
        ["Parasitics, fast corner", literal(arguments.spef_fast)],
    ], [25, 75])

    # --------------------------------------------------------------------------
    # 1 Worst paths
    # --------------------------------------------------------------------------
    heading(lines, "1 Worst paths", "-")
    lines.extend([
        "Setup is timed at the slow corner and hold at the fast corner. Each row is the worst path of one "
        "pair of startpoint and endpoint, with bit indices dropped from both names, so that the bits of one "
        "bus share a row. Bits gives the number of further endpoints of the pair. Recovery and removal "
        "checks are left out.",
        "",
        "Skew is the capture clock arrival less the launch clock arrival, as the path is timed. A path from an "
        "input port is launched at the arrival of its budget's reference register, and a path to an output "
        "port is captured there. A crossing is bounded with clock latency ignored, so it has no skew. Depth "
        "counts the cells that the data passes between the launch and the capture pin, buffers and delay "
        "cells included, and the launching register or SRAM left out.",
        "",
        "The class is the first of these that applies: scan (a path to a scan data pin, from scan_in or "
        "to scan_out, which the func mode times as well), crossing (launch and capture clocks differ), port, SRAM read "
        "(launched at an SRAM output), SRAM write (captured at an SRAM input), lane loop (start and end "
        "inside the flattener lane, u_lane[0].u_flattener_lane), and register for every other path.",
        "",
    ])
    sections = [
        ("func_slow", "func", "setup", arguments.rows),
        ("func_fast", "func", "hold", arguments.rows),
        ("shift_slow", "shift", "setup", arguments.shift_rows),
        ("shift_fast", "shift", "hold", arguments.shift_rows),
    ]
    for number, (session, mode, check, count) in enumerate(sections, 1):
        corner = session.split("_")[1]
        rows = worst_pairs(listing[session], count)
        if len(rows) < count:
            raise Unreadable(f"{session}: {len(rows)} {check} paths found, {count} wanted")
        heading(lines, f"1.{number} {check.capitalize()}, {mode} mode, {corner} corner", "~")
        lines.append(f"The following table gives the {count} worst {check} paths of the {mode} mode at the "
                     f"{corner} corner.")
        lines.append("")
        path_table(lines, rows)

    # --------------------------------------------------------------------------
    # 2 Register paths of gclk
    # --------------------------------------------------------------------------
    heading(lines, "2 Register-to-register paths of gclk", "-")
    lines.append("These paths start at a register or SRAM clocked by gclk and end at one, in the func mode. "
                 "Ports, crossings and scan paths are left out, and the rows follow the rules of section 1.")
    lines.append("")
    gclk_only = (lambda path: path.launch == "gclk" and path.capture == "gclk"
                 and not path.start_port and not path.end_port and not path.scan())
    for number, (session, check) in enumerate((("func_slow", "setup"), ("func_fast", "hold")), 1):
        corner = session.split("_")[1]
        rows = worst_pairs(registers[session], arguments.rows, gclk_only)
        if len(rows) < arguments.rows:
            raise Unreadable(f"{session}: {len(rows)} gclk register {check} paths found")
        heading(lines, f"2.{number} {check.capitalize()}, {corner} corner", "~")
        lines.append(f"The following table gives the {arguments.rows} worst gclk register {check} paths at "
                     f"the {corner} corner.")
        lines.append("")
        path_table(lines, rows)

    # --------------------------------------------------------------------------
    # 3 Worst input port path
    # --------------------------------------------------------------------------
    heading(lines, "3 Worst setup path from an input port", "-")
    inputs = [path for path in listing["func_slow"] if path.start_port and not path.ignores_latency]
    if not inputs:
        raise Unreadable("func_slow: no setup path from an input port")
    worst_input = min(inputs, key=lambda path: path.slack)
    worst_overall = min(listing["func_slow"], key=lambda path: path.slack)
    reference_pin, reference_late, reference_early = facts["func_slow"]["references"][worst_input.launch]
    port_arrival = ns(worst_input.points[0]["arrival"])
    if worst_input.capture_arrival is None or worst_input.crossing():
        raise Unreadable(f"the path to {worst_input.end} has no capture clock of its own launch clock")
    edge = facts["func_slow"]["periods"][worst_input.capture]
    input_delay = port_arrival - reference_late
    data_delay = ns(worst_input.points[-1]["arrival"]) - port_arrival
    setup_time = ns(worst_input.check["margin"])
    crpr = ns(worst_input.check.get("crpr", 0.0))
    required = ns(worst_input.check["required_time"])
    uncertainty = edge + worst_input.capture_arrival + crpr - setup_time - required
    which = "It is also the worst setup path of the func mode." if worst_input is worst_overall else (
        f"The worst setup path of the func mode is {literal(worst_overall.start)} to "
        f"{literal(worst_overall.end)} at {worst_overall.slack:+.3f} ns.")
    lines.append(f"The worst func setup path from an input port at the slow corner runs from "
                 f"{literal(worst_input.start)} to {literal(worst_input.end)}. {which} The port's input delay "
                 f"counts from the clock arrival at the budget's reference register {literal(reference_pin)}, "
                 "chosen by at_mean_arrival as the register nearest the mean arrival of the clock. The "
                 "following table splits its slack into clock and data terms.")
    lines.append("")
    capture_name = worst_input.capture_pin or worst_input.end
    rows = [
        ["Capture clock arrival at " + literal(capture_name), f"{worst_input.capture_arrival:+.3f}"],
        ["Clock arrival at the reference " + literal(reference_pin), f"{reference_late:+.3f}"],
        ["Capture less reference arrival", f"{worst_input.capture_arrival - reference_late:+.3f}"],
        ["Input delay of " + literal(worst_input.start), f"{input_delay:+.3f}"],
        [f"Data path delay ({len(worst_input.cells)} cells)", f"{data_delay:+.3f}"],
        ["Clock period", f"{edge:+.3f}"],
        ["Setup time of the endpoint", f"{setup_time:+.3f}"],
        ["Setup uncertainty", f"{uncertainty:+.3f}"],
        ["Clock reconvergence credit", f"{crpr:+.3f}"],
        ["Slack", f"{worst_input.slack:+.3f}"],
    ]
    table(lines, ["Term", "ns"], rows, [70, 30])
    balance = (edge + worst_input.capture_arrival + crpr - setup_time - uncertainty
               - reference_late - input_delay - data_delay)
    if abs(balance - worst_input.slack) > 0.002:
        raise Unreadable(f"the terms of the path to {worst_input.end} give {balance:.3f} ns, "
                         f"the timer {worst_input.slack:.3f} ns")
    lines.append("The slack is the period, plus the capture clock arrival and the reconvergence credit, less "
                 "the reference arrival, the input delay, the data path delay, the setup time and the "
                 f"uncertainty. Were the capture clock to arrive with the reference register, the slack "
                 f"would be {worst_input.slack + reference_late - worst_input.capture_arrival:+.3f} ns.")
    lines.append("")

    # --------------------------------------------------------------------------
    # 4 Hold cells
    # --------------------------------------------------------------------------
    heading(lines, "4 Hold cells", "-")
    cells = facts["repair_fast"]["hold_cells"]
    if [cell[0] for cell in cells] != [cell[0] for cell in facts["repair_slow"]["hold_cells"]]:
        raise Unreadable("the slow and fast sessions list different hold cells")
    masters = Counter(master for name, master, pin in cells)
    census = facts["repair_fast"]["census"]
    named = sum(count for stem, master, count in census if stem == "hold")
    if named != len(cells):
        raise Unreadable(f"the database holds {named} cells named holdN, the timer found {len(cells)}")
    delay_cells = sum(count for stem, master, count in census if master.startswith("sg13g2_dlygate"))
    named_delay = sum(count for stem, master, count in census
                      if master.startswith("sg13g2_dlygate") and stem == "hold")
    lines.append(
        f"The resizer names the cells of repair_timing -hold holdN, at the clock tree stage "
        f"(post_cts.tcl) and in each round after routing (route_eco.tcl). The database holds {len(cells)} of "
        f"them ({', '.join(f'{count} {master}' for master, count in masters.most_common())}). It holds "
        f"{delay_cells} delay cells in all, {delay_cells - named_delay} of them under other names.")
    lines.append("")
    lines.append(
        "Each cell is counted once, under the class of the worst hold path through it. The paths are timed "
        "as the flow's hold repair saw them, func with test_mode and scan_en left free, at the slow and at "
        "the fast corner, and the path of the corner with the smaller slack, cells in place, is taken. A path to a scan data pin, from "
        "scan_in or to scan_out is scan shift, and any other path from or to a port is ports. The others "
        "are functional, within one branch when the launch and the capture clock pin hang below the same "
        "tree branch (a quadrant tap gclk_tap_*, an SRAM feed gclk_sram_feed_*, a clock gate with its "
        "clones, or fclk_root), and across branches otherwise.")
    lines.append("")

    slow = hold_records(arguments.sessions / "repair_slow", facts["repair_slow"])
    fast = hold_records(arguments.sessions / "repair_fast", facts["repair_fast"])
    branches = facts["repair_fast"]["branches"]
    chosen = {}
    for cell_name, master, pin in cells:
        options = [(record, corner) for record, corner in ((slow[cell_name], "slow"), (fast[cell_name], "fast"))
                   if record is not None]
        if not options:
            chosen[cell_name] = None
            continue
        record, corner = min(options, key=lambda option: option[0][0].slack)
        chosen[cell_name] = (record, corner, hold_class(record[0], branches))

    counts = Counter()
    corners = defaultdict(Counter)
    sram_ends = Counter()
    endpoints = defaultdict(set)
    skews = defaultdict(list)
    margins = defaultdict(list)
    for cell_name, entry in chosen.items():
        if entry is None:
            counts["no timed path"] += 1
            continue
        (path, delay, count), corner, category = entry
        counts[category] += 1
        corners[category][corner] += 1
        endpoints[category].add(path.end)
        if path.end_sram:
            sram_ends[category] += 1
        if path.skew is not None:
            skews[category].append(path.skew)
        margins[category].append(path.margin)
    if sum(counts.values()) != len(cells):
        raise Unreadable("hold cells lost in the count")

    lines.append("The following table counts the hold cells by class. Skew and hold time are medians over "
                 "the class's cells, taken on the worst path through each cell: the capture less the launch "
                 "clock arrival, and the hold time of the endpoint.")
    lines.append("")
    body = []
    for category in HOLD_CLASSES:
        if category == "no timed path" and not counts[category]:
            continue
        body.append([category, str(counts[category]), str(len(endpoints[category])), str(sram_ends[category]),
                     f"{corners[category]['slow']} / {corners[category]['fast']}",
                     figure(statistics.median(skews[category])) if skews[category] else "n/a",
                     figure(statistics.median(margins[category])) if margins[category] else "n/a"])
    body.append(["All", str(len(cells)), str(sum(len(value) for value in endpoints.values())),
                 str(sum(sram_ends.values())), f"{sum(c['slow'] for c in corners.values())} / "
                 f"{sum(c['fast'] for c in corners.values())}", "", ""])
    table(lines, ["Class", "Cells", "Endpoints", "Cells before SRAM inputs", "Corner of least slack (slow / fast)",
                  "Skew (ns)", "Hold time (ns)"], body, [26, 8, 10, 14, 16, 10, 10])

    # Typical path of the largest class
    largest = max((category for category in HOLD_CLASSES if category != "no timed path"),
                  key=lambda category: counts[category])
    members = [(cell_name, entry) for cell_name, entry in chosen.items() if entry and entry[2] == largest]
    pairs = Counter()
    for cell_name, ((path, delay, count), corner, category) in members:
        pairs[(branches.get(path.launch_pin, "port"), branches.get(path.capture_pin, "port"))] += 1
    sram_members = [entry[0][0] for cell_name, entry in members if entry[0][0].end_sram]
    heading(lines, "4.1 Largest class", "~")
    summary = f"The largest class is {largest}, with {counts[largest]} cells."
    sram_skews = [path.skew for path in sram_members if path.skew is not None]
    if sram_skews:
        summary += (f" Of these, {len(sram_members)} serve SRAM inputs, whose hold time has a median of "
                    f"{statistics.median(path.margin for path in sram_members):+.3f} ns on their paths, "
                    f"against a median skew of {statistics.median(sram_skews):+.3f} ns.")
        without = {}
        for corner, records in (("slow", slow), ("fast", fast)):
            values = [records[cell_name][0].slack - records[cell_name][1] for cell_name, entry in members
                      if entry[0][0].end_sram and records[cell_name] is not None]
            if values:
                without[corner] = statistics.median(values)
        if len(without) == 2:
            summary += (f" Without their cells these paths would have a median hold slack of "
                        f"{without['slow']:+.3f} ns at the slow corner and {without['fast']:+.3f} ns at the fast "
                        "corner.")
    lines.append(summary + " The following table gives the branch pairs that hold most of its cells.")
    lines.append("")
    table(lines, ["Launch branch", "Capture branch", "Cells"],
          [[literal(launch), literal(capture), str(number)] for (launch, capture), number in pairs.most_common(5)],
          [42, 42, 16])

    by_end = {}
    for cell_name, ((path, delay, count), corner, category) in members:
        if path.end not in by_end or by_end[path.end][0][0].slack > path.slack:
            by_end[path.end] = ((path, delay, count), corner)
    ordered = sorted(by_end.values(), key=lambda entry: entry[0][2])
    middle = ordered[len(ordered) // 2 - 2: len(ordered) // 2 + 3] if len(ordered) > 5 else ordered
    lines.append("The following table gives five paths of the class around its median number of hold cells "
                 "on a path, each at its corner of least slack. The slack without the cells adds their delay back, "
                 "which ignores the change of load that removing them would bring.")
    lines.append("")
    body = []
    for (path, delay, count), corner in middle:
        body.append([literal(path.start), literal(path.end), corner, figure(path.skew), f"{path.margin:+.3f}",
                     str(count), f"{delay:.3f}", f"{path.slack:+.3f}", f"{path.slack - delay:+.3f}"])
    table(lines, ["Startpoint", "Endpoint", "Corner", "Skew (ns)", "Hold time (ns)", "Hold cells",
                  "Their delay (ns)", "Slack (ns)", "Slack without (ns)"], body, [22, 26, 6, 8, 8, 6, 8, 8, 8])

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"PATHS {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, KeyError, ValueError, IndexError, statistics.StatisticsError) as error:
        print(f"Error: {error}")
        print("PATHS FAIL")
        sys.exit(1)
    print("PATHS PASS")
