"""Compare an ECO's abstract with the released one: every line outside the obstructions must be equal.

The obstructions of write_abstract_lef -bloat_occupied_layers follow the placed cells and their wires, so an ECO
changes them. They are counted per layer and reported, not judged.
"""
import argparse
import sys


def read_abstract(path):
    lines = []
    obstructions = {}
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text == "OBS":
                in_obstruction = True
                continue
            if in_obstruction:
                if text.startswith("LAYER"):
                    layer = text.split()[1]
                elif text.startswith("RECT") or text.startswith("POLYGON"):
                    obstructions.setdefault(layer, set()).add(text)
                elif text == "END":
                    in_obstruction = False
                else:
                    raise SystemExit(f"abstract: FAIL unparsed obstruction line in {path}: {text}")
                continue
            lines.append(text)
    if not lines:
        raise SystemExit(f"abstract: FAIL {path} is empty")
    return lines, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released")
    parser.add_argument("changed")
    arguments = parser.parse_args()

    released, released_obstructions = read_abstract(arguments.released)
    changed, changed_obstructions = read_abstract(arguments.changed)

    differences = [(index, old, new) for index, (old, new) in enumerate(zip(released, changed)) if old != new]
    if len(released) != len(changed):
        differences.append((min(len(released), len(changed)), f"{len(released)} lines", f"{len(changed)} lines"))
    for layer in sorted(set(released_obstructions) | set(changed_obstructions)):
        old = released_obstructions.get(layer, set())
        new = changed_obstructions.get(layer, set())
        if old != new:
            print(f"abstract: obstructions on {layer}: {len(old - new)} of {len(old)} rectangles gone, {len(new - old)} new")
    if differences:
        for index, old, new in differences[:10]:
            print(f"abstract: line {index}: '{old}' became '{new}'")
        print(f"abstract: FAIL {len(differences)} lines outside the obstructions differ from {arguments.released}")
        sys.exit(1)
    print(f"abstract: PASS macro, size, pins and layers ({len(changed)} lines) equal {arguments.released}")


if __name__ == "__main__":
    main()
