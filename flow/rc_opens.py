#!/usr/bin/env python3
# ============================================================================
# rc_opens.py : nets whose extracted RC network does not join all their pins
# ============================================================================
#
# Reads a SPEF written by OpenRCX and lists each net with more than one pin
# whose resistors do not connect every pin of its *CONN section to the others.
# Such a net would reach the timer as
# partly unloaded or undriven. In a Rev B build of release 1.1, the spare tie
# net spare_g046_lo2 came out of the extraction with its driver on a node of
# its own, although its wire touched every pin, and sign-off's parasitics check
# failed on it.
#
# Usage: rc_opens.py <file.spef> <listing>
# The listing gets one net name per line. The last line of the output is
# "RC OPENS <count>"; the script fails only when it cannot read the file.
import sys


def read_spef(path):
    names = {}
    nets = {}
    section = None
    net = None
    pins = None
    edges = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
                continue
            if section == "names":
                if key.startswith("*") and key[1:].isdigit() and len(fields) == 2:
                    names[key] = fields[1]
                    continue
                section = None
            if key == "*D_NET":
                net = fields[1]
                pins, edges = [], []
                section = None
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                nets[net] = (pins, edges)
                net = None
                section = None
                continue
            if section == "*CONN" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                edges.append((fields[1], fields[2]))
    return names, nets


def open_nets(names, nets):
    opens = []
    for net, (pins, edges) in nets.items():
        if len(pins) < 2:
            continue
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for a, b in edges:
            parent[find(a)] = find(b)
        roots = {find(pin) for pin in pins}
        if len(roots) > 1:
            opens.append(names.get(net, net))
    return opens


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rc_opens.py <file.spef> <listing>")
    try:
        names, nets = read_spef(sys.argv[1])
    except OSError as error:
        sys.exit(f"FAIL: cannot read {sys.argv[1]}: {error}")
    if not nets:
        sys.exit(f"FAIL: {sys.argv[1]} holds no *D_NET section")
    opens = sorted(open_nets(names, nets))
    with open(sys.argv[2], "w") as listing:
        for name in opens:
            listing.write(name + "\n")
    for name in opens[:20]:
        print(f"RC open: {name}")
    print(f"RC OPENS {len(opens)}")


if __name__ == "__main__":
    main()
