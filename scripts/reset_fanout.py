#!/usr/bin/env python3
"""Check that the asynchronous reset assertion reaches only the reset synchronizers."""
import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

ASYNC_PINS = {"SETN", "RESETN"}
SYNCHRONIZER_MASTER = re.compile(r"^DFFASRHQNx1_ASAP7_75t_[A-Z]+$")


def read_liberty_directions(paths):
    """Pin directions and sequential flags of every cell in the given Liberty files."""
    directions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            cell = cell_match.group(1)
            start = cell_match.end()
            end = text.find("\n  cell", start)
            body = text[start:end if end > 0 else len(text)]
            pins = directions.setdefault(cell, {})
            if re.search(r"\b(ff|latch|memory)\s*\(", body):
                sequential.add(cell)
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_match.group(2))
                if direction:
                    pins[pin_match.group(1)] = direction.group(1)
            # A bus block nests other groups before its direction.
            for bus_match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus_match.end():])
                if direction:
                    pins[bus_match.group(1)] = direction.group(1)
    return directions, sequential


def split_connections(text):
    """(pin, [nets]) for each .PIN(expression) of an instance."""
    result = []
    for match in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", text, re.S):
        expression = match.group(2).strip()
        if expression.startswith("{"):
            nets = [part.strip() for part in expression.strip("{}").split(",")]
        elif expression:
            nets = [expression]
        else:
            nets = []
        result.append((match.group(1), nets))
    return result


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module found")
    body = module.group(3)
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w]+)\s*;", body, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
    instances = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        instances.append((master, name.lstrip("\\"), split_connections(connections)))
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[match.group(1)] = match.group(2)
    return ports, instances, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", nargs="+", default=["rst_n", "reg_rst_n"])
    parser.add_argument("--direct", nargs="+", default=[], metavar="PATTERN",
                        help="registers whose inputs take the assertion on purpose, by instance name")
    arguments = parser.parse_args()

    directions, sequential = read_liberty_directions(arguments.liberty)
    ports, instances, aliases = read_netlist(arguments.netlist)

    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    loads = defaultdict(list)   # net -> [(instance index, pin)]
    outputs = defaultdict(list)  # instance index -> [net]
    unknown = set()
    for index, (master, name, connections) in enumerate(instances):
        pins = directions.get(master)
        if pins is None:
            unknown.add(master)
            continue
        for pin, nets in connections:
            direction = pins.get(pin)
            if direction is None:
                unknown.add(f"{master}.{pin}")
                continue
            for net in nets:
                if direction == "output":
                    outputs[index].append(canonical(net))
                else:
                    loads[canonical(net)].append((index, pin))
    if unknown:
        sys.exit(f"FAIL: cells or pins without a Liberty direction: {', '.join(sorted(unknown)[:10])}")

    missing = [name for name in arguments.reset if name not in ports]
    if missing:
        sys.exit(f"FAIL: reset ports {', '.join(missing)} are not in {arguments.netlist}")

    # ASYNCHRONOUS CONE
    # The nets that can change on a reset pin without a clock edge: the ports,
    # the outputs of flops with such a net on an asynchronous pin, and the
    # outputs of combinational cells that such a net drives. Any register
    # input in the cone other than a synchronizer's would take the assertion
    # untimed.
    cone = set(canonical(name) for name in arguments.reset)
    frontier = list(cone)
    asynchronous_flops = set()
    endpoints = []
    while frontier:
        net = frontier.pop()
        for index, pin in loads.get(net, []):
            master, name, _ = instances[index]
            if master in sequential:
                endpoints.append((master, name, pin))
                if pin in ASYNC_PINS and index not in asynchronous_flops:
                    asynchronous_flops.add(index)
                    new = [n for n in outputs[index] if n not in cone]
                else:
                    new = []
            else:
                new = [n for n in outputs[index] if n not in cone]
            for output in new:
                cone.add(output)
                frontier.append(output)

    # ENDPOINTS
    allowed = []
    direct = []
    violations = []
    for master, name, pin in endpoints:
        if pin in ASYNC_PINS or (pin == "D" and SYNCHRONIZER_MASTER.match(master)):
            allowed.append((master, name, pin))
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.direct):
            direct.append((master, name, pin))
        else:
            violations.append((master, name, pin))
    port_loads = sorted(name for name, direction in ports.items() if direction == "output" and name in cone)

    print(f"reset ports: {', '.join(arguments.reset)}")
    print(f"flops cleared or set by them: {len(asynchronous_flops)}")
    print(f"register inputs reached: {len(endpoints)} "
          f"({len(allowed)} synchronizer inputs, {len(direct)} named as direct, {len(violations)} others)")
    for master, name, pin in sorted(allowed):
        print(f"  ok   {name}.{pin} ({master})")
    for master, name, pin in sorted(direct):
        print(f"  ok   {name}.{pin} ({master}, direct)")
    for master, name, pin in sorted(violations)[:20]:
        print(f"  FAIL {name}.{pin} ({master})")
    if len(violations) > 20:
        print(f"  ... {len(violations) - 20} more")
    for name in port_loads[:20]:
        print(f"  FAIL output port {name}")

    if not asynchronous_flops:
        sys.exit("FAIL: no flop is cleared or set by a reset port")
    unmatched = [pattern for pattern in arguments.direct
                 if not any(fnmatch.fnmatchcase(name, pattern) for _, name, _ in direct)]
    if unmatched:
        sys.exit(f"FAIL: no register input reached by the assertion matches {', '.join(unmatched)}")
    if violations or port_loads:
        sys.exit(f"FAIL: the reset assertion reaches {len(violations)} register inputs and "
                 f"{len(port_loads)} output ports outside the reset synchronizers")
    print("PASS: the reset assertion reaches only the reset synchronizers" + (" and the registers named as direct" if direct else ""))


if __name__ == "__main__":
    main()
