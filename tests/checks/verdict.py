import sys


class CheckError(Exception):
    pass


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failed = []
        self.judged = 0

    def judge(self, label, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")
        self.judged += 1
        if not passed:
            self.failed.append(label)


def run(name, body):
    verdict = Verdict(name)
    try:
        body(verdict)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: cannot run: {error}")
        sys.exit(1)
    if not verdict.judged:
        print(f"FAIL {name}: nothing was judged")
        sys.exit(1)
    if verdict.failed:
        print(f"{name}: FAIL ({', '.join(verdict.failed)})")
        sys.exit(1)
    print(f"{name}: PASS")
    sys.exit(0)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
