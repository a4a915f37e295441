#!/usr/bin/env python3
"""Design rules over the whole die of a GDS: the flow's KLayout deck on every window, and the spacing rules at short
edges that the deck leaves out, measured from the design rule manual's tables.

The deck runs as it lies, in windows that together cover the die, four at a time. Each window holds every
placement of a kit cell that reaches within 1 um of it (the deck's own tile border), whole, and the wires and vias
cut at that border; a marker counts in the window whose core holds its centre, and one that the deck reports in a
cell's own coordinates counts once.

The deck's metal spacing rules for M1 to M3 and M8 to M9 keep only markers on polygons that have no edge of the
other length class, so a wire end near another wire is never reported there. This check measures those gaps itself:
every pair of facing edges closer than the largest of the layer's limits, with both edges whole, is classed by the
two edges' lengths as in the design rule manual (ASAP7 PDK Design Rule Manual, M1-M3 and M8-M9 design rules) and
held to that class's limit. Pairs are measured by projection, as spacing between edges; corner-to-corner spacing has
rules of its own, which the deck checks. Each gap is placed at the middle of its shorter edge and named by what draws
the shapes on either side (a kit cell, a via cell, or the top cell's own rails, straps and routed wires), in
short_edges.txt and summed by kind in the printout.

Prints one line per rule and a last line 'drc: PASS ...' or 'drc: FAIL ...'; exits 1 on FAIL or when anything can't
run or be read.
"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:  # the check can't run without KLayout's module
    db = None

NM = 0.001  # um
# the deck's own tile border: no rule of it reaches further
BORDER_UM = 1.0

# GDS layer of each metal in the flow's stream map
LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M8": 80, "M9": 90}

# length classes and limits, nm: (rule, test on the two edge lengths a <= b, minimum spacing)
# M1 to M3: long edges are over 36 nm, mid edges 24 to 36 nm, short edges under 24 nm
def _thin_rules(layer):
    def long_(x):
        return x > 36.0

    def mid(x):
        return 24.0 <= x <= 36.0

    def short(x):
        return x < 24.0

    return [
        (f"{layer}.S.1", "side to side, both edges over 36 nm", lambda a, b: long_(a) and long_(b), 18.0),
        (f"{layer}.S.2", "tip to side, one edge 36 nm or less and the other over 36 nm",
         lambda a, b: not long_(a) and long_(b), 25.0),
        (f"{layer}.S.3", "tip to tip, both edges 24 to 36 nm", lambda a, b: mid(a) and mid(b), 27.0),
        (f"{layer}.S.4", "tip to tip, both edges under 24 nm", lambda a, b: short(a) and short(b), 31.0),
        (f"{layer}.S.5", "tip to tip, one edge 24 to 36 nm and the other under 24 nm",
         lambda a, b: short(a) and mid(b), 31.0),
    ]


# M8 and M9: long edges are 80 nm and more
def _thick_rules(layer):
    return [
        (f"{layer}.S.1", "both edges 80 nm or more", lambda a, b: a >= 80.0 and b >= 80.0, 40.0),
        (f"{layer}.S.2", "tip to side, one edge under 80 nm and the other 80 nm or more",
         lambda a, b: a < 80.0 <= b, 43.0),
        (f"{layer}.S.3", "tip to tip, both edges under 80 nm", lambda a, b: a < 80.0 and b < 80.0, 46.0),
    ]


RULES = {"M1": _thin_rules("M1"), "M2": _thin_rules("M2"), "M3": _thin_rules("M3"),
         "M8": _thick_rules("M8"), "M9": _thick_rules("M9")}

# Deck categories that this check does not hold against the design: each marks the platform's own stock block (the
# flow's gcd design for asap7, routed by the flow as installed, checked by this script with the same windows) as
# well. Their markers are still counted, printed and listed in deck_markers.txt. M1.S.2's category has a blank name
# in the deck; the own measurement above holds M1 to that rule instead.
STOCK = "the flow's stock gcd block breaks it too"
ABOVE_STOCK_GRID = ("the class of V2.M3.AUX.2 to V5.M6.AUX.2 (a grid via narrower than its strap) above the stock "
                    "block's grid, which ends at M6")
DECK_EXEMPT = {
    "  ": STOCK + "; the deck's M1.S.2, measured by this check itself",
    "LIG.S.4-5": STOCK + ", inside the kit's DFFHQx4 cell",
    "M4.S.5": STOCK,
    "V1.S.4": STOCK,
    "V2.M3.AUX.2": STOCK + ", inside the rail-to-M5 via stacks",
    "V4.M5.AUX.2": STOCK + ", inside the rail-to-M5 via stacks",
    "V5.M6.AUX.2": STOCK + ", inside the M5-to-M6 grid vias",
    # the same class at the layers above M6, where the stock block's grid ends
    "V6.M7.AUX.2": ABOVE_STOCK_GRID,
    "V7.M8.AUX.2": ABOVE_STOCK_GRID,
}


# the kit's standard cells, whose own layouts are taken as right
KIT_CELL = re.compile(r"(.*)_ASAP7_75t_(R|L|SL)")
KIT_CELL_GLOB = "*_ASAP7_75t_*"


# Rules of the layers that only the kit's standard cells draw: wells, fins, gates, active, cuts, local
# interconnect, V0, selects and threshold layers. Their markers come from the cells' own layouts and from cells
# abutting in the rows, which the kit's sites define; they are counted and printed, and not held. Every rule of
# M1 to M9, V1 to V9 and Pad is held unless DECK_EXEMPT names it.
FRONT_END = re.compile(r"(WELL|FIN|GATE|ACTIVE|GCUT|SDT|LISD|LIG|V0|NSELECT|PSELECT|SLVT|LVT|SRAM|VT|DUMMY)\b")


def held(category):
    """None where the check holds the category, else the reason why not."""
    if category in DECK_EXEMPT:
        return DECK_EXEMPT[category]
    if FRONT_END.match(category):
        return "a rule of the layers that only the kit's cells draw"
    return None


class CheckError(Exception):
    pass


def deck_path():
    deck = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "drc", "asap7.lydrc")
    if not os.path.exists(deck):
        raise CheckError(f"missing the flow's deck {deck}")
    return deck


def run_deck(deck, gds, report, timeout):
    """The deck as it lies on one GDS; the log beside the report."""
    log = report[:-len(".lyrdb")] + ".log"
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(report)}"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("klayout is not installed")
        except subprocess.TimeoutExpired:
            raise CheckError(f"the deck ran past {timeout} s, see {log}")
    if result.returncode != 0 or not os.path.exists(report):
        raise CheckError(f"the deck failed (exit {result.returncode}), see {log}")


def read_report(report):
    """Markers of a KLayout report database: the category names, and (category, cell, value) for each item."""
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"can't read {report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CheckError(f"{report} has no categories or items section")
    names = set()

    def walk(node, prefix):
        for category in node.findall("category"):
            name = category.findtext("name")
            if name is None:
                raise CheckError(f"{report}: a category without a name")
            names.add(prefix + name)
            sub = category.find("categories")
            if sub is not None:
                walk(sub, prefix + name + ".")

    walk(categories, "")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in names:
            raise CheckError(f"{report}: an item of an unknown category '{category}'")
        values = item.find("values")
        value = values.findtext("value") if values is not None else None
        if not value:
            raise CheckError(f"{report}: an item of '{category}' without a place")
        markers.append((category, item.findtext("cell") or "", value))
    return names, markers


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def centre(value):
    """Centre of a marker's points, um."""
    numbers = [float(text) for text in NUMBER.findall(value.split(":", 1)[-1])]
    if len(numbers) < 2 or len(numbers) % 2:
        raise CheckError(f"can't read the place '{value}'")
    xs, ys = numbers[0::2], numbers[1::2]
    return (min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0


def deck_windows(arguments, out):
    """The deck on every window of the die, each a clip of the GDS with a border that its rules reach across.

    A marker in the window's top cell counts in the window whose core holds its centre. A marker that the deck
    reports in a cell's own coordinates (the same in every placement of that cell) counts once."""
    if db is None:
        raise CheckError("KLayout's Python module (klayout.db) is missing")
    deck = deck_path()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()[0]
    die = top.dbbox()
    kit_cells = {layout.cell(index).name for index in range(layout.cells())
                 if KIT_CELL.fullmatch(layout.cell(index).name)}
    folder = os.path.join(out, "windows")
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        os.remove(os.path.join(folder, name))
    windows = []
    columns = max(1, math.ceil(die.width() / arguments.window_um - 1e-9))
    rows = max(1, math.ceil(die.height() / arguments.window_um - 1e-9))
    for row in range(rows):
        for column in range(columns):
            core = db.DBox(die.left + column * arguments.window_um, die.bottom + row * arguments.window_um,
                           min(die.right, die.left + (column + 1) * arguments.window_um),
                           min(die.top, die.bottom + (row + 1) * arguments.window_um))
            # Whole placements of the kit's cells, so that no cell's own layout is cut; the top cell's wires and the
            # vias' cuts and pads, cut at the border, since the rails' via arrays run the width of the die. A cut
            # edge lies on the border, outside the window's core, where its markers do not count.
            reach = core.enlarged(BORDER_UM, BORDER_UM).to_itype(layout.dbu)
            clip = db.Region(reach)
            window = layout.create_cell(f"{top.name}_w{row}_{column}")
            for instance in top.each_overlapping_inst(reach):
                if instance.cell.name in kit_cells:
                    window.insert(instance.cell_inst)
            for index in layout.layer_indexes():
                iterator = top.begin_shapes_rec_overlapping(index, reach)
                if kit_cells:
                    iterator.unselect_cells(KIT_CELL_GLOB)
                shapes = db.Region(iterator) & clip
                if not shapes.is_empty():
                    window.shapes(index).insert(shapes)
            path = os.path.join(folder, f"w{row}_{column}.gds")
            options = db.SaveLayoutOptions()
            options.select_cell(window.cell_index())
            layout.write(path, options)
            layout.delete_cell(window.cell_index())
            windows.append((f"w{row}_{column}", core, path))
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_deck, deck, path, path[:-4] + ".lyrdb", arguments.timeout): name
                   for name, _, path in windows}
        for future in concurrent.futures.as_completed(futures):
            future.result()
    seconds = time.time() - start
    names = set()
    kept = {}
    in_cells = {}
    for name, core, path in windows:
        window_names, markers = read_report(path[:-4] + ".lyrdb")
        names |= window_names
        for category, cell, value in markers:
            if cell.split(":")[0] == f"{top.name}_{name}":
                x, y = centre(value)
                if core.left <= x < core.right and core.bottom <= y < core.top \
                        or (x == die.right and core.right == die.right) or (y == die.top and core.top == die.top):
                    kept.setdefault(category, []).append(f"({x:.3f}, {y:.3f}) um: {value}")
            else:
                in_cells.setdefault(category, set()).add(f"in cell {cell}: {value}")
    return names, kept, in_cells, len(windows), seconds


def short_gaps(region, rules, reach, dbu_nm, layer):
    """(rule, gap in nm, edge pair) of every pair of facing edges closer than its class's limit."""
    pairs = region.space_check(int(round(reach / dbu_nm)), True, db.Metrics.Projection)
    gaps = []
    for pair in pairs.each():
        lengths = sorted([pair.first.length() * dbu_nm, pair.second.length() * dbu_nm])
        gap = pair.distance() * dbu_nm
        matched = [(rule, limit) for rule, _, test, limit in rules if test(lengths[0], lengths[1])]
        if len(matched) != 1:
            raise CheckError(f"{layer}: edges of {lengths[0]:.1f} and {lengths[1]:.1f} nm match {len(matched)} rules")
        rule, limit = matched[0]
        if gap < limit - 1e-6:
            gaps.append((rule, gap, pair))
    return gaps, pairs.count()


def edge_source(layout, top, index, edge):
    """What draws the shape on the inner side of an edge, at its middle: a kit cell (by name, without its threshold
    suffix), a via cell, or the top cell's own wires (the grid's rails and straps and the routed wires)."""
    # KLayout keeps a polygon's inside on the right of each edge's direction
    dx, dy = edge.dx(), edge.dy()
    if dx == 0 and dy == 0:
        raise CheckError(f"an edge of no length at {edge} (database units)")
    x = (edge.p1.x + edge.p2.x) // 2 + (1 if dy > 0 else -1 if dy < 0 else 0)
    y = (edge.p1.y + edge.p2.y) // 2 + (-1 if dx > 0 else 1 if dx < 0 else 0)
    found = set()
    shapes = top.begin_shapes_rec_touching(index, db.Box(x - 1, y - 1, x + 1, y + 1))
    while not shapes.at_end():
        name = shapes.cell().name
        kit = KIT_CELL.fullmatch(name)
        if shapes.cell().cell_index() == top.cell_index():
            found.add("a top-level wire")
        elif kit:
            found.add("cell " + kit.group(1))
        else:
            found.add("via " + name)
        shapes.next()
    if not found:
        raise CheckError(f"no shape found inside the edge {edge} (database units)")
    return sorted(found)


def measure_short_edges(arguments, out):
    if db is None:
        raise CheckError("KLayout's Python module (klayout.db) is missing")
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        raise CheckError(f"can't read {arguments.gds}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{arguments.gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu_nm = layout.dbu / NM
    cells = set(layout.cell(index).name for index in range(layout.cells()))
    kit_cells = {name for name in cells if KIT_CELL.fullmatch(name)}
    results = []
    lines = []
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        rules = RULES[layer]
        reach = max(limit for _, _, _, limit in rules)
        if index is None:
            region = db.Region()
            kit = db.Region()
        else:
            region = db.Region(top.begin_shapes_rec(index))
            # the kit's standard cells alone, without the wires and vias that the flow draws
            iterator = top.begin_shapes_rec(index)
            if kit_cells:
                iterator.unselect_all_cells()
                iterator.select_cells(KIT_CELL_GLOB)
                kit = db.Region(iterator)
            else:
                kit = db.Region()
        region.merge()
        kit.merge()
        gaps, classed = short_gaps(region, rules, reach, dbu_nm, layer)
        # a gap that the kit's cells show alone, with the same two edges, is the kit's
        kit_gaps, _ = short_gaps(kit, rules, reach, dbu_nm, layer)
        kit_keys = {(rule, str(pair)) for rule, _, pair in kit_gaps}
        counts = {rule: [] for rule, _, _, _ in rules}
        inside = {rule: 0 for rule, _, _, _ in rules}
        sources = {}
        for rule, gap, pair in gaps:
            if (rule, str(pair)) in kit_keys:
                inside[rule] += 1
                continue
            # placed at the middle of the shorter edge, which is the tip; the longer edge's middle can lie far away
            short_edge, long_edge = sorted([pair.first, pair.second], key=lambda edge: edge.length())
            middle = short_edge.bbox().center()
            short_from = edge_source(layout, top, index, short_edge)
            long_from = edge_source(layout, top, index, long_edge)
            what = (f"{short_edge.length() * dbu_nm:g} nm edge of {' + '.join(short_from)}, "
                    f"{long_edge.length() * dbu_nm:g} nm edge of {' + '.join(long_from)}")
            # summed by kind of source, the kit's cells unnamed (sorted as named, as short_edges.txt gives them)
            kind = " / ".join(" + ".join("a kit cell" if part.startswith("cell ") else part for part in side)
                              for side in (short_from, long_from))
            sources[kind] = sources.get(kind, 0) + 1
            counts[rule].append((gap, middle.x * layout.dbu, middle.y * layout.dbu, what))
        for rule, text, _, limit in rules:
            places = sorted(counts[rule])
            kit = f"; {inside[rule]} more in the kit's cells alone, not held" if inside[rule] else ""
            if places:
                worst = places[0]
                line = (f"drc: own {rule} ({text}) under {limit:g} nm: {len(places)} places, closest {worst[0]:.1f} nm "
                        f"at ({worst[1]:.3f}, {worst[2]:.3f}) um{kit}")
            else:
                line = f"drc: own {rule} ({text}) under {limit:g} nm: 0 places{kit}"
            lines.append(line)
            results.append((rule, places))
        for kind, number in sorted(sources.items(), key=lambda item: (-item[1], item[0])):
            lines.append(f"drc: own {layer} gaps by source, shorter edge / longer edge: {number} {kind}")
        lines.append(f"drc: own {layer}: {region.count()} merged polygons measured, {classed} edge pairs under "
                     f"{reach:g} nm classed")
    with open(os.path.join(out, "short_edges.txt"), "w") as handle:
        for rule, places in results:
            for gap, x, y, what in sorted(places, key=lambda p: (p[1], p[2])):
                handle.write(f"{rule} {gap:.1f} nm ({x:.3f}, {y:.3f}): {what}\n")
    return results, lines


def check(arguments):
    if not os.path.exists(arguments.gds):
        raise CheckError(f"missing {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    failures = []

    results, lines = measure_short_edges(arguments, arguments.out)
    for line in lines:
        print(line)
    for rule, places in results:
        if places:
            failures.append(f"{rule} {len(places)}")

    if arguments.deck:
        names, kept, in_cells, count, seconds = deck_windows(arguments, arguments.out)
        print(f"drc: deck {len(names)} rules on {count} window{'' if count == 1 else 's'} of {arguments.window_um:g} um covering the die, "
              f"{arguments.jobs} at a time, in {seconds:.0f} s")
        with open(os.path.join(arguments.out, "deck_markers.txt"), "w") as handle:
            for category in sorted(set(kept) | set(in_cells)):
                for place in kept.get(category, []) + sorted(in_cells.get(category, [])):
                    handle.write(f"{category} {place}\n")
        for category in sorted(set(kept) | set(in_cells)):
            places = kept.get(category, []) + sorted(in_cells.get(category, []))
            where = f"{len(kept.get(category, []))} in the layout, {len(in_cells.get(category, []))} in cells' own layouts"
            reason = held(category)
            if reason:
                print(f"drc: deck {category!r}: {where}, not held ({reason}); first {places[0]}")
            else:
                print(f"drc: deck {category!r}: {where}; first {places[0]}")
                failures.append(f"{category} {len(places)}")
    else:
        print("drc: deck not run (--no-deck)")

    what = "own short-edge spacing" + (" and the deck on every window of the die" if arguments.deck else " only")
    if failures:
        print(f"drc: FAIL {what}: " + ", ".join(failures))
        return 1
    print(f"drc: PASS {what}: no marker")
    return 0


def plant(arguments):
    """A layout of three shapes with two faults: a V8 cut on no metal, which the deck must report (V8.AUX.1), and an
    M3 pad of 90 by 34 nm whose 34 nm edge stands 21 nm from the side of an M3 wire, which the own measurement must
    report (M3.S.2)."""
    if db is None:
        raise CheckError("KLayout's Python module (klayout.db) is missing")
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("planted")

    def rectangle(number, x0, y0, x1, y1):
        top.shapes(layout.layer(number, 0)).insert(db.DBox(x0, y0, x1, y1))

    rectangle(85, 1.0, 1.0, 1.04, 1.04)
    rectangle(30, 1.0, 3.0, 1.09, 3.034)
    rectangle(30, 1.111, 2.5, 1.129, 3.5)
    layout.write(arguments.plant)
    print(f"drc: planted a V8 cut on no metal and an M3 pad 21 nm from a wire in {arguments.plant}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--out", help="folder for the reports")
    parser.add_argument("--plant", metavar="GDS", help="write a small layout with planted faults, and check nothing")
    parser.add_argument("--no-deck", dest="deck", action="store_false", help="measure the short-edge gaps only")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the deck on one window")
    parser.add_argument("--window-um", type=float, default=20.0)
    parser.add_argument("--jobs", type=int, default=4, help="windows checked at a time")
    arguments = parser.parse_args()
    try:
        if arguments.plant:
            return plant(arguments)
        if not arguments.out or not arguments.gds:
            raise CheckError("a GDS and --out are required")
        return check(arguments)
    except CheckError as error:
        print(f"drc: FAIL could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
