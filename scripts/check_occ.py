#!/usr/bin/env python3
"""Zero-delay simulation of both clock controllers on a netlist: two functional-rate pulses per trigger, none in shift."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


def check(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    netlist_path = gate_netlist.netlist_from(arguments.design, os.path.dirname(os.path.abspath(arguments.out)))
    netlist = gate_netlist.read_netlist(netlist_path)
    outputs = gate_netlist.occ_outputs(netlist)
    for occ, (instance, pin, net) in outputs.items():
        print(f"occ: {occ} output is {instance.name}/{pin} ({instance.master.name}), net {net}")

    # probes of the two outputs for the testbench
    with open(os.path.join(arguments.out, "occ_probes.vh"), "w") as handle:
        handle.write(f"assign occ_core_clock = {gate_netlist.verilog_name(netlist, outputs['u_occ_core'][2])};\n")
        handle.write(f"assign occ_dec_clock = {gate_netlist.verilog_name(netlist, outputs['u_occ_dec'][2])};\n")

    models = gate_netlist.simulation_models(os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "cells"),
                                            register_delay=arguments.register_delay)
    bench = os.path.join(gate_netlist.REPOSITORY, "tests", "occ", "occ_pulse_tb.v")
    image = os.path.join(arguments.out, "occ_pulse.vvp")
    gate_netlist.run(["iverilog", "-g2012", "-o", image, "-I", arguments.out, f"-Pocc_pulse_tb.TRIGGERS={arguments.triggers}",
                      bench, netlist_path] + models, os.path.join(arguments.out, "compile.log"), 600)
    output = gate_netlist.run(["vvp", "-n", image], os.path.join(arguments.out, "simulate.log"), 600)

    for line in output.splitlines():
        if line.startswith("occ trigger") or line.startswith("occ error"):
            print(line)
    verdicts = [line for line in output.splitlines() if re.match(r"occ: (PASS|FAIL) ", line)]
    if len(verdicts) != 1:
        raise gate_netlist.CheckError(f"the simulation printed no verdict, see {arguments.out}/simulate.log")
    print(verdicts[0] + f" on {netlist_path}")
    return 0 if verdicts[0].startswith("occ: PASS") else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--out", default="build/checks/occ")
    parser.add_argument("--triggers", type=int, default=6)
    parser.add_argument("--register-delay", action="store_true",
                        help="flops and latches switch 1 ps after their clock, for a clock tree of uneven depth")
    arguments = parser.parse_args()
    sys.exit(gate_netlist.guarded("occ", lambda: check(arguments)))


if __name__ == "__main__":
    main()
