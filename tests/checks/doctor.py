import argparse
import csv
import os
import re
import shutil
import sys

import layout
from layout import read_pins as layout_pins


def fail(message):
    print(f"doctor: {message}")
    sys.exit(1)


def replace_text(arguments):
    with open(arguments.source) as text:
        content = text.read()
    if arguments.old not in content:
        fail(f"'{arguments.old}' is not in {arguments.source}")
    with open(arguments.target, "w") as text:
        text.write(content.replace(arguments.old, arguments.new, 1) + arguments.append)


def spef_head(arguments):
    # keeps the header, the name map and the ports, then the first share of the nets
    with open(arguments.source) as text:
        lines = text.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET ")]
    if len(starts) < 2:
        fail(f"{arguments.source} has too few nets")
    cut = starts[int(len(starts) * arguments.share)]
    with open(arguments.target, "w") as text:
        text.writelines(lines[:cut])
    print(f"kept {int(len(starts) * arguments.share)} of {len(starts)} nets")


def spef_corners(arguments):
    # a folder of corner files, each a link to the real one unless it is cut or left out
    os.makedirs(arguments.target, exist_ok=True)
    for corner in ("SS", "TT", "FF"):
        source = os.path.join(arguments.source, f"{corner}.spef")
        target = os.path.join(arguments.target, f"{corner}.spef")
        if not os.path.exists(source):
            fail(f"{source} is missing")
        if os.path.lexists(target):
            os.remove(target)
        if corner in arguments.drop:
            continue
        if corner in arguments.cut:
            spef_head(argparse.Namespace(source=source, target=target, share=arguments.share))
        else:
            os.symlink(os.path.abspath(source), target)


def def_utilization(arguments):
    # Replaces the rows and the die with plain rows whose box gives the utilization asked for. The height is set in
    # whole rows, and the width in sites then brings the figure to within 0.05 points.
    masters, sites = layout.read_lef(layout.KIT_CELL_LEFS + layout.SRAM_LEFS)
    design = layout.read_def(arguments.source)
    _, areas = layout.area_groups(design, masters)
    used = areas["cells"] + areas["taps"]
    site = design.rows[0][0]
    site_width, site_height = sites[site]
    x0, y0, x1, y1 = layout.row_box(design, sites)
    die_x0, die_y0, die_x1, die_y1 = design.die
    core = 100.0 * used / arguments.percent + areas["macros"]
    rows = int(core / (x1 - x0) / site_height)
    columns = round(core / (rows * site_height) / site_width)
    width, height = columns * site_width, rows * site_height
    utilization = 100.0 * used / (width * height - areas["macros"])
    if abs(utilization - arguments.percent) > 0.05:
        fail(f"the nearest outline reads {utilization:.2f}%, not {arguments.percent:g}%")

    units = design.units
    die = [die_x0, die_y0, x0 + width + die_x1 - x1, y0 + height + die_y1 - y1]
    step_x, step_y = round(site_width * units), round(site_height * units)
    written = False
    with open(arguments.source) as text, open(arguments.target, "w") as output:
        for line in text:
            words = line.split()
            if words[:1] == ["DIEAREA"]:
                line = "DIEAREA ( {} {} ) ( {} {} ) ;\n".format(*(round(value * units) for value in die))
            elif words[:1] == ["ROW"]:
                if written:
                    continue
                written = True
                line = "".join(
                    f"ROW ROW_{row} {site} {round(x0 * units)} {round(y0 * units) + row * step_y} "
                    f"{'FS' if row % 2 else 'N'} DO {columns} BY 1 STEP {step_x} 0 ;\n" for row in range(rows))
            output.write(line)
    print(f"core {width:.3f} x {height:.3f} um ({columns} sites, {rows} rows), utilization {utilization:.2f}%")


def edit_components(source, target, edit):
    inside = False
    changed = 0
    with open(source) as text, open(target, "w") as output:
        for line in text:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"]:
                new = edit(line, words)
                if new != line:
                    changed += 1
                    line = new
            output.write(line)
    if not changed:
        fail(f"no component of {source} was changed")
    print(f"changed {changed} components")


def def_masters(arguments):
    masters, _ = layout.read_lef(layout.KIT_CELL_LEFS)
    pattern = re.compile(arguments.match)
    seen = [0]

    def edit(line, words):
        master = words[2]
        new = pattern.sub(arguments.replace, master)
        if new == master or new not in masters:
            return line
        seen[0] += 1
        if seen[0] % arguments.every:
            return line
        return line.replace(f" {master} ", f" {new} ", 1)

    edit_components(arguments.source, arguments.target, edit)


def def_move(arguments):
    def edit(line, words):
        if words[1] != arguments.component:
            return line
        match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
        x = int(match.group(1)) + int(arguments.dx * 1000)
        return line[:match.start()] + f"( {x} {match.group(2)} )" + line[match.end():]

    edit_components(arguments.source, arguments.target, edit)


def def_drop(arguments):
    dropped = [False]

    def edit(line, words):
        if dropped[0]:
            return line
        dropped[0] = True
        return ""

    edit_components(arguments.source, arguments.target, edit)


def voltages(arguments):
    os.makedirs(arguments.target, exist_ok=True)
    for rail in ("VDD", "VSS"):
        source = os.path.join(arguments.source, f"{rail}.voltage.csv")
        target = os.path.join(arguments.target, f"{rail}.voltage.csv")
        if rail != arguments.rail:
            shutil.copyfile(source, target)
            continue
        with open(source, newline="") as text:
            rows = list(csv.reader(text))
        if len(rows) < 2:
            fail(f"{source} holds no node")
        rows[1][5] = arguments.voltage
        with open(target, "w", newline="") as text:
            csv.writer(text, lineterminator="\n").writerows(rows)


def arrivals(arguments):
    # Squeezes the real arrivals into a 40 ps window around 300 ps, then moves the sinks that match.
    with open(arguments.source, newline="") as text:
        rows = list(csv.reader(text, delimiter="\t"))
    header, body = rows[0], rows[1:]
    middles = [(float(row[4]) + float(row[5])) / 2 for row in body]
    low, high = min(middles), max(middles)
    scale = 40.0 / (high - low) if high > low else 0.0
    pattern = re.compile(arguments.match) if arguments.match else None
    moved = 0
    for row, middle in zip(body, middles):
        arrival = 300.0 + (middle - low) * scale
        if pattern and pattern.search(row[0]):
            arrival += arguments.shift
            moved += 1
        row[4], row[5] = f"{arrival - 10:.3f}", f"{arrival + 10:.3f}"
    if pattern and not moved:
        fail(f"no sink matches {arguments.match}")
    with open(arguments.target, "w", newline="") as text:
        csv.writer(text, delimiter="\t", lineterminator="\n").writerows([header] + body)


def read_gds(arguments):
    # (the layout module, the layout of arguments.source, its cell arguments.top)
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.source)
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"{arguments.source} has no cell {arguments.top}")
    return db, layout, top


def gds_gap(arguments):
    # Adds a bar of minimum width and 90 nm length across the line end of the first free wire of the layer, so that
    # the bar and the wire's end face each other at the gap asked for: a gap at a short edge, as the router left one
    # at the top. The wire must run in the layer's direction, and nothing else may lie within 40 nm of the bar.
    db, layout, top = read_gds(arguments)
    nm = lambda value: round(value / 1000.0 / layout.dbu)
    metal = db.Region()
    for datatype in (0, 251):
        index = layout.find_layer(arguments.layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    width, gap, length, clear = nm(arguments.width), nm(arguments.gap), nm(90), nm(40)
    for polygon in sorted(metal.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
        box = polygon.bbox()
        if not polygon.is_box():
            continue
        if arguments.vertical and box.width() == width and box.height() >= 4 * width:
            middle = box.center().x
            bar = db.Box(middle - length // 2, box.top + gap, middle + length // 2, box.top + gap + width)
        elif not arguments.vertical and box.height() == width and box.width() >= 4 * width:
            middle = box.center().y
            bar = db.Box(box.right + gap, middle - length // 2, box.right + gap + width, middle + length // 2)
        else:
            continue
        if not (metal.interacting(db.Region(bar.enlarged(clear, clear))) - db.Region(polygon)).is_empty():
            continue
        top.shapes(layout.layer(arguments.layer, 0)).insert(bar)
        layout.write(arguments.target)
        centre = bar.to_dtype(layout.dbu).center()
        print(f"bar on {arguments.layer}/0 at ({centre.x:.3f}, {centre.y:.3f}) um, {arguments.gap:g} nm from a line end")
        return
    fail(f"no free wire end on layer {arguments.layer} of {arguments.source}")


def gds_box(arguments):
    # Adds one shape on a layer's drawn datatype at the place given in um.
    db, layout, top = read_gds(arguments)
    top.shapes(layout.layer(arguments.layer, 0)).insert(db.DBox(*arguments.box))
    layout.write(arguments.target)
    print(f"box on {arguments.layer}/0 at {' '.join(f'{value:.3f}' for value in arguments.box)} um")


def gds_pin_gap(arguments):
    # Cuts back the M4 wire that runs onto a black box's signal pin, so that the wire's end stops the gap asked for
    # short of the pin's outer end: a wire end short of an SRAM pin's end. The first pin on the west side of a black
    # box's own terms is taken, in the order of the placed boxes and their LEF, whose wire is one shape of the top
    # cell and whose cut part holds no via, with no other metal within 40 nm of the gap.
    db, layout, top = read_gds(arguments)
    nm = lambda value: round(value / 1000.0 / layout.dbu)
    um = lambda value: round(value / layout.dbu)
    pins = layout_pins(arguments.lef)
    index = layout.find_layer(40, 0)
    if index is None:
        fail(f"{arguments.source} has no M4")
    metal = db.Region(top.begin_shapes_rec(index))
    search = top.begin_instances_rec()
    search.targets = "{" + ",".join(sorted(pins)) + "}"
    gap, clear = nm(arguments.gap), nm(40)
    for found in search.each():
        cell = found.inst_cell()
        if not cell.is_empty() or cell.name not in pins:
            continue
        transformation = found.trans() * found.inst_trans()
        for pin, level, (left, bottom, right, upper) in pins[cell.name]:
            if level != "M4" or pin in ("VDD", "VSS") or left != 0.0:
                continue
            box = db.Box(um(left), um(bottom), um(right), um(upper)).transformed(transformation)
            outer = (transformation * db.Point(0, um(bottom))).x
            wires = list(top.shapes(index).each_overlapping(box))
            if len(wires) != 1:
                continue
            if outer == box.left:
                cut = db.Box(box.left - gap, box.bottom, box.right, box.top)
            elif outer == box.right:
                cut = db.Box(box.left, box.bottom, box.right + gap, box.top)
            else:
                continue
            wire = db.Region(wires[0].polygon)
            kept = wire - db.Region(cut.enlarged(0, nm(100)))
            others = metal - wire
            if kept.count() != 1 or not others.interacting(db.Region(cut.enlarged(clear, clear))).is_empty():
                continue
            top.shapes(index).erase(wires[0])
            top.shapes(index).insert(kept)
            layout.update()
            layout.write(arguments.target)
            centre = cut.to_dtype(layout.dbu).center()
            print(f"M4 wire cut back at ({centre.x:.3f}, {centre.y:.3f}) um to {arguments.gap:g} nm short of pin "
                  f"{pin} of a {cell.name}")
            return
    fail(f"no wire onto a black box's pin in {arguments.source} can be cut back")


def lef_shift(arguments):
    # the same LEF with every RECT moved east by the distance asked for, so that its pins stand off the layout's wires
    pattern = re.compile(r"^(\s*RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(.*)$")
    moved = 0
    with open(arguments.source) as text, open(arguments.target, "w") as out:
        for line in text:
            match = pattern.match(line.rstrip("\n"))
            if match:
                parts = list(match.groups())
                for at in (1, 5):
                    parts[at] = f"{float(parts[at]) + arguments.east:.3f}"
                line = "".join(parts) + "\n"
                moved += 1
            out.write(line)
    if not moved:
        fail(f"no RECT in {arguments.source}")
    print(f"moved {moved} RECTs by {arguments.east:g} um")


def gds_drop(arguments):
    # the same layout without one layer's drawn and pin shapes
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.source)
    dropped = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.layer == arguments.layer and info.datatype in (0, 251):
            layout.delete_layer(index)
            dropped += 1
    if not dropped:
        fail(f"{arguments.source} has no layer {arguments.layer}")
    layout.write(arguments.target)


parser = argparse.ArgumentParser(description="doctored copies of the checks' inputs")
commands = parser.add_subparsers(required=True)

command = commands.add_parser("replace")
command.add_argument("source")
command.add_argument("target")
command.add_argument("old")
command.add_argument("new")
command.add_argument("--append", default="")
command.set_defaults(run=replace_text)

command = commands.add_parser("spef-head")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--share", type=float, default=0.5)
command.set_defaults(run=spef_head)

command = commands.add_parser("spef-corners")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--cut", nargs="*", default=[])
command.add_argument("--drop", nargs="*", default=[])
command.add_argument("--share", type=float, default=0.5)
command.set_defaults(run=spef_corners)

command = commands.add_parser("def-utilization")
command.add_argument("source")
command.add_argument("target")
command.add_argument("percent", type=float)
command.set_defaults(run=def_utilization)

command = commands.add_parser("def-masters")
command.add_argument("source")
command.add_argument("target")
command.add_argument("match")
command.add_argument("replace")
command.add_argument("--every", type=int, default=1)
command.set_defaults(run=def_masters)

command = commands.add_parser("def-move")
command.add_argument("source")
command.add_argument("target")
command.add_argument("component")
command.add_argument("dx", type=float)
command.set_defaults(run=def_move)

command = commands.add_parser("def-drop")
command.add_argument("source")
command.add_argument("target")
command.set_defaults(run=def_drop)

command = commands.add_parser("voltages")
command.add_argument("source")
command.add_argument("target")
command.add_argument("rail")
command.add_argument("voltage")
command.set_defaults(run=voltages)

command = commands.add_parser("arrivals")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--match", default="")
command.add_argument("--shift", type=float, default=0.0)
command.set_defaults(run=arrivals)

command = commands.add_parser("gds-gap")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--top", required=True)
command.add_argument("--layer", type=int, required=True, help="GDS layer")
command.add_argument("--width", type=float, required=True, help="the layer's wire width, nm")
command.add_argument("--gap", type=float, required=True, help="nm")
command.add_argument("--vertical", action="store_true", help="the layer's wires run north to south")
command.set_defaults(run=gds_gap)

command = commands.add_parser("gds-box")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--top", required=True)
command.add_argument("--layer", type=int, required=True, help="GDS layer")
command.add_argument("--box", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                     help="um")
command.set_defaults(run=gds_box)

command = commands.add_parser("gds-pin-gap")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--top", required=True)
command.add_argument("--lef", action="append", required=True, help="a black box's LEF; repeat for each")
command.add_argument("--gap", type=float, required=True, help="nm between the wire's end and the pin's")
command.set_defaults(run=gds_pin_gap)

command = commands.add_parser("lef-shift")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--east", type=float, required=True, help="um")
command.set_defaults(run=lef_shift)

command = commands.add_parser("gds-drop")
command.add_argument("source")
command.add_argument("target")
command.add_argument("--layer", type=int, required=True, help="GDS layer")
command.set_defaults(run=gds_drop)

arguments = parser.parse_args()
arguments.run(arguments)
