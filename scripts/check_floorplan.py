#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REGISTER = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SETTINGS = (
    "platform_dir vt_tags macro_masters die_width die_height core_margin core_width "
    "core_height placed_utilization_min placed_utilization_max macro_halo hold_band_width "
    "pin_layer pin_groups signal_layers clock_layers max_signal_layer scan_chain_count "
    "scan_clock_chains scan_main_clock scan_test_clock scan_enable_max_fanout tap_master "
    "tap_reach row_height"
).split()


class Failures:
    def __init__(self):
        self.items = []

    def add(self, rule, text):
        self.items.append((rule, text))
        print(f"FAIL {rule}: {text}")


# INPUTS

def read_settings(path):
    """Sources the flow settings in a plain Tcl interpreter and returns the values."""
    script = f"source {{{path}}}\n"
    for name in SETTINGS:
        script += f'puts [list {name} ${name}]\n'
    # The macro plan spans several lines, so only its number of macros is taken.
    script += 'puts [list planned_macros [expr {[llength $macro_plan] / 6}]]\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = split_tcl_pair(line)
        settings[name] = value
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise SystemExit(f"settings lack {', '.join(missing)}")
    return settings


def split_tcl_pair(line):
    name, _, value = line.partition(" ")
    if value.startswith("{") and value.endswith("}"):
        value = value[1:-1]
    return name, value


def tcl_list(text):
    """Splits a Tcl list with one level of braces."""
    items, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(current)
                current = ""
                continue
        if char.isspace() and depth == 0:
            if current:
                items.append(current)
            current = ""
        else:
            current += char
    if current:
        items.append(current)
    return items


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"pins": {}, "class": "", "size": (0.0, 0.0), "pin_x": [], "pin_y": []}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"direction": "", "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "RECT" and master["pins"][pin]["use"] == "SIGNAL":
                    master["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                    master["pin_y"].append((float(words[2]) + float(words[4])) / 2)
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "tracks": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1)) if units else 1000
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"{path} has no DIEAREA")
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())
    for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text):
        axis, start, _, step, layer = match.groups()
        design["tracks"][(layer, axis)] = (int(start), int(step))

    for words in def_statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                place = (x / design["dbu"], y / design["dbu"], words[index + 5])
        design["components"][name] = {"master": master, "place": place}

    for words in def_statements(text, "PINS"):
        pin = {"net": None, "direction": "", "layer": None, "box": None, "place": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = tuple(int(words[index + offset]) for offset in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["place"] = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][words[1]] = pin

    for words in def_statements(text, "NETS"):
        terms, layers, index, options = [], set(), 2, False
        while index < len(words):
            if words[index] == "+":
                options = True
            elif not options and words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
                continue
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layers.add(words[index + 1])
            index += 1
        design["nets"][words[1]] = {"terms": terms, "layers": layers}
    return design


# GEOMETRY

def component_box(component, master):
    x, y, orient = component["place"]
    width, height = master["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b, tolerance=1e-4):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and
            a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def inside(inner, outer, tolerance=1e-4):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance and
            inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


# NETLIST

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net_name, net in design["nets"].items():
            for inst, pin in net["terms"]:
                self.net_of[(inst, pin)] = net_name
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net_name] = ("PIN", pin)
                    else:
                        self.loads[net_name].append(("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net_name] = (inst, pin)
                else:
                    self.loads[net_name].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst), {"pins": {}})
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def is_register(self, inst):
        return inst != "PIN" and bool(REGISTER.match(self.master(inst)))

    def clock_source(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master(source)
            if master.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
            elif REPEATER.match(master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    def fanin_registers(self, net, depth):
        if net is None or depth < 0 or net not in self.driver:
            return set()
        inst, _ = self.driver[net]
        if inst == "PIN":
            return set()
        if self.is_register(inst):
            return {inst}
        if self.masters.get(self.master(inst), {}).get("class", "").startswith("BLOCK"):
            return set()
        step = 0 if REPEATER.match(self.master(inst)) else 1
        found = set()
        for pin, data in self.masters[self.master(inst)]["pins"].items():
            if data["direction"] == "INPUT" and data["use"] == "SIGNAL":
                found |= self.fanin_registers(self.net_of.get((inst, pin)), depth - step)
        return found

    def functional_successor(self, net, depth):
        """The one register whose D a net reaches through single-load gates, scan inputs aside."""
        if net is None or depth < 0:
            return None
        loads = [load for load in self.loads.get(net, []) if load[1] != "SI"]
        if len(loads) != 1 or loads[0][0] == "PIN":
            return None
        inst, pin = loads[0]
        if self.is_register(inst):
            return inst if pin == "D" else None
        outputs = [name for name, data in self.masters[self.master(inst)]["pins"].items()
                   if data["direction"] == "OUTPUT"]
        if len(outputs) != 1 or self.masters[self.master(inst)]["class"].startswith("BLOCK"):
            return None
        return self.functional_successor(self.net_of.get((inst, outputs[0])), depth - 1)

    def scan_successors(self, net, parity=0, seen=None):
        """Scan inputs and scan output ports that a net reaches through repeaters."""
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, parity))
                continue
            master = self.master(inst)
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", inst, parity))
            elif REPEATER.match(master) and pin == "A":
                turn = 1 if INVERTER.match(master) else 0
                found += self.scan_successors(self.net_of.get((inst, "Y")), parity ^ turn, seen)
        return found

    def enable_tree(self, net, depth=0, seen=None):
        """Loads of the scan enable behind repeaters, with the largest fan-out on the way."""
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return [], 0
        seen.add(net)
        loads = self.loads.get(net, [])
        ends, widest = [], len(loads)
        for inst, pin in loads:
            if inst != "PIN" and REPEATER.match(self.master(inst)) and pin == "A":
                more, width = self.enable_tree(self.net_of.get((inst, "Y")), depth + 1, seen)
                ends += more
                widest = max(widest, width)
            else:
                ends.append((inst, pin))
        return ends, widest


# CHECKS

def check_outline(design, settings, failures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"die {width:.3f} x {height:.3f} um")
    if abs(width - float(settings["die_width"])) > 1e-3 or abs(height - float(settings["die_height"])) > 1e-3:
        failures.add("outline", f"die {width:.3f} x {height:.3f} is not the settings' "
                     f"{float(settings['die_width']):.3f} x {float(settings['die_height']):.3f}")
    if abs(width - 2 * height) > 1e-3:
        failures.add("outline", f"die {width:.3f} x {height:.3f} is not 2:1")


def core_box(settings):
    margin = float(settings["core_margin"])
    return (margin, margin, margin + float(settings["core_width"]),
            margin + float(settings["core_height"]))


def check_utilization(design, masters, settings, failures):
    core = core_box(settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    unplaced = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            failures.add("cells", f"{name} has master {component['master']}, which no LEF defines")
            continue
        if component["place"] is None:
            unplaced.append(name)
            continue
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("DECAP", "FILLER")):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        else:
            cell_area += area
    if unplaced:
        failures.add("cells", f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {100 * utilization:.1f}% (cells and taps {cell_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    low, high = float(settings["placed_utilization_min"]), float(settings["placed_utilization_max"])
    if not low <= utilization <= high:
        failures.add("utilization", f"{100 * utilization:.1f}% is outside "
                     f"{100 * low:.0f}% to {100 * high:.0f}%")


def check_macros(design, masters, netlist, settings, failures):
    core = core_box(settings)
    halo = float(settings["macro_halo"])
    reach = halo + float(settings["hold_band_width"])
    macro_names = set(tcl_list(settings["macro_masters"]))
    macros = {}
    for name, component in design["components"].items():
        if component["master"] in macro_names and component["place"]:
            macros[name] = component_box(component, masters[component["master"]])
    planned = int(settings["planned_macros"])
    if len(macros) != planned:
        failures.add("macros", f"{len(macros)} placed SRAM macros, not {planned}")
    track = design["tracks"].get(("M4", "Y"))

    for name, box in macros.items():
        component = design["components"][name]
        master = masters[component["master"]]
        orient = component["place"][2]
        if not inside(box, core):
            failures.add("macros", f"{name} at {box} is not inside the core")
        if orient not in ("N", "FN", "FS"):
            failures.add("macros", f"{name} is turned ({orient}); macros are only mirrored")
            continue

        # Signal pins of these SRAMs sit on one vertical edge of the master.
        pin_x = sum(master["pin_x"]) / max(len(master["pin_x"]), 1)
        west_in_master = pin_x < master["size"][0] / 2
        faces_east = west_in_master == (orient == "FN")
        edge = box[2] if faces_east else box[0]
        strip = (edge, box[1], edge + reach, box[3]) if faces_east else (edge - reach, box[1], edge, box[3])
        if not inside(strip, core):
            failures.add("macros", f"{name} has its pins against the core edge")
        for other, other_box in macros.items():
            if other != name and overlaps(strip, other_box):
                failures.add("macros", f"{name} has its pins against {other}")
        side = 0.0
        count = 0
        for (inst, pin), net in netlist.net_of.items():
            if inst != name or master["pins"].get(pin, {}).get("use") != "SIGNAL":
                continue
            for peer, _ in netlist.loads.get(net, []) + [netlist.driver.get(net, ("PIN", ""))]:
                if peer not in ("PIN", name) and design["components"][peer]["place"]:
                    side += design["components"][peer]["place"][0]
                    count += 1
        centre = (box[0] + box[2]) / 2
        if count and (side / count > centre) != faces_east:
            failures.add("macros", f"{name} faces {'east' if faces_east else 'west'}, "
                         f"away from the logic it connects to")
        if track:
            start, step = track
            for pin_y in master["pin_y"]:
                if orient == "FS":
                    pin_y = master["size"][1] - pin_y
                centre = round((box[1] + pin_y) * design["dbu"])
                if (centre - start) % step:
                    failures.add("macros", f"{name} at y {box[1]:.3f} puts its pins off the M4 tracks")
                    break
        print(f"macro {name} {component['master']} {orient} at ({box[0]:.3f}, {box[1]:.3f}) "
              f"pins face {'east' if faces_east else 'west'}")

    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["place"] is None or master["class"].startswith("BLOCK"):
            continue
        cell = component_box(component, master)
        for macro, box in macros.items():
            keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if overlaps(cell, keepout):
                failures.add("halo", f"{name} lies within {halo} um of {macro}")


def check_taps(design, masters, settings, failures):
    """Each cell needs a tap within reach along the well it shares with the row above and below."""
    row_height = float(settings["row_height"])
    reach = float(settings["tap_reach"])
    taps = defaultdict(list)
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["place"] is None or master["class"].startswith("BLOCK"):
            continue
        box = component_box(component, master)
        row = round(box[1] / row_height)
        if component["master"] == settings["tap_master"]:
            taps[row].append((box[0] + box[2]) / 2)
        else:
            cells.append((name, row, (box[0] + box[2]) / 2))
    for row in taps:
        taps[row].sort()

    def nearest(row, x):
        best = float("inf")
        for candidate in taps.get(row, []):
            best = min(best, abs(candidate - x))
        return best

    far = [name for name, row, x in cells
           if min(nearest(row, x), nearest(row + 1, x)) > reach
           or min(nearest(row, x), nearest(row - 1, x)) > reach]
    print(f"taps {sum(len(xs) for xs in taps.values())}, cells beyond {reach} um of one: {len(far)}")
    if far:
        failures.add("taps", f"{len(far)} cells lie beyond {reach} um of a tap, such as {far[0]}")


def check_ports(design, settings, failures):
    die = design["die"]
    dbu = design["dbu"]
    groups = [tcl_list(group) if group.count(" ") else [group] for group in tcl_list(settings["pin_groups"])]
    placed = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            continue
        if pin["place"] is None or pin["box"] is None:
            failures.add("ports", f"{name} is not placed")
            continue
        x = (pin["place"][0] + (pin["box"][0] + pin["box"][2]) / 2) / dbu
        y_low = (pin["place"][1] + pin["box"][1]) / dbu
        if abs(y_low - die[1]) > 1e-3:
            failures.add("ports", f"{name} is not on the south edge")
        if pin["layer"] != settings["pin_layer"]:
            failures.add("ports", f"{name} is on {pin['layer']}, not {settings['pin_layer']}")
        number = layer_number(pin["layer"])
        if number is None or number > layer_number(settings["max_signal_layer"]):
            failures.add("layers", f"port {name} is on {pin['layer']}")
        group = next((index for index, patterns in enumerate(groups)
                      if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if group is None:
            failures.add("ports", f"{name} is in no pin group")
            continue
        placed.append((x, name, group))
    placed.sort()
    for (x, name, group), (next_x, next_name, next_group) in zip(placed, placed[1:]):
        if next_group < group:
            failures.add("port order", f"{next_name} ({' '.join(groups[next_group])}) at {next_x:.3f} "
                         f"lies east of {name} ({' '.join(groups[group])}) at {x:.3f}")
    clock = [x for x, name, _ in placed if name == "clk"]
    middle = (die[0] + die[2]) / 2
    if not clock or abs(clock[0] - middle) > 1.0:
        failures.add("port order", f"clk is not at the middle of the south edge ({middle:.3f})")
    print(f"ports {len(placed)} on the south edge")


def check_layers(design, settings, limits, failures):
    with open(limits, "rb") as handle:
        limit = tomllib.load(handle)["routing"]["top_layer"]
    top = layer_number(limit)
    for key in ("signal_layers", "clock_layers"):
        highest = layer_number(settings[key].split("-")[-1])
        if highest is None or highest > top:
            failures.add("layers", f"{key} {settings[key]} reaches above {limit}")
    if layer_number(settings["max_signal_layer"]) > top:
        failures.add("layers", f"max_signal_layer {settings['max_signal_layer']} is above {limit}")
    for name, net in design["nets"].items():
        if name in ("VDD", "VSS"):
            continue
        for layer in net["layers"]:
            number = layer_number(layer)
            if number is not None and number > top:
                failures.add("layers", f"net {name} is routed on {layer}")
                break


def check_scan(design, netlist, settings, failures):
    count = int(settings["scan_chain_count"])
    clock_chains = int(settings["scan_clock_chains"])
    main_clock, test_clock = settings["scan_main_clock"], settings["scan_test_clock"]
    scan_flops = {name for name, component in design["components"].items()
                  if SCAN_FLOP.match(component["master"])}
    domain = {name: netlist.clock_source(name) for name, component in design["components"].items()
              if REGISTER.match(component["master"])}

    chains = []
    for chain in range(count):
        port = f"scan_in[{chain}]"
        if port not in design["pins"]:
            failures.add("scan", f"no port {port}")
            chains.append([])
            continue
        members, net = [], design["pins"][port]["net"]
        while True:
            successors = netlist.scan_successors(net)
            if len(successors) != 1:
                failures.add("scan", f"chain {chain} has {len(successors)} ways on after "
                              f"position {len(members)}")
                break
            kind, item, _ = successors[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    failures.add("scan", f"chain {chain} ends on {item}")
                break
            if item in members:
                failures.add("scan", f"chain {chain} loops at {item}")
                break
            members.append(item)
            net = netlist.net_of.get((item, "QN"))
        chains.append(members)

    stitched = [name for members in chains for name in members]
    if len(stitched) != len(set(stitched)):
        failures.add("scan", "a flop is in more than one chain")
    missing = scan_flops - set(stitched)
    if missing:
        failures.add("scan", f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if not stitched:
        failures.add("scan", "no scan chain is stitched")

    lengths = [len(members) for members in chains]
    print(f"scan chains {len([m for m in chains if m])}, lengths {lengths}")
    main_lengths = lengths[:clock_chains]
    if main_lengths and max(main_lengths) - min(main_lengths) > 1:
        failures.add("scan balance", f"chains 0 to {clock_chains - 1} range from "
                     f"{min(main_lengths)} to {max(main_lengths)} flops")
    for chain, members in enumerate(chains):
        wanted = main_clock if chain < clock_chains else test_clock
        strangers = [name for name in members if domain.get(name) != wanted]
        if strangers:
            failures.add("scan domain", f"chain {chain} holds {len(strangers)} flops not on {wanted}, "
                         f"such as {strangers[0]} ({domain.get(strangers[0])})")

    # Synchronizer first stages
    position = {name: (chain, index) for chain, members in enumerate(chains)
                for index, name in enumerate(members)}
    for name in scan_flops:
        sources = netlist.fanin_registers(netlist.net_of.get((name, "D")), 3)
        if not any(domain.get(source) not in (None, domain.get(name)) for source in sources):
            continue
        if name not in position:
            continue
        chain, index = position[name]
        members = chains[chain]
        if index == len(members) - 1:
            failures.add("scan synchronizer", f"chain {chain} ends on {name}, which samples another clock")
            continue
        second = netlist.functional_successor(netlist.net_of.get((name, "QN")), 3)
        if second is not None and domain.get(second) == domain.get(name) and members[index + 1] != second:
            failures.add("scan synchronizer", f"{name} feeds {members[index + 1]} in chain {chain}, "
                         f"not its second stage {second}")

    enable = design["pins"].get("scan_en", {}).get("net")
    ends, widest = netlist.enable_tree(enable)
    reached = {inst for inst, pin in ends if pin == "SE"}
    unreached = [name for name in scan_flops if name not in reached]
    if unreached:
        failures.add("scan enable", f"{len(unreached)} scan flops miss scan_en, such as {unreached[0]}")
    limit = int(settings["scan_enable_max_fanout"])
    direct = len(netlist.loads.get(enable, []))
    print(f"scan_en drives {direct} loads at the port, at most {widest} on one net")
    if widest > limit:
        failures.add("scan enable", f"a net of the scan_en tree drives {widest} loads, over {limit}")


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description="Holds a placed DEF of a level to the floorplan and scan rules.")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", default=os.path.join(REPO, "flow", "settings.tcl"))
    parser.add_argument("--limits", default=os.path.join(REPO, "signoff", "ddc_slice.limits.toml"),
                        help="the level's limits, whose top routing layer binds")
    parser.add_argument("--expect", help="file of rules that must fail, one a line; "
                        "the check then passes only if exactly these fail")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = settings["platform_dir"]
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
             for vt in tcl_list(settings["vt_tags"])]
    lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in tcl_list(settings["macro_masters"])]
    masters = read_lef_masters(lefs)
    design = read_def(args.def_file)
    netlist = Netlist(design, masters)

    failures = Failures()
    check_outline(design, settings, failures)
    check_utilization(design, masters, settings, failures)
    check_macros(design, masters, netlist, settings, failures)
    check_taps(design, masters, settings, failures)
    check_ports(design, settings, failures)
    check_layers(design, settings, args.limits, failures)
    check_scan(design, netlist, settings, failures)

    rules = sorted({rule for rule, _ in failures.items})
    if args.expect:
        with open(args.expect) as handle:
            expected = sorted({line.strip() for line in handle if line.strip() and not line.startswith("#")})
        if rules == expected:
            print(f"floorplan check failed as expected on: {', '.join(rules)}")
            return 0
        print(f"floorplan check failed on [{', '.join(rules)}], expected [{', '.join(expected)}]")
        return 1
    if failures.items:
        print(f"floorplan check: {len(failures.items)} failures in {', '.join(rules)}")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
