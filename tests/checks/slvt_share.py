import argparse

import layout
from verdict import CheckError, run, table

parser = argparse.ArgumentParser(description="share of SLVT cells per level and over the whole design")
parser.add_argument("--partition-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--limit", type=float, required=True, help="percent")
arguments = parser.parse_args()

SLVT = "_ASAP7_75t_SL"


def count(design, masters):
    # standard cells without fill, decap and taps; tie cells and clock buffers count
    cells = slvt = 0
    partitions = 0
    for component, master in layout.masters_of(design, masters):
        if master.name == "ntb_port":
            partitions += 1
        elif master.is_block:
            continue
        elif not master.is_standard_cell:
            raise CheckError(f"{component.name} is a {master.kind} ({master.name})")
        elif not (master.is_fill or master.is_tap):
            cells += 1
            slvt += master.name.endswith(SLVT)
    if not cells:
        raise CheckError(f"{design.path} holds no standard cell")
    return cells, slvt, partitions


def check(verdict):
    srams = [layout.kit_lef(name) for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")]
    masters, _ = layout.read_lef(layout.KIT_CELL_LEFS + srams + [arguments.partition_lef])

    partition_cells, partition_slvt, nested = count(layout.read_def(arguments.partition_def), masters)
    if nested:
        raise CheckError(f"{arguments.partition_def} holds {nested} partitions")
    top_cells, top_slvt, copies = count(layout.read_def(arguments.top_def), masters)
    if copies != 4:
        raise CheckError(f"{arguments.top_def} places {copies} copies of ntb_port, not 4")
    design_cells = top_cells + copies * partition_cells
    design_slvt = top_slvt + copies * partition_slvt

    levels = [
        ("partition ntb_port", partition_cells, partition_slvt),
        ("top ntb_cluster, own cells", top_cells, top_slvt),
        (f"whole design, top and {copies} partitions", design_cells, design_slvt),
    ]
    table(["level", "cells", "SLVT", "share"],
          [[name, cells, slvt, f"{100.0 * slvt / cells:.2f}%"] for name, cells, slvt in levels])
    for name, cells, slvt in levels:
        share = 100.0 * slvt / cells
        verdict.judge(f"slvt {name}", share <= arguments.limit,
                      f"{share:.2f}% ({slvt} of {cells}), at most {arguments.limit:g}%")


run("slvt_share", check)
