#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

# PLAN TARGETS
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "spm_bank": {
        "core": (178.416, 249.75),
        "utilization": 0.62,
        "width_to_height": 1 / 1.4,
        "max_layer": "M6",
        "max_supply_layer": "M6",
        "sides": [("xb_", "S"), ("mu_", "N"), ("fb_", "N"), ("clk", "W"), ("rst_n", "W"),
                  ("scan_", "W"), ("test_mode", "W")],
        "chains": {"clk": 4},
    },
    "spm_map": {
        "core": (297.0, 59.4),
        "utilization": 0.64,
        "least_width_to_height": 2.0,
        "max_layer": "M6",
        "max_supply_layer": "M6",
        "sides": [("b0_", "W"), ("b1_", "S"), ("b2_", "S"), ("b3_", "E"), ("bank_", "N"), ("xb_", "N"),
                  ("cfg_", "N"), ("fab_", "N"), ("clk", "S"), ("rst_n", "S"), ("scan_", "S"),
                  ("test_mode", "S")],
        "chains": {"clk": 2},
    },
    "spm_top": {
        "width_to_height": 2.3,
        "max_layer": "M7",
        "max_supply_layer": "M9",
        "power_only_layers": ["M8", "M9"],
        "channel": 12.0,
        "east_margin": 10.80,
        "sides": [("core", "S"), ("l2_", "N"), ("dma_", "N"), ("csr_", "W"), ("clk", "S"),
                  ("ctrl_clk", "W"), ("rst_n", "N"), ("ctrl_rst_n", "W"), ("scan_", "W"),
                  ("test_mode", "W")],
        "chains": {"clk": 3, "ctrl_clk": 1},
    },
}

ROTATED = {"W", "E", "FW", "FE"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# READERS
def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = words[1]
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set)}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) / design["units"] for value in die.groups()]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["location"] = (int(words[index + 2]) / design["units"],
                                         int(words[index + 3]) / design["units"])
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component
    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = {"net": None, "direction": None, "layer": None, "location": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]) / design["units"],
                                   int(words[index + 3]) / design["units"])
        design["pins"][words[1]] = pin
    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = connections
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d)", " ".join(words)):
            design.setdefault("signal_layers", set()).add(layer)
    for words in statements(section("SPECIALNETS")):
        joined = " ".join(words)
        net = words[1] if words[0] == "-" else None
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d|Pad)", joined):
            design["special_layers"][layer].add(net)
    return design


# GEOMETRY
def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def side_of(location, die):
    x, y = location
    distances = {"W": abs(x - die[0]), "E": abs(die[2] - x), "S": abs(y - die[1]), "N": abs(die[3] - y)}
    return min(distances, key=distances.get)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


# CHECKS
def check_outline(level, target, settings, design, masters, failures):
    # The outline puts the core exactly this margin, in whole rows, inside the die.
    margin = round(float(settings.get("OUTLINE_MARGIN", 0)) / 0.27) * 0.27
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = width / height
    if "width_to_height" in target:
        failures.check(abs(ratio / target["width_to_height"] - 1) < 0.03,
                       "core is %.1f x %.1f um, width:height %.3f against %.3f" %
                       (width, height, ratio, target["width_to_height"]))
    if "least_width_to_height" in target:
        failures.check(ratio >= target["least_width_to_height"],
                       "core is %.1f x %.1f um, not wide and low" % (width, height))
    if "core" in target:
        failures.check(abs(width - target["core"][0]) < 0.001 and abs(height - target["core"][1]) < 0.001,
                       "core is %.3f x %.3f um, the outline of RTL freeze is %.3f x %.3f" %
                       (width, height, target["core"][0], target["core"][1]))
    if "utilization" in target:
        used = 0.0
        for component in design["components"].values():
            if not component["master"].startswith(("FILLER", "DECAP")):
                box = box_of(component, masters)
                used += (box[2] - box[0]) * (box[3] - box[1])
        utilization = used / (width * height)
        failures.check(target["utilization"] - 0.02 <= utilization <= target["utilization"] + 0.08,
                       "utilization %.3f is outside %.2f - 0.02 .. + 0.08" % (utilization, target["utilization"]))
        print("core %.2f x %.2f um, utilization %.3f" % (width, height, utilization))
    else:
        print("core %.2f x %.2f um, width:height %.3f" % (width, height, ratio))
    return core


def macros_of(design, masters, master_name):
    found = [(name, component) for name, component in design["components"].items()
             if component["master"] == master_name]
    return sorted(found, key=lambda item: (item[1]["location"][1], item[1]["location"][0]))


def check_pairs(pairs, masters, channel, failures):
    """Each pair is a mirrored macro west of an upright one, pins facing one channel between them."""
    for (west_name, west), (east_name, east) in pairs:
        west_box = box_of(west, masters)
        east_box = box_of(east, masters)
        failures.check(west["orient"] == "FN" and east["orient"] == "N",
                       "%s and %s are %s and %s, not a mirrored pair" %
                       (west_name, east_name, west["orient"], east["orient"]))
        failures.check(abs(east_box[0] - west_box[2] - channel) < 0.5,
                       "channel between %s and %s is %.2f um, not %.2f" %
                       (west_name, east_name, east_box[0] - west_box[2], channel))
        failures.check(abs(west_box[1] - east_box[1]) < 0.5,
                       "%s and %s do not stand side by side" % (west_name, east_name))


def check_ends(ends, masters, core, failures):
    """A mirrored macro at the core's west end and an upright one at its east end, pins facing inward."""
    (west_name, west), (east_name, east) = ends
    west_box = box_of(west, masters)
    east_box = box_of(east, masters)
    failures.check(west["orient"] == "FN" and east["orient"] == "N",
                   "%s and %s are %s and %s, not pins inward" %
                   (west_name, east_name, west["orient"], east["orient"]))
    failures.check(abs(west_box[0] - core[0]) < 0.5, "%s is %.2f um from the core's west edge" %
                   (west_name, west_box[0] - core[0]))
    failures.check(abs(core[2] - east_box[2]) < 0.5, "%s is %.2f um from the core's east edge" %
                   (east_name, core[2] - east_box[2]))


def pair_up(found):
    """Pairs macros of one row from west to east."""
    by_row = defaultdict(list)
    for name, component in found:
        by_row[round(component["location"][1])].append((name, component))
    pairs = []
    for row in by_row.values():
        row.sort(key=lambda item: item[1]["location"][0])
        pairs.extend(zip(row[0::2], row[1::2]))
    return pairs


def check_macros(level, target, settings, design, masters, core, failures):
    blocks = [(name, component) for name, component in design["components"].items()
              if masters[component["master"]]["class"] == "BLOCK"]
    boxes = {name: box_of(component, masters) for name, component in blocks}
    for name, box in boxes.items():
        failures.check(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and
                       box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3,
                       "%s lies outside the core" % name)
    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            failures.check(not overlap(boxes[names[first]], boxes[names[second]]),
                           "%s overlaps %s" % (names[first], names[second]))

    if level == "spm_bank":
        channel = float(settings["MACRO_PIN_CHANNEL"])
        data = macros_of(design, masters, "fakeram_256x128")
        if failures.check(len(data) == 8, "%d data macros, not 8" % len(data)):
            pairs = pair_up(data)
            check_pairs(pairs, masters, channel, failures)
            middle = (core[0] + core[2]) / 2
            for (west_name, west), (east_name, east) in pairs:
                if west["location"][0] < middle:
                    failures.check(abs(box_of(west, masters)[0] - core[0]) < 0.5,
                                   "%s is not on the west edge" % west_name)
                else:
                    failures.check(abs(box_of(east, masters)[2] - core[2]) < 0.5,
                                   "%s is not on the east edge" % east_name)
            bottom = min(box_of(component, masters)[1] for _, component in data)
            top = max(box_of(component, masters)[3] for _, component in data)
            failures.check(abs((bottom + top) / 2 - (core[1] + core[3]) / 2) < 1.0,
                           "the data columns are not centred on the bank's height")
            failures.check(abs(top - bottom - 2 * masters["fakeram_256x128"]["size"][1] -
                               float(settings["MACRO_STACK_GAP"])) < 0.5,
                           "stacked data pairs are not %s um apart" % settings["MACRO_STACK_GAP"])
        state = macros_of(design, masters, "fakeram7_256x32")
        forward = macros_of(design, masters, "fakeram7_128x64")
        reverse = macros_of(design, masters, "fakeram7_64x256")
        if failures.check(len(state) == 2 and len(forward) == 1 and len(reverse) == 1,
                          "tag and state macros are not 2 + 1 + 1"):
            check_pairs(pair_up(state) + [(forward[0], reverse[0])], masters, channel, failures)
    elif level == "spm_map":
        tables = macros_of(design, masters, "fakeram7_64x256")
        if failures.check(len(tables) == 2, "%d descriptor and TLB macros, not 2" % len(tables)):
            check_ends(sorted(tables, key=lambda item: item[1]["location"][0]), masters, core, failures)
    elif level == "spm_top":
        banks = sorted(macros_of(design, masters, "spm_bank"), key=lambda item: item[1]["location"][0])
        maps = macros_of(design, masters, "spm_map")
        if failures.check(len(banks) == 4 and len(maps) == 1, "not 4 banks and 1 map unit"):
            for (name, bank), orient in zip(banks, ["N", "N", "FN", "FN"]):
                failures.check(bank["orient"] == orient, "%s is %s, not %s" % (name, bank["orient"], orient))
                failures.check(abs(bank["location"][1] - banks[0][1]["location"][1]) < 0.5,
                               "%s is out of the row of banks" % name)
            for (west_name, west), (east_name, east) in zip(banks, banks[1:]):
                gap = box_of(east, masters)[0] - box_of(west, masters)[2]
                failures.check(0 <= gap <= target["channel"],
                               "channel between %s and %s is %.2f um" % (west_name, east_name, gap))
            map_box = box_of(maps[0][1], masters)
            row_top = box_of(banks[0][1], masters)[3]
            failures.check(0 <= map_box[1] - row_top <= target["channel"],
                           "the map unit stands %.2f um above the banks" % (map_box[1] - row_top))
            centre = (box_of(banks[1][1], masters)[2] + box_of(banks[2][1], masters)[0]) / 2
            failures.check(abs((map_box[0] + map_box[2]) / 2 - centre) < 1.0,
                           "the map unit is not centred between banks 1 and 2")
            east_gap = design["die"][2] - box_of(banks[3][1], masters)[2]
            failures.check(abs(east_gap - target["east_margin"]) < 0.2,
                           "u_bank3 stands %.2f um from the east edge" % east_gap)

    # KEEP-OUTS
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    keep_outs = [(box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
                 for box in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["location"] is None:
            continue
        box = box_of(component, masters)
        if any(overlap(box, keep_out) for keep_out in keep_outs):
            intruders.append(name)
    failures.check(not intruders, "%d cells inside macro halos, first %s" %
                   (len(intruders), intruders[:3]))
    return boxes


def check_pins(level, target, design, boxes, failures):
    die = design["die"]
    wrong = []
    means = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["location"] is None or pin["net"] in ("VDD", "VSS"):
            continue
        side = side_of(pin["location"], die)
        for prefix, wanted in target["sides"]:
            if name == prefix or (prefix.endswith("_") or prefix == "core") and name.startswith(prefix):
                if side != wanted:
                    wrong.append("%s on %s" % (name, side))
                break
        else:
            wrong.append("%s has no rule" % name)
        group = re.match(r"(core\d|b\d_|xb_|dma_|l2_|cfg_|fab_)", name)
        if group:
            means[group.group(1)].append(pin["location"][0])
        if name.startswith(("mu_", "fb_")):
            means["mu_fb"].append(pin["location"][0])
    failures.check(not wrong, "%d pins on the wrong side: %s" % (len(wrong), wrong[:5]))
    mean = {group: sum(xs) / len(xs) for group, xs in means.items()}
    if level == "spm_bank":
        # The crossbar cluster takes one M5 track a pin, with a tenth to spare, from the east edge. The
        # map-side pins take every other M5 track, centred on the north edge.
        reach = len(means.get("xb_", [])) * 0.048 * 1.1 + 0.5
        failures.check(min(means.get("xb_", [0])) >= die[2] - reach,
                       "crossbar pins reach farther than %.1f um from the east edge" % reach)
        north = sorted(means.get("mu_fb", []))
        if failures.check(len(north) > 1, "no map-side pins"):
            failures.check(min(b - a for a, b in zip(north, north[1:])) >= 0.095,
                           "map-side pins closer than every other M5 track")
            failures.check(abs(sum(north) / len(north) - (die[0] + die[2]) / 2) < 2.0,
                           "map-side pins are not centred on the north edge")
    elif level == "spm_map":
        failures.check(mean.get("b1_", 0) < mean.get("b2_", 0), "bank 1 ports are not west of bank 2 ports")
        centre = (die[0] + die[2]) / 2
        failures.check(abs(sum(means.get("cfg_", [0]) + means.get("fab_", [0])) /
                           max(1, len(means.get("cfg_", []) + means.get("fab_", []))) - centre) < 25.0,
                       "control and fabric ports are not at the middle of the north edge")
    elif level == "spm_top":
        order = [mean.get("core%d" % core, 0) for core in range(4)]
        failures.check(order == sorted(order), "core ports are not in core order west to east")
        maps = [box for name, box in boxes.items() if design["components"][name]["master"] == "spm_map"]
        if maps:
            fabric = means.get("dma_", []) + means.get("l2_", [])
            failures.check(bool(fabric) and maps[0][0] <= min(fabric) and max(fabric) <= maps[0][2],
                           "L2 and DMA pins are not above the map unit")


def check_layers(level, target, settings, design, failures):
    failures.check(settings.get("MAX_ROUTING_LAYER") == target["max_layer"],
                   "MAX_ROUTING_LAYER is %s, the plan asks %s" %
                   (settings.get("MAX_ROUTING_LAYER"), target["max_layer"]))
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["net"] not in ("VDD", "VSS") and layer_index(pin["layer"]) > layer_index(target["max_layer"])]
    failures.check(not high_pins, "pins above %s: %s" % (target["max_layer"], high_pins[:5]))
    for layer in design.get("signal_layers", set()):
        failures.check(layer_index(layer) <= layer_index(target["max_layer"]),
                       "signal wires on %s" % layer)
    for layer, nets in design["special_layers"].items():
        failures.check(layer_index(layer) <= layer_index(target["max_supply_layer"]),
                       "supply wires on %s, above %s" % (layer, target["max_supply_layer"]))
    for layer in target.get("power_only_layers", []):
        failures.check(layer not in design.get("signal_layers", set()), "signal wires on %s" % layer)
        failures.check(layer in design["special_layers"], "no supply mesh on %s" % layer)


def check_chains(level, target, settings, design, masters, failures):
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    driver = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            pins_of[component][pin] = net
            master = masters.get(design["components"][component]["master"], {"pins": {}})
            direction = master["pins"].get(pin, "OUTPUT" if pin in OUTPUT_PINS else "INPUT")
            if direction == "OUTPUT":
                driver[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def master_of(component):
        return design["components"][component]["master"]

    def source_of(net):
        """Follows a net back through buffers, inverters and clock gates to a port."""
        for _ in range(64):
            if net not in driver:
                return None
            component, pin = driver[net]
            if component == "PIN":
                return pin
            master = master_of(component)
            if master.startswith("ICG"):
                net = pins_of[component].get("CLK")
            elif master.startswith(("BUF", "INV", "HB")):
                net = pins_of[component].get("A")
            else:
                return None
        return None

    def next_in_chain(net):
        """Scan inputs and ports reached from a net through buffers."""
        found = []
        pending = [net]
        while pending:
            for component, pin in loads[pending.pop()]:
                if component == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI" and master_of(component).startswith("SDFH"):
                    found.append((component, pin))
                elif master_of(component).startswith(("BUF", "HB")) and pin == "A":
                    pending.append(pins_of[component].get("Y"))
        return found

    flops = [name for name, component in design["components"].items() if component["master"].startswith("SDFH")]
    synchronizer = settings.get("SCAN_SYNCHRONIZER_PATTERN", "")
    stitched = set()
    chains_by_clock = defaultdict(int)
    scan_ins = sorted((name for name in design["pins"] if name.startswith("scan_in")),
                      key=lambda name: int(re.search(r"\d+", name).group()))
    def reaches_block(net):
        pending = [net]
        while pending:
            for component, pin in loads[pending.pop()]:
                if component == "PIN":
                    continue
                if masters[master_of(component)]["class"] == "BLOCK":
                    return True
                if master_of(component).startswith(("BUF", "HB")) and pin == "A":
                    pending.append(pins_of[component].get("Y"))
        return False

    for port in scan_ins:
        net = design["pins"][port]["net"]
        # Chains that the RTL passes to a partition are checked in the partition's own run.
        if net and reaches_block(net):
            continue
        following = next_in_chain(net) if net else []
        if not following:
            failures.check(False, "%s drives no chain" % port)
            continue
        chain = []
        while True:
            if len(following) != 1:
                failures.check(False, "chain from %s forks or breaks after %d flops" % (port, len(chain)))
                break
            component, pin = following[0]
            if component == "PIN":
                failures.check(pin == port.replace("scan_in", "scan_out"),
                               "chain from %s ends at %s" % (port, pin))
                break
            if component in stitched:
                failures.check(False, "%s is on two chains" % component)
                break
            chain.append(component)
            stitched.add(component)
            following = next_in_chain(pins_of[component].get("QN"))
        if not chain:
            continue
        clocks = {source_of(pins_of[flop].get("CLK")) for flop in chain}
        failures.check(len(clocks) == 1, "chain from %s mixes clocks %s" % (port, sorted(map(str, clocks))))
        chains_by_clock[sorted(map(str, clocks))[0]] += 1
        if synchronizer:
            failures.check(not fnmatch.fnmatchcase(chain[-1], synchronizer),
                           "chain from %s ends on synchronizer stage %s" % (port, chain[-1]))
        print("chain %s: %d flops on %s" % (port, len(chain), "/".join(map(str, clocks))))
    failures.check(len(stitched) == len(flops), "%d of %d scan flops are on no chain" %
                   (len(flops) - len(stitched), len(flops)))
    failures.check(dict(chains_by_clock) == target["chains"],
                   "chains by clock %s, the plan asks %s" % (dict(chains_by_clock), target["chains"]))
    wanted = " ".join("%s:%d" % item for item in target["chains"].items())
    failures.check(settings.get("SCAN_CHAINS") == wanted, "SCAN_CHAINS is %s, not %s" %
                   (settings.get("SCAN_CHAINS"), wanted))
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFF[HL]Q", component["master"])]
    failures.check(not plain, "%d flops are not scan flops, first %s" % (len(plain), plain[:3]))

    # The enable reaches every scan flop through a tree of buffers, so the port itself sees a few pins.
    enable_sources = {source_of(pins_of[flop].get("SE")) for flop in flops}
    failures.check(enable_sources <= {"scan_en"}, "scan enables come from %s" % sorted(map(str, enable_sources)))
    enable_net = design["pins"].get("scan_en", {}).get("net")
    if enable_net:
        failures.check(len(loads[enable_net]) <= 16, "scan_en drives %d pins, not a buffer tree" %
                       len(loads[enable_net]))


def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", help="the level's flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition or other block")
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    settings = read_config(arguments.config or os.path.join("flow", arguments.level, "config.mk"))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    masters = read_lefs(sorted(glob.glob(os.path.join(platform, "*.lef"))) + arguments.lef)
    design = read_def(arguments.def_file)
    unknown = {component["master"] for component in design["components"].values()} - set(masters)
    if unknown:
        print("FAIL: no LEF for %s" % sorted(unknown))
        return 1

    failures = Failures()
    core = check_outline(arguments.level, target, settings, design, masters, failures)
    boxes = check_macros(arguments.level, target, settings, design, masters, core, failures)
    check_pins(arguments.level, target, design, boxes, failures)
    check_layers(arguments.level, target, settings, design, failures)
    check_chains(arguments.level, target, settings, design, masters, failures)

    for item in failures.items:
        print("FAIL: %s" % item)
    print("%s: %s" % (arguments.level, "floorplan and scan targets met" if not failures.items
                      else "%d targets missed" % len(failures.items)))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
