"""Check that the partition's sign-off feed points stand on every M6 supply strap of its abstract.

python3 flow/ntb_port/supply_sources.py ntb_port.lef signoff/ntb_port.common.toml

The top's M7 straps feed the partition's M6 supply pins where they cross them, and the partition's sign-off takes
those crossings as its ideal sources (sources.VDD and sources.VSS under [power]). Each net's points must lie in rows
on exactly the M6 straps that the abstract gives as that net's pins, with the same columns in every row. A strap
without a row is fed only through its neighbours in the analysis, which reads drop there that the die does not have.
"""
import re
import sys


def strap_rows(lef_text, net):
    """Centres of the full-width M6 rectangles of a supply pin, in um."""
    match = re.search(rf"^\s*PIN {net}\n(.*?)^\s*END {net}\n", lef_text, re.S | re.M)
    if not match:
        sys.exit(f"supply sources: no pin {net} in the abstract")
    rows = set()
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M6":
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            if x1 - x0 > 1.0:
                rows.add(round((y0 + y1) / 2, 3))
    if not rows:
        sys.exit(f"supply sources: pin {net} has no M6 strap in the abstract")
    return rows


def source_points(config_text, net):
    match = re.search(rf"^sources\.{net} = \[(.*?)^\]", config_text, re.S | re.M)
    if not match:
        sys.exit(f"supply sources: no sources.{net} list in the configuration")
    points = re.findall(r'\["(\w+)", ([0-9.]+), ([0-9.]+)\]', match.group(1))
    if not points:
        sys.exit(f"supply sources: sources.{net} holds no point")
    layers = {layer for layer, _, _ in points}
    if layers != {"M6"}:
        sys.exit(f"supply sources: sources.{net} names layers {sorted(layers)}, not M6 alone")
    return [(float(x), float(y)) for _, x, y in points]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    lef_path, config_path = sys.argv[1:3]
    lef_text = open(lef_path).read()
    config_text = open(config_path).read()
    failed = False
    for net in ("VDD", "VSS"):
        straps = strap_rows(lef_text, net)
        points = source_points(config_text, net)
        rows = {}
        for x, y in points:
            rows.setdefault(round(y, 3), set()).add(round(x, 3))
        missing = sorted(straps - set(rows))
        stray = sorted(set(rows) - straps)
        columns = {frozenset(xs) for xs in rows.values()}
        if missing:
            print(f"FAIL {net}: {len(missing)} M6 straps without feed points, at y {', '.join(f'{y:.3f}' for y in missing)} um")
            failed = True
        if stray:
            print(f"FAIL {net}: {len(stray)} rows of feed points off the M6 straps, at y {', '.join(f'{y:.3f}' for y in stray)} um")
            failed = True
        if len(columns) != 1:
            print(f"FAIL {net}: the rows of feed points hold different columns")
            failed = True
        if not (missing or stray or len(columns) != 1):
            print(f"PASS {net}: {len(points)} feed points, {len(rows)} rows on all {len(straps)} M6 straps, "
                  f"{len(next(iter(columns)))} columns each")
    if failed:
        sys.exit(f"supply sources: {config_path} does not match {lef_path}")


main()
