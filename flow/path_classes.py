"""Path classes: groups the setup paths of a near-path report (report_near_paths in flow/lib/stage.tcl, one worst
path per endpoint, clock paths expanded, each net's delay on its input pin) by where they start and end, and gives
each class its endpoints, worst slack, and on its worst path the logic depth, the clock arrival at launch and capture,
and the delay in wires and in cells.

    python3 flow/path_classes.py REPORT [--period PS] [--classes N] [--rst]

A register or a port bus counts as one name: bit indexes become [*] and the synthesis suffix ($_SDFF...) is dropped.
A report that holds no path, or a path block that cannot be read, stops the script with an error.
"""
import argparse
import re
import sys

LINE = re.compile(r"^\s+(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)(?:\s+\((\S+)\))?")
TIME = re.compile(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)?\s*(.*)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    sys.exit(f"path_classes: {message}")


def name_class(name):
    """a register's or a port's name with its bit indexes and the synthesis suffix dropped"""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\\?\[\d+\\?\]", "[*]", name)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_paths(text):
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        fail("no path in the report")
    return [read_path(block) for block in blocks]


def read_path(block):
    start = re.match(r"Startpoint: (\S+)\s+\((.*?)\)", block, re.S)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = [SLACK.match(line) for line in block.splitlines()]
    slack = [match for match in slack if match]
    if not (start and end and slack):
        fail(f"cannot read the path block starting '{block.splitlines()[0]}'")
    start_name, start_kind = start.group(1), start.group(2)
    end_name = end.group(1)
    lines = block.splitlines()
    arrival_at = next((i for i, line in enumerate(lines) if "data arrival time" in line), None)
    if arrival_at is None:
        fail(f"no data arrival time in the path to {end_name}")
    launch = [LINE.match(line) for line in lines[:arrival_at]]
    capture = [LINE.match(line) for line in lines[arrival_at:]]
    # the launch side: clock lines up to the start register's clock pin or up to the input's external delay
    data_from = None
    launch_clock = 0.0
    for i, line in enumerate(lines[:arrival_at]):
        match = launch[i]
        if "input external delay" in line:
            data_from = i + 1
            break
        if match and instance_of(match.group(5)) == start_name and "input port" not in start_kind:
            launch_clock = float(match.group(3))
            data_from = i + 1
            break
        if match:
            launch_clock = float(match.group(3))
    if data_from is None:
        fail(f"cannot find where the data path to {end_name} starts")
    cells = wires = 0.0
    depth = 0
    end_pin = None
    for match in launch[data_from:]:
        if not match:
            continue
        delay = float(match.group(2))
        if match.group(1) is not None:
            cells += delay
            depth += 1
        else:
            wires += delay
        end_pin = match.group(5)
    # the capture side: the clock's arrival at the end register's clock pin, or at the reference register of an
    # output's external delay, less the edge
    capture_clock = 0.0
    edge = None
    last_clock = None
    for line, match in zip(lines[arrival_at:], capture):
        if edge is None and re.search(r"clock \S+ \((rise|fall) edge\)", line):
            times = re.findall(r"-?\d+\.\d+", line)
            edge = float(times[-1])
            continue
        if edge is None:
            continue
        if "output external delay" in line:
            capture_clock = (last_clock if last_clock is not None else edge) - edge
            break
        if match:
            last_clock = float(match.group(3))
            if end_pin and instance_of(match.group(5)) == instance_of(end_pin):
                capture_clock = last_clock - edge
                break
    return {
        "start": ("port " if "input port" in start_kind else "") + name_class(start_name),
        "end": name_class(instance_of(end_pin or end_name)) + ("/" + end_pin.rsplit("/", 1)[1] if end_pin and "/" in end_pin else ""),
        "slack": float(slack[0].group(1)),
        "depth": depth,
        "launch": launch_clock,
        "capture": capture_clock,
        "cells": cells,
        "wires": wires,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--classes", type=int, default=12, help="classes to print, worst first")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText list table")
    arguments = parser.parse_args()
    try:
        text = open(arguments.report).read()
    except OSError as error:
        fail(f"cannot read {arguments.report}: {error}")
    if "No paths found." in text and "Startpoint: " not in text:
        print(f"{arguments.report}: no endpoint within the report's margin")
        return
    paths = read_paths(text)
    classes = {}
    for path in paths:
        classes.setdefault((path["start"], path["end"]), []).append(path)
    rows = sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1]))
    failing = sum(1 for p in paths if p["slack"] < 0)
    print(f"{arguments.report}: {len(paths)} endpoints in {len(classes)} classes, {failing} failing, "
          f"worst {min(p['slack'] for p in paths):+.1f} ps")
    header = ["start", "end", "endpoints", "worst (ps)", "depth", "launch clock (ps)", "capture clock (ps)",
              "cells (ps)", "wires (ps)"]
    table = []
    for (start, end), members in rows[:arguments.classes]:
        worst = min(members, key=lambda p: p["slack"])
        table.append([start, end, str(len(members)), f"{worst['slack']:+.1f}", str(worst["depth"]),
                      f"{worst['launch']:.1f}", f"{worst['capture']:.1f}", f"{worst['cells']:.1f}",
                      f"{worst['wires']:.1f}"])
    if arguments.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [header] + table:
            print("   * - " + "\n     - ".join(f"``{cell}``" if i < 2 and row is not header else cell
                                             for i, cell in enumerate(row)))
    else:
        widths = [max(len(row[i]) for row in [header] + table) for i in range(len(header))]
        for row in [header] + table:
            print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)))


if __name__ == "__main__":
    main()
