#!/usr/bin/env python3
"""Hold the share of SLVT cells to the specification's limit, per level and for the whole block.

Cells are counted by their master's threshold suffix (_L, _SL, _R). Taps, fillers, decaps,
banks and tile instances are not logic and are left out of both counts. Exit status: 0 when
every share is within the limit, 1 when one is above it, 2 when the check cannot run.
"""

import argparse
import os
import re
import sys

SLVT_LIMIT = 32.0
TILES = 16
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MASTER = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$")


class CannotRun(Exception):
    pass


def masters_of_netlist(text):
    """Masters of every cell instance in a structural Verilog netlist."""
    masters = []
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) >= 2 and words[0] not in keywords and words[0] != "(" and not words[0].startswith("//"):
            if words[0].startswith("/*"):
                continue
            masters.append(words[0])
    return masters


def masters_of_def(text):
    start = re.search(r"^COMPONENTS\b[^\n]*;", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not start or end < 0:
        raise CannotRun("no COMPONENTS section")
    masters = []
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            masters.append(words[2])
    return masters


def count(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun("missing or empty input %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    masters = masters_of_def(text) if path.endswith(".def") else masters_of_netlist(text)
    counts = {"SL": 0, "L": 0, "R": 0}
    tiles = 0
    other = set()
    for master in masters:
        if master == "gse_tile":
            tiles += 1
            continue
        match = MASTER.match(master)
        if match is None:
            other.add(master)
            continue
        if PHYSICAL.match(master):
            continue
        counts[match.group(2)] += 1
    unknown = sorted(name for name in other if not name.startswith("fakeram_"))
    if unknown:
        raise CannotRun("%s holds cells of no ASAP7 threshold: %s" % (path, ", ".join(unknown[:5])))
    if sum(counts.values()) == 0:
        raise CannotRun("%s holds no standard cells" % path)
    return counts, tiles


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", help="netlist (.v) or layout (.def) of gse_tile")
    parser.add_argument("--top", help="netlist (.v) or layout (.def) of vallenar_gse")
    options = parser.parse_args()
    if not options.tile and not options.top:
        print("FAIL check_vt_share cannot run: give --tile, --top or both")
        return 2

    failures = 0
    results = {}
    try:
        for level, path in (("gse_tile", options.tile), ("vallenar_gse", options.top)):
            if path:
                results[level] = count(path)
    except (CannotRun, OSError) as problem:
        print("FAIL check_vt_share cannot run: %s" % problem)
        return 2

    rows = []
    for level, (counts, tiles) in results.items():
        rows.append((level, counts))
    if "gse_tile" in results and "vallenar_gse" in results:
        tile_counts = results["gse_tile"][0]
        top_counts, tiles = results["vallenar_gse"]
        if tiles != TILES:
            print("FAIL check_vt_share cannot run: the top holds %d tile instances, not %d" % (tiles, TILES))
            return 2
        block = {vt: top_counts[vt] + tiles * tile_counts[vt] for vt in top_counts}
        rows.append(("block", block))

    for name, counts in rows:
        value = share(counts)
        passed = value <= SLVT_LIMIT
        failures += 0 if passed else 1
        print("%s vt_share %s: SLVT %.1f %% of %d cells (SLVT %d, LVT %d, RVT %d), limit %.0f %%" % (
            "PASS" if passed else "FAIL", name, value, sum(counts.values()), counts["SL"], counts["L"], counts["R"],
            SLVT_LIMIT))
        print("FIGURE slvt_share_pct_%s %.2f" % (name, value))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
