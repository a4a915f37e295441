#!/usr/bin/env python3
"""Capture-mode clock structure of a netlist: every register of the two fast domains hangs from its OCC output."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


def clock_root(netlist, net, stops):
    """The first net up a clock pin's tree, through buffers, inverters and clock gates, that is a stop or is
    driven by a port or by any other cell."""
    path = []
    while True:
        if net in stops:
            return ("occ", stops[net], path)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net, path)
        instance, pin = driver
        if instance == "port":
            return ("port", pin, path)
        role = gate_netlist.kind_of(instance.master)
        if role in ("buffer", "inverter"):
            path.append(instance.name)
            net = instance.pins["A"]
        elif role == "gate":
            path.append(instance.name)
            net = instance.pins["CLK"]
        else:
            return ("cell", instance, path)
        if len(path) > 200:
            return ("loop", net, path)


def input_ports(netlist, instance, cache):
    """Every input port in the fan-in cone of a cell."""
    if instance.name in cache:
        return cache[instance.name]
    ports = set()
    pending = [net for pin, net in instance.pins.items() if instance.master.pins.get(pin) != "OUTPUT"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            ports.add(driver[1])
            continue
        cell = driver[0]
        pending += [value for pin, value in cell.pins.items() if cell.master.pins.get(pin) != "OUTPUT"]
    cache[instance.name] = ports
    return ports


def check(arguments):
    netlist_path = gate_netlist.netlist_from(arguments.design, arguments.out)
    netlist = gate_netlist.read_netlist(netlist_path)
    outputs = gate_netlist.occ_outputs(netlist)
    stops = {net: occ for occ, (_, _, net) in outputs.items()}
    raw_ports = {port: occ for occ, port in gate_netlist.OCC_PORTS.items()}
    failures = []

    # each OCC output must come from its raw clock through the pulse gate and from tclk
    cache = {}
    for occ, (instance, pin, net) in outputs.items():
        ports = input_ports(netlist, instance, cache)
        print(f"capture_trace: {occ} output {instance.name}/{pin} (net {net}) has {', '.join(sorted(p for p in ports if 'clk' in p))} in its fan-in")
        if gate_netlist.OCC_PORTS[occ] not in ports or "tclk" not in ports:
            failures.append(f"{occ} output does not take both {gate_netlist.OCC_PORTS[occ]} and tclk")

    # every register, latch and SRAM clock pin, traced to its root
    counts = {occ: 0 for occ in outputs}
    control = {occ: 0 for occ in outputs}
    slow = {}
    for name in sorted(netlist.instances):
        instance = netlist.instances[name]
        role = gate_netlist.kind_of(instance.master)
        if role not in ("flop", "latch", "macro"):
            continue
        for pin in sorted(instance.master.clock_pins):
            net = instance.pins.get(pin)
            if net is None or net.startswith("1'b"):
                failures.append(f"{name}/{pin} has no clock")
                continue
            kind, root, path = clock_root(netlist, net, stops)
            own = next((occ for occ in outputs if gate_netlist.in_occ(name, occ)), None)
            if kind == "occ":
                if own:
                    failures.append(f"{name}/{pin}, a control register of {own}, is clocked from {root}'s output")
                else:
                    counts[root] += 1
            elif kind == "port" and root in raw_ports:
                if own == raw_ports[root]:
                    control[own] += 1
                else:
                    failures.append(f"{name}/{pin} is clocked from the raw {root} port" + (f" through {len(path)} cells" if path else ""))
            elif kind == "port":
                slow[root] = slow.get(root, 0) + 1
            elif kind == "cell":
                fast = sorted(input_ports(netlist, root, cache) & set(raw_ports))
                if fast:
                    failures.append(f"{name}/{pin} is clocked by {root.name} ({root.master.name}) from {', '.join(fast)}, not by an OCC output")
                else:
                    label = root.name
                    slow[label] = slow.get(label, 0) + 1
            else:
                failures.append(f"{name}/{pin} has a clock that is {kind} ({root})")

    for occ in outputs:
        print(f"capture_trace: {occ}: {counts[occ]} clock pins from its output, {control[occ]} control registers on {gate_netlist.OCC_PORTS[occ]}")
    for root in sorted(slow):
        print(f"capture_trace: {slow[root]} clock pins from {root}, outside the fast domains")
    for occ in outputs:
        if counts[occ] == 0:
            failures.append(f"no register hangs from {occ}")
        if control[occ] == 0:
            failures.append(f"{occ} has no control register on its raw clock")

    for failure in failures[:20]:
        print(f"capture_trace: error: {failure}")
    summary = ", ".join(f"{occ} {counts[occ]}" for occ in outputs)
    if failures:
        print(f"capture_trace: FAIL {len(failures)} clock pins or structures off their OCC output (from the OCC outputs: {summary}) on {netlist_path}")
        return 1
    print(f"capture_trace: PASS every fast-domain clock pin hangs from its OCC output ({summary}; "
          f"{sum(control.values())} OCC control registers on the raw clocks) on {netlist_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--out", default="build/checks")
    arguments = parser.parse_args()
    sys.exit(gate_netlist.guarded("capture_trace", lambda: check(arguments)))


if __name__ == "__main__":
    main()
