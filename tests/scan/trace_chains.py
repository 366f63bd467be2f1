#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys

FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
ASYNC_FLOP = re.compile(r"DFF\w*_ASAP7_75t_\w+$")

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")
OUTPUTS = ("Y", "QN", "GCLK", "H", "L", "CON", "SN")


def fail(message):
    print(f"SCAN FAIL {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            fail(f"netlist unreadable: {error}")
        text = re.sub(r"//[^\n]*", "", text)

        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.clock_of_net = {}
        self.scan_in_width = 0
        self.scan_out_width = 0

        modules = 0
        for statement in text.split(";"):
            head = statement.strip()
            if head in ("", "endmodule"):
                continue
            if head.startswith("endmodule"):
                head = head[len("endmodule"):].lstrip()
            if head.startswith("module"):
                modules += 1
                if modules > 1:
                    fail(f"netlist {path} holds more than one module, and only a flat netlist is traced")
                continue
            if head.startswith(("wire", "input", "output", "inout")):
                width = re.match(r"(input|output)\s*\[(\d+):0\]\s*(scan_in|scan_out)\s*$", head)
                if width:
                    setattr(self, f"{width.group(3)}_width", int(width.group(2)) + 1)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                target, source = assign.group(1).strip(), assign.group(2).strip()
                name = f"assign {target}"
                self.cells[name] = "assign"
                self.pins[name] = {"A": source, "Y": target}
                self.loads.setdefault(source, []).append((name, "A"))
                self.drivers[target] = (name, "Y")
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"netlist {path}: statement not understood: {head[:80]}")
            master, name, body = instance.groups()
            name = name.strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(body) if net.strip()}
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        if self.scan_in_width == 0 or self.scan_out_width == 0:
            fail(f"netlist {path} has no scan_in or scan_out bus")

    def kind(self, name):
        master = self.cells[name]
        if master == "assign" or BUFFER.match(master):
            return "buffer"
        if INVERTER.match(master):
            return "inverter"
        if FLOP.match(master):
            return "flop"
        if CLOCK_GATE.match(master):
            return "clock gate"
        if ASYNC_FLOP.match(master):
            return "async flop"
        return "logic"

    def scan_successors(self, start):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = SCAN_OUT.match(net)
            if port:
                found.append(("port", int(port.group(1)), parity))
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind == "flop" and pin == "SI":
                    found.append(("flop", name, parity))
                elif kind in ("buffer", "inverter") and pin == "A" and "Y" in self.pins[name]:
                    pending.append((self.pins[name]["Y"], parity ^ (kind == "inverter")))
        return found

    def clock_port(self, net):
        path = []
        while net not in self.clock_of_net and len(path) < 64:
            path.append(net)
            if net in ("clk", "hclk") or net not in self.drivers:
                break
            name, _pin = self.drivers[net]
            pin = {"buffer": "A", "inverter": "A", "clock gate": "CLK"}.get(self.kind(name))
            if pin is None or pin not in self.pins[name]:
                break
            net = self.pins[name][pin]
        result = self.clock_of_net.get(net, net if net in ("clk", "hclk") else "?")
        for step in path:
            self.clock_of_net[step] = result
        return result

    def data_clocks(self, flop, depth=4):
        """Clocks of the flops in the logic cone of a flop's D, a few cells deep."""
        clocks = set()
        pending = [(self.pins[flop].get("D"), 0)]
        seen = set()
        while pending:
            net, level = pending.pop()
            if net is None or net in seen or net not in self.drivers:
                continue
            seen.add(net)
            name, _pin = self.drivers[net]
            kind = self.kind(name)
            if kind in ("flop", "async flop"):
                clocks.add(self.clock_port(self.pins[name].get("CLK")))
            elif level < depth:
                for pin, source in self.pins[name].items():
                    if pin not in OUTPUTS:
                        pending.append((source, level + 1))
        return clocks


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    parity = 0
    order = []
    members = set()
    while True:
        found = netlist.scan_successors(net)
        where = order[-1] if order else net
        if not found:
            fail(f"chain {chain}: the scan path ends at {where}, which reaches no scan input and no scan_out")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            fail(f"chain {chain}: the scan path forks after {where} into {names}")
        kind, target, path_parity = found[0]
        parity ^= path_parity
        if kind == "port":
            if target != chain:
                fail(f"chain {chain}: the scan path reaches scan_out[{target}]")
            return order, parity
        if target in members:
            fail(f"chain {chain}: the scan path loops back to {target}")
        order.append(target)
        members.add(target)
        parity ^= 1
        net = netlist.pins[target].get("QN")
        if net is None:
            fail(f"chain {chain}: {target} has no QN net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out", help="folder for chains.svh and the flop order of each chain")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = netlist.scan_in_width
    if netlist.scan_out_width != chains:
        fail(f"scan_in has {chains} bits and scan_out {netlist.scan_out_width}")

    lengths, parities, orders = [], [], []
    print(f"{'chain':>5} {'length':>6} {'inverts':>7} {'clock':>8}  last flop")
    for chain in range(chains):
        order, parity = trace(netlist, chain)
        if not order:
            fail(f"chain {chain}: scan_in[{chain}] reaches scan_out[{chain}] through no flop")
        clocks = sorted({netlist.clock_port(netlist.pins[flop].get("CLK")) for flop in order})
        print(f"{chain:>5} {len(order):>6} {parity:>7} {'+'.join(clocks):>8}  {order[-1]}")
        if len(clocks) > 1:
            print(f"note: chain {chain} has flops on {' and '.join(clocks)}")
        foreign = netlist.data_clocks(order[-1]) - set(clocks)
        if foreign:
            print(f"note: chain {chain} ends on {order[-1]}, which takes data from {' and '.join(sorted(foreign))}")
        lengths.append(len(order))
        parities.append(parity)
        orders.append(order)

    flops = [name for name in netlist.cells if netlist.kind(name) == "flop"]
    chained = sum(lengths)
    print(f"scan flops {len(flops)}, on chains {chained}, longest chain {max(lengths)}, shortest {min(lengths)}")
    if chained != len(flops):
        fail(f"{len(flops) - chained} scan flops lie on no chain")

    with open(f"{args.out}/chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, parities))}}};\n")
    with open(f"{args.out}/chains.txt", "w") as handle:
        for chain, order in enumerate(orders):
            handle.write("".join(f"{chain} {flop}\n" for flop in order))


if __name__ == "__main__":
    main()
