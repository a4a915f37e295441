#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".", 1)[0]
    return head if "." in name and head.startswith("u_") else "top"


def read_units(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"units: FAIL cannot read {path}: {error}")
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        sys.exit(f"units: FAIL {path} holds {len(modules)} modules, a flat netlist holds one")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    units = defaultdict(list)
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "reg"):
            continue
        if statement.startswith("assign "):
            target = statement[len("assign "):].split("=", 1)[0].strip()
            units[unit_of(target)].append(statement)
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"units: FAIL unparsed statement in {path}: {statement[:120]}")
        cell_type, name, pins = match.groups()
        connections = sorted(f".{pin}({net.strip()})" for pin, net in PIN.findall(pins))
        units[unit_of(name)].append(" ".join([cell_type, name] + connections))
    if not units:
        sys.exit(f"units: FAIL no cells in {path}")
    return {unit: sorted(lines) for unit, lines in units.items()}


def main():
    parser = argparse.ArgumentParser(description="compare two flat netlists unit by unit")
    parser.add_argument("base")
    parser.add_argument("other")
    parser.add_argument("--changed", action="append", default=[],
                        help="unit that must differ; every other unit must be the same")
    args = parser.parse_args()

    base = read_units(args.base)
    other = read_units(args.other)
    failures = []
    for unit in args.changed:
        if unit not in base and unit not in other:
            failures.append(f"{unit} is in neither netlist")

    print(f"{'unit':28} {'cells':>8} {'cells':>8}  outcome")
    for unit in sorted(set(base) | set(other)):
        before = base.get(unit, [])
        after = other.get(unit, [])
        cells_before = sum(1 for line in before if not line.startswith("assign "))
        cells_after = sum(1 for line in after if not line.startswith("assign "))
        if before == after:
            outcome = "same"
        else:
            changed = len(set(before) ^ set(after))
            outcome = f"differs ({changed} lines)"
        print(f"{unit:28} {cells_before:>8} {cells_after:>8}  {outcome}")
        if unit in args.changed and outcome == "same":
            failures.append(f"{unit} was patched but is the same")
        if unit not in args.changed and outcome != "same":
            failures.append(f"{unit} differs")

    if failures:
        print("units: FAIL " + "; ".join(failures))
        return 1
    print(f"units: PASS {len(set(base) | set(other))} units, only {', '.join(args.changed) or 'none'} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
