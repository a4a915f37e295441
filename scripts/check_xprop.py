#!/usr/bin/env python3
"""Four-state reset simulation of the RTL: no control output is unknown once the five resets are released."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402


def check(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.files:
        sources = [line.strip() for line in open(arguments.files) if line.strip()]
    else:
        design = json.load(open(os.path.join(gate_netlist.REPOSITORY, "design.json")))
        sources = [os.path.join(gate_netlist.REPOSITORY, path) for path in design["files"]]
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        raise gate_netlist.CheckError(f"missing RTL {missing[0]}")

    models = gate_netlist.simulation_models(os.path.join(os.path.dirname(os.path.abspath(arguments.out)), "cells"))
    bench = os.path.join(gate_netlist.REPOSITORY, "tests", "xprop", "reset_xprop_tb.v")
    image = os.path.join(arguments.out, "reset_xprop.vvp")
    gate_netlist.run(["iverilog", "-g2012", "-o", image, bench] + sources + models,
                     os.path.join(arguments.out, "compile.log"), 300)
    output = gate_netlist.run(["vvp", "-n", image], os.path.join(arguments.out, "simulate.log"), 300)

    for line in output.splitlines():
        if line.startswith("xprop error"):
            print(line)
    verdicts = [line for line in output.splitlines() if re.match(r"xprop: (PASS|FAIL) ", line)]
    if len(verdicts) != 1:
        raise gate_netlist.CheckError(f"the simulation printed no verdict, see {arguments.out}/simulate.log")
    source = arguments.files or "design.json"
    print(f"{verdicts[0]} ({source})")
    return 0 if verdicts[0].startswith("xprop: PASS") else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", help="a list of RTL files, one a line, instead of design.json's")
    parser.add_argument("--out", default="build/checks/xprop")
    arguments = parser.parse_args()
    sys.exit(gate_netlist.guarded("xprop", lambda: check(arguments)))


if __name__ == "__main__":
    main()
