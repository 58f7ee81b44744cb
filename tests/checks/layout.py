import os
from dataclasses import dataclass, field

from verdict import CheckError

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_CELL_LEFS = [os.path.join(KIT_LEF, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]


@dataclass
class Master:
    name: str
    kind: str
    width: float
    height: float

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_standard_cell(self):
        return self.kind.startswith("CORE")

    @property
    def is_fill(self):
        return self.kind == "CORE SPACER"

    @property
    def is_tap(self):
        return self.kind == "CORE WELLTAP"


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Design:
    path: str
    units: int = 0
    die: tuple = None
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)


def kit_lef(name):
    return os.path.join(KIT_LEF, f"{name}.lef")


SRAM_LEFS = [kit_lef(name) for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32")]


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            name = None
            site = None
            kind = None
            size = None
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    name, kind, size = words[1], None, None
                elif words[0] == "SITE" and len(words) == 2:
                    site, size = words[1], None
                elif words[0] == "CLASS" and name:
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and (name or site):
                    if len(words) != 5 or words[2] != "BY":
                        raise CheckError(f"{path}:{number}: unreadable SIZE line")
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    if kind is None or size is None:
                        raise CheckError(f"{path}: macro {name} has no CLASS or SIZE")
                    masters[name] = Master(name, kind, *size)
                    name = None
                elif words[0] == "END" and len(words) == 2 and words[1] == site:
                    if size is None:
                        raise CheckError(f"{path}: site {site} has no SIZE")
                    sites[site] = size
                    site = None
    if not masters and not sites:
        raise CheckError(f"no macro or site in {' '.join(paths)}")
    return masters, sites


def read_pins(paths):
    """{macro: [(pin, LEF layer, (left, bottom, right, top) in um)]}: every RECT of every PORT of every PIN, supplies
    included; obstructions are left out."""
    pins = {}
    for path in paths:
        with open(path) as lef:
            macro = pin = layer = None
            in_port = False
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                    pins.setdefault(macro, [])
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin, layer, in_port = words[1], None, False
                elif pin and words[0] == "PORT":
                    in_port, layer = True, None
                elif in_port and words[0] == "LAYER":
                    layer = words[1]
                elif in_port and words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if layer is None or len(values) != 4:
                        raise CheckError(f"{path}:{number}: unreadable RECT line")
                    try:
                        box = tuple(float(value) for value in values)
                    except ValueError:
                        raise CheckError(f"{path}:{number}: unreadable RECT line")
                    pins[macro].append((pin, layer, box))
                elif in_port and words[0] in ("POLYGON", "VIA", "ITERATE"):
                    raise CheckError(f"{path}:{number}: {words[0]} in a pin's port is not read")
                elif in_port and words[0] == "END" and len(words) == 1:
                    in_port = False
                elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    if not any(pins.values()):
        raise CheckError(f"no pin in {' '.join(paths)}")
    return pins


# Keywords of a component statement and the number of words that follow each.
COMPONENT_OPTIONS = {
    "SOURCE": 1, "PLACED": 5, "FIXED": 5, "COVER": 5, "UNPLACED": 0, "WEIGHT": 1, "REGION": 1,
    "EEQMASTER": 1, "ROUTEHALO": 3, "MASKSHIFT": 1,
}


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise CheckError(f"{where}: unreadable component '{' '.join(words[:6])}'")
    component = Component(words[1], words[2], "", 0.0, 0.0, "")
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise CheckError(f"{where}: unreadable component {words[1]} at '{words[index]}'")
        keyword = words[index + 1]
        index += 2
        if keyword == "HALO":
            if index < len(words) and words[index] == "SOFT":
                index += 1
            index += 4
            continue
        if keyword == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
            continue
        if keyword not in COMPONENT_OPTIONS:
            raise CheckError(f"{where}: component {words[1]} has an unknown keyword {keyword}")
        arguments = words[index:index + COMPONENT_OPTIONS[keyword]]
        index += COMPONENT_OPTIONS[keyword]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(arguments) != 5 or arguments[0] != "(" or arguments[3] != ")":
                raise CheckError(f"{where}: component {words[1]} has an unreadable location")
            component.status = keyword
            component.x = float(arguments[1])
            component.y = float(arguments[2])
            component.orient = arguments[4]
        elif keyword == "UNPLACED":
            component.status = keyword
    return component


def read_def(path):
    design = Design(path)
    declared = None
    in_components = False
    ended = False
    statement = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            where = f"{path}:{number}"
            if in_components:
                if words[0] == "END" and words[1:] == ["COMPONENTS"]:
                    if statement:
                        raise CheckError(f"{where}: component statement without ';'")
                    in_components = False
                    ended = True
                    break
                statement.extend(words)
                if statement[-1] == ";":
                    design.components.append(parse_component(statement[:-1], where))
                    statement = []
                elif statement[-1].endswith(";"):
                    raise CheckError(f"{where}: unreadable component line")
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5:
                    raise CheckError(f"{where}: unreadable UNITS line")
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [float(word) for word in words[1:] if word not in ("(", ")", ";")]
                if len(points) != 4:
                    raise CheckError(f"{where}: the die is not a rectangle")
                design.die = tuple(point / design.units for point in points)
            elif words[0] == "ROW":
                if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise CheckError(f"{where}: unreadable ROW line")
                design.rows.append((words[2], float(words[3]) / design.units, float(words[4]) / design.units,
                                    int(words[7]), int(words[9]), float(words[11]) / design.units,
                                    float(words[12]) / design.units))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                in_components = True
    if not design.units:
        raise CheckError(f"{path}: no UNITS line")
    if design.die is None:
        raise CheckError(f"{path}: no DIEAREA")
    if not ended:
        raise CheckError(f"{path}: no complete COMPONENTS section")
    if len(design.components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} and holds {len(design.components)}")
    for component in design.components:
        component.x /= design.units
        component.y /= design.units
    return design


def row_box(design, sites):
    if not design.rows:
        raise CheckError(f"{design.path} has no rows")
    corners = []
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in sites:
            raise CheckError(f"{design.path}: row site {site} is in no LEF given")
        width, height = sites[site]
        corners.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    return (min(corner[0] for corner in corners), min(corner[1] for corner in corners),
            max(corner[2] for corner in corners), max(corner[3] for corner in corners))


def box(component, master):
    width, height = master.width, master.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def masters_of(design, masters):
    missing = sorted({component.master for component in design.components} - masters.keys())
    if missing:
        raise CheckError(f"{design.path} uses masters that no LEF given describes: {' '.join(missing[:5])}")
    return [(component, masters[component.master]) for component in design.components]


def area_groups(design, masters):
    counts = {"cells": 0, "taps": 0, "fill": 0, "macros": 0}
    areas = dict.fromkeys(counts, 0.0)
    for component, master in masters_of(design, masters):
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
    return counts, areas
