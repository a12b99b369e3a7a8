#!/usr/bin/env python3
# ============================================================================
# swap_chain_links.py  Netlist copy with two scan chain links swapped
# ============================================================================
import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: swap_chain_links.py NETLIST CHAINS CHAIN ORDER_A ORDER_B > SWAPPED")
    netlist, chain_list, chain, first, second = sys.argv[1:3] + [int(value) for value in sys.argv[3:]]

    names = {}
    with open(chain_list) as text:
        for line in text:
            fields = line.split()
            if fields and not fields[0].startswith("#") and int(fields[0]) == chain:
                names[int(fields[2])] = fields[3]
    if first not in names or second not in names:
        sys.exit(f"chain {chain} has no flop at order {first} or {second}")

    with open(netlist) as text:
        source = text.read()

    # The SCD nets of the two flops change places
    scan_inputs = {}
    for order in (first, second):
        pattern = re.compile(r"(\\" + re.escape(names[order]) + r"\s*\([^;]*?\.SCD\()([^)]*)\)", re.S)
        match = pattern.search(source)
        if not match:
            sys.exit(f"no SCD pin of {names[order]} in {netlist}")
        scan_inputs[order] = (pattern, match.group(2))
    for order, other in ((first, second), (second, first)):
        pattern = scan_inputs[order][0]
        source = pattern.sub(lambda match: match.group(1) + scan_inputs[other][1] + ")", source, count=1)
    sys.stdout.write(source)


if __name__ == "__main__":
    main()
