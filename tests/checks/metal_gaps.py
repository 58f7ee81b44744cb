"""Gaps between metal shapes below the kit's spacing rules, over the whole die of each layout.

The sign-off's deck runs on windows of a large die only, and on M1 to M3 each of its spacing rules S.1 to S.5
drops every marker that touches an edge outside the rule's edge lengths, so that a gap at a line end is judged by
none of them. This check measures every gap on each metal layer of the whole die and judges it by the rule that the
lengths of the two facing edges select. Drawn and pin shapes count alike, as in the sign-off. Deep (hierarchical)
regions are used, so the kit's cells are read once.
"""

import argparse
import os

import klayout.db as db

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


# layer: (GDS layer, how its gaps are judged)
# "lengths": M1 to M3, S.1 to S.5 between facing edges by their lengths, and S.6, 20 nm corner to corner, where the
#   facing edges do not overlap. The kit's own cells break M1.S.6 (18.5 nm between corners inside them), as the
#   sign-off's list of stock rules says, so M1 is judged on S.1 to S.5 alone.
# "tracks": M4 to M7, S.1 across the routing direction (24 nm on M4 and M5, 32 nm on M6 and M7) and S.2, 40 nm,
#   along it (line ends), between facing edges. M4 and M6 run east to west, M5 and M7 north to south.
# "least": M8 and M9, S.1, 40 nm between facing edges whatever their lengths (S.3 asks 46 nm between edges under
#   80 nm, a rule that the sign-off counts as stock and does not judge).
RULES = {
    "M1": (19, ("lengths", False)),
    "M2": (20, ("lengths", True)),
    "M3": (30, ("lengths", True)),
    "M4": (40, ("tracks", 24, True)),
    "M5": (50, ("tracks", 24, False)),
    "M6": (60, ("tracks", 32, True)),
    "M7": (70, ("tracks", 32, False)),
    "M8": (80, ("least", 40)),
    "M9": (90, ("least", 40)),
}
# the layers that every layout of the design holds, so that an empty one means a wrong or cut file
REQUIRED = ("M1", "M2", "M3", "M4", "M5")
SHOWN = 10

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--layout", action="append", required=True, metavar="TOP=GDS",
                    help="a layout and its top cell; repeat for each level")
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()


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


def misses(top, layer, judge, threads):
    """(shape count, [(rule, least gap in nm, edge pair)]) over the top cell and all below it."""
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
        return 0, []
    region.merge()
    found = []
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
        for pair in region.space_check(to_dbu(judge[1]), True, db.Metrics.Projection).each():
            found.append(("S.1", judge[1], pair))
    found.sort(key=lambda item: (item[2].bbox().left, item[2].bbox().bottom, item[0]))
    del store
    return count, found


def check(verdict):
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
        for level, (layer, judge) in RULES.items():
            count, found = misses(top, layer, judge, arguments.threads)
            if not count:
                if level in REQUIRED:
                    raise CheckError(f"{path} holds no shape on {level} ({layer}/{DRAWN} or {layer}/{PIN})")
                print(f"note {level} {name}: no shapes, not judged")
                continue
            for rule, least, pair in found[:SHOWN]:
                box = pair.bbox().to_dtype(layout.dbu)
                print(f"  {level}.{rule} {name}: gap {to_nm(pair.distance()):.1f} nm, at least {least} nm, at "
                      f"({box.center().x:.3f}, {box.center().y:.3f}) um, between edges of "
                      f"{to_nm(pair.first.length()):.0f} and {to_nm(pair.second.length()):.0f} nm")
            if len(found) > SHOWN:
                print(f"  {level} {name}: {len(found) - SHOWN} more")
            rules = sorted({rule for rule, _, _ in found})
            verdict.judge(f"{level} {name}", not found,
                          f"{len(found)} gaps under the rule" + (f" ({', '.join(rules)})" if rules else "")
                          + f", in {count} shapes of the whole die")


run("metal_gaps", check)
