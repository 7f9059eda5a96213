#!/usr/bin/env python3
"""Copies of a final netlist with one deliberate fault, for the own checks' bad inputs."""
import argparse
import re
import sys


def swap_scan_inputs(text, chains_path, chain):
    members = []
    for line in open(chains_path):
        fields = line.split()
        if len(fields) >= 3 and not line.startswith("#") and fields[0] == str(chain):
            members.append(fields[2])
    if len(members) < 20:
        sys.exit(f"{chains_path}: chain {chain} has {len(members)} flops, too few to break")

    # Two flops ten places apart trade their scan inputs.
    first, second = members[5], members[15]
    connections = []
    for name in (first, second):
        pattern = re.compile(r"(\\?" + re.escape(name) + r"\s*\(.*?\.SI\()([^)]*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"scan input of {name} not found")
        connections.append((pattern, match.group(2)))
    text = connections[0][0].sub(lambda m: m.group(1) + connections[1][1] + m.group(3), text, count=1)
    text = connections[1][0].sub(lambda m: m.group(1) + connections[0][1] + m.group(3), text, count=1)
    return text


def remove_register_reset(text):
    # The register-port reset synchronizer never sees reg_rst_n, so its
    # domain is never cleared.
    count = 0
    for instance, pin in (("u_reg_reset_synchronizer.u_first", "RESETN"),
                          ("u_reg_reset_synchronizer.u_second", "SETN")):
        pattern = re.compile(r"(" + re.escape(instance) + r"\b.*?\." + pin + r"\()([^)]*)(\))", re.S)
        text, found = pattern.subn(lambda m: m.group(1) + "1'b1" + m.group(3), text, count=1)
        count += found
    if count != 2:
        sys.exit("register-port reset synchronizer pins not found")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-scan", "remove-reset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scan-chains")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if arguments.fault == "swap-scan":
        if not arguments.scan_chains:
            sys.exit("swap-scan needs --scan-chains")
        broken = swap_scan_inputs(text, arguments.scan_chains, arguments.chain)
    else:
        broken = remove_register_reset(text)
    if broken == text:
        sys.exit("the netlist did not change")
    open(arguments.output, "w").write(broken)


if __name__ == "__main__":
    main()
