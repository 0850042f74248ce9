#!/usr/bin/env python3
"""Print the top's hold buffers by class, detail and inserting stage.

Reads the buffers table that scripts/hold_buffer_classes.tcl writes (one row a hold buffer:
name, master, area, place, stage, class, detail, classes) and prints, for each class and
detail, the count, the area in um2 and the count by stage (tree, global route, ECO). Fails on a
missing or empty table or on a row that does not parse.
"""
import collections
import sys


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"hold_class_table: FAIL cannot read {path}: {error}")
    if len(lines) < 2:
        sys.exit(f"hold_class_table: FAIL no buffer rows in {path}")
    header = lines[0].split("\t")
    needed = ["name", "area", "stage", "class", "detail"]
    if any(key not in header for key in needed):
        sys.exit(f"hold_class_table: FAIL header {header} lacks one of {needed}")
    rows = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
    total = [0, 0.0, collections.Counter()]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"hold_class_table: FAIL line {number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        if row["stage"] not in ("cts", "route", "eco"):
            sys.exit(f"hold_class_table: FAIL line {number}: stage '{row['stage']}'")
        area = float(row["area"])
        for entry in (rows[(row["class"], row["detail"])], total):
            entry[0] += 1
            entry[1] += area
            entry[2][row["stage"]] += 1
    print(f"{'class':14} {'detail':28} {'buffers':>8} {'um2':>8}  tree / global route / ECO")
    for (klass, detail), (count, area, stages) in sorted(rows.items(), key=lambda item: -item[1][0]):
        print(f"{klass:14} {detail:28} {count:8d} {area:8.1f}  "
              f"{stages['cts']} / {stages['route']} / {stages['eco']}")
    count, area, stages = total
    print(f"{'all':14} {'':28} {count:8d} {area:8.1f}  {stages['cts']} / {stages['route']} / {stages['eco']}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: hold_class_table.py BUFFERS_TSV")
    main(sys.argv[1])
