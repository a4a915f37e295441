#!/usr/bin/env python3
"""Combinational proof of registers' next-state functions between two flat netlists.

Each named register's next state is cut out of both netlists, with registers, latches, clock gates, macro outputs
and ports as free inputs paired by name, and the two cones are compared in one miter by ABC's &cec, one register
at a time. A register whose proof ends in anything but "equivalent" fails the run.
"""

import argparse
import concurrent.futures
import glob
import gzip
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import CheckError, register_name  # noqa: E402

LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
FLAVOURS = ("LVT", "RVT", "SLVT")


def liberty_copies(directory):
    """Unzipped TT Liberty of the combinational cells, as run-time copies."""
    platform = os.path.join(gate_netlist.PLATFORM, "lib", "NLDM")
    copies = []
    os.makedirs(directory, exist_ok=True)
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            matches = glob.glob(os.path.join(platform, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckError(f"no single TT Liberty of {group} {flavour} in {platform}")
            copy = os.path.join(directory, os.path.basename(matches[0]).replace(".gz", ""))
            if not os.path.exists(copy):
                opener = gzip.open if matches[0].endswith(".gz") else open
                with opener(matches[0], "rt") as source, open(copy + ".tmp", "w") as target:
                    target.write(source.read())
                os.replace(copy + ".tmp", copy)
            copies.append(copy)
    return copies


class Cones:
    """The next-state cones of some registers in one netlist, written as a module of kit cells."""

    def __init__(self, netlist, points, hold):
        self.netlist = netlist
        self.hold = hold
        self.flops = {}
        for instance in netlist.instances.values():
            if gate_netlist.kind_of(instance.master) == "flop":
                self.flops.setdefault(register_name(instance.name), []).append(instance)
        self.cells = {}
        self.inputs = {}
        self.outputs = {}
        self.assigns = []
        for point in points:
            flops = self.flops.get(point)
            if not flops:
                raise CheckError(f"{netlist.path} has no register {point}")
            if len(flops) > 1:
                raise CheckError(f"{netlist.path} has {len(flops)} flops for register {point}")
            self.outputs[point] = self.next_state(flops[0])

    def next_state(self, flop):
        pins = flop.master.pins
        data = self.signal(flop.pins.get("D", "1'b0"))
        if "SE" in pins:
            enable = self.signal(flop.pins.get("SE", "1'b0"))
            scan = self.signal(flop.pins.get("SI", "1'b0"))
            return f"({enable} ? {scan} : {data})"
        if set(pins) - {"CLK", "D", "Q", "QN", "SETN", "RESETN"}:
            raise CheckError(f"no next-state rule for {flop.master.name} ({flop.name})")
        return data

    def signal(self, net):
        """Verilog expression of a net, walking back through combinational cells to the cut points."""
        net = self.netlist.resolve(net)
        if net.startswith("1'b"):
            return net
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "1'b0"
        instance, pin = driver
        if instance == "port":
            if pin in self.hold:
                return f"1'b{self.hold[pin]}"
            return self.cut(f"port:{pin}")
        kind = gate_netlist.kind_of(instance.master)
        if kind == "flop":
            state = self.cut(f"reg:{register_name(instance.name)}")
            return f"~{state}" if pin == "QN" else state
        if kind in ("latch", "gate", "macro"):
            return self.cut(f"out:{instance.name}/{pin}")
        self.visit(instance)
        return escape(f"net:{net}")

    def visit(self, instance):
        stack = [instance]
        while stack:
            cell = stack.pop()
            if cell.name in self.cells:
                continue
            connections = {}
            for pin, net in cell.pins.items():
                if cell.master.pins.get(pin) == "OUTPUT":
                    connections[pin] = escape(f"net:{net}")
                    continue
                net = self.netlist.resolve(net)
                driver = self.netlist.drivers.get(net)
                if driver is not None and driver[0] != "port" and \
                        gate_netlist.kind_of(driver[0].master) not in ("flop", "latch", "gate", "macro"):
                    stack.append(driver[0])
                    connections[pin] = escape(f"net:{net}")
                else:
                    connections[pin] = self.signal(net)
            self.cells[cell.name] = (cell.master.name, connections)

    def cut(self, name):
        self.inputs[name] = escape(name)
        return escape(name)

    def write(self, path, module, inputs, points):
        wires = set()
        lines = [f"module {module} ("]
        ports = [escape(name) for name in inputs] + [escape(f"next:{point}") for point in points]
        lines.append(",\n".join(f"  {port}" for port in ports))
        lines.append(");")
        lines += [f"  input {escape(name)};" for name in inputs]
        lines += [f"  output {escape(f'next:{point}')};" for point in points]
        body = []
        for index, (name, (master, connections)) in enumerate(sorted(self.cells.items())):
            for expression in connections.values():
                if expression.startswith("\\net:"):
                    wires.add(expression)
            pins = ", ".join(f".{pin}({expression})" for pin, expression in sorted(connections.items()))
            body.append(f"  {master} cell_{index} ({pins});")
        for point in points:
            body.append(f"  assign {escape(f'next:{point}')} = {self.outputs[point]};")
        lines += [f"  wire {wire};" for wire in sorted(wires)]
        lines += body
        lines.append("endmodule")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def figures(self, point):
        """Cells, inputs, depth and cell mix of one register's cone."""
        expression = self.outputs[point]
        nets = set(re.findall(r"\\net:\S+", expression))
        cut = set(re.findall(r"\\(?:reg|port|out):\S+", expression))
        drivers = {}
        for name, (master, connections) in self.cells.items():
            for pin, value in connections.items():
                if value.startswith("\\net:") and self.netlist.masters[master].pins.get(pin) == "OUTPUT":
                    drivers[value.strip()] = name
        seen = {}
        mix = {}

        def depth(net):
            name = drivers[net]
            if name in seen:
                return seen[name]
            seen[name] = 0
            master, connections = self.cells[name]
            level = 0
            for pin, value in connections.items():
                if self.netlist.masters[master].pins.get(pin) == "OUTPUT":
                    continue
                if value.strip() in drivers:
                    level = max(level, depth(value.strip()))
                else:
                    cut.update(re.findall(r"\\(?:reg|port|out):\S+", value))
            seen[name] = level + 1
            return level + 1

        levels = max([depth(net) for net in nets] or [0])
        for name in seen:
            family = re.sub(r"x[0-9p]+(f)?_ASAP7.*$", "", self.cells[name][0])
            mix[family] = mix.get(family, 0) + 1
        return len(seen), len(cut), levels, mix


def escape(name):
    return "\\" + name + " "


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def build_miter(directory, gold, gate, points, liberty):
    inputs = sorted(set(gold.inputs) | set(gate.inputs))
    gold.write(os.path.join(directory, "gold.v"), "gold", inputs, points)
    gate.write(os.path.join(directory, "gate.v"), "gate", inputs, points)
    lines = ["module miter ("]
    lines.append(",\n".join([f"  {escape(name)}" for name in inputs] + [f"  differ_{index}" for index in range(len(points))]))
    lines.append(");")
    lines += [f"  input {escape(name)};" for name in inputs]
    lines += [f"  output differ_{index};" for index in range(len(points))]
    for side in ("gold", "gate"):
        lines += [f"  wire {side}_{index};" for index in range(len(points))]
        connections = [f".{escape(name)}({escape(name)})" for name in inputs]
        connections += [f".{escape(f'next:{point}')}({side}_{index})" for index, point in enumerate(points)]
        lines.append(f"  {side} {side}_cones ({', '.join(connections)});")
    lines += [f"  assign differ_{index} = gold_{index} ^ gate_{index};" for index in range(len(points))]
    lines.append("endmodule")
    with open(os.path.join(directory, "miter.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    steps = {"miter": "gold.v gate.v miter.v", "gold": "gold.v", "gate": "gate.v"}
    for top, sources in steps.items():
        files = " ".join(os.path.join(directory, source) for source in sources.split())
        script = (f"{reads} read_verilog {files}; hierarchy -check -top {top}; flatten; opt_clean; "
                  f"select -assert-none t:*_ASAP7_*; aigmap; opt_clean; "
                  f"write_aiger -map {directory}/{top}.map {directory}/{top}.aig")
        log = os.path.join(directory, f"yosys_{top}.log")
        if run(["yosys", "-q", "-p", script], log, 600) != 0:
            raise CheckError(f"yosys could not build {top}.aig, see {log}")
    orders = [[line.split()[3] for line in open(os.path.join(directory, f"{top}.map")) if line.startswith("input")]
              for top in ("gold", "gate")]
    if orders[0] != orders[1]:
        raise CheckError("gold.aig and gate.aig order their inputs differently")
    outputs = {}
    for line in open(os.path.join(directory, "miter.map")):
        words = line.split()
        if words[0] == "output":
            outputs[words[3]] = int(words[1])
    if sorted(outputs) != sorted(f"differ_{index}" for index in range(len(points))):
        raise CheckError(f"the miter's outputs in {directory}/miter.map do not match the {len(points)} registers")
    return [outputs[f"differ_{index}"] for index in range(len(points))]


def prove(directory, index, output, timeout):
    log = os.path.join(directory, f"cec_{index}.log")
    code = run(["yosys-abc", "-c", f"&r {directory}/miter.aig; &cone -O {output}; &ps; &cec -m -v"], log, timeout)
    text = open(log).read()
    if code is None:
        return "time-out", text
    if code != 0:
        return f"abc exit {code}", text
    verdicts = re.findall(r"Networks are (equivalent|NOT EQUIVALENT|UNDECIDED)", text)
    if not verdicts:
        return "unparsed", text
    return {"equivalent": "equivalent", "NOT EQUIVALENT": "differ", "UNDECIDED": "undecided"}[verdicts[-1]], text


def shared_functions(directory, patterns=4096):
    """Share of the first cone's AIG nodes whose function, or its complement, is a node of the second."""
    signatures = []
    seed = random.Random(1)
    with open(os.path.join(directory, "gold.aig"), "rb") as handle:
        header = handle.readline().split()
    count = int(header[2])
    inputs = [seed.getrandbits(patterns) for _ in range(count)]
    mask = (1 << patterns) - 1
    for name in ("gold.aig", "gate.aig"):
        data = open(os.path.join(directory, name), "rb").read()
        newline = data.index(b"\n")
        maximum, inputs_count, latches, outputs_count, ands = map(int, data[:newline].split()[1:6])
        if inputs_count != count or latches:
            raise CheckError(f"{name} has {inputs_count} inputs and {latches} latches, expected {count} and 0")
        position = newline + 1
        for _ in range(outputs_count):
            position = data.index(b"\n", position) + 1
        values = [0] + inputs

        def literal(value):
            return values[value >> 1] ^ (mask if value & 1 else 0)

        def number():
            nonlocal position
            result = shift = 0
            while True:
                byte = data[position]
                position += 1
                result |= (byte & 0x7F) << shift
                shift += 7
                if not byte & 0x80:
                    return result
        for step in range(ands):
            left = 2 * (inputs_count + step + 1)
            first = left - number()
            second = first - number()
            values.append(literal(first) & literal(second))
        signatures.append(values[inputs_count + 1:])
    second = set(signatures[1]) | {value ^ mask for value in signatures[1]}
    shared = sum(1 for value in signatures[0] if value in second)
    return shared, len(signatures[0]), len(signatures[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gold", required=True, help="reference netlist (resynthesised RTL)")
    parser.add_argument("--gate", required=True, help="netlist under proof (final)")
    parser.add_argument("--points", required=True, help="file of register names, one per line")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each register")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        points = [line.split("#")[0].strip() for line in open(arguments.points)]
        points = [point for point in points if point]
        if not points:
            raise CheckError(f"{arguments.points} names no register")
        hold = {}
        for entry in arguments.hold:
            port, value = entry.split("=")
            hold[port] = value
        os.makedirs(arguments.out, exist_ok=True)
        masters = gate_netlist.read_masters()
        cones = [Cones(gate_netlist.read_netlist(path, masters), points, hold)
                 for path in (arguments.gold, arguments.gate)]
        outputs = build_miter(arguments.out, cones[0], cones[1], points, liberty_copies(os.path.join(arguments.out, "lib")))
    except CheckError as error:
        print(f"prove-cones: FAIL {error}")
        return 1

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda item: prove(arguments.out, item[0], item[1], arguments.timeout),
                                enumerate(outputs)))
    failed = 0
    print(f"{'register':64} {'gold cells/inputs/depth':>24} {'gate cells/inputs/depth':>24}  result")
    for index, point in enumerate(points):
        verdict, text = results[index]
        seconds = re.findall(r"Networks are equivalent\.\s+Time =\s*([0-9.]+) sec", text)
        figures = [cone.figures(point)[:3] for cone in cones]
        print(f"{point:64} {'%d/%d/%d' % figures[0]:>24} {'%d/%d/%d' % figures[1]:>24}  {verdict}"
              + (f" in {seconds[-1]} s" if seconds and verdict == "equivalent" else ""))
        failed += verdict != "equivalent"
    for index, cone in enumerate(cones):
        mix = {}
        for point in points:
            for family, count in cone.figures(point)[3].items():
                mix[family] = mix.get(family, 0) + count
        top = ", ".join(f"{family} {count}" for family, count in sorted(mix.items(), key=lambda item: -item[1])[:8])
        print(f"cell mix of the {('gold', 'gate')[index]} cones (summed over registers): {top}")
    try:
        shared, gold_nodes, gate_nodes = shared_functions(arguments.out)
        print(f"AIG nodes: gold {gold_nodes}, gate {gate_nodes}; {shared} of gold's have their function in gate")
    except CheckError as error:
        print(f"prove-cones: FAIL {error}")
        failed += 1
    if failed:
        print(f"prove-cones: FAIL {failed} of {len(points)} registers not proved equal")
        return 1
    print(f"prove-cones: PASS {len(points)} registers' next states proved equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
