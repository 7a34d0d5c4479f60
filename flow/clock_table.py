#!/usr/bin/env python3
# ============================================================================
# clock_table.py : clock insertion and skew table from the clock report
# ============================================================================
import re
import sys

CLOCKS = ("gclk", "fclk")
MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
GROUPS = ("all", "registers", "srams")

log, table = sys.argv[1], sys.argv[2]

pattern = re.compile(r"^CLOCK (\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+sinks\s+(\d+)\s+min\s+(\S+)\s+mean\s+(\S+)\s+max\s+(\S+)\s+skew\s+(\S+)\s*$")
rows = {}
with open(log) as handle:
    for line in handle:
        match = pattern.match(line)
        if match:
            clock, mode, corner, group, *figures = match.groups()
            rows[(clock, mode, corner, group)] = figures

missing = [(clock, mode, corner) for clock in CLOCKS for mode in MODES for corner in CORNERS
           if (clock, mode, corner, "all") not in rows]
if missing:
    for clock, mode, corner in missing:
        print(f"Error: the clock report has no {clock} row for mode {mode} at corner {corner}")
    sys.exit(1)

# Sinks are register and SRAM clock pins, and the group 'all' holds both
with open(table, "w") as handle:
    handle.write("clock,mode,corner,group,sinks,min_ns,mean_ns,max_ns,skew_ns\n")
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                for group in GROUPS:
                    if (clock, mode, corner, group) in rows:
                        handle.write(",".join([clock, mode, corner, group, *rows[(clock, mode, corner, group)]]) + "\n")
print(f"TABLE {table}")
