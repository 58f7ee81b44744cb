"""Gaps between metal shapes below the kit's spacing rules, over the whole die of each layout.

The sign-off's deck runs on windows of a large die only. On M1 to M3 each of its spacing rules S.1 to S.5 drops
every marker that touches an edge outside the rule's edge lengths, so that a gap at a line end is judged by none of
them, and on M8 and M9 its S.2 drops every marker that touches an edge of 80 nm or more, so that it never judges the
short edge facing a long one that it names. This check measures every gap on each metal layer of the whole die and judges it by the rule that the
lengths of the two facing edges select. Drawn and pin shapes count alike, as in the sign-off. Each black box (a
cell that the GDS holds empty, the SRAMs) is drawn as its LEF pins, as the sign-off draws it, and a gap between two
pins of one black box is its abstract's and is left out. Deep (hierarchical) regions are used, so the kit's cells are
read once.
"""

import argparse
import os

import klayout.db as db

from layout import read_pins
from verdict import CheckError, run

DRAWN, PIN = 0, 251


def by_lengths(first, second):
    """(least gap in nm, rule) between two facing M1 to M3 edges, from their lengths in nm: S.1 18 nm when both are
    over 36 nm, S.2 25 nm when one is, S.3 27 nm when both lie within 24 to 36 nm, S.4-5 31 nm when both are 24 nm or
    shorter. The rules leave one edge under 24 nm facing one of 24 to 36 nm open: it is judged at 27 nm."""
    if first > 36 and second > 36:
        return 18, "S.1"
    if first > 36 or second > 36:
        return 25, "S.2"
    if first <= 24 and second <= 24:
        return 31, "S.4-5"
    if first >= 24 and second >= 24:
        return 27, "S.3"
    return 27, "S.3 (one edge under 24 nm)"


def by_lengths_upper(first, second):
    """(least gap in nm, rule) between two facing M8 or M9 edges, from their lengths in nm, by the rules that the
    sign-off does not count as stock: S.1 40 nm when both are 80 nm or more, S.2 43 nm when one is under 80 nm and the
    other is not, S.4 60 nm when one is 60 to 80 nm, S.5 80 nm when one is 80 to 120 nm; the largest that applies.
    None when only stock rules apply: S.3 (46 nm, both under 80 nm) and S.6 to S.8 (one edge of 120 nm or more)."""
    rules = []
    if first >= 80 and second >= 80:
        rules.append((40, "S.1"))
    elif first >= 80 or second >= 80:
        rules.append((43, "S.2"))
    if 60 <= first < 80 or 60 <= second < 80:
        rules.append((60, "S.4"))
    if 80 <= first < 120 or 80 <= second < 120:
        rules.append((80, "S.5"))
    return max(rules) if rules else None


# layer: (GDS layer, how its gaps are judged)
# "lengths": M1 to M3, S.1 to S.5 between facing edges by their lengths, and S.6, 20 nm corner to corner, where the
#   facing edges do not overlap. The kit's own cells break M1.S.6 (18.5 nm between corners inside them), as the
#   sign-off's list of stock rules says, so M1 is judged on S.1 to S.5 alone.
# "tracks": M4 to M7, S.1 across the routing direction (24 nm on M4 and M5, 32 nm on M6 and M7) and S.2, 40 nm,
#   along it (line ends), between facing edges. M4 and M6 run east to west, M5 and M7 north to south.
# "upper": M8 and M9, S.1, S.2, S.4 and S.5 between facing edges by their lengths (by_lengths_upper). S.3 (46 nm
#   between edges under 80 nm) and S.6 to S.8 (120 nm to 1 um beside edges of 120 nm or more) are rules that the
#   sign-off counts as stock, since stock blocks break them, and does not judge.
RULES = {
    "M1": (19, ("lengths", False)),
    "M2": (20, ("lengths", True)),
    "M3": (30, ("lengths", True)),
    "M4": (40, ("tracks", 24, True)),
    "M5": (50, ("tracks", 24, False)),
    "M6": (60, ("tracks", 32, True)),
    "M7": (70, ("tracks", 32, False)),
    "M8": (80, ("upper",)),
    "M9": (90, ("upper",)),
}
LEVELS = {level: layer for level, (layer, _) in RULES.items()}
# the layers that every layout of the design holds, so that an empty one means a wrong or cut file
REQUIRED = ("M1", "M2", "M3", "M4", "M5")
SHOWN = 10

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--layout", action="append", required=True, metavar="TOP=GDS",
                    help="a layout and its top cell; repeat for each level")
parser.add_argument("--lef", action="append", default=[], metavar="LEF",
                    help="a LEF whose macros stand in the layouts as empty cells (black boxes); repeat for each")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


def on_side(edge, boxes):
    """Whether the edge lies along a side of one of the boxes (dbu)."""
    low_x, high_x = sorted((edge.p1.x, edge.p2.x))
    low_y, high_y = sorted((edge.p1.y, edge.p2.y))
    for box in boxes:
        if low_y == high_y and low_y in (box.bottom, box.top) and box.left <= low_x and high_x <= box.right:
            return True
        if low_x == high_x and low_x in (box.left, box.right) and box.bottom <= low_y and high_y <= box.top:
            return True
    return False


def draw_black_boxes(layout, top, pins):
    """Draws each empty cell below the top as its LEF pins, on the pin datatype. Returns {GDS layer: [(instance,
    bounding box, [pin boxes])]} in the top's coordinates (dbu), for each placed black box; the count of placed pins,
    of placed black boxes, and of the pins that meet drawn metal of the layout."""
    to_dbu = lambda value: round(value / layout.dbu)
    boxes = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if cell.name not in pins:
            raise CheckError(f"cell {cell.name} is empty in the GDS and no --lef gives its pins")
        for pin, level, (left, bottom, right, upper) in pins[cell.name]:
            if level not in LEVELS:
                raise CheckError(f"pin {pin} of {cell.name} lies on {level}, which the check does not know")
            box = db.Box(to_dbu(left), to_dbu(bottom), to_dbu(right), to_dbu(upper))
            cell.shapes(layout.layer(LEVELS[level], PIN)).insert(box)
            boxes.setdefault(cell.name, []).append((LEVELS[level], box))
    placed, count, instances = {}, 0, 0
    if not boxes:
        return placed, count, instances, 0
    search = top.begin_instances_rec()
    search.targets = "{" + ",".join(sorted(boxes)) + "}"
    for found in search.each():
        transformation = found.trans() * found.inst_trans()
        instances += 1
        name = "/".join([element.inst().cell.name for element in found.path()] + [found.inst_cell().name])
        for layer in sorted({layer for layer, _ in boxes[found.inst_cell().name]}):
            shapes = [box.transformed(transformation) for each, box in boxes[found.inst_cell().name] if each == layer]
            bound = db.Box()
            for box in shapes:
                bound += box
            placed.setdefault(layer, []).append((name, bound, shapes))
            count += len(shapes)
    # the pins that meet the layout's own metal on their layer, so that pins drawn where the layout has none fail
    meeting = 0
    for layer, boxes_placed in placed.items():
        pins_region = db.Region([box for _, _, shapes in boxes_placed for box in shapes])
        metal = db.Region()
        index = layout.find_layer(layer, DRAWN)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
        meeting += pins_region.interacting(metal).count()
    return placed, count, instances, meeting


def overlap(pair):
    """How far the two edges of a pair overlap in their projection onto each other (dbu); not more than 0 at corners."""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low, high = (lambda edge: min(edge.p1.x, edge.p2.x)), (lambda edge: max(edge.p1.x, edge.p2.x))
    elif first.dx() == 0 and second.dx() == 0:
        low, high = (lambda edge: min(edge.p1.y, edge.p2.y)), (lambda edge: max(edge.p1.y, edge.p2.y))
    else:
        return 0
    return min(high(first), high(second)) - max(low(first), low(second))


def place(pair):
    """The middle of the span over which the pair's edges face each other, or of the pair's box at corners (dbu)."""
    first, second = pair.first, pair.second
    if overlap(pair) > 0:
        if first.dy() == 0:
            span = sorted((first.p1.x, first.p2.x, second.p1.x, second.p2.x))[1:3]
            return db.DPoint(sum(span) / 2, (first.p1.y + second.p1.y) / 2)
        span = sorted((first.p1.y, first.p2.y, second.p1.y, second.p2.y))[1:3]
        return db.DPoint((first.p1.x + second.p1.x) / 2, sum(span) / 2)
    return db.DPoint(pair.bbox().center())


def misses(top, layer, judge, threads, black_boxes):
    """(shape count, [(rule, least gap in nm, edge pair)], gaps left out as inside one black box's pins, gaps that
    only stock rules judge) over the top cell and all below it."""
    layout = top.layout()
    to_nm = lambda value: value * layout.dbu * 1000
    to_dbu = lambda value: round(value / 1000.0 / layout.dbu)
    store = db.DeepShapeStore()
    store.threads = threads
    region = db.Region()
    for datatype in (DRAWN, PIN):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index), store)
    count = region.count()
    if not count:
        return 0, [], 0, 0
    region.merge()
    found, stock = [], 0
    if judge[0] == "lengths":
        for pair in region.space_check(to_dbu(31), True, db.Metrics.Projection).each():
            least, rule = by_lengths(to_nm(pair.first.length()), to_nm(pair.second.length()))
            if pair.distance() < to_dbu(least):
                found.append((rule, least, pair))
        if judge[1]:
            for pair in region.space_check(to_dbu(20), False, db.Metrics.Euclidian).each():
                if overlap(pair) <= 0:
                    found.append(("S.6", 20, pair))
    elif judge[0] == "tracks":
        _, across, horizontal = judge
        for pair in region.space_check(to_dbu(40), True, db.Metrics.Projection).each():
            along = (pair.first.dy() == 0) != horizontal  # edges across the track: line ends
            least, rule = (40, "S.2") if along else (across, "S.1")
            if pair.distance() < to_dbu(least):
                found.append((rule, least, pair))
    else:
        for pair in region.space_check(to_dbu(80), True, db.Metrics.Projection).each():
            rule = by_lengths_upper(to_nm(pair.first.length()), to_nm(pair.second.length()))
            if rule is None:
                stock += pair.distance() < to_dbu(46)
            elif pair.distance() < to_dbu(rule[0]):
                found.append((rule[1], rule[0], pair))
    kept, inside = [], 0
    for item in found:
        bound = item[2].bbox()
        if any(box.contains(bound.p1) and box.contains(bound.p2) and on_side(item[2].first, shapes)
               and on_side(item[2].second, shapes) for _, box, shapes in black_boxes.get(layer, ())):
            inside += 1
        else:
            kept.append(item)
    found = kept
    found.sort(key=lambda item: (item[2].bbox().left, item[2].bbox().bottom, item[0]))
    del store
    return count, found, inside, stock


def check(verdict):
    pins = read_pins(arguments.lef) if arguments.lef else {}
    for entry in arguments.layout:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise CheckError(f"--layout {entry}: give TOP=GDS")
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(name)
        if top is None:
            raise CheckError(f"{path} has no cell {name}")
        to_nm = lambda value: value * layout.dbu * 1000
        black_boxes, pin_count, instances, meeting = draw_black_boxes(layout, top, pins)
        if black_boxes:
            names = sorted({name.split("/")[-1] for placed in black_boxes.values() for name, _, _ in placed})
            print(f"note {name}: {instances} black boxes ({', '.join(names)}) drawn as "
                  f"their {pin_count} LEF pins, {meeting} of which meet the layout's drawn metal")
            if not meeting:
                raise CheckError(f"no pin of the black boxes in {path} meets its metal: the LEF is not the layout's")
        for level, (layer, judge) in RULES.items():
            count, found, inside, stock = misses(top, layer, judge, arguments.threads, black_boxes)
            if inside:
                print(f"note {level} {name}: {inside} gaps between pins of one black box, its abstract's, left out")
            if stock:
                print(f"note {level} {name}: {stock} gaps under 46 nm between edges that only stock rules judge "
                      f"(S.3, S.6 to S.8), not judged")
            if not count:
                if level in REQUIRED:
                    raise CheckError(f"{path} holds no shape on {level} ({layer}/{DRAWN} or {layer}/{PIN})")
                print(f"note {level} {name}: no shapes, not judged")
                continue
            for rule, least, pair in found[:SHOWN]:
                at = place(pair) * layout.dbu
                print(f"  {level}.{rule} {name}: gap {to_nm(pair.distance()):.1f} nm, at least {least} nm, at "
                      f"({at.x:.3f}, {at.y:.3f}) um, between edges of "
                      f"{to_nm(pair.first.length()):.0f} and {to_nm(pair.second.length()):.0f} nm")
            if len(found) > SHOWN:
                print(f"  {level} {name}: {len(found) - SHOWN} more")
            rules = sorted({rule for rule, _, _ in found})
            verdict.judge(f"{level} {name}", not found,
                          f"{len(found)} gaps under the rule" + (f" ({', '.join(rules)})" if rules else "")
                          + f", in {count} shapes of the whole die")


run("metal_gaps", check)
