#!/usr/bin/env python3
"""Scan shift through every chain of a netlist: each chain traced from scan_in[i] to scan_out[i], then simulated."""

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CHAINS = 16
BALANCE = 0.10


def chain_steps(netlist, net):
    """Scan inputs reached from a net through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for load, pin in netlist.loads.get(current, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, None, inverted))
                continue
            role = gate_netlist.kind_of(load.master)
            if role in ("buffer", "inverter"):
                for output in load.master.outputs():
                    pending.append((load.pins[output], inverted ^ (role == "inverter")))
            elif role == "flop" and pin == "SI":
                found.append(("flop", load, pin, inverted))
            elif role == "latch" and pin == "D":
                found.append(("latch", load, pin, inverted))
            elif role == "logic" and drives_scan_out(netlist, load):
                found.append(("gate", load, pin, inverted))
    return found


def drives_scan_out(netlist, instance):
    pending = [instance.pins[output] for output in instance.master.outputs() if output in instance.pins]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                if pin.startswith("scan_out["):
                    return True
            elif gate_netlist.kind_of(load.master) in ("buffer", "inverter"):
                pending += [load.pins[output] for output in load.master.outputs()]
    return False


def trace_chains(netlist):
    chains = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports:
            raise gate_netlist.CheckError(f"the netlist has no port {port}")
        net = netlist.port_net(port)
        flops = []
        latches = 0
        inverted = 0
        visited = set()
        while True:
            steps = chain_steps(netlist, net)
            if len(steps) != 1:
                where = f"after {flops[-1]}" if flops else f"at {port}"
                kinds = ", ".join(f"{kind} {getattr(item, 'name', item)}" for kind, item, _, _ in steps) or "nothing"
                raise gate_netlist.CheckError(f"chain {chain} reaches {len(steps)} scan inputs {where} ({kinds})")
            kind, item, pin, parity = steps[0]
            inverted ^= parity
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    raise gate_netlist.CheckError(f"chain {chain} ends at {item}")
                break
            if item.name in visited:
                raise gate_netlist.CheckError(f"chain {chain} loops at {item.name}")
            visited.add(item.name)
            if kind == "flop":
                flops.append(item.name)
                inverted ^= "QN" in item.pins
                net = item.pins.get("QN", item.pins.get("Q"))
            elif kind == "latch":
                latches += 1
                net = item.pins["Q"]
            else:
                # the scan_out gate is an AND with test_mode, or a NAND that inverts
                name = item.master.name
                if not name.startswith(("AND", "NAND")):
                    raise gate_netlist.CheckError(f"chain {chain} passes {item.name} ({name}), not an AND gate")
                inverted ^= name.startswith("NAND")
                net = item.pins[item.master.outputs()[0]]
        chains.append({"flops": flops, "latches": latches, "inverted": inverted})
    return chains


def fitted_length(inputs, outputs):
    """Cycles after which scan_out repeats scan_in, searched over every shift, with its polarity."""
    cycles = len(inputs)
    for delay in range(cycles - 64):
        for polarity in (0, 1):
            if all(outputs[k] in "01" and int(outputs[k]) == inputs[k - delay] ^ polarity for k in range(delay, cycles)):
                return delay + 1, polarity
    return None, None


def check(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    netlist_path = gate_netlist.netlist_from(arguments.design, os.path.dirname(os.path.abspath(arguments.out)))
    netlist = gate_netlist.read_netlist(netlist_path)
    chains = trace_chains(netlist)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + arguments.extra

    # random bits for each chain, one line a cycle with scan_in[15] first
    generator = random.Random(arguments.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    stimulus_path = os.path.join(arguments.out, "scan_stimulus.txt")
    with open(stimulus_path, "w") as handle:
        for bits in stimulus:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")

    models = gate_netlist.simulation_models(os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "cells"),
                                            register_delay=True)
    bench = os.path.join(gate_netlist.REPOSITORY, "tests", "scan", "scan_shift_tb.v")
    image = os.path.join(arguments.out, "scan_shift.vvp")
    gate_netlist.run(["iverilog", "-g2012", "-o", image, f"-Pscan_shift_tb.CYCLES={cycles}", bench, netlist_path] + models,
                     os.path.join(arguments.out, "compile.log"), 600)
    output = gate_netlist.run(["vvp", "-n", image, f"+stimulus={stimulus_path}"],
                              os.path.join(arguments.out, "simulate.log"), 900)

    samples = {}
    for line in output.splitlines():
        match = re.match(r"shift (\d+) ([01xz]{16}) ([01xz]{16})$", line)
        if match:
            samples[int(match.group(1))] = match.group(3)
    if len(samples) != cycles or f"scan: done {cycles} cycles" not in output:
        raise gate_netlist.CheckError(f"the simulation gave {len(samples)} of {cycles} cycles, see {arguments.out}/simulate.log")

    failures = []
    lengths = []
    for chain, traced in enumerate(chains):
        inputs = [stimulus[k][chain] for k in range(cycles)]
        outputs = [samples[k][CHAINS - 1 - chain] for k in range(cycles)]
        length = len(traced["flops"])
        simulated, polarity = fitted_length(inputs, outputs)
        lengths.append(length)
        state = "intact"
        if simulated is None:
            state = "broken: scan_out never repeats scan_in"
        elif simulated != length or polarity != traced["inverted"]:
            state = f"wrong: arrives after {simulated} cycles {'inverted' if polarity else 'true'}"
        print(f"scan: chain {chain:2d} {length:4d} flops, {traced['latches']} lockup latches, "
              f"{'inverted' if traced['inverted'] else 'true'} at scan_out, {state}")
        if state != "intact":
            failures.append(f"chain {chain} {state}")

    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) / mean for length in lengths)
    print(f"scan: {sum(lengths)} scan flops in {CHAINS} chains, {min(lengths)} to {max(lengths)}, mean {mean:.1f}, "
          f"largest deviation {100 * spread:.1f}% (limit {100 * BALANCE:.0f}%)")
    if spread > BALANCE:
        failures.append(f"chains deviate {100 * spread:.1f}% from their mean")

    if failures:
        print(f"scan: FAIL {len(failures)} of {CHAINS} chains or balance: " + "; ".join(failures[:6]) + f" on {netlist_path}")
        return 1
    print(f"scan: PASS {CHAINS} chains shift {cycles} random bits intact, {min(lengths)} to {max(lengths)} flops "
          f"({100 * spread:.1f}% from the mean) on {netlist_path}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb) with the chains stitched")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--extra", type=int, default=200, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    sys.exit(gate_netlist.guarded("scan", lambda: check(arguments)))


if __name__ == "__main__":
    main()
