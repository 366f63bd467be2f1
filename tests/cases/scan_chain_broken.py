#!/usr/bin/env python3
"""Bad input for tests/scan: a copy of the netlist with one chain broken at its middle flop.

--pin SI ties that flop's scan input to a tie-high net, as if stitching had skipped it, which
the chain trace must catch. --pin SE ties its scan enable to a tie-low net, so the flop captures
functional data in shift, which only the shift simulation can catch.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="flop order of the good netlist's chains (chains.txt)")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--pin", choices=("SI", "SE"), required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        order = [line.split(" ", 1)[1].rstrip("\n") for line in handle if line.split(" ", 1)[0] == str(args.chain)]
    if not order:
        sys.exit(f"chain {args.chain} is not in {args.chains}")
    flop = order[len(order) // 2]

    with open(args.netlist) as handle:
        text = handle.read()

    tie_cell = "TIEHI" if args.pin == "SI" else "TIELO"
    tie_pin = "H" if args.pin == "SI" else "L"
    ties = re.findall(rf"\b{tie_cell}x\d+_ASAP7_75t_\w+\s+\S+\s*\(\s*\.{tie_pin}\(([^()]+)\)\s*\)", text)
    internal = [net.strip() for net in ties if not re.fullmatch(r"\w+\[\d+\]", net.strip())]
    if not internal:
        sys.exit(f"no {tie_cell} cell on an internal net in {args.netlist}")
    tie_net = internal[0]

    header = re.search(re.escape(flop) + r"\s*\(", text)
    if not header:
        sys.exit(f"{flop} is not in {args.netlist}")
    end = text.index(");", header.end())
    body = text[header.end():end]
    body, count = re.subn(rf"\.{args.pin}\([^()]*\)", f".{args.pin}({tie_net})", body)
    if count != 1:
        sys.exit(f"{flop} has no {args.pin} pin")

    with open(args.out, "w") as handle:
        handle.write(text[:header.end()] + body + text[end:])
    print(f"chain {args.chain}: {args.pin} of {flop} (flop {len(order) // 2 + 1} of {len(order)}) now on {tie_net}")


if __name__ == "__main__":
    main()
