import argparse

import layout
from verdict import CheckError, run, table

parser = argparse.ArgumentParser(description="widths of the plain channels beside the partitions in the top")
parser.add_argument("--top-def", required=True)
parser.add_argument("--partition-lef", required=True)
parser.add_argument("--limit", type=float, required=True, help="um")
arguments = parser.parse_args()


def check(verdict):
    srams = [layout.kit_lef(name) for name in ("fakeram_256x128", "fakeram7_256x32")]
    masters, _ = layout.read_lef(layout.KIT_CELL_LEFS + srams + [arguments.partition_lef])
    if "ntb_port" not in masters:
        raise CheckError(f"{arguments.partition_lef} describes no ntb_port")
    design = layout.read_def(arguments.top_def)

    partitions = []
    macros = []
    for component, master in layout.masters_of(design, masters):
        if master.name == "ntb_port":
            if component.status not in ("PLACED", "FIXED", "COVER"):
                raise CheckError(f"{component.name} is not placed")
            partitions.append((component.name, layout.box(component, master)))
        elif master.is_block:
            macros.append(layout.box(component, master))
    if len(partitions) != 4:
        raise CheckError(f"{arguments.top_def} places {len(partitions)} copies of ntb_port, not 4")
    partitions.sort(key=lambda item: item[1][0])

    # The column is what the top's own SRAMs span between the partitions. Its strips of logic lie inside it.
    blocks = list(partitions)
    inner = [box for box in macros if partitions[0][1][2] <= box[0] and box[2] <= partitions[-1][1][0]]
    if inner:
        column = (min(box[0] for box in inner), min(box[1] for box in inner),
                  max(box[2] for box in inner), max(box[3] for box in inner))
        blocks.append(("column", column))
        blocks.sort(key=lambda item: item[1][0])

    table(["block", "x0", "y0", "x1", "y1"],
          [[name] + [f"{value:.3f}" for value in box] for name, box in blocks])
    for (west, west_box), (east, east_box) in zip(blocks, blocks[1:]):
        gap = east_box[0] - west_box[2]
        overlap_y = min(west_box[3], east_box[3]) - max(west_box[1], east_box[1])
        if overlap_y <= 0:
            raise CheckError(f"{west} and {east} do not face each other")
        verdict.judge(f"channel {west}-{east}", 0 <= gap <= arguments.limit,
                      f"{gap:.3f} um, at most {arguments.limit:g} um" + (", blocks overlap" if gap < 0 else ""))


run("channels", check)
