#!/usr/bin/env python3
# =============================================================================
# cones.py
# Changed register cones between two synthesized netlists
# =============================================================================

"""Writes the cells and connections of the fan-in cones of the registers
and output ports that the patched RTL adds or changes, as a Tcl patch for
the routed database.

A cone runs from a register's data pins back to register and latch outputs,
kept cells (clock unit, clock gates, macros), ports and tie cells. Registers
keep their names through synthesis, so the registers that the patched
netlist adds are found by name. The changed registers are named on the
command line: synthesis of the patched RTL rebuilds the logic of the whole
block, so no structural comparison can tell them. Sign-off's equivalence
check of the final netlist against the patched netlist proves the choice.
Gate and net names of the two netlists are unrelated, so copied gates and
their nets take the prefix eco1_.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

PREFIX = "eco1_"


# =============================================================================
# Liberty
# =============================================================================

def read_liberty(paths):
    """Pin directions, clock pins and sequential cells of every Liberty cell."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = {"inputs": set(), "outputs": set(), "clocks": set(), "sequential": False}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*bus\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)(\[[\d:]+\])?"?\s*\)', line)
                if match:
                    if match.group(2) is None:
                        pin = match.group(1)
                    continue
                if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                    cell["sequential"] = True
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].add(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].add(pin)
                    continue
                match = re.match(r'\s*clock\s*:\s*"?true"?', line)
                if match and pin is not None:
                    cell["clocks"].add(pin)
    return cells


# =============================================================================
# Netlist
# =============================================================================

def base_pin(pin):
    return pin.split("[")[0]


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances as {name: (master, {pin: net})} and port directions."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\s", text, re.M):
        sys.exit(f"cones: {path} has assign statements, which this reader does not take")

    instances = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s*|[^()]*?)\s*\)", body):
            if net.startswith("{"):
                bits = [unescape(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            net = unescape(net)
            if net:
                pins[pin] = net
        instances[unescape(name)] = (master, pins)
    return instances, ports


class Design:
    def __init__(self, path, liberty):
        self.instances, self.ports = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = liberty.get(master)
            for pin, net in pins.items():
                if cell is not None and base_pin(pin) in cell["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)

    def master(self, name):
        return self.instances[name][0]

    def boundary(self, name):
        """Cells whose outputs end a cone: registers, latches, clock gates,
        macros and the kept cells of the clock unit."""
        master = self.master(name)
        cell = self.liberty.get(master)
        if cell is None or cell["sequential"] or not master.startswith("sky130_fd_sc_hd__"):
            return True
        return ".u_cell" in name

    def tie(self, name):
        return "__conb_" in self.master(name)

    def data_pins(self, name):
        master, pins = self.instances[name]
        cell = self.liberty.get(master)
        if cell is None:
            return []
        return sorted(pin for pin in pins
                      if base_pin(pin) in cell["inputs"] and base_pin(pin) not in cell["clocks"])

    def clock_pins(self, name):
        master, pins = self.instances[name]
        cell = self.liberty.get(master)
        if cell is None:
            return []
        return sorted(pin for pin in pins if base_pin(pin) in cell["clocks"])

    def registers(self):
        """Registers, latches, clock gates and macros: every boundary cell
        with inputs, the clock unit's kept cells aside."""
        return sorted(name for name in self.instances
                      if self.boundary(name) and self.liberty.get(self.master(name)) is not None
                      and ".u_cell" not in name)


# =============================================================================
# Cones
# =============================================================================

def cone_gates(design, name):
    """Combinational cells in the fan-in of a register's data pins."""
    pins = design.instances[name][1]
    return net_cone(design, *(pins[pin] for pin in design.data_pins(name)))


def net_cone(design, *nets):
    """Combinational cells in the fan-in of nets."""
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "":
            continue
        gate = source[0]
        if design.boundary(gate):
            continue
        found.add(gate)
        gate_pins = design.instances[gate][1]
        stack.extend(gate_pins[pin] for pin in design.data_pins(gate))
    return found


def clock_root(design, net):
    """The kept clock cell behind a clock net, through buffers and inverters."""
    while True:
        source = design.driver.get(net)
        if source is None:
            return None
        name, pin = source
        if name == "" or design.boundary(name):
            return name or pin
        pins = design.instances[name][1]
        inputs = design.data_pins(name)
        if len(inputs) != 1:
            return None
        net = pins[inputs[0]]


# =============================================================================
# Patch
# =============================================================================

def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="registers of the frozen netlist whose cones are replaced (* allowed)")
    parser.add_argument("--port", action="append", default=[],
                        help="output ports whose cones are replaced (* allowed); the start's port buffer stays")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    liberty = read_liberty(options.lib)
    base = Design(options.base, liberty)
    patched = Design(options.patched, liberty)

    base_registers = set(base.registers())
    patched_registers = patched.registers()
    added = [name for name in patched_registers if name not in base_registers]
    dropped = sorted(base_registers - set(patched_registers))
    if dropped:
        sys.exit(f"cones: registers of the frozen netlist missing from the patched one: {dropped[:10]}")
    changed = []
    for pattern in options.changed:
        matched = [name for name in patched_registers
                   if name in base_registers and fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            sys.exit(f"cones: --changed {pattern} matches no register of both netlists")
        changed += [name for name in matched if name not in changed]

    ports = []
    for pattern in options.port:
        matched = sorted(name for name, kind in patched.ports.items()
                         if kind == "output" and fnmatch.fnmatchcase(name, pattern))
        if not matched:
            sys.exit(f"cones: --port {pattern} matches no output port of the patched netlist")
        ports += [name for name in matched if name not in ports]

    gates = set()
    for name in added + changed:
        gates |= cone_gates(patched, name)
    for name in ports:
        gates |= net_cone(patched, name)

    copied = set(gates) | set(added)

    def source(net):
        """Where a net of the patched netlist comes from in the database."""
        driver = patched.driver.get(net)
        if driver is None:
            sys.exit(f"cones: net {net} has no driver")
        name, pin = driver
        if name == "":
            return f"port {tcl_name(pin)}"
        if name in copied:
            return f"net {tcl_name(PREFIX + net)}"
        if patched.tie(name):
            return f"tie {pin}"
        if patched.boundary(name):
            return f"inst {tcl_name(name)} {pin}"
        sys.exit(f"cones: {net} is driven by {name}, which is neither copied nor a boundary")

    lines = []
    lines.append("# Generated by eco/cones.py from the two synthesized netlists; do not edit")
    lines.append(f"# {len(added)} registers added, {len(changed)} changed, {len(ports)} ports changed,"
                 f" {len(gates)} cone gates")

    for name in sorted(added):
        lines.append(f"eco_register {tcl_name(name)} {patched.master(name)}")
    for name in sorted(gates):
        lines.append(f"eco_gate {tcl_name(PREFIX + name)} {patched.master(name)}")

    for name in sorted(copied):
        instance = name if name in added else PREFIX + name
        master, pins = patched.instances[name]
        cell = liberty[master]
        for pin in sorted(pins):
            net = pins[pin]
            if pin in cell["outputs"]:
                lines.append(f"eco_output {tcl_name(instance)} {pin} {tcl_name(PREFIX + net)}")
            elif pin in cell["clocks"]:
                root = clock_root(patched, net)
                if root is None:
                    sys.exit(f"cones: no clock root behind {name}/{pin}")
                lines.append(f"eco_clock {tcl_name(instance)} {pin} {tcl_name(root)}")
            else:
                lines.append(f"eco_input {tcl_name(instance)} {pin} {source(net)}")

    for name in sorted(changed):
        pins = patched.instances[name][1]
        for pin in patched.data_pins(name):
            lines.append(f"eco_rewire {tcl_name(name)} {pin} {source(pins[pin])}")

    # A port's cone drives the input of the start's port buffer
    for name in ports:
        lines.append(f"eco_port {tcl_name(name)} {source(name)}")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in gates:
        masters[patched.master(name)] += 1
    with open(options.summary, "w") as handle:
        handle.write(f"registers added   {len(added)}\n")
        handle.write(f"registers changed {len(changed)}\n")
        handle.write(f"ports changed     {len(ports)}\n")
        handle.write(f"cone gates        {len(gates)}\n")
        for name in sorted(changed):
            handle.write(f"changed  {name}\n")
        for name in ports:
            handle.write(f"port     {name}\n")
        for name in sorted(added):
            handle.write(f"added    {name}\n")
        for master, count in sorted(masters.items(), key=lambda item: -item[1]):
            handle.write(f"master   {master} {count}\n")
    print(f"cones: {len(added)} registers added, {len(changed)} changed, {len(ports)} ports changed,"
          f" {len(gates)} cone gates")


if __name__ == "__main__":
    main()
