#!/usr/bin/env python3
"""Hold a placed or routed level to the floorplan and scan targets of the specification.

Exit status: 0 when every rule holds, 1 when a rule fails, 2 when the check cannot run.
"""

import argparse
import fnmatch
import gzip
import json
import os
import re
import sys
import tomllib

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")

# TARGETS
# Utilisation is held to a band rather than a ceiling. The outline is fixed at RTL freeze from
# the synthesized area, and placement repair, the clock tree and hold fixing then move the cell
# area by two to three percent, so a band of 3 points around the target is what a fixed outline
# can hold. Outside it the outline no longer fits the netlist and has to be derived again.
UTILISATION = {"gse_tile": 70.0, "vallenar_gse": 62.0}
UTILISATION_BAND = 3.0
ASPECT = 1.6
ASPECT_BAND = 0.01
CHANNEL_MAX_UM = 12.0
ROWS = 4
COLUMNS = 4
TILE_CORE_CHAINS = 8
TOP_OWN_CORE_CHAINS = 8

TILE_SIDES = [
    ("west", ["atom_in_*", "weight_in_*", "sum_in_*", "ring_in", "scan_in[*]"]),
    ("east", ["atom_out_*", "weight_out_*", "sum_out_*", "ring_out", "scan_out[*]"]),
    ("north", ["core_clk", "ring_clk", "core_rst", "ring_rst", "stall", "ring_shift",
               "ring_commit", "scan_en", "tile_x*", "tile_y*"]),
]
TOP_SIDES = [
    ("west", ["west_*", "ring_in", "ring_shift", "ring_commit", "scan_in[*]"]),
    ("east", ["east_*", "ring_out", "scan_out[*]"]),
    ("north", ["core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en"]),
]

# Cells that only fill the rows after placement
FILL_PATTERNS = ["FILLER*", "FILLERxp5*", "DECAP*"]


class CannotRun(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}            # name -> (direction, [(layer, x0, y0, x1, y1)])


def read_lef(path, macros):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        lines = handle.read().splitlines()
    macro = None
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = Macro(words[1])
            macros[macro.name] = macro
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
            macro = None
            pin = None
        elif words[0] == "SIZE" and pin is None:
            macro.width = float(words[1])
            macro.height = float(words[3])
        elif words[0] == "CLASS" and pin is None:
            macro.kind = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            macro.pins[pin] = ["", []]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            macro.pins[pin][0] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT" and layer is not None:
            values = [float(word) for word in words[1:5]]
            macro.pins[pin][1].append((layer, *values))


# DEF
class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0
        self.orient = "N"
        self.halo = None


class Pin:
    __slots__ = ("name", "net", "direction", "use", "layer", "rect", "status", "x", "y")

    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = ""
        self.use = "SIGNAL"
        self.layer = ""
        self.rect = (0, 0, 0, 0)
        self.status = "UNPLACED"
        self.x = 0
        self.y = 0


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 1000
        self.die = None
        self.rows = []            # (x, y, count_x, count_y, step_x, step_y, site)
        self.components = {}
        self.pins = {}
        self.blockages = []       # (kind, soft, x0, y0, x1, y1)
        self.nets = {}            # name -> [(instance or "PIN", pin)]
        self.net_layers = {}      # name -> set of routed layers
        self.special_layers = set()


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    start = re.search(r"^%s\b[^\n]*;" % name, text, re.M)
    if not start:
        return ""
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise CannotRun("section %s has no end" % name)
    return text[start.end():end]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotRun("missing or empty DEF %s" % path)
    with open(path) as handle:
        text = handle.read()
    design = Design()
    match = re.search(r"^DESIGN\s+(\S+)", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    if match:
        design.dbu = int(match.group(1))
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise CannotRun("%s has no rectangular DIEAREA" % path)
    design.die = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y), site))

    # COMPONENTS
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = Component(unescape(words[1]), words[2])
        index = 3
        while index < len(words):
            word = words[index]
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component.status = word
                component.x = int(words[index + 2])
                component.y = int(words[index + 3])
                component.orient = words[index + 5]
                index += 6
                continue
            if word == "HALO":
                offset = index + 1
                if words[offset] == "SOFT":
                    offset += 1
                component.halo = tuple(int(value) for value in words[offset:offset + 4])
                index = offset + 4
                continue
            index += 1
        design.components[component.name] = component

    # PINS
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        pin = Pin(unescape(words[1]))
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER" and not pin.layer:
                pin.layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if value.lstrip("-").isdigit()]
                pin.rect = tuple(numbers[:4])
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin.status = word
                pin.x = int(words[index + 2])
                pin.y = int(words[index + 3])
            index += 1
        design.pins[pin.name] = pin

    # BLOCKAGES
    for words in statements(section(text, "BLOCKAGES")):
        if words[0] != "-" or "RECT" not in words:
            continue
        kind = words[1]
        soft = "SOFT" in words or "PARTIAL" in words
        rect = words.index("RECT")
        numbers = [int(value) for value in words[rect + 1:rect + 9] if value.lstrip("-").isdigit()]
        design.blockages.append((kind, soft, *numbers[:4]))

    # SPECIALNETS
    for words in statements(section(text, "SPECIALNETS")):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                design.special_layers.add(words[index + 1])

    # NETS
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        layers = set()
        index = 2
        while index < len(words):
            word = words[index]
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
                continue
            if word == "+":
                break
            index += 1
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layers.add(words[index + 1])
        design.nets[name] = connections
        if layers:
            design.net_layers[name] = layers
    return design


# FLOW SETTINGS
def read_settings(path):
    if not os.path.isfile(path):
        raise CannotRun("missing flow settings %s" % path)
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# EDITS
# A negative test applies a short list of edits to a good layout, so that the bad input keeps
# the full design around the one fault. Each line is one edit:
#   pin NAME SIDE                 move a pin to the west, east, north or south edge
#   orient PATTERN ORIENT         give the matching components a new DEF orientation
#   move PATTERN DX DY            shift the matching components by DX, DY um
#   add MASTER COUNT X Y          add COUNT placed cells of MASTER at X, Y um
#   open_pin INDEX POSITION PIN   disconnect a pin of that flop of that scan chain
def apply_edits(design, path, macros):
    if not os.path.isfile(path):
        raise CannotRun("missing edit list %s" % path)
    dbu = design.dbu
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    for words in [line for line in lines if line]:
        operation = words[0]
        if operation == "pin":
            pin = design.pins.get(words[1])
            if pin is None:
                raise CannotRun("edit: no pin %s" % words[1])
            x0, y0, x1, y1 = design.die
            side = words[2]
            if side == "west":
                pin.x = x0
            elif side == "east":
                pin.x = x1
            elif side == "north":
                pin.y = y1
            elif side == "south":
                pin.y = y0
            else:
                raise CannotRun("edit: unknown side %s" % side)
        elif operation in ("orient", "move"):
            matched = [component for component in design.components.values()
                       if fnmatch.fnmatchcase(component.name, words[1])]
            if not matched:
                raise CannotRun("edit: no component matches %s" % words[1])
            for component in matched:
                if operation == "orient":
                    component.orient = words[2]
                else:
                    component.x += int(round(float(words[2]) * dbu))
                    component.y += int(round(float(words[3]) * dbu))
        elif operation == "add":
            master, count = words[1], int(words[2])
            if master not in macros:
                raise CannotRun("edit: no master %s" % master)
            for number in range(count):
                component = Component("negative_test_cell_%d" % number, master)
                component.status = "PLACED"
                component.x = int(round(float(words[3]) * dbu))
                component.y = int(round(float(words[4]) * dbu))
                design.components[component.name] = component
        elif operation == "open_pin":
            instance, pin = chain_flop_pin(design, macros, words)
            for net, connections in design.nets.items():
                if (instance, pin) in connections:
                    connections.remove((instance, pin))
            design.nets["negative_test_open"] = [(instance, pin)]
        else:
            raise CannotRun("edit: unknown operation %s" % operation)
        print("edit: %s" % " ".join(words))


def chain_flop_pin(design, macros, words):
    """Instance and pin named by an open_pin edit."""
    chains, problems = trace_chains(design, macros)
    index, position, pin = int(words[1]), int(words[2]), words[3]
    chain = [chain for chain in chains if chain["index"] == index]
    if not chain or position >= len(chain[0]["elements"]) or chain[0]["elements"][position]["kind"] != "flop":
        raise CannotRun("edit: chain %d has no flop at %d" % (index, position))
    return chain[0]["elements"][position]["instance"], pin


def edit_def_text(text, design, macros, path):
    """The DEF text with every open_pin edit of an edit list applied, for tools that read the file."""
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    for words in [line for line in lines if line]:
        if words[0] != "open_pin":
            raise CannotRun("edit: only open_pin applies to a DEF file, not %s" % words[0])
        instance, pin = chain_flop_pin(design, macros, words)
        escaped = instance.replace("[", "\\[").replace("]", "\\]")
        connection = "( %s %s )" % (escaped, pin)
        if text.count(connection) != 1:
            raise CannotRun("edit: %s found %d times in the DEF" % (connection, text.count(connection)))
        text = text.replace(connection, "")
        print("edit: %s (%s/%s)" % (" ".join(words), instance, pin))
    return text


# GEOMETRY
def component_box(component, macros, dbu):
    macro = macros[component.master]
    width = macro.width
    height = macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + int(round(width * dbu)), component.y + int(round(height * dbu)))


def scale_box(box, dbu):
    if dbu == 1000:
        return box
    return tuple(int(round(value * 1000 / dbu)) for value in box)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_fill(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in FILL_PATTERNS)


def is_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"^(BUF|HB\d|INV|CKINVDC)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINVDC)", master) is not None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# SCAN CHAINS
def output_pins(master, macros):
    macro = macros.get(master)
    if macro is None:
        return set()
    return {name for name, (direction, shapes) in macro.pins.items() if direction == "OUTPUT"}


def build_index(design, macros):
    loads = {}                    # net -> [(instance, pin)] of inputs
    driver = {}                   # net -> (instance, pin)
    pin_nets = {}                 # (instance, pin) -> net
    outputs_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                port = design.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = design.components.get(instance)
            if component is None:
                continue
            if component.master not in outputs_of:
                outputs_of[component.master] = output_pins(component.master, macros)
            if pin in outputs_of[component.master]:
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return loads, driver, pin_nets


def clock_root(design, macros, index, instance):
    loads, driver, pin_nets = index
    net = pin_nets.get((instance, "CLK"))
    for depth in range(64):
        if net is None or net not in driver:
            return None
        source, pin = driver[net]
        if source == "PIN":
            return pin
        master = design.components[source].master
        inputs = [name for name, (direction, shapes) in macros[master].pins.items() if direction == "INPUT"]
        if "CLK" in inputs:
            net = pin_nets.get((source, "CLK"))
        elif len(inputs) == 1:
            net = pin_nets.get((source, inputs[0]))
        else:
            return None
    return None


def next_stages(design, index, net, inversions=0, depth=0):
    """Scan inputs, tile scan inputs and output ports reached from a net through buffers."""
    loads, driver, pin_nets = index
    found = []
    if depth > 32:
        return found
    for instance, pin in loads.get(net, []):
        if instance == "PIN":
            found.append(("PIN", pin, inversions))
            continue
        master = design.components[instance].master
        if is_flop(master) and pin == "SI":
            found.append((instance, pin, inversions))
        elif master == "gse_tile" and pin.startswith("scan_in["):
            found.append((instance, pin, inversions))
        elif is_buffer(master):
            for output in ("Y", "Z"):
                if (instance, output) in pin_nets:
                    found.extend(next_stages(design, index, pin_nets[(instance, output)],
                                             inversions + (1 if is_inverter(master) else 0), depth + 1))
    return found


def trace_chains(design, macros):
    index = build_index(design, macros)
    loads, driver, pin_nets = index
    chains = []
    problems = []
    scan_inputs = sorted((pin for pin in design.pins.values() if re.match(r"^scan_in\[\d+\]$", pin.name)),
                         key=lambda pin: bus_index(pin.name))
    for port in scan_inputs:
        chain_index = bus_index(port.name)
        elements = []
        inversions = 0
        net = port.net
        end = None
        seen = set()
        while True:
            stages = [stage for stage in next_stages(design, index, net)
                      if stage[0] != "PIN" or stage[1].startswith("scan_out[")]
            if len(stages) != 1:
                what = "ends without reaching a scan output" if not stages else \
                    "forks to %s" % ", ".join("%s/%s" % (stage[0], stage[1]) for stage in stages[:4])
                after = elements[-1]["instance"] if elements else port.name
                problems.append("chain %d %s after %s (element %d)" % (chain_index, what, after, len(elements)))
                break
            instance, pin, extra = stages[0]
            inversions += extra
            if instance == "PIN":
                end = pin
                break
            if instance in seen:
                problems.append("chain %d loops at %s" % (chain_index, instance))
                break
            seen.add(instance)
            master = design.components[instance].master
            if master == "gse_tile":
                tile_chain = bus_index(pin)
                elements.append({"instance": instance, "kind": "tile", "chain": tile_chain})
                net = pin_nets.get((instance, "scan_out[%d]" % tile_chain))
            else:
                inversions += 1
                elements.append({"instance": instance, "kind": "flop",
                                 "clock": clock_root(design, macros, index, instance)})
                net = pin_nets.get((instance, "QN"))
            if net is None:
                problems.append("chain %d stops at %s, whose output is open" % (chain_index, instance))
                break
        chains.append({"index": chain_index, "scan_in": port.name, "scan_out": end,
                       "elements": elements, "inversions": inversions})
    return chains, problems


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0

    def result(self, rule, passed, message):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", rule, message))
        if not passed:
            self.failures += 1


def check_utilisation(design, macros, level, report):
    dbu = design.dbu
    row_area = 0.0
    for x, y, count_x, count_y, step_x, step_y, site in design.rows:
        height = 0.27 if site.startswith("asap7sc7p5t") else 0.0
        row_area += count_x * step_x / dbu * count_y * height
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        macro = macros[component.master]
        if is_fill(component.master):
            continue
        if macro.kind == "BLOCK":
            macro_area += macro.width * macro.height
        else:
            cell_area += macro.width * macro.height
    target = UTILISATION[level]
    if level == "gse_tile":
        xs = [row[0] for row in design.rows] + [row[0] + row[2] * row[4] for row in design.rows]
        ys = [row[1] for row in design.rows] + [row[1] + 270 * dbu // 1000 for row in design.rows]
        core = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        value = 100.0 * (cell_area + macro_area) / core_area
        detail = "cells, taps and banks %.0f um2 over core %.0f um2 (%.3f x %.3f um)" % (
            cell_area + macro_area, core_area, core[2] - core[0], core[3] - core[1])
    else:
        # The top's own placement regions are the west and east strips, beside the tile array. The
        # channels and the margins north and south of the array hold only repeaters, so their rows
        # are left out of the denominator.
        tiles = [component for component in design.components.values() if macros[component.master].kind == "BLOCK"]
        array_left = min(component.x for component in tiles) / dbu
        array_right = max(component.x / dbu + macros[component.master].width for component in tiles)
        region_area = 0.0
        for x, y, count_x, count_y, step_x, step_y, site in design.rows:
            if not site.startswith("asap7sc7p5t"):
                continue
            left = x / dbu
            right = left + count_x * step_x / dbu
            west = max(0.0, min(right, array_left) - left)
            east = max(0.0, right - max(left, array_right))
            region_area += (west + east) * 0.27 * count_y
        value = 100.0 * cell_area / region_area
        detail = ("cells and taps %.0f um2 over %.0f um2 of strip rows west and east of the tile array "
                  "(%.0f um2 of rows outside the tiles in all)" % (cell_area, region_area, row_area))
    report.result("utilisation", abs(value - target) <= UTILISATION_BAND,
                  "%.1f %% against %.0f %% +- %.0f points, %s" % (value, target, UTILISATION_BAND, detail))
    return value


def check_core_settings(design, settings, report):
    if "CORE_AREA" not in settings or "DIE_AREA" not in settings:
        return
    try:
        die = [float(value) for value in settings["DIE_AREA"].split()]
    except ValueError:
        report.result("outline", False, "DIE_AREA '%s' is not four numbers" % settings["DIE_AREA"])
        return
    actual = [value / design.dbu for value in design.die]
    same = len(die) == 4 and all(abs(a - b) < 0.002 for a, b in zip(die, actual))
    report.result("outline", same, "die %s um in the layout, DIE_AREA %s in the flow settings" % (
        " ".join("%.3f" % value for value in actual), settings["DIE_AREA"]))


def check_aspect(design, report):
    x0, y0, x1, y1 = design.die
    ratio = (x1 - x0) / (y1 - y0)
    report.result("aspect", abs(ratio / ASPECT - 1.0) <= ASPECT_BAND,
                  "die %.3f x %.3f um, W/H %.4f against %.1f within %.0f %%" % (
                      (x1 - x0) / design.dbu, (y1 - y0) / design.dbu, ratio, ASPECT, 100 * ASPECT_BAND))


def check_placed(design, report):
    unplaced = [component.name for component in design.components.values()
                if component.status not in ("PLACED", "FIXED")]
    report.result("placed", not unplaced, "%d of %d components unplaced%s" % (
        len(unplaced), len(design.components), (", first " + unplaced[0]) if unplaced else ""))


def check_keepouts(design, macros, settings, report):
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    if len(halo) == 1:
        halo = halo * 2
    blocks = []
    for component in design.components.values():
        if macros[component.master].kind != "BLOCK":
            continue
        box = scale_box(component_box(component, macros, design.dbu), design.dbu)
        if component.halo is not None:
            left, bottom, right, top = component.halo
        else:
            left = right = int(round(halo[0] * 1000))
            bottom = top = int(round(halo[1] * 1000))
        blocks.append((component.name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    for kind, soft, x0, y0, x1, y1 in design.blockages:
        if kind == "PLACEMENT" and not soft:
            blocks.append(("placement blockage", scale_box((x0, y0, x1, y1), design.dbu)))
    intruders = []
    for component in design.components.values():
        if macros[component.master].kind == "BLOCK":
            continue
        box = scale_box(component_box(component, macros, design.dbu), design.dbu)
        for name, keepout in blocks:
            if overlap(box, keepout):
                intruders.append("%s (%s) in the keep-out of %s" % (component.name, component.master, name))
    report.result("keepouts", not intruders, "%d standard cells inside %d macro halos and hard blockages (halo %s um)%s" % (
        len(intruders), len(blocks), " x ".join("%.2f" % value for value in halo),
        (", first " + intruders[0]) if intruders else ""))
    overlaps = []
    for index, (name, keepout) in enumerate(blocks):
        component = design.components.get(name)
        if component is None:
            continue
        box = scale_box(component_box(component, macros, design.dbu), design.dbu)
        for other, other_keepout in blocks[index + 1:]:
            if other in design.components and overlap(box, scale_box(component_box(design.components[other], macros, design.dbu), design.dbu)):
                overlaps.append("%s and %s" % (name, other))
    if overlaps:
        report.result("macro_overlap", False, "macros overlap: %s" % ", ".join(overlaps[:4]))


def pin_side(design, pin):
    """Nearest die edge, if the pin lies within 1 um of it."""
    x0, y0, x1, y1 = design.die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "north": y1 - pin.y, "south": pin.y - y0}
    side = min(distances, key=distances.get)
    return side if distances[side] <= design.dbu else "no edge"


def check_pins(design, level, report):
    rules = TILE_SIDES if level == "gse_tile" else TOP_SIDES
    wrong = []
    counted = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        counted += 1
        expected = [side for side, patterns in rules if matches(pin.name, patterns)]
        if len(expected) != 1:
            wrong.append("%s has no rule" % pin.name)
            continue
        if pin.status not in ("PLACED", "FIXED"):
            wrong.append("%s is not placed" % pin.name)
            continue
        actual = pin_side(design, pin)
        if actual != expected[0]:
            wrong.append("%s on %s, not %s" % (pin.name, actual, expected[0]))
    report.result("pin_sides", not wrong, "%d of %d signal pins on the wrong edge%s" % (
        len(wrong), counted, (": " + "; ".join(wrong[:6])) if wrong else ""))
    if level != "gse_tile":
        return
    unmatched = []
    pairs = 0
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND") or not matches(pin.name, TILE_SIDES[0][1]):
            continue
        twin_name = pin.name.replace("_in", "_out", 1)
        twin = design.pins.get(twin_name)
        pairs += 1
        if twin is None:
            unmatched.append("%s has no twin %s" % (pin.name, twin_name))
        elif twin.y + (twin.rect[1] + twin.rect[3]) // 2 != pin.y + (pin.rect[1] + pin.rect[3]) // 2:
            unmatched.append("%s at y %.3f, %s at %.3f" % (pin.name, pin.y / design.dbu, twin_name, twin.y / design.dbu))
    report.result("pin_twins", not unmatched, "%d of %d west inputs not at the y of their east output%s" % (
        len(unmatched), pairs, (": " + "; ".join(unmatched[:6])) if unmatched else ""))


def bank_pin_edge(component, macros):
    """Edge of the placed macro that holds its signal pins."""
    macro = macros[component.master]
    xs = [(shape[1] + shape[3]) / 2 for direction, shapes in macro.pins.values() if direction in ("INPUT", "OUTPUT")
          for shape in shapes]
    if not xs:
        return "none"
    mean = sum(xs) / len(xs)
    if max(xs) - min(xs) > 0.25 * macro.width:
        return "both"
    edge = "west" if mean < macro.width / 2 else "east"
    if component.orient in ("FN", "S"):
        edge = "east" if edge == "west" else "west"
    elif component.orient not in ("N", "FS"):
        edge = "rotated"
    return edge


def check_banks(design, macros, report):
    dbu = design.dbu
    core_y0 = min(row[1] for row in design.rows)
    banks = {"grid": [], "atom": []}
    for component in design.components.values():
        if macros[component.master].kind != "BLOCK":
            continue
        for role in banks:
            if role in component.name:
                banks[role].append(component)
    expected = {"grid": ("N", "west"), "atom": ("FN", "east")}
    for role, found in banks.items():
        if len(found) != 1:
            report.result("bank_%s" % role, False, "%d %s banks found, one expected" % (len(found), role))
            continue
        bank = found[0]
        orient, edge = expected[role]
        actual_edge = bank_pin_edge(bank, macros)
        south = (bank.y - core_y0) / dbu
        passed = bank.orient == orient and actual_edge == edge and 0 <= south < 0.27
        report.result("bank_%s" % role, passed, "%s %s, pins on the %s edge, %.3f um above the core's south edge "
                      "(%s with pins %s, below one row, expected)" % (bank.name, bank.orient, actual_edge, south, orient, edge))


def check_tiles(design, macros, report):
    tiles = {}
    for component in design.components.values():
        match = re.match(r"^u_tile_(\d+)_(\d+)$", component.name)
        if match and component.master == "gse_tile":
            tiles[(int(match.group(1)), int(match.group(2)))] = component
    complete = sorted(tiles) == [(row, column) for row in range(ROWS) for column in range(COLUMNS)]
    report.result("tile_array", complete, "%d tiles u_tile_Y_X found, %d expected" % (len(tiles), ROWS * COLUMNS))
    if not complete:
        return
    boxes = {key: scale_box(component_box(tile, macros, design.dbu), design.dbu) for key, tile in tiles.items()}
    wrong_orient = [tile.name for tile in tiles.values() if tile.orient != "N"]
    report.result("tile_orientation", not wrong_orient, "%d tiles not in R0%s" % (
        len(wrong_orient), (": " + ", ".join(wrong_orient)) if wrong_orient else ""))
    gaps = []
    faults = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            box = boxes[(row, column)]
            if column + 1 < COLUMNS:
                east = boxes[(row, column + 1)]
                gap = (east[0] - box[2]) / 1000
                gaps.append(gap)
                if not 0 < gap <= CHANNEL_MAX_UM or east[1] != box[1]:
                    faults.append("u_tile_%d_%d to u_tile_%d_%d: %.3f um, y offset %.3f um" % (
                        row, column, row, column + 1, gap, (east[1] - box[1]) / 1000))
            if row + 1 < ROWS:
                north = boxes[(row + 1, column)]
                gap = (north[1] - box[3]) / 1000
                gaps.append(gap)
                if not 0 < gap <= CHANNEL_MAX_UM or north[0] != box[0]:
                    faults.append("u_tile_%d_%d to u_tile_%d_%d: %.3f um, x offset %.3f um" % (
                        row, column, row + 1, column, gap, (north[0] - box[0]) / 1000))
    report.result("channels", not faults, "channels %.3f to %.3f um, at most %.0f um in a regular array%s" % (
        min(gaps), max(gaps), CHANNEL_MAX_UM, (": " + "; ".join(faults[:4])) if faults else ""))


LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def check_layers(design, settings, limits, level, report):
    routing = limits.get("routing", {})
    top_layer = routing.get("top_layer")
    supply_layer = routing.get("top_supply_layer")
    if top_layer is None or supply_layer is None:
        raise CannotRun("the locked limits give no [routing] top_layer and top_supply_layer")
    flow_max = settings.get("MAX_ROUTING_LAYER", "")
    report.result("routing_layer_setting", flow_max == top_layer,
                  "MAX_ROUTING_LAYER %s in the flow settings, %s in the limits" % (flow_max or "unset", top_layer))
    above = sorted(name for name, layers in design.net_layers.items()
                   if any(layer_rank(layer) > layer_rank(top_layer) for layer in layers))
    report.result("routing_layer_use", not above, "%d routed signal nets above %s (%d nets carry routes)%s" % (
        len(above), top_layer, len(design.net_layers), (", first " + above[0]) if above else ""))
    metals = sorted((layer for layer in design.special_layers if layer in LAYER_ORDER), key=layer_rank)
    if level == "gse_tile":
        passed = bool(metals) and layer_rank(metals[-1]) <= layer_rank(supply_layer)
        expected = "up to %s" % supply_layer
    else:
        mesh = [LAYER_ORDER[layer_rank(supply_layer) - 1], supply_layer]
        passed = all(layer in metals for layer in mesh) and layer_rank(metals[-1]) <= layer_rank(supply_layer)
        expected = "with the %s/%s mesh" % tuple(mesh)
    report.result("supply_layers", passed, "supply grid on %s, expected %s" % (" ".join(metals) or "no layer", expected))
    supply_pins = sorted({pin.layer for pin in design.pins.values() if pin.use in ("POWER", "GROUND")})
    report.result("supply_pins", supply_pins == [supply_layer], "supply pins on %s, expected %s" % (
        " ".join(supply_pins) or "no layer", supply_layer))


def check_chains(design, macros, level, report, chains_json):
    chains, problems = trace_chains(design, macros)
    if level == "gse_tile":
        expected_count = TILE_CORE_CHAINS + 1
        ring_chains = {TILE_CORE_CHAINS}
    else:
        tile_chains = TILE_CORE_CHAINS + 1
        expected_count = ROWS * tile_chains + TOP_OWN_CORE_CHAINS + 1
        ring_chains = {row * tile_chains + TILE_CORE_CHAINS for row in range(ROWS)} | {expected_count - 1}
    outputs = sorted(bus_index(pin.name) for pin in design.pins.values() if re.match(r"^scan_out\[\d+\]$", pin.name))
    report.result("chain_count", len(chains) == expected_count and outputs == list(range(expected_count)),
                  "%d scan inputs and %d scan outputs, %d chains expected" % (len(chains), len(outputs), expected_count))

    # Each chain ends at the output of its own index and keeps to one clock.
    for chain in chains:
        index = chain["index"]
        if chain["scan_out"] is not None and chain["scan_out"] != "scan_out[%d]" % index:
            problems.append("chain %d ends at %s" % (index, chain["scan_out"]))
        clocks = set()
        for element in chain["elements"]:
            if element["kind"] == "flop":
                clocks.add(element["clock"])
            else:
                clocks.add("ring_clk" if element["chain"] == TILE_CORE_CHAINS else "core_clk")
        expected_clock = "ring_clk" if index in ring_chains else "core_clk"
        if clocks != {expected_clock}:
            problems.append("chain %d holds registers of %s, expected %s only" % (
                index, ", ".join(sorted(str(clock) for clock in clocks)) or "none", expected_clock))
        chain["clock"] = expected_clock

    # Tile chains run west to east through one row, keeping their index.
    if level != "gse_tile":
        tile_chains = TILE_CORE_CHAINS + 1
        for chain in chains:
            index = chain["index"]
            tiles = [element for element in chain["elements"] if element["kind"] == "tile"]
            if index < ROWS * tile_chains:
                row, local = divmod(index, tile_chains)
                expected = ["u_tile_%d_%d" % (row, column) for column in range(COLUMNS)]
                actual = [element["instance"] for element in tiles]
                if actual != expected or any(element["chain"] != local for element in tiles) \
                        or len(tiles) != len(chain["elements"]):
                    problems.append("chain %d passes %s, expected chain %d of %s only" % (
                        index, " ".join("%s[%d]" % (element["instance"], element["chain"]) for element in tiles) or "no tile",
                        local, " ".join(expected)))
            elif tiles:
                problems.append("top chain %d passes tile %s" % (index, tiles[0]["instance"]))

    # Every scan flop on exactly one chain.
    on_chain = {}
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                on_chain[element["instance"]] = on_chain.get(element["instance"], 0) + 1
    flops = [component.name for component in design.components.values() if is_flop(component.master)]
    missing = [name for name in flops if on_chain.get(name, 0) != 1]
    plain = [component.name for component in design.components.values() if component.master.startswith("DFF")]
    lengths = [len(chain["elements"]) for chain in chains]
    report.result("chains", not problems, "%d chains of %s elements%s" % (
        len(chains), "/".join(str(length) for length in lengths), (": " + "; ".join(problems[:6])) if problems else ""))
    report.result("chain_cover", not missing and not plain, "%d of %d scan flops not on exactly one chain, "
                  "%d flops without scan%s" % (len(missing), len(flops), len(plain),
                                               (", first " + (missing + plain)[0]) if missing or plain else ""))
    # Every scan flop and clock gate takes its scan enable from the scan_en port, through buffers
    # and pairs of inverters only.
    index = build_index(design, macros)
    loads, driver, pin_nets = index
    enabled = set()
    pending = [(design.pins["scan_en"].net, 0)] if "scan_en" in design.pins else []
    visited = set()
    while pending:
        net, inversions = pending.pop()
        if (net, inversions) in visited:
            continue
        visited.add((net, inversions))
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                continue
            master = design.components[instance].master
            if (pin == "SE" or master == "gse_tile") and inversions == 0:
                enabled.add((instance, pin))
            elif is_buffer(master):
                for output in ("Y", "Z"):
                    if (instance, output) in pin_nets:
                        pending.append((pin_nets[(instance, output)], (inversions + is_inverter(master)) % 2))
    gates = [component.name for component in design.components.values()
             if is_flop(component.master) or component.master.startswith("ICG")]
    unenabled = [name for name in gates if (name, "SE") not in enabled]
    tiles = [component.name for component in design.components.values() if component.master == "gse_tile"]
    unenabled += [name for name in tiles if (name, "scan_en") not in enabled]
    report.result("scan_enable", not unenabled and "scan_en" in design.pins,
                  "%d of %d scan flops, clock gates and tiles without scan_en through buffers and inverter pairs%s" % (
                      len(unenabled), len(gates) + len(tiles), (", first " + unenabled[0]) if unenabled else ""))

    if chains_json:
        os.makedirs(os.path.dirname(os.path.abspath(chains_json)), exist_ok=True)
        with open(chains_json, "w") as handle:
            json.dump({"design": design.name, "chains": chains, "problems": problems}, handle, indent=1)
    return chains


def platform_lefs():
    lefs = [os.path.join(PLATFORM, "lef", name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")]
    return lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(UTILISATION))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--limits", help="the level's locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the tile's abstract")
    parser.add_argument("--edits", help="edit list applied to the layout before the checks (negative tests)")
    parser.add_argument("--chains-json", help="write the traced chains here")
    options = parser.parse_args()

    level = options.level
    settings_path = options.settings or os.path.join(PROJECT, "flow", level, "config.mk")
    limits_path = options.limits or os.path.join(PROJECT, "signoff", level + ".limits.toml")
    try:
        macros = {}
        lefs = platform_lefs() + options.lef
        if level == "vallenar_gse" and not options.lef:
            lefs.append(os.path.join(PROJECT, "build", "gse_tile", "views", "gse_tile.lef"))
        for lef in lefs:
            if not os.path.isfile(lef):
                raise CannotRun("missing LEF %s" % lef)
            read_lef(lef, macros)
        settings = read_settings(settings_path)
        if not os.path.isfile(limits_path):
            raise CannotRun("missing limits %s" % limits_path)
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
        design = read_def(options.def_file)
        if design.name != level:
            raise CannotRun("%s holds design %s, not %s" % (options.def_file, design.name, level))
        unknown = sorted({component.master for component in design.components.values()} - set(macros))
        if unknown:
            raise CannotRun("no LEF for %s" % ", ".join(unknown[:5]))
        if not design.rows:
            raise CannotRun("%s has no rows" % options.def_file)
        if options.edits:
            apply_edits(design, options.edits, macros)

        print("check_floorplan: %s, %d components, %d pins, %d nets from %s" % (
            level, len(design.components), len(design.pins), len(design.nets), options.def_file))
        report = Report()
        check_placed(design, report)
        check_core_settings(design, settings, report)
        check_utilisation(design, macros, level, report)
        check_keepouts(design, macros, settings, report)
        check_pins(design, level, report)
        if level == "gse_tile":
            check_banks(design, macros, report)
        else:
            check_aspect(design, report)
            check_tiles(design, macros, report)
        check_layers(design, settings, limits, level, report)
        check_chains(design, macros, level, report, options.chains_json)
    except CannotRun as problem:
        print("FAIL check_floorplan cannot run: %s" % problem)
        return 2
    except (OSError, ValueError, KeyError, IndexError) as problem:
        print("FAIL check_floorplan stopped: %s: %s" % (type(problem).__name__, problem))
        return 2
    print("check_floorplan: %s %s, %d rule%s failed" % (level, "FAILED" if report.failures else "passed",
                                                      report.failures, "" if report.failures == 1 else "s"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
