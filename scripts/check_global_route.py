#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_global_route.py  Overflow of the last global route in a stage log
# ---------------------------------------------------------------
"""Read the congestion tables (GRT-0096) that the global router prints after
each verbose route, and pass only if the last one gives no overflow on any
signal routing layer (Metal2 to Metal5).

The check fails when the log cannot be read, holds no table, holds a table
line that it cannot parse, lacks a layer row, or reports a route that
finished with congestion (GRT-0115, GRT-0116, GRT-0232) after its last
table: such a route printed no table, so its overflow is not known.
"""

import argparse
import re
import sys

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")

TABLE_START = re.compile(r"\[INFO GRT-0096\] Final congestion report")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
HEADER = re.compile(r"^Layer\s+Resource\s+Demand\s+Usage")
RULE = re.compile(r"^-{10,}$")
CONGESTED = re.compile(r"(GRT-0115|GRT-0116|GRT-0232)")


class CheckError(Exception):
    pass


def read_table(lines, start):
    """Rows of the table that starts at lines[start], and the index after it."""
    index = start + 1
    if index >= len(lines) or not HEADER.match(lines[index].strip()):
        raise CheckError(f"line {index + 1}: no table header after GRT-0096")
    index += 1
    if index >= len(lines) or not RULE.match(lines[index].strip()):
        raise CheckError(f"line {index + 1}: no rule under the table header")
    index += 1
    rows = {}
    rules = 1
    while index < len(lines):
        text = lines[index].strip()
        index += 1
        if RULE.match(text):
            rules += 1
            continue
        match = ROW.match(text)
        if not match:
            raise CheckError(f"line {index}: table line not parsed: {text!r}")
        name = match.group(1)
        rows[name] = {
            "resource": int(match.group(2)),
            "demand": int(match.group(3)),
            "max_h": int(match.group(5)),
            "max_v": int(match.group(6)),
            "overflow": int(match.group(7)),
            "line": index,
        }
        if name == "Total":
            if rules != 2:
                raise CheckError(f"line {index}: Total row outside its rules")
            return rows, index
    raise CheckError("log ends inside a congestion table")


def check(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from error

    tables = []
    congested_after = []
    index = 0
    while index < len(lines):
        if TABLE_START.search(lines[index]):
            rows, index = read_table(lines, index)
            tables.append(rows)
            congested_after = []
            continue
        if CONGESTED.search(lines[index]):
            congested_after.append(index + 1)
        index += 1

    if not tables:
        raise CheckError(f"{path}: no congestion table (GRT-0096); the routes ran without -verbose or did not end")
    last = tables[-1]
    missing = [layer for layer in LAYERS + ("Total",) if layer not in last]
    if missing:
        raise CheckError(f"{path}: last congestion table lacks rows {', '.join(missing)}")

    failures = []
    # A route that overflows warns right after its table, so a warning after
    # a clean last table comes from a later route that printed none.
    if last["Total"]["overflow"] == 0 and congested_after:
        failures.append(f"a route after the last table ended with congestion (line {congested_after[0]})")
    for layer in LAYERS:
        row = last[layer]
        if row["overflow"] > 0:
            failures.append(f"{layer} overflow {row['overflow']} (max H {row['max_h']}, max V {row['max_v']}) at line {row['line']}")
    figures = ", ".join(f"{layer} {last[layer]['overflow']}" for layer in LAYERS)
    return failures, figures, len(tables)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", help="log of the stage whose last global route is checked")
    args = parser.parse_args()
    try:
        failures, figures, count = check(args.log)
    except CheckError as error:
        print(f"GLOBAL ROUTE CHECK FAIL: {error}")
        return 1
    where = f"last of {count} congestion tables in {args.log}"
    if failures:
        for failure in failures:
            print(f"  FAIL {failure}")
        print(f"GLOBAL ROUTE CHECK FAIL: overflow {figures} ({where})")
        return 1
    print(f"GLOBAL ROUTE CHECK PASS: overflow {figures} ({where})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
