#!/usr/bin/env python3
"""Registers whose next state differs between the released and the patched synthesis.

Each register's next-state cone is reduced to a structural hash of masters and pins down to registers, ports,
latches, clock gates and macros, so that a cone whose cells and wiring are unchanged matches whatever its
internal net names. Registers whose hashes differ are proved or disproved by ABC's &cec (prove_cones.py). A
register that is in only one netlist, a time-out or an undecided proof fails the run.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import CheckError  # noqa: E402

CUT_KINDS = ("flop", "latch", "gate", "macro")


class Hashes:
    def __init__(self, netlist):
        self.netlist = netlist
        self.nets = {}
        self.flops = {}
        for instance in netlist.instances.values():
            if gate_netlist.kind_of(instance.master) == "flop":
                self.flops.setdefault(gate_netlist.register_name(instance.name), []).append(instance)

    def net(self, net):
        net = self.netlist.resolve(net)
        if net in self.nets:
            return self.nets[net]
        if net.startswith("1'b"):
            return net
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.nets:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.nets[current] = "undriven"
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.nets[current] = f"port:{pin}"
                stack.pop()
                continue
            kind = gate_netlist.kind_of(instance.master)
            if kind == "flop":
                self.nets[current] = f"reg:{gate_netlist.register_name(instance.name)}/{pin}"
                stack.pop()
                continue
            if kind in CUT_KINDS:
                self.nets[current] = f"out:{instance.name}/{pin}"
                stack.pop()
                continue
            inputs = []
            waiting = False
            for name, value in sorted(instance.pins.items()):
                if instance.master.pins.get(name) == "OUTPUT":
                    continue
                value = self.netlist.resolve(value)
                if value.startswith("1'b"):
                    inputs.append((name, value))
                elif value in self.nets:
                    inputs.append((name, self.nets[value]))
                else:
                    stack.append(value)
                    waiting = True
            if waiting:
                continue
            text = f"{instance.master.name}/{pin}(" + ",".join(f"{name}={value}" for name, value in inputs) + ")"
            self.nets[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.nets[net]

    def register(self, name):
        flops = self.flops[name]
        if len(flops) != 1:
            raise CheckError(f"{self.netlist.path} has {len(flops)} flops for register {name}")
        flop = flops[0]
        pins = {pin: self.net(net) for pin, net in sorted(flop.pins.items())
                if flop.master.pins.get(pin) != "OUTPUT" and pin not in flop.master.clock_pins}
        return hashlib.sha1((flop.master.name + repr(sorted(pins.items()))).encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="synthesis of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        masters = gate_netlist.read_masters()
        hashes = [Hashes(gate_netlist.read_netlist(path, masters)) for path in (arguments.released, arguments.patched)]
        names = [set(side.flops) for side in hashes]
        only = sorted(names[0] ^ names[1])
        if only:
            raise CheckError(f"{len(only)} registers are in one netlist only, such as {', '.join(only[:5])}")
        common = sorted(names[0])
        candidates = [name for name in common if hashes[0].register(name) != hashes[1].register(name)]
    except CheckError as error:
        print(f"eco-changes: FAIL {error}")
        return 1
    print(f"eco-changes: {len(common)} registers, {len(common) - len(candidates)} with the same cone structure, "
          f"{len(candidates)} to prove")
    if not candidates:
        print("eco-changes: FAIL the patch changes no register's cone")
        return 1

    points = os.path.join(arguments.out, "candidates.txt")
    with open(points, "w") as handle:
        handle.write("\n".join(candidates) + "\n")
    command = [sys.executable, "-B", os.path.join(os.path.dirname(os.path.abspath(__file__)), "prove_cones.py"),
               "--gold", arguments.released, "--gate", arguments.patched, "--points", points,
               "--out", os.path.join(arguments.out, "proof"), "--jobs", str(arguments.jobs),
               "--timeout", str(arguments.timeout)]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.out, "proof.txt"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    verdicts = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in candidates:
            verdicts[words[0]] = " ".join(words[3:]).split(" in ")[0]
    missing = [name for name in candidates if name not in verdicts]
    if missing or re.search(r"^prove-cones: FAIL (?!\d+ of)", result.stdout, flags=re.M):
        print(f"eco-changes: FAIL the proof did not judge every candidate, see {arguments.out}/proof.txt")
        return 1
    changed = [name for name in candidates if verdicts[name] == "differ"]
    unsettled = [name for name in candidates if verdicts[name] not in ("equivalent", "differ")]
    for name in candidates:
        print(f"{'changed' if name in changed else 'register'} {name} {verdicts[name]}")
    with open(os.path.join(arguments.out, "changed.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in changed))
    if unsettled:
        print(f"eco-changes: FAIL {len(unsettled)} registers neither proved equal nor shown to differ")
        return 1
    if not changed:
        print("eco-changes: FAIL every candidate was proved equal, so the patch changes nothing")
        return 1
    print(f"eco-changes: {len(changed)} registers changed, {len(candidates) - len(changed)} proved equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
