#!/usr/bin/env python3
"""Trace the scan chains of a stitched gate-level netlist of par."""

import argparse
import re
import sys

CHAINS = 16
CLOCK_PORTS = ("core_clk", "fabric_clk")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF[HL]")
GATE = re.compile(r"AND2x")
GATE_PORT = "test_mode"
DECLARATION = re.compile(r"^(module|input|output|inout|wire|endmodule|assign)\b")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Instances as name: (master, {pin: net}) for every single-bit connection."""
    with open(path) as stream:
        text = stream.read()
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("//") or DECLARATION.match(statement):
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        master, name, body = found.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = (master, pins)
    return instances


class Netlist:
    def __init__(self, path):
        self.instances = read_netlist(path)
        self.loads = {}
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in ("Y", "QN", "GCLK"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def clock_port(self, flop):
        """The clock port behind a flop, through buffers, inverters and clock gates."""
        net = self.pin(flop, "CLK")
        for _ in range(64):
            if net in CLOCK_PORTS:
                return net
            if net not in self.driver:
                return None
            name, _pin = self.driver[net]
            master = self.master(name)
            if master.startswith("ICG"):
                net = self.pin(name, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pin(name, "A")
            else:
                return None
        return None

    def source_port(self, net):
        """The port behind a net, through buffers only."""
        for _ in range(64):
            if net not in self.driver:
                return net
            name, _pin = self.driver[net]
            if not BUFFER.match(self.master(name)):
                return None
            net = self.pin(name, "A")
        return None

    def downstream(self, net):
        """Scan inputs and scan outputs reached from a net, with the inversions on the way."""
        readers, outputs = [], []
        pending, visited = [(net, 0)], set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            if net.startswith("scan_out["):
                outputs.append((net, inversions))
            for name, pin in self.loads.get(net, []):
                master = self.master(name)
                if pin == "SI" and SCAN_FLOP.match(master):
                    readers.append((name, inversions))
                elif pin == "A" and BUFFER.match(master):
                    pending.append((self.pin(name, "Y"), inversions))
                elif pin == "A" and INVERTER.match(master):
                    pending.append((self.pin(name, "Y"), inversions + 1))
                elif pin in ("A", "B") and GATE.match(master):
                    other = self.pin(name, "B" if pin == "A" else "A")
                    if self.source_port(other) == GATE_PORT:
                        pending.append((self.pin(name, "Y"), inversions))
        return readers, outputs


def trace(netlist):
    """Follow every chain from scan_in to scan_out. Returns the chains and the faults found."""
    chains, faults = [], []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        order, inversions, reached = [], 0, None
        while True:
            readers, outputs = netlist.downstream(net)
            if len(readers) > 1:
                faults.append(f"chain {chain} forks after {len(order)} flops")
                break
            if not readers:
                if len(outputs) == 1:
                    reached = outputs[0][0]
                    inversions += outputs[0][1]
                break
            if outputs:
                faults.append(f"chain {chain} reaches {outputs[0][0]} after {len(order)} flops and goes on")
            flop, between = readers[0]
            if flop in seen:
                faults.append(f"chain {chain} loops back at {flop}")
                break
            seen.add(flop)
            order.append(flop)
            inversions += between + 1
            net = netlist.pin(flop, "QN")
        if not order:
            faults.append(f"chain {chain} holds no flop")
        if reached != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {reached or 'no scan output'} after {len(order)} flops")
        clocks = sorted({str(netlist.clock_port(flop)) for flop in order})
        chains.append({"chain": chain, "flops": order, "inversions": inversions, "clocks": clocks})
    flops = [n for n, (m, p) in netlist.instances.items() if SCAN_FLOP.match(m)]
    if len(seen) != len(flops):
        faults.append(f"{len(flops) - len(seen)} of {len(flops)} scan flops are on no chain")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plusargs", help="write each chain's length and polarity for the shift testbench")
    args = parser.parse_args()

    # Read and trace
    print(f"scan_chains: reading {args.netlist}", flush=True)
    netlist = Netlist(args.netlist)
    chains, faults = trace(netlist)

    # Report each chain
    for item in chains:
        polarity = "inverted" if item["inversions"] % 2 else "true"
        print(f"scan_chains: chain {item['chain']:2d} on {'/'.join(item['clocks'])}, {len(item['flops'])} flops, "
              f"{item['inversions']} inversions, output {polarity}")
    for fault in faults:
        print(f"scan_chains: FAIL {fault}")

    # Write the expectations
    if args.plusargs:
        with open(args.plusargs, "w") as stream:
            for item in chains:
                stream.write(f"+chain_length_{item['chain']}={len(item['flops'])}\n")
                stream.write(f"+chain_invert_{item['chain']}={item['inversions'] % 2}\n")
    if faults:
        sys.exit(1)
    longest = max(len(item["flops"]) for item in chains)
    print(f"scan_chains: {CHAINS} chains, {sum(len(i['flops']) for i in chains)} flops, longest {longest}")


if __name__ == "__main__":
    main()
