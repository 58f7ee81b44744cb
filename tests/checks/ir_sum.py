import argparse
import csv
import os
import re

from verdict import CheckError, run, table

parser = argparse.ArgumentParser(description="static IR drop of the partition and the top, added per rail")
parser.add_argument("--partition", required=True, help="folder of the partition's VDD and VSS voltage files")
parser.add_argument("--top", required=True, help="folder of the top's VDD and VSS voltage files")
parser.add_argument("--supply", type=float, required=True, help="volts at the analysis corner")
parser.add_argument("--limit", type=float, required=True, help="percent of the supply, per rail")
parser.add_argument("--partition-instances", default=r"u_port\d+", help="the partitions' names in the top")
arguments = parser.parse_args()

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = {"VDD": "power", "VSS": "ground"}


def read_voltages(folder, rail):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    nodes = []
    with open(path, newline="") as text:
        rows = csv.reader(text)
        header = next(rows, None)
        if header != HEADER:
            raise CheckError(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{number}: {len(row)} fields")
            try:
                nodes.append((row[0], row[1], float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable number in {row}")
    if not nodes:
        raise CheckError(f"{path} holds no node")
    return path, nodes


def drop(rail, voltage):
    return arguments.supply - voltage if RAILS[rail] == "power" else voltage


def worst(rail, nodes):
    node = max(nodes, key=lambda node: drop(rail, node[4]))
    return drop(rail, node[4]), f"{node[0]}/{node[1]} ({node[2]:g}, {node[3]:g})"


def check_supply(rail, path, nodes):
    # No node lies beyond its rail, and the best one is near it. A supply that the analysis did not use fails here.
    drops = [drop(rail, node[4]) for node in nodes]
    if min(drops) < -1e-6 or min(drops) > 0.01 * arguments.supply:
        raise CheckError(f"{path}: the best node is {min(drops) * 1e3:.3f} mV from a supply of {arguments.supply} V")


def check(verdict):
    partition_names = re.compile(arguments.partition_instances + "$")
    rows = []
    judgements = []
    for rail in RAILS:
        partition_path, partition_nodes = read_voltages(arguments.partition, rail)
        top_path, top_nodes = read_voltages(arguments.top, rail)
        check_supply(rail, partition_path, partition_nodes)
        check_supply(rail, top_path, top_nodes)

        partition_drop, partition_where = worst(rail, partition_nodes)
        top_drop, top_where = worst(rail, top_nodes)
        at_pins = [node for node in top_nodes if partition_names.match(node[0])]
        pins_text = "none"
        if at_pins:
            pins_drop, pins_where = worst(rail, at_pins)
            pins_text = f"{1e3 * pins_drop:.3f} at {pins_where}"
        total = partition_drop + top_drop

        rows.append([rail, f"{1e3 * partition_drop:.3f}", partition_where, f"{1e3 * top_drop:.3f}", top_where,
                     pins_text, f"{1e3 * total:.3f}"])
        percent = 100.0 * total / arguments.supply
        judgements.append((f"ir {rail}", percent <= arguments.limit,
                           f"{percent:.3f}% ({1e3 * total:.3f} mV of {arguments.supply} V: partition "
                           f"{100.0 * partition_drop / arguments.supply:.3f}% plus the top's worst "
                           f"{100.0 * top_drop / arguments.supply:.3f}%), at most {arguments.limit:g}%"))

    # The top's file holds one node for each partition, which cannot show the drop along the partition's supply
    # straps. The sum therefore takes the top's worst node anywhere, and the partition node is shown beside it.
    table(["rail", "partition (mV)", "at", "top (mV)", "at", "top at a partition (mV)", "sum (mV)"], rows)
    for judgement in judgements:
        verdict.judge(*judgement)


run("ir_sum", check)
