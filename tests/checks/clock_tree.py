import argparse
import csv
import statistics

from verdict import CheckError, run, table

parser = argparse.ArgumentParser(description="core clock insertion delay and skew over both levels")
parser.add_argument("--arrivals", required=True, help="clock_arrivals.tsv of the flat func session")
parser.add_argument("--insertion", type=float, required=True, help="ps, to any flop")
parser.add_argument("--skew", type=float, required=True, help="ps, over every sink and over the shared window")
parser.add_argument("--corners", nargs="+", required=True, help="corners that must be present")
arguments = parser.parse_args()

HEADER = ["pin", "master", "level", "corner", "early", "late"]
LEVELS = ["u_port0", "u_port1", "u_port2", "u_port3", "top"]


class Sink:
    def __init__(self, row):
        self.pin, self.master, self.level, self.corner = row[:4]
        self.early, self.late = float(row[4]), float(row[5])
        self.kind = "sram" if self.master.startswith("fakeram") else "flop"
        # the arrival that sign-off's port budgets count from: midway between early and late
        self.arrival = (self.early + self.late) / 2


def read_sinks(path):
    sinks = {}
    with open(path, newline="") as text:
        rows = csv.reader(text, delimiter="\t")
        if next(rows, None) != HEADER:
            raise CheckError(f"{path}: header is not {HEADER}")
        for number, row in enumerate(rows, 2):
            if len(row) != len(HEADER):
                raise CheckError(f"{path}:{number}: {len(row)} fields")
            sink = Sink(row)
            if sink.level not in LEVELS:
                raise CheckError(f"{path}:{number}: unknown level {sink.level}")
            sinks.setdefault(sink.corner, []).append(sink)
    return sinks


def spread(sinks):
    earliest = min(sinks, key=lambda sink: sink.arrival)
    latest = max(sinks, key=lambda sink: sink.arrival)
    return latest.arrival - earliest.arrival, earliest, latest


def check(verdict):
    by_corner = read_sinks(arguments.arrivals)
    missing = [corner for corner in arguments.corners if corner not in by_corner]
    if missing:
        raise CheckError(f"{arguments.arrivals} has no arrivals at {' '.join(missing)}")

    for corner, sinks in by_corner.items():
        groups = {(level, kind): [sink for sink in sinks if sink.level == level and sink.kind == kind]
                  for level in LEVELS for kind in ("flop", "sram")}
        for level in LEVELS:
            if not groups[level, "flop"]:
                raise CheckError(f"{arguments.arrivals}: no flop of {level} at {corner}")
        print(f"== {corner}: {len(sinks)} sinks of clk, arrival midway between early and late (ps)")
        table(["level", "kind", "sinks", "min", "mean", "max", "latest late"],
              [[level, kind, len(group), f"{min(s.arrival for s in group):.1f}",
                f"{statistics.fmean(s.arrival for s in group):.1f}", f"{max(s.arrival for s in group):.1f}",
                f"{max(s.late for s in group):.1f}"]
               for (level, kind), group in groups.items() if group])

        flops = [sink for sink in sinks if sink.kind == "flop"]
        latest = sorted(flops, key=lambda sink: sink.late, reverse=True)
        print("latest flops, late arrival:")
        for sink in latest[:5]:
            print(f"  {sink.late:8.1f}  {sink.pin}")
        verdict.judge(f"insertion {corner}", latest[0].late <= arguments.insertion,
                      f"{latest[0].late:.1f} ps late arrival at {latest[0].pin} (flops: min "
                      f"{min(s.late for s in flops):.1f}, mean {statistics.fmean(s.late for s in flops):.1f}), "
                      f"at most {arguments.insertion:g} ps")

        skew, earliest, last = spread(sinks)
        verdict.judge(f"skew {corner}", skew <= arguments.skew,
                      f"{skew:.1f} ps over all {len(sinks)} sinks, {earliest.arrival:.1f} at {earliest.pin} to "
                      f"{last.arrival:.1f} at {last.pin}, mean {statistics.fmean(s.arrival for s in sinks):.1f}, "
                      f"at most {arguments.skew:g} ps")

        shared = [sink for sink in sinks if sink.level == "top" or sink.kind == "flop"]
        window, earliest, last = spread(shared)
        verdict.judge(f"window {corner}", window <= arguments.skew,
                      f"{window:.1f} ps over the top's flops and SRAMs and the partitions' flops, "
                      f"{earliest.arrival:.1f} at {earliest.pin} to {last.arrival:.1f} at {last.pin}, "
                      f"at most {arguments.skew:g} ps")


run("clock_tree", check)
