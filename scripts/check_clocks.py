#!/usr/bin/env python3
"""Clock skew and insertion delay of each functional domain at every corner, from openroad sessions on a database."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
DOMAINS = ["clk_core", "clk_dec", "clk_rxa", "clk_rxb", "hclk"]
SKEW_PS = 80.0
INSERTION_PS = 350.0


def corner_report(arguments, corner):
    log = os.path.join(arguments.out, f"clocks_{corner}.log")
    environment = dict(os.environ, CLOCKS_ODB=os.path.abspath(arguments.design), CLOCKS_CORNER=corner,
                       CLOCKS_SPEF=os.path.abspath(os.path.join(arguments.out, os.path.basename(arguments.design)[:-4] + ".spef")),
                       FLOW_THREADS="4")
    script = os.path.join(gate_netlist.REPOSITORY, "scripts", "clock_tree_report.tcl")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", script], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=arguments.timeout)
        except FileNotFoundError:
            raise gate_netlist.CheckError("openroad is not installed")
        except subprocess.TimeoutExpired:
            raise gate_netlist.CheckError(f"the {corner} session ran past {arguments.timeout} s, see {log}")
    text = open(log).read()
    unclocked = re.search(rf"^clocks: {corner} unclocked (\d+) of (\d+)$", text, flags=re.M)
    if result.returncode != 0 or not unclocked:
        raise gate_netlist.CheckError(f"the {corner} session failed, see {log}")
    groups = {}
    for match in re.finditer(rf"^clocks: {corner} group (\S+) sinks (\d+) insertion ([\d.]+) skew ([\d.]+) latest (\S+) earliest (\S+)$",
                             text, flags=re.M):
        groups[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)), match.group(5), match.group(6))
    parasitics = "extracted" if f"clocks: {corner} parasitics extracted" in text else "estimated from placement"
    return groups, int(unclocked.group(1)), int(unclocked.group(2)), parasitics


def check(arguments):
    if not os.path.exists(arguments.design):
        raise gate_netlist.CheckError(f"missing {arguments.design}")
    if not arguments.design.endswith(".odb"):
        raise gate_netlist.CheckError(f"{arguments.design} is not a database (.odb)")
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    worst_skew = (0.0, "")
    worst_insertion = (0.0, "")
    sources = set()
    for corner in CORNERS:
        groups, unclocked, sinks, parasitics = corner_report(arguments, corner)
        sources.add(parasitics)
        if unclocked:
            failures.append(f"{corner}: {unclocked} of {sinks} clock pins have no single functional clock")
        for domain in DOMAINS:
            if domain not in groups:
                failures.append(f"{corner}: no clock pin of {domain}")
                continue
            count, insertion, skew, latest, earliest = groups[domain]
            print(f"clocks: {corner} {domain:8s} {count:5d} clock pins, insertion {insertion:6.1f} ps, skew {skew:6.1f} ps "
                  f"(latest {latest}, earliest {earliest})")
            if insertion > INSERTION_PS:
                failures.append(f"{corner} {domain} insertion {insertion:.1f} ps")
            if skew > SKEW_PS:
                failures.append(f"{corner} {domain} skew {skew:.1f} ps")
            worst_skew = max(worst_skew, (skew, f"{corner} {domain}"))
            worst_insertion = max(worst_insertion, (insertion, f"{corner} {domain}"))
            control = groups.get(domain + "_occ_control")
            if control:
                print(f"clocks: {corner} {domain:8s} {control[0]:5d} OCC control registers on the raw clock, insertion {control[1]:6.1f} ps")
                if control[1] > INSERTION_PS:
                    failures.append(f"{corner} {domain} OCC control insertion {control[1]:.1f} ps")

    figures = (f"worst skew {worst_skew[0]:.1f} ps ({worst_skew[1]}, limit {SKEW_PS:.0f}), worst insertion "
               f"{worst_insertion[0]:.1f} ps ({worst_insertion[1]}, limit {INSERTION_PS:.0f}), parasitics {', '.join(sorted(sources))}")
    if failures:
        print(f"clocks: FAIL {len(failures)} misses: {'; '.join(failures[:6])}; {figures} on {arguments.design}")
        return 1
    print(f"clocks: PASS {figures} on {arguments.design}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="database (.odb) with a clock tree, routed for extracted parasitics")
    parser.add_argument("--out", default="build/checks/clocks")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    sys.exit(gate_netlist.guarded("clocks", lambda: check(arguments)))


if __name__ == "__main__":
    main()
