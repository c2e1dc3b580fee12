#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py  Scan chain lengths and inversions from a netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*;", re.M)
REPORT_LINE = re.compile(r"^chain\s+(\d+)\s+(\d+)\s+flops")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.sinks = {}
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            name = clean(name)
            pins = {pin: clean(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if net and pin not in OUTPUT_PINS:
                    self.sinks.setdefault(net, []).append((name, pin))
        # An assign acts as a buffer
        for target, source in ASSIGN.findall(text):
            name = f"assign {clean(target)}"
            self.cells[name] = ("ASSIGN", {"A": clean(source), "Y": clean(target)})
            self.sinks.setdefault(clean(source), []).append((name, "A"))

    def scan_steps(self, net, inversions=0, depth=0):
        """Scan elements reached from net through buffers and inverters."""
        steps = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            steps.append(("port", net, inversions))
        if depth > 32:
            return steps
        for name, pin in self.sinks.get(net, []):
            master, pins = self.cells[name]
            if master.startswith("SDF") and pin == "SI":
                steps.append(("flop", name, inversions))
            elif master.startswith(("DLL", "DHL")) and pin == "D":
                steps.append(("latch", name, inversions))
            elif master.startswith(("BUF", "HB", "ASSIGN")) and pin == "A":
                steps += self.scan_steps(pins.get("Y", ""), inversions, depth + 1)
            elif master.startswith("INV") and pin == "A":
                steps += self.scan_steps(pins.get("Y", ""), inversions + 1, depth + 1)
        return steps

    def trace(self, chain):
        """Flops of one chain in shift order, inverting cells and faults."""
        net = f"scan_in[{chain}]"
        flops, latches, inverting_cells, faults = [], [], 0, []
        seen = set()
        while True:
            steps = self.scan_steps(net)
            if not steps:
                faults.append(f"chain {chain} stops at net {net} after {len(flops)} flops")
                break
            if len(steps) > 1:
                faults.append(f"chain {chain} forks at net {net} into "
                              + ", ".join(step[1] for step in steps))
                break
            kind, name, inversions = steps[0]
            inverting_cells += inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {name}")
                break
            if name in seen:
                faults.append(f"chain {chain} loops at {name}")
                break
            seen.add(name)
            master, pins = self.cells[name]
            if kind == "flop":
                flops.append(name)
                inverting_cells += 1
                net = pins.get("QN", "")
            else:
                latches.append(name)
                net = pins.get("Q", "")
        return flops, latches, inverting_cells, faults

    def scan_flops(self):
        return {name for name, (master, pins) in self.cells.items() if master.startswith("SDF")}


def read_report(path, chains):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = REPORT_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(chains)):
        raise ValueError(f"{path} lists chains {sorted(lengths)}, not 0 to {chains - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", help="chain lengths as stitched")
    parser.add_argument("--include", help="SystemVerilog include with lengths and inversions")
    parser.add_argument("--listing", help="flops of every chain in shift order")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        stitched = read_report(args.report, args.chains) if args.report else None
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL  scan chains: {error}")

    faults = []
    rows = []
    in_chains = set()
    for chain in range(args.chains):
        flops, latches, inverting_cells, chain_faults = netlist.trace(chain)
        faults += chain_faults
        in_chains.update(flops)
        length = len(flops)
        if stitched is not None and stitched[chain] != length:
            faults.append(f"chain {chain} has {length} flops, the scan report {stitched[chain]}")
        # A broken chain is simulated with its stitched length and one
        # inversion a flop, so that the simulation shows the break too.
        expected = stitched[chain] if stitched is not None else length
        if chain_faults:
            inverting_cells = expected
        rows.append((chain, expected, length, len(latches), inverting_cells, flops))

    missing = netlist.scan_flops() - in_chains
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")

    print(f"{'chain':>5} {'length':>7} {'traced':>7} {'latches':>8} {'inversions':>11}")
    for chain, expected, length, latches, inverting_cells, flops in rows:
        print(f"{chain:>5} {expected:>7} {length:>7} {latches:>8} {inverting_cells:>11}")
    for fault in faults:
        print(f"fault: {fault}")

    if args.include:
        with open(args.include, "w") as out:
            out.write(f"localparam int CHAINS = {args.chains};\n")
            out.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                      + ", ".join(str(row[1]) for row in rows) + "};\n")
            out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                      + ", ".join(str(row[4] % 2) for row in rows) + "};\n")
    if args.listing:
        with open(args.listing, "w") as out:
            for chain, expected, length, latches, inverting_cells, flops in rows:
                out.write(f"chain {chain} {length} flops {inverting_cells} inversions\n")
                for name in flops:
                    out.write(f"  {name}\n")

    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
