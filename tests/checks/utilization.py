import argparse

import layout
from verdict import CheckError, run, table

parser = argparse.ArgumentParser(description="partition utilization of the routed layout")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="LEFs of macros besides the kit's cells and SRAMs")
parser.add_argument("--limit", type=float, required=True, help="percent")
arguments = parser.parse_args()


def check(verdict):
    macros = [layout.kit_lef(name) for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")]
    masters, sites = layout.read_lef(layout.KIT_CELL_LEFS + macros + arguments.lef)
    design = layout.read_def(arguments.def_path)

    counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
    areas = dict.fromkeys(counts, 0.0)
    for component, master in layout.masters_of(design, masters):
        if master.is_block:
            group = "macros"
        elif not master.is_standard_cell:
            raise CheckError(f"{component.name} is a {master.kind} ({master.name})")
        elif master.is_fill:
            group = "fill"
        elif master.is_tap:
            group = "taps"
        else:
            group = "cells"
        counts[group] += 1
        areas[group] += master.area

    core_box = layout.row_box(design, sites)
    x0, y0, x1, y1 = core_box
    core = (x1 - x0) * (y1 - y0)
    free = core - areas["macros"]
    if free <= 0:
        raise CheckError(f"macros cover the whole core of {design.path}")
    used = areas["cells"] + areas["taps"]
    utilization = 100.0 * used / free

    table(["part", "instances", "area (um2)"], [
        ["standard cells", counts["cells"], f"{areas['cells']:.1f}"],
        ["taps", counts["taps"], f"{areas['taps']:.1f}"],
        ["fill and decap (left out)", counts["fill"], f"{areas['fill']:.1f}"],
        ["macros", counts["macros"], f"{areas['macros']:.1f}"],
        [f"core, rows from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})", "", f"{core:.1f}"],
        ["core less macros", "", f"{free:.1f}"],
    ])
    verdict.judge("utilization", utilization <= arguments.limit,
                  f"{utilization:.2f}% ({used:.1f} um2 over {free:.1f} um2), at most {arguments.limit:g}%")


run("utilization", check)
