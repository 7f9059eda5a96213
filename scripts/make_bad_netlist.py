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
    # The register-port reset synchronizer never sees reg_rst_n, and the front
    # end's compute reset pair never sees rst_n, so the front end is never
    # cleared.
    instances = ("u_reg_reset_synchronizer.u_first", "u_reg_reset_synchronizer.u_second",
                 "u_register_port.u_compute_reset_first", "u_register_port.u_compute_reset_second")
    changed = 0
    for instance in instances:
        found = False
        for pin in ("SETN", "RESETN"):
            pattern = re.compile(r"(" + re.escape(instance) + r"\b.*?\." + pin + r"\()([^)]*)(\))", re.S)
            match = pattern.search(text)
            if match and match.group(2).strip() != "1'b1":
                text = pattern.sub(lambda m: m.group(1) + "1'b1" + m.group(3), text, count=1)
                found = True
        changed += found
    if changed != len(instances):
        sys.exit("register-port reset pins not found")
    return text


def bypass_reset_retime(text):
    # The compute domain takes its reset straight from the synchronizer's
    # second flop, whose output falls with rst_n, as if the retiming flop
    # were missing.
    nets = {}
    for instance in ("u_reset_synchronizer.u_second", "u_reset_synchronizer.u_third"):
        pattern = re.compile(r"(" + re.escape(instance) + r"\b.*?\.QN\()([^)]*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"output of {instance} not found")
        nets[instance] = (pattern, match.group(2).strip())
    second_pattern, second_net = nets["u_reset_synchronizer.u_second"]
    third_pattern, third_net = nets["u_reset_synchronizer.u_third"]
    text = third_pattern.sub(lambda m: m.group(1) + "reset_retime_bypassed" + m.group(3), text, count=1)
    text = second_pattern.sub(lambda m: m.group(1) + third_net + m.group(3), text, count=1)
    return text.replace("  wire ", "  wire reset_retime_bypassed;\n  wire ", 1)


def move_data_input(text, register, source):
    # The register takes the data input of another flop, as if its D pin
    # had been routed to the neighbouring net.
    nets = {}
    for name in (register, source):
        pattern = re.compile(r"(\\" + re.escape(name) + r"\$\w+\s*\(.*?\.D\()([^)]*)(\))", re.S)
        match = pattern.search(text)
        if not match:
            sys.exit(f"data input of {name} not found")
        nets[name] = (pattern, match.group(2).strip())
    pattern = nets[register][0]
    return pattern.sub(lambda m: m.group(1) + nets[source][1] + m.group(3), text, count=1)


def add_flop(text):
    # One more flip-flop on the compute clock, fed from its own output and
    # on no scan chain.
    clock = re.search(r"\.CLK\(([^)]*)\)", text)
    if not clock:
        sys.exit("no flip-flop clock pin found")
    flop = (f"  DFFHQNx1_ASAP7_75t_R unchained_flop (.CLK({clock.group(1).strip()}),\n"
            "    .D(unchained_flop_q),\n    .QN(unchained_flop_q));\n")
    text = text.replace("  wire ", "  wire unchained_flop_q;\n  wire ", 1)
    return re.sub(r"^endmodule", lambda m: flop + "endmodule", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap-scan", "remove-reset", "bypass-retime", "move-data", "add-flop"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scan-chains")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--register", default="u_aligner.aligned_t_s8[0]")
    parser.add_argument("--source", default="u_aligner.aligned_t_s8[1]")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if arguments.fault == "swap-scan":
        if not arguments.scan_chains:
            sys.exit("swap-scan needs --scan-chains")
        broken = swap_scan_inputs(text, arguments.scan_chains, arguments.chain)
    elif arguments.fault == "remove-reset":
        broken = remove_register_reset(text)
    elif arguments.fault == "add-flop":
        broken = add_flop(text)
    elif arguments.fault == "move-data":
        broken = move_data_input(text, arguments.register, arguments.source)
    else:
        broken = bypass_reset_retime(text)
    if broken == text:
        sys.exit("the netlist did not change")
    open(arguments.output, "w").write(broken)


if __name__ == "__main__":
    main()
