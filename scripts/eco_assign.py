#!/usr/bin/env python3
"""Places a mapped patch on the spare cells of a layout and writes the connections as a layout script."""
import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict

from netlist_logic import Netlist, clean

SPARE_KINDS = {  # master of a mapped cell -> kind in the spare names
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "INVx1_ASAP7_75t_R": "inv",
    "AO22x1_ASAP7_75t_R": "ao22",
    "BUFx2_ASAP7_75t_R": "buf",
    "DFFHQNx1_ASAP7_75t_R": "flop",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
OUTPUT_PINS = {"Y", "QN", "H", "L"}


def read_components(path):
    """Instance name -> (master, x, y) in um, from a placed DEF."""
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / dbu, int(match.group(4)) / dbu)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="patch.json of eco_patch.py")
    parser.add_argument("--mapped", required=True, help="the patch module mapped onto the spare kinds")
    parser.add_argument("--base", required=True, help="netlist of the laid-out design")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the laid-out design")
    parser.add_argument("--tcl", required=True, help="layout script to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", required=True, help="list of the spare cells used")
    parser.add_argument("--registers", required=True, help="list of the spare flip-flops and the registers they hold")
    parser.add_argument("--restarts", type=int, default=24)
    parser.add_argument("--arrivals", help="slow-corner arrival in ps of each tap, a line each")
    parser.add_argument("--ps-per-um", type=float, default=1.0)
    parser.add_argument("--buffer-length", type=float, default=30.0, help="um of net that a spare buffer drives")
    parser.add_argument("--buffer-reach", type=float, default=12.0, help="um from the driver to its buffer")
    arguments = parser.parse_args()

    patch = json.load(open(arguments.patch))
    mapped = Netlist(arguments.mapped)
    base = Netlist(arguments.base)
    components = read_components(arguments.def_file)

    # BASE CONNECTIONS
    base_pins = defaultdict(list)  # net -> [(instance, pin)]
    for name, (master, pins) in base.instances.items():
        for pin, net in pins.items():
            base_pins[base.canonical(net)].append((name, pin))

    def place_of(instance):
        _, x, y = components[instance]
        return x, y

    def net_places(net):
        return [place_of(instance) for instance, _ in base_pins[net] if instance in components]

    # SPARES
    spares = defaultdict(list)  # kind -> [name]
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[match.group(2)].append(name)
    for kind in spares:
        spares[kind].sort()

    # PATCH OBJECTS
    # Mapped gates and added flip-flops are placed; base nets and the pins
    # of changed registers are fixed terminals.
    objects = {}  # name -> kind
    pins_of = defaultdict(dict)  # object -> {pin: patch net}
    for name, (master, pins) in mapped.instances.items():
        if master not in SPARE_KINDS:
            sys.exit(f"{name} is {master}, which no spare cell is")
        objects[name] = SPARE_KINDS[master]
        for pin, net in pins.items():
            pins_of[name][pin] = mapped.canonical(net)
    flop_of_port = {}
    for port, register in patch["flops"].items():
        objects[register] = "flop"
        pins_of[register]["QN"] = mapped.canonical(port)
        flop_of_port[port] = register
    for record in patch["patches"]:
        if record["added"]:
            pins_of[record["instance"]][record["pin"]] = mapped.canonical(record["port"])

    # Fixed terminals: a patch net that is a module input lies on base nets,
    # and one that leaves the module reaches the changed registers.
    terminals = defaultdict(list)  # patch net -> [(x, y)]
    for port, taps in patch["inputs"].items():
        for tap, inverted in taps:
            if not inverted:
                terminals[mapped.canonical(port)] += net_places(tap)
    for record in patch["patches"]:
        if not record["added"]:
            terminals[mapped.canonical(record["port"])].append(place_of(record["instance"]))

    # A value that the base carries all over the die (the reset) can be
    # tapped anywhere, so it draws no object towards itself.
    anchors = {}
    for net, places in terminals.items():
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        if places and max(xs) - min(xs) + max(ys) - min(ys) < 60:
            anchors[net] = places

    members = defaultdict(list)  # patch net -> [object]
    for name, pins in pins_of.items():
        for net in pins.values():
            members[net].append(name)

    # DESIRED PLACES
    # Each connected part of the patch starts at the centre of the base pins
    # that it reaches, and every object then moves to the mean of its
    # neighbours.
    part = {}
    for name in objects:
        if name in part:
            continue
        part[name] = name
        stack = [name]
        while stack:
            current = stack.pop()
            for net in pins_of[current].values():
                for other in members[net]:
                    if other not in part:
                        part[other] = name
                        stack.append(other)
    desired = {}
    for root in set(part.values()):
        group = [name for name in objects if part[name] == root]
        start = [place for name in group for net in pins_of[name].values() for place in anchors.get(net, [])]
        if not start:
            sys.exit(f"the patch part of {root} reaches no base net")
        centre = (sum(x for x, _ in start) / len(start), sum(y for _, y in start) / len(start))
        for name in group:
            desired[name] = centre
    for _ in range(50):
        for name in objects:
            points = []
            for net in pins_of[name].values():
                points += anchors.get(net, [])
                points += [desired[other] for other in members[net] if other != name]
            if points:
                desired[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # ASSIGNMENT
    # Flip-flops go first, one for each spare cluster at most, since every
    # cluster holds a single one. Swaps between objects of one kind, and
    # moves to free spares, follow while the wire length falls. The search
    # starts again from jittered places with a fixed seed, and the shortest
    # result is kept.
    def net_length(net, assigned):
        points = []
        inside = [place_of(assigned[other]) for other in members[net]]
        if terminals[net]:
            cx = sum(x for x, _ in inside) / len(inside)
            cy = sum(y for _, y in inside) / len(inside)
            points.append(min(terminals[net], key=lambda place: math.dist(place, (cx, cy))))
        points += inside
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def object_length(name, assigned):
        return sum(net_length(net, assigned) for net in set(pins_of[name].values()))

    def search(jitter):
        free = {kind: list(names) for kind, names in spares.items()}
        assigned = {}
        order = sorted(objects, key=lambda name: (objects[name] != "flop", jitter.random()))
        for name in order:
            kind = objects[name]
            if not free.get(kind):
                sys.exit(f"no spare {kind} is left for {name}")
            x, y = desired[name]
            x += jitter.uniform(-15, 15) if jitter.seed_used else 0
            y += jitter.uniform(-15, 15) if jitter.seed_used else 0
            best = min(free[kind], key=lambda spare: math.dist(place_of(spare), (x, y)))
            free[kind].remove(best)
            assigned[name] = best
        improved = True
        while improved:
            improved = False
            for name in order:
                kind = objects[name]
                near = sorted(free[kind], key=lambda spare: math.dist(place_of(spare), place_of(assigned[name])))[:6]
                for other in [o for o in order if objects[o] == kind and o != name] + near:
                    mine = assigned[name]
                    if other in assigned:
                        before = object_length(name, assigned) + object_length(other, assigned)
                        assigned[name], assigned[other] = assigned[other], mine
                        if object_length(name, assigned) + object_length(other, assigned) < before - 0.01:
                            improved = True
                        else:
                            assigned[other], assigned[name] = assigned[name], mine
                    elif other in free[kind]:
                        before = object_length(name, assigned)
                        assigned[name] = other
                        if object_length(name, assigned) < before - 0.01:
                            free[kind].remove(other)
                            free[kind].append(mine)
                            improved = True
                        else:
                            assigned[name] = mine
        return assigned, order

    class Jitter(random.Random):
        def __init__(self, seed):
            super().__init__(seed)
            self.seed_used = seed > 0

    best = None
    for seed in range(arguments.restarts):
        assigned, order = search(Jitter(seed))
        total = sum(net_length(net, assigned) for net in members)
        if best is None or total < best[0] - 0.01:
            best = (total, assigned, order, seed)
    total, assigned, order, best_seed = best
    order = list(order)

    # BUFFERS
    # A spare x1 cell drives a long wire slowly and with a poor slope, so a
    # patch net longer than --buffer-length gets the free spare buffer
    # nearest its driver, which then drives the net.
    taken = set(assigned.values())
    free_buffers = [spare for spare in spares.get("buf", []) if spare not in taken]
    driver_of = {}
    for name, pins in pins_of.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver_of[net] = name
    buffered = []
    for net in sorted(list(members), key=lambda net: (-net_length(net, assigned), net)):
        length = net_length(net, assigned)
        if net not in driver_of or length < arguments.buffer_length:
            continue
        driver = driver_of[net]
        place = place_of(assigned[driver])
        nearest = sorted(free_buffers, key=lambda spare: (math.dist(place_of(spare), place), spare))
        if not nearest or math.dist(place_of(nearest[0]), place) > arguments.buffer_reach:
            continue
        spare = nearest[0]
        free_buffers.remove(spare)
        name = f"buffer_{len(buffered)}"
        inner = f"{net}_driver"
        for pin, value in list(pins_of[driver].items()):
            if value == net and pin in OUTPUT_PINS:
                pins_of[driver][pin] = inner
        pins_of[name] = {"A": inner, "Y": net}
        objects[name] = "buf"
        assigned[name] = spare
        desired[name] = place_of(spare)
        order.append(name)
        members[inner] = [driver, name]
        members[net] = [name if other == driver else other for other in members[net]]
        buffered.append((net, length))

    # CONNECTIONS
    # Each load of a module input is tied to the nearest base net that
    # carries its value.
    # With arrivals, a tap is scored by its arrival plus a wire allowance a
    # micron, so a late leaf of a buffer tree loses to an earlier branch.
    arrivals = {}
    if arguments.arrivals:
        for line in open(arguments.arrivals):
            net, arrival = line.split()
            arrivals[net] = float(arrival)

    def tap_for(port, place):
        candidates = [tap for tap, inverted in patch["inputs"][port] if not inverted]
        if not candidates:
            sys.exit(f"no base net carries {port} in its own polarity")

        def score(tap):
            distance = min(math.dist(place, other) for other in net_places(tap) or [place])
            return arrivals.get(tap, 0.0) + arguments.ps_per_um * distance
        return min(candidates, key=score)

    input_ports = {mapped.canonical(port): port for port in patch["inputs"]}
    net_names = {}

    def new_net(net):
        if net not in net_names:
            register = flop_of_port.get(net)
            if register:
                stem = re.sub(r"^u_\w+\.|\$.*$", "", register)
                net_names[net] = "eco_" + re.sub(r"\W", "_", stem).strip("_")
            else:
                net_names[net] = f"eco_net_{len(net_names)}"
        return net_names[net]

    lines = []
    touched = set()
    used = []
    rows = []
    for name in order:
        spare = assigned[name]
        used.append(spare)
        master, _, _ = components[spare]
        for pin, net in sorted(pins_of[name].items()):
            old = next((n for n, members_ in base_pins.items() if (spare, pin) in members_), None)
            if net in input_ports:
                target = tap_for(input_ports[net], place_of(spare))
            elif net in ("1'b0", "1'b1"):
                sys.exit(f"{name} has a constant input; the patch should have none")
            else:
                target = new_net(net)
            if old:
                touched.add(old)
            touched.add(target)
            lines.append(f"eco_connect {spare} {pin} {target}")
        rows.append((spare, master, name, desired[name]))

    for record in patch["patches"]:
        if record["added"]:
            continue
        net = mapped.canonical(record["port"])
        target = tap_for(input_ports[net], place_of(record["instance"])) if net in input_ports else new_net(net)
        old = base.canonical(base.instances[record["instance"]][1][record["pin"]])
        touched.update({old, target})
        lines.append(f"eco_connect {{{record['instance']}}} {record['pin']} {target}")

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_assign.py from the mapped patch.\n")
        for net in sorted(set(net_names.values())):
            handle.write(f"eco_net {net}\n")
        handle.write("\n".join(lines) + "\n")
        handle.write(f"set eco_touched_nets {{{' '.join('{' + net + '}' for net in sorted(touched))}}}\n")
    with open(arguments.used, "w") as handle:
        handle.write("\n".join(sorted(used)) + "\n")
    with open(arguments.registers, "w") as handle:
        handle.write("# Generated by scripts/eco_assign.py: spare flip-flop and the register it holds.\n")
        for name in sorted(n for n in objects if objects[n] == "flop"):
            handle.write(f"{assigned[name]} {name}\n")

    clusters = sorted({int(SPARE_NAME.match(spare).group(1)) for spare in used})
    with open(arguments.report, "w") as handle:
        handle.write(f"spare cells used: {len(used)} in {len(clusters)} clusters ({', '.join(map(str, clusters))})\n")
        handle.write(f"patch wire length, half-perimeter estimate: {total:.1f} um (best of {arguments.restarts} starts, "
                     f"start {best_seed})\n")
        handle.write(f"nets touched: {len(touched)}\n")
        handle.write(f"nets driven through a spare buffer: {len(buffered)}\n\n")
        handle.write(f"{'spare':<22} {'master':<24} {'patch cell':<48} {'x':>7} {'y':>7}\n")
        for spare, master, name, _ in sorted(rows):
            x, y = place_of(spare)
            handle.write(f"{spare:<22} {master:<24} {name:<48} {x:7.2f} {y:7.2f}\n")
        handle.write("\nlongest patch nets (um):\n")
        for net in sorted(members, key=lambda net: net_length(net, assigned), reverse=True)[:10]:
            handle.write(f"  {net_names.get(net, net):<40} {net_length(net, assigned):7.1f}\n")
    print(open(arguments.report).read())


if __name__ == "__main__":
    main()
