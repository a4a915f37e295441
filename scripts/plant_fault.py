#!/usr/bin/env python3
"""Writes a copy of a netlist or of the RTL with one known fault, to show that a check fails on it."""

import argparse
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

FAULTS = {
    "occ-gate-open": "the test enable of u_occ_core's pulse gate tied high, so the gate passes every clk_core edge",
    "scan-enable-low": "one scan flop in the middle of chain 5 with its scan enable tied low",
    "raw-clock": "one core register clocked from the clk_core port instead of the OCC output",
    "slvt": "every RVT cell swapped for its SLVT twin",
    "cone-input": "one input of an XNOR2 in the next-state cone of link_valid tied to its other input",
    "reset-dropped": "the synchronous reset of dec_valid removed from a copy of the egress RTL",
    "eco-patch-input": "the late input of the spare gate that an ECO wired to dropped_seen[0] tied to its drop input",
}


def statement_span(text, name):
    """Start and end of the instance statement of a flattened instance name."""
    escaped = re.escape("\\" + name) + r"\s"
    plain = r"(?<=\s)" + re.escape(name) + r"\s*\("
    match = re.search(r"\n\s*\S+\s+(" + escaped + "|" + plain + ")", text)
    if not match:
        raise gate_netlist.CheckError(f"instance {name} not found in the netlist text")
    return match.start(), text.index(";", match.end())


def rewire(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\.(" + pin + r")\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", r".\1(" + net.replace("\\", r"\\") + ")",
                             statement, count=1)
    if count != 1:
        raise gate_netlist.CheckError(f"{name} has no pin {pin} in the netlist text")
    return text[:start] + changed + text[end:]


def text_name(netlist, net):
    return gate_netlist.verilog_name(netlist, net)[len("dut."):]


def plant_netlist(fault, source, target):
    text = open(source).read()
    if fault == "slvt":
        text = re.sub(r"_ASAP7_75t_R(\s)", r"_ASAP7_75t_SL\1", text)
        open(target, "w").write(text)
        return "every RVT cell"

    netlist = gate_netlist.read_netlist(source)
    if fault == "occ-gate-open":
        gates = [instance for instance in netlist.instances.values()
                 if gate_netlist.in_occ(instance.name, "u_occ_core") and instance.master.name.startswith("ICG")]
        if len(gates) != 1:
            raise gate_netlist.CheckError(f"{len(gates)} clock gates in u_occ_core, not one")
        text = rewire(text, gates[0].name, "SE", "1'b1")
        detail = gates[0].name
    elif fault == "scan-enable-low":
        import check_scan
        chains = check_scan.trace_chains(netlist)
        flops = chains[5]["flops"]
        if len(flops) < 3:
            raise gate_netlist.CheckError("chain 5 is too short for a fault in its middle")
        victim = flops[len(flops) // 2]
        text = rewire(text, victim, "SE", "1'b0")
        detail = victim
    elif fault == "raw-clock":
        port = netlist.port_net("clk_core")
        victim = None
        for name in sorted(netlist.instances):
            instance = netlist.instances[name]
            if gate_netlist.kind_of(instance.master) == "flop" and not gate_netlist.in_occ(name, "u_occ_core") \
                    and name.startswith("u_erasure_solver") and instance.pins.get("CLK") != port:
                victim = instance
                break
        if victim is None:
            raise gate_netlist.CheckError("no solver register to reclock")
        text = rewire(text, victim.name, "CLK", text_name(netlist, port))
        detail = victim.name
    elif fault == "cone-input":
        flops = [instance for name, instance in netlist.instances.items()
                 if gate_netlist.register_name(name) == "link_valid"]
        if len(flops) != 1:
            raise gate_netlist.CheckError(f"{len(flops)} flops of link_valid, not one")
        victim = None
        stack = [flops[0].pins["D"]]
        seen = set()
        while stack and victim is None:
            driver = netlist.drivers.get(stack.pop())
            if driver is None or driver[0] == "port" or driver[0].name in seen:
                continue
            seen.add(driver[0].name)
            if driver[0].master.name.startswith("XNOR2"):
                victim = driver[0]
            elif gate_netlist.kind_of(driver[0].master) in ("logic", "buffer", "inverter"):
                stack += [net for pin, net in driver[0].pins.items() if driver[0].master.pins.get(pin) == "INPUT"]
        if victim is None:
            raise gate_netlist.CheckError("no XNOR2 in the cone of link_valid")
        text = rewire(text, victim.name, "A", text_name(netlist, victim.pins["B"]))
        detail = f"{victim.name}/A"
    elif fault == "eco-patch-input":
        flops = [instance for name, instance in netlist.instances.items()
                 if gate_netlist.register_name(name) == "u_merger.dropped_seen[0]"]
        if len(flops) != 1:
            raise gate_netlist.CheckError(f"{len(flops)} flops of u_merger.dropped_seen[0], not one")
        driver = netlist.drivers.get(netlist.resolve(flops[0].pins["D"]))
        if driver is None or driver[0] == "port" or not driver[0].name.startswith("spare_"):
            raise gate_netlist.CheckError("u_merger.dropped_seen[0] is not driven by a spare gate")
        victim = driver[0]
        text = rewire(text, victim.name, "B", text_name(netlist, victim.pins["A"]))
        detail = f"{victim.name}/B"
    else:
        raise gate_netlist.CheckError(f"fault {fault} does not apply to a netlist")
    open(target, "w").write(text)
    return detail


def plant_rtl(fault, target):
    design = json.load(open(os.path.join(gate_netlist.REPOSITORY, "design.json")))
    os.makedirs(target, exist_ok=True)
    files = []
    for path in design["files"]:
        source = os.path.join(gate_netlist.REPOSITORY, path)
        copy = os.path.join(target, os.path.basename(path))
        shutil.copyfile(source, copy)
        files.append(copy)
    copy = os.path.join(target, "egress.v")
    text = open(copy).read()
    changed, count = re.subn(r"\n\s*dec_valid <= 1'b0;", "", text, count=1)
    if count != 1:
        raise gate_netlist.CheckError("the reset of dec_valid is not in rtl/egress.v")
    open(copy, "w").write(changed)
    with open(os.path.join(target, "files.txt"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source", help="netlist (.v) or database (.odb); ignored for reset-dropped")
    parser.add_argument("target", help="faulty netlist, or the folder of the faulty RTL")
    arguments = parser.parse_args()

    def plant():
        if arguments.fault == "reset-dropped":
            detail = plant_rtl(arguments.fault, arguments.target)
        else:
            directory = os.path.dirname(os.path.abspath(arguments.target))
            os.makedirs(directory, exist_ok=True)
            source = gate_netlist.netlist_from(arguments.source, directory)
            detail = plant_netlist(arguments.fault, source, arguments.target)
        print(f"fault: {FAULTS[arguments.fault]} ({detail}) in {arguments.target}")
        return 0

    sys.exit(gate_netlist.guarded("fault", plant))


if __name__ == "__main__":
    main()
