#!/usr/bin/env python3
# ---------------------------------------------------------------
# setup_classes.py  Failing setup endpoints by start and end bank
# ---------------------------------------------------------------

import re
import sys
from collections import defaultdict


def bank(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\\", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    name = re.sub(r"_reg$", "", name)
    return name


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: setup_classes.py STA_TSV")
    classes = defaultdict(lambda: [0, 0.0, 0.0])
    rows = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            rows += 1
            if len(fields) != 7:
                sys.exit(f"unparsed slack line: {line.strip()}")
            _, kind, check, _, slack, end, start = fields
            if kind != "max" or check != "setup" or float(slack) >= 0:
                continue
            entry = classes[(bank(start), bank(end))]
            entry[0] += 1
            entry[1] = min(entry[1], float(slack))
            entry[2] += float(slack)
    if rows == 0:
        sys.exit("no slack lines in " + sys.argv[1])

    total = sum(entry[0] for entry in classes.values())
    print(f"{'Endpoints':>9}  {'Worst ns':>8}  {'TNS ns':>8}  Start bank -> end bank")
    for (start, end), (count, worst, tns) in sorted(classes.items(), key=lambda item: item[1][1]):
        print(f"{count:9d}  {worst:8.3f}  {tns:8.2f}  {start} -> {end}")
    print(f"{total:9d}  failing setup endpoints in {len(classes)} classes")


if __name__ == "__main__":
    main()
