#!/usr/bin/env python3
# ============================================================================
# spef_opens.py  Nets whose extracted network leaves a pin unjoined
# ============================================================================
import argparse
import re
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def open_nets(path):
    names = {}
    found = []
    nets = 0
    section = None
    net = None
    pins = []
    parent = {}
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net, pins, parent, section = fields[1], [], {}, None
                nets += 1
            elif key == "*CONN":
                section = "conn"
            elif key in ("*CAP", "*RES"):
                section = key
            elif key == "*END":
                roots = {find(parent, pin) for pin in pins}
                if len(pins) > 1 and len(roots) > 1:
                    found.append(names.get(net, net))
                section = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn" and key in ("*I", "*P"):
                pins.append(fields[1])
            elif section == "*RES" and len(fields) >= 4:
                parent[find(parent, fields[1])] = find(parent, fields[2])
    if nets == 0:
        sys.exit(f"spef_opens: {path} holds no net")
    return found


def main():
    parser = argparse.ArgumentParser(description="List nets whose extracted network is split")
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    found = open_nets(args.spef)
    # As the database names them: SPEF escapes every dot, the database only
    # the brackets
    with open(args.out, "w") as out:
        out.write("".join(re.sub(r"\\([^\[\]])", r"\1", name) + "\n" for name in found))
    print(f"spef_opens: {len(found)} nets with a split network")


if __name__ == "__main__":
    main()
