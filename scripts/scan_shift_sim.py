#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Scan chain trace for the shift simulation
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_COUNT = 16

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(CK)?BUF|^HB\d")
INVERTER = re.compile(r"^(CK)?INV")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\S")


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path):
    """Cells, their pin nets and the assigns of the one module in a netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    cells = {}
    assigns = []

    # Statements end at a semicolon outside an escaped name
    statement = []
    for token in TOKEN.findall(text):
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        head = statement[0]
        if head == "assign" and len(statement) >= 4 and statement[2] == "=":
            assigns.append((net_name(statement[1]), net_name(statement[3])))
        elif head not in ("module", "input", "output", "inout", "wire", "endmodule") \
                and len(statement) > 2 and statement[2] == "(":
            pins = {}
            for index in range(3, len(statement) - 4):
                if statement[index] == "." and statement[index + 2] == "(":
                    value = statement[index + 3]
                    if value != ")" and statement[index + 4] == ")":
                        pins[statement[index + 1]] = net_name(value)
            cells[net_name(statement[1])] = (head, pins)
        statement = []
        if head == "endmodule":
            break
    return cells, assigns


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, cells, assigns):
        self.cells = cells
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            if SCAN_FLOP.match(master):
                if "SI" in pins:
                    self.loads[pins["SI"]].append(("flop", name))
            elif BUFFER.match(master) or INVERTER.match(master):
                if "A" in pins and "Y" in pins:
                    self.loads[pins["A"]].append(("buffer", name))
        for target, source in assigns:
            self.loads[source].append(("assign", target))

    def scan_targets(self, start):
        """Scan inputs and outputs reached from a net through buffers."""
        found = []
        seen = {start}
        pending = [(start, 0)]
        while pending:
            net, inversions = pending.pop()
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", net, inversions))
            for kind, name in self.loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", name, inversions))
                    continue
                if kind == "assign":
                    next_net, step = name, 0
                else:
                    master, pins = self.cells[name]
                    next_net = pins["Y"]
                    step = 1 if INVERTER.match(master) else 0
                if next_net not in seen:
                    seen.add(next_net)
                    pending.append((next_net, inversions + step))
        return found

    def trace(self, chain):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        on_chain = set()
        while True:
            targets = self.scan_targets(net)
            where = f"after {flops[-1]}" if flops else "at its input"
            if not targets:
                return flops, inversions, f"broken {where}: no scan input or output is reached"
            if len(targets) > 1:
                names = ", ".join(name for _, name, _ in targets[:4])
                return flops, inversions, f"forks {where} to {names}"
            kind, name, path_inversions = targets[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return flops, inversions, f"ends on {name}"
                return flops, inversions, None
            if name in on_chain:
                return flops, inversions, f"loops back to {name}"
            on_chain.add(name)
            flops.append(name)
            inversions += 1
            net = self.cells[name][1].get("QN")
            if net is None:
                return flops, inversions, f"broken after {name}: QN is open"


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_package(path, lengths, inversions):
    lines = [
        "`timescale 1ns/1ps",
        "// Chain lengths traced from the netlist under test",
        "package scan_chain_pkg;",
        f"    localparam int CHAIN_COUNT = {len(lengths)};",
        "    localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(map(str, lengths)) + "};",
        "    localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{"
        + ", ".join(f"1'b{count % 2}" for count in inversions) + "};",
        "endpackage",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(*read_netlist(args.netlist))
    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}

    # Trace
    rows = []
    problems = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        flops, inversions, problem = netlist.trace(chain)
        chained.update(flops)
        rows.append((chain, len(flops), inversions, flops))
        if problem:
            problems.append(f"chain {chain} {problem}")

    # Coverage and balance
    left_out = sorted(scan_flops - chained)
    if left_out:
        problems.append(f"{len(left_out)} scan flops are on no chain, first {left_out[0]}")
    lengths = [length for _, length, _, _ in rows]
    if not problems and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # Report
    report = [f"netlist {args.netlist}",
              f"scan flops {len(scan_flops)}, on chains {len(chained)}",
              "",
              f"{'chain':>5}  {'flops':>5}  {'inversions':>10}  {'first':<40}  last"]
    for chain, length, inversions, flops in rows:
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        report.append(f"{chain:>5}  {length:>5}  {inversions:>10}  {first:<40}  {last}")
    report += [""] + [f"ERROR {problem}" for problem in problems]
    (out_dir / "scan_chains.rpt").write_text("\n".join(report) + "\n")
    print(report[1])
    print(f"chain lengths {min(lengths)} to {max(lengths)}")

    if problems:
        for problem in problems:
            print(f"ERROR {problem}", file=sys.stderr)
        return 1

    write_package(out_dir / "scan_chain_pkg.sv", lengths, [row[2] for row in rows])
    return 0


if __name__ == "__main__":
    sys.exit(main())
