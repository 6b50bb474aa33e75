#!/usr/bin/env python3
# =============================================================================
# scan_chains.py
# Traces the scan chains of a flat netlist
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

# Cells that pass the chain data on within the same shift cycle
BUFFER_CELL   = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+$")
INVERTER_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP     = re.compile(r"sky130_fd_sc_hd__sdf\w*_\d+$")
PLAIN_FLOP    = re.compile(r"sky130_fd_sc_hd__e?df\w*_\d+$")
LOCKUP_LATCH  = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
LOCKUP_NAME   = "scan_lockup_"

# The only flip-flops off the chains: the divider flops take clk_core ahead
# of the core multiplexer, which scan_clk never reaches (specification,
# section 3.2)
UNCHAINED_FLOP = re.compile(r"u_clocks\.(mem|io)_div_q\b")


# =============================================================================
# Netlist reader
# =============================================================================

def net_name(tokens, position):
    """Reads one net reference; returns (name or None, next position)."""
    token = tokens[position]
    if token == ")":
        return None, position
    if token == "{" or "'" in token:
        depth = 0
        while True:
            if tokens[position] == "{":
                depth += 1
            elif tokens[position] == "}":
                depth -= 1
            position += 1
            if depth <= 0:
                return None, position
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)

    instances = {}
    aliases = []
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if statement:
            keyword = statement[0]
            if keyword == "assign":
                left, position = net_name(statement, 1)
                right, _ = net_name(statement, position + 1)
                if left and right:
                    aliases.append((left, right))
            elif keyword not in ("module", "input", "output", "inout", "wire", "endmodule") \
                    and len(statement) > 2 and statement[2] == "(":
                cell = statement[0]
                name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
                pins = {}
                position = 3
                while position < len(statement) - 1:
                    if statement[position] == "." and statement[position + 2] == "(":
                        pin = statement[position + 1]
                        net, position = net_name(statement, position + 3)
                        if net is not None:
                            pins[pin] = net
                        while statement[position] != ")":
                            position += 1
                    position += 1
                instances[name] = (cell, pins)
        statement = []

    # Nets joined by assign statements share one name
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)
    for cell, pins in instances.values():
        for pin in pins:
            pins[pin] = find(pins[pin])

    return instances, find


# =============================================================================
# Chain tracing
# =============================================================================

def build_loads(instances):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    return loads


def next_links(instances, loads, start_nets, end_net):
    """Follows buffers, inverters and lockup latches from the given nets.

    Returns the scan flops whose SCD is reached, whether end_net is reached,
    and the inversions and lockup latches on the way to each."""
    found = []
    reached_end = None
    seen = set()
    pending = list(start_nets)
    while pending:
        net, inverted, lockups = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_net:
            reached_end = (inverted, lockups)
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((name, inverted, lockups))
            elif pin == "A" and BUFFER_CELL.match(cell) and "X" in pins:
                pending.append((pins["X"], inverted, lockups))
            elif pin == "A" and INVERTER_CELL.match(cell) and "Y" in pins:
                pending.append((pins["Y"], not inverted, lockups))
            elif pin == "D" and LOCKUP_LATCH.match(cell) and name.startswith(LOCKUP_NAME) and "Q" in pins:
                pending.append((pins["Q"], inverted, lockups + 1))
    return found, reached_end


def trace(instances, find):
    loads = build_loads(instances)
    chains = []
    errors = []
    visited = set()

    for chain in range(CHAINS):
        end_net = find(f"scan_out[{chain}]")
        nets = [(find(f"scan_in[{chain}]"), False, 0)]
        flops = []
        inversions = 0
        lockups = 0
        while True:
            found, reached_end = next_links(instances, loads, nets, end_net)
            if len(found) + (reached_end is not None) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = ", ".join(name for name, _, _ in found) or "nothing"
                errors.append(f"chain {chain}: after {len(flops)} flops ({where}) the chain reaches {what}"
                              + (" and scan_out" if reached_end else ""))
                break
            if reached_end is not None:
                inverted, hop_lockups = reached_end
                inversions += inverted
                lockups += hop_lockups
                break
            name, inverted, hop_lockups = found[0]
            if name in visited:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            visited.add(name)
            flops.append(name)
            inversions += inverted
            lockups += hop_lockups
            cell, pins = instances[name]
            nets = []
            if "Q" in pins:
                nets.append((pins["Q"], False, 0))
            if "Q_N" in pins:
                nets.append((pins["Q_N"], True, 0))
        chains.append({"flops": flops, "inverted": inversions % 2, "lockups": lockups})

    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell) and name not in visited:
            errors.append(f"scan flop {name} is in no chain")
        elif PLAIN_FLOP.match(cell) and not UNCHAINED_FLOP.match(name):
            errors.append(f"flop {name} ({cell}) has no scan input")

    return chains, errors


# =============================================================================
# Cut copy for the failure test
# =============================================================================

def write_cut_copy(path, flop, output):
    """Writes the netlist with the SCD pin of one flop left open."""
    text = Path(path).read_text()
    written = "\\" + flop if re.search(r"[^A-Za-z0-9_]", flop) else flop
    match = re.search(r"sky130_fd_sc_hd__sdf\w*\s+" + re.escape(written) + r"\s*\(", text)
    if match is None:
        raise SystemExit(f"scan_chains: {flop} not found in {path}")
    start = match.start()
    end = text.find(";", start)
    instance = text[start:end]
    cut = re.sub(r"\.SCD\s*\(\s*[^)]*\)", ".SCD()", instance, count=1)
    if cut == instance:
        raise SystemExit(f"scan_chains: {flop} has no SCD connection")
    Path(output).write_text(text[:start] + cut + text[end:])


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="writes chain lengths and polarities as plusargs")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="writes a copy with the middle flop of CHAIN cut from its chain")
    parser.add_argument("--cut-output", help="file for the cut copy")
    arguments = parser.parse_args()

    instances, find = read_netlist(arguments.netlist)
    chains, errors = trace(instances, find)

    for chain, entry in enumerate(chains):
        polarity = "inverted" if entry["inverted"] else "not inverted"
        print(f"scan chain {chain}: {len(entry['flops'])} flops, "
              f"lockup latches {entry['lockups']}, {polarity}")
    total = sum(len(entry["flops"]) for entry in chains)
    print(f"scan chains: {total} flops in {arguments.netlist}")

    for error in errors[:20]:
        print(f"ERROR: {error}")
    if len(errors) > 20:
        print(f"ERROR: {len(errors) - 20} more")
    if errors:
        return 1

    if arguments.plusargs:
        lines = []
        for chain, entry in enumerate(chains):
            lines.append(f"+chain_length_{chain}={len(entry['flops'])}")
            lines.append(f"+chain_inverted_{chain}={entry['inverted']}")
        Path(arguments.plusargs).write_text("\n".join(lines) + "\n")

    if arguments.cut is not None:
        flops = chains[arguments.cut]["flops"]
        flop = flops[len(flops) // 2]
        write_cut_copy(arguments.netlist, flop, arguments.cut_output)
        print(f"scan chains: {arguments.cut_output} has the SCD of {flop} "
              f"(chain {arguments.cut}, flop {len(flops) // 2}) left open")

    return 0


if __name__ == "__main__":
    sys.exit(main())
