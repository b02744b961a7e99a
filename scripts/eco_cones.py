#!/usr/bin/env python3
# ============================================================================
# eco_cones.py  -  Changed register cones between two netlists
# ============================================================================
"""Compares the base and ECO synthesis netlists endpoint by endpoint and
writes the fan-in cones of the changed endpoints as a Tcl edit file."""

import argparse
import gzip
import pathlib
import random
import re
import sys

INSTANCE = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\((.*?)\n  \);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|\s*$)", re.DOTALL)
PORT = re.compile(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);", re.MULTILINE)
SIZE = re.compile(r"x[0-9p]+[a-z]*_ASAP7_75t_(R|L|SL)$")

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}


def family(cell):
    return SIZE.sub("", cell)


def is_standard(cell):
    return SIZE.search(cell) is not None


class Netlist:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.instances = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = []
        for direction, high, low, name in PORT.findall(text):
            bits = [name] if not high else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            if direction == "input":
                self.inputs.update(bits)
            else:
                self.outputs.extend(bits)
        for cell, name, body in INSTANCE.findall(text):
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    nets = [net.strip() for net in expression[1:-1].split(",")][::-1]
                else:
                    nets = [expression] if expression else []
                pins[pin] = nets
            name = name.lstrip("\\")
            self.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS:
                    for bit, net in enumerate(nets):
                        self.driver[net] = (name, pin, bit)

    def is_source(self, name):
        cell = self.instances[name][0]
        kind = family(cell)
        return not is_standard(cell) or kind.startswith("DFF") or kind in ("ICG", "TIEHI", "TIELO")

    def endpoints(self):
        """Register D pins, clock gate enables, macro inputs and output ports"""
        points = {}
        for name, (cell, pins) in self.instances.items():
            kind = family(cell)
            if kind.startswith("DFF"):
                points[(name, "D", 0)] = pins["D"][0]
            elif kind == "ICG":
                points[(name, "ENA", 0)] = pins["ENA"][0]
            elif not is_standard(cell):
                for pin, nets in pins.items():
                    if pin not in OUTPUT_PINS and pin not in CLOCK_PINS:
                        for bit, net in enumerate(nets):
                            points[(name, pin, bit)] = net
        for port in self.outputs:
            points[("port", port, 0)] = port
        return points


class Functions:
    """Output functions of the RVT cells, from the SS Liberty files"""

    def __init__(self, library_dir):
        self.functions = {}
        for path in sorted(pathlib.Path(library_dir).glob("asap7sc7p5t_*_RVT_SS_nldm_*.lib*")):
            opener = gzip.open if path.suffix == ".gz" else open
            cell = pin = None
            with opener(path, "rt") as text:
                for line in text:
                    found = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if found:
                        if found.group(1) == "cell":
                            cell = found.group(2)
                        else:
                            pin = found.group(2)
                        continue
                    found = re.match(r'\s*function\s*:\s*"(.*)"', line)
                    if found and cell and pin:
                        self.functions[(cell, pin)] = self.compile(found.group(1))

    @staticmethod
    def compile(expression):
        python = re.sub(r"!", " ~", expression).replace("*", "&").replace("+", "|")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
        return names, eval(f"lambda mask, {', '.join(names)}: ({python}) & mask")

    def of(self, cell, pin):
        return self.functions.get((SIZE.sub(lambda m: m.group(0)[:-len(m.group(1))] + "R", cell), pin))


class Simulation:
    """Values of every net under random values of the sources. Registers,
    clock gates and macro outputs take the same value in both netlists when
    they have the same name, and so do input ports."""

    # Endpoints are compared by function, not by structure: synthesis of the
    # patched RTL rebuilt gates all over the block, and 27,052 D pins differed
    # in structure where 84 differ in function. Random values are no proof,
    # so the equivalence check of the ECO layout has the last word.

    def __init__(self, functions, width=32768, seed=1):
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            generator = random.Random(f"{self.seed}:{key}")
            self.sources[key] = generator.getrandbits(self.width)
        return self.sources[key]

    def value(self, netlist, memo, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current not in netlist.driver:
                memo[current] = self.source(("port", current))
                stack.pop()
                continue
            name, pin, bit = netlist.driver[current]
            cell, pins = netlist.instances[name]
            kind = family(cell)
            if kind == "TIEHI" or kind == "TIELO":
                memo[current] = self.mask if kind == "TIEHI" else 0
                stack.pop()
                continue
            if netlist.is_source(name):
                memo[current] = self.source((name, pin, bit))
                stack.pop()
                continue
            function = self.functions.of(cell, pin)
            if function is None:
                sys.exit(f"eco_cones: no function for {cell} pin {pin}")
            inputs = [pins[argument][0] for argument in function[0]]
            pending = [n for n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = function[1](self.mask, *[memo[n] for n in inputs])
            stack.pop()
        return memo[net]


def cone(netlist, nets):
    """Combinational cells behind the nets, up to registers, clock gates,
    macros, ties and input ports"""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name = netlist.driver[net][0]
        if netlist.is_source(name) or name in cells:
            continue
        cells.add(name)
        for pin, pin_nets in netlist.instances[name][1].items():
            if pin not in OUTPUT_PINS:
                stack.extend(pin_nets)
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="base synthesis netlist")
    parser.add_argument("--eco", required=True, help="ECO synthesis netlist")
    parser.add_argument("--tcl", required=True, help="edit file to write")
    parser.add_argument("--report", required=True, help="list of changed endpoints and cone cells")
    parser.add_argument("--library-dir", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--prefix", default="eco_headroom", help="prefix of new cell and net names")
    options = parser.parse_args()

    base = Netlist(options.base)
    eco = Netlist(options.eco)
    simulation = Simulation(Functions(options.library_dir))
    base_memo, eco_memo = {}, {}

    # ------------------------------------------------------------------------
    # Changed endpoints
    # ------------------------------------------------------------------------

    base_points = base.endpoints()
    eco_points = eco.endpoints()
    if set(base_points) != set(eco_points):
        missing = sorted(set(base_points) ^ set(eco_points))[:10]
        sys.exit(f"eco_cones: the netlists differ in registers, macros or ports, e.g. {missing}")
    changed = sorted(point for point in eco_points
                     if simulation.value(base, base_memo, base_points[point])
                     != simulation.value(eco, eco_memo, eco_points[point]))
    if not changed:
        sys.exit("eco_cones: no endpoint changed")
    unsupported = [point for point in changed
                   if point[0] == "port" or family(eco.instances[point[0]][0]) != "DFFHQN"]
    if unsupported:
        sys.exit(f"eco_cones: only register D pins are patched, not {unsupported[:10]}")

    # ------------------------------------------------------------------------
    # Cones
    # ------------------------------------------------------------------------

    cells = sorted(cone(eco, [eco_points[point] for point in changed]))
    cell_names = {name: f"{options.prefix}_cell_{index}" for index, name in enumerate(cells)}
    net_names = {}

    def reference(net):
        """Where a cone pin connects in the layout"""
        if net in eco.inputs:
            return f"port {tcl_word(net)}"
        if net not in eco.driver:
            sys.exit(f"eco_cones: net {net} has no driver")
        name, pin, bit = eco.driver[net]
        kind = family(eco.instances[name][0])
        if name in cell_names:
            net_names.setdefault(net, f"{options.prefix}_net_{len(net_names)}")
            return f"net {net_names[net]}"
        if kind in ("TIEHI", "TIELO"):
            return f"tie {kind}"
        if kind.startswith("DFF") or kind == "ICG" or not is_standard(eco.instances[name][0]):
            return f"pin {tcl_word(name)} {pin} {bit}"
        sys.exit(f"eco_cones: cone input {net} comes from {name}, which is not a source")

    lines = [
        "# " + "=" * 76,
        f"# {pathlib.Path(options.tcl).name}  -  ECO cells and connections, generated",
        "# " + "=" * 76,
        "",
        f"# Written by scripts/eco_cones.py from {options.base} and {options.eco}.",
        "",
        "set eco_cells {",
    ]
    for name in cells:
        lines.append(f"    {{{cell_names[name]} {eco.instances[name][0]} {tcl_word(name)}}}")
    lines += ["}", "", "set eco_pins {"]
    for name in cells:
        for pin, nets in sorted(eco.instances[name][1].items()):
            lines.append(f"    {{{cell_names[name]} {pin} {reference(nets[0])}}}")
    lines += ["}", "", "set eco_registers {"]
    for name, pin, _ in changed:
        lines.append(f"    {{{tcl_word(name)} {pin} {reference(eco.instances[name][1][pin][0])}}}")
    lines += ["}", ""]
    pathlib.Path(options.tcl).write_text("\n".join(lines))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    kinds = {}
    for name in cells:
        kind = family(eco.instances[name][0])
        kinds[kind] = kinds.get(kind, 0) + 1
    with open(options.report, "w") as report:
        report.write(f"{len(changed)} register D pins changed, {len(cells)} cone cells\n")
        for name, pin, _ in changed:
            report.write(f"register {name} {pin}\n")
        for kind, count in sorted(kinds.items()):
            report.write(f"cells {kind:8s} {count}\n")
    print(f"eco_cones: {len(changed)} register D pins changed, {len(cells)} cone cells, {options.tcl}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
