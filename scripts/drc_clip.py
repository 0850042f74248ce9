#!/usr/bin/env python3
"""Run the flow's DRC deck on a clip of a level's GDS around one instance.

The clip is taken from the level's own GDS, which holds no bank cell (the
banks are abstracts), so it is the tile as the top sees it. Markers closer
than --margin to the clip's edge are set aside, since the clip cuts shapes
there. The script prints one line per rule with the markers inside and at the
edge, and exits 1 when a rule named by --forbid has a marker inside, or when
the deck did not run or wrote no report.

Run with a Python that has the klayout module.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb


def fail(message):
    print(f"FAIL drc_clip: {message}")
    sys.exit(1)


def instance_box(def_path, name):
    units, size = None, None
    pattern = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = pattern.match(line)
            if found and found.group(1) == name:
                return units, found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)
    fail(f"instance {name} not in {def_path}")


def lef_size(lef_path, macro):
    inside = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
                break
    fail(f"no SIZE for {macro} in {lef_path}")


def marker_box(text):
    # The report gives polygons as (x,y;x,y;...) and edges as (x,y;x,y),
    # in um, after a type word.
    numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[-1])]
    if len(numbers) < 4 or len(numbers) % 2:
        fail(f"unparsed marker value: {text}")
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="LEF of the instance's master")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True, help="folder for the clip and the report")
    parser.add_argument("--halo", type=float, default=3.0, help="um around the instance")
    parser.add_argument("--margin", type=float, default=0.6, help="um of the clip's edge set aside")
    parser.add_argument("--forbid", action="append", default=[])
    parser.add_argument("--edits", help="shapes added to the clip: 'LAYER DATATYPE X1 Y1 X2 Y2' a line, "
                        "um from the instance's origin (a bad input)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    units, master, x, y, orient = instance_box(args.def_path, args.instance)
    width, height = lef_size(args.lef, master)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x1, y1 = x / units - args.halo, y / units - args.halo
    x2, y2 = x / units + width + args.halo, y / units + height + args.halo

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    box = kdb.DBox(x1, y1, x2, y2).to_itype(layout.dbu)
    clip_index = layout.clip(tops[0].cell_index(), box)
    # Flat, so that the deck reports each marker once for each place, in the
    # clip's own coordinates, and not once in a via's or a cell's.
    layout.flatten(clip_index, -1, True)
    if args.edits:
        with open(args.edits) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) != 6:
                    fail(f"unparsed edit: {line.strip()}")
                layer, datatype = int(words[0]), int(words[1])
                ex1, ey1, ex2, ey2 = (float(v) for v in words[2:])
                shape = kdb.DBox(x / units + ex1, y / units + ey1, x / units + ex2, y / units + ey2)
                layout.cell(clip_index).shapes(layout.layer(layer, datatype)).insert(shape)
                print(f"edit: {layer}/{datatype} {shape}")
    clip_gds = f"{args.out}/clip.gds"
    clip_name = layout.cell(clip_index).name
    options = kdb.SaveLayoutOptions()
    options.select_cell(clip_index)
    layout.write(clip_gds, options)

    report = f"{args.out}/clip.lyrdb"
    result = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={clip_gds}",
                             "-rd", f"report_file={report}"], capture_output=True, text=True)
    with open(f"{args.out}/deck.log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the deck ended with {result.returncode}; see {args.out}/deck.log")
    try:
        tree = ET.parse(report)
    except (OSError, ET.ParseError) as error:
        fail(f"no report: {error}")

    # A rule whose marker name is blank in the deck is named by its
    # description.
    names = {}
    for category in tree.getroot().iter("category"):
        name = category.findtext("name")
        if name is not None:
            description = category.findtext("description", "")
            names[name] = name if name.strip() else description.split(" : ")[0].strip()
    inside, edge = {}, {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        category = names.get(category, category)
        if not category.strip():
            fail("marker without a rule name")
        cell = item.findtext("cell", "")
        if cell != clip_name:
            fail(f"marker of {category} in cell {cell}, not in the flat clip {clip_name}")
        values = [v.text or "" for v in item.iter("value")]
        if not values:
            fail(f"marker of {category} without a value")
        bx1, by1, bx2, by2 = marker_box(values[0])
        near = (bx1 < x1 + args.margin or by1 < y1 + args.margin or
                bx2 > x2 - args.margin or by2 > y2 - args.margin)
        target = edge if near else inside
        target[category] = target.get(category, 0) + 1

    print(f"clip {args.instance} ({master} {orient}) {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} um, "
          f"edge margin {args.margin} um")
    for rule in sorted(set(inside) | set(edge)):
        print(f"{rule}: {inside.get(rule, 0)} inside, {edge.get(rule, 0)} at the edge")
    if not inside and not edge:
        print("no markers")
    bad = [rule for rule in args.forbid if inside.get(rule, 0)]
    if bad:
        fail("markers inside the clip on " + ", ".join(f"{r} ({inside[r]})" for r in bad))
    print("PASS drc_clip")


if __name__ == "__main__":
    main()
