#!/usr/bin/env python3
import argparse
import json
import re
import sys

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


def fail(message):
    print(f"FAIL drc_banks: {message}")
    sys.exit(1)


def read_def_places(path, master=None):
    units, places = None, []
    pattern = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            found = pattern.match(line)
            if found and (master is None or found.group(2) == master):
                name, kind, x, y, orient = found.groups()
                places.append((name, kind, int(x), int(y), orient))
    if units is None:
        fail(f"no UNITS in {path}")
    return units, places


def read_lef_macro(path, name):
    size, pins, pin, layer, inside = None, {}, None, None, False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:2] == ["END", name]:
                break
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    if size is None or not pins:
        fail(f"no macro {name} with pins in {path}")
    return size, pins


def place_box(box, size, x, y, orient):
    width, height = size
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    if orient in ("N", "R0"):
        moved = corners
    elif orient in ("S", "R180"):
        moved = [(width - a, height - b) for a, b in corners]
    elif orient in ("FN", "MY"):
        moved = [(width - a, b) for a, b in corners]
    elif orient in ("FS", "MX"):
        moved = [(a, height - b) for a, b in corners]
    else:
        fail(f"orientation {orient} is not handled")
    xs, ys = [a for a, _ in moved], [b for _, b in moved]
    return (min(xs) + x, min(ys) + y, max(xs) + x, max(ys) + y)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--tile", default="gse_tile")
    parser.add_argument("--macro", default="fakeram_256x64")
    args = parser.parse_args()

    # FAILING RULES
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.report}: {error}")
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{args.report} has no drc check")
    items = drc.get("items", [])
    if not any(item.get("name") == "deck" and item.get("status") == "pass" for item in items):
        fail("the deck did not run to its end in that report")
    rules = sorted(item["name"][5:] for item in items if item.get("name", "").startswith("rule/")
                   and item.get("status") != "pass")

    # MARKERS
    markers = []
    try:
        lines = open(args.violations).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.violations}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5:
            fail(f"{args.violations} line {number} is not 'RULE x1 y1 x2 y2': {line!r}")
        if words[0] in rules:
            markers.append((words[0], *(float(value) for value in words[1:])))
    for rule in rules:
        if not any(marker[0] == rule for marker in markers):
            fail(f"rule {rule} fails in the report but has no marker in {args.violations}")

    # BANK PINS IN TOP COORDINATES
    top_units, tiles = read_def_places(args.top_def, args.tile)
    tile_units, banks = read_def_places(args.tile_def, args.macro)
    if not tiles or not banks:
        fail(f"found {len(tiles)} tiles and {len(banks)} banks")
    tile_size, _ = read_lef_macro(args.tile_lef, args.tile)
    bank_size, bank_pins = read_lef_macro(args.macro_lef, args.macro)
    pins = []
    for _, _, tile_x, tile_y, tile_orient in tiles:
        for _, _, bank_x, bank_y, bank_orient in banks:
            for layer, boxes in bank_pins.items():
                for box in boxes:
                    in_tile = place_box(box, bank_size, bank_x / tile_units, bank_y / tile_units, bank_orient)
                    pins.append((layer, place_box(in_tile, tile_size, tile_x / top_units, tile_y / top_units,
                                                  tile_orient)))

    # JUDGEMENT
    slack = 0.5 / top_units
    outside = []
    for rule, x1, y1, x2, y2 in markers:
        if not any(rule.startswith(layer + ".") and box[0] - slack <= x1 and box[1] - slack <= y1
                   and x2 <= box[2] + slack and y2 <= box[3] + slack for layer, box in pins):
            outside.append((rule, x1, y1, x2, y2))
    print(f"drc_banks: {len(rules)} failing rules ({', '.join(rules) or 'none'}), {len(markers)} markers, "
          f"{len(pins)} bank pin shapes in {len(tiles)} tiles")
    if outside:
        for marker in outside[:10]:
            print("  outside the bank pins:", *marker)
        fail(f"{len(outside)} of {len(markers)} markers lie outside the banks' pins on their layer")
    print(f"PASS drc_banks: every marker of the failing rules lies on a bank pin on its layer")


if __name__ == "__main__":
    main()
