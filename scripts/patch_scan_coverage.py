#!/usr/bin/env python3
"""Counts the patch's cells and pins that scan reaches, given the used spares of a patched netlist."""
import argparse
from collections import defaultdict

from netlist_logic import Netlist, read_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--used", required=True, help="spare cells that the patch uses, a name a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    cells = read_cells(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    used = [line.strip() for line in open(arguments.used) if line.strip() and not line.startswith("#")]
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            net = netlist.canonical(net)
            if pin in cell.outputs:
                drivers[net] = name
            elif pin in cell.inputs:
                loads[net].append((name, pin))

    def scanned(name):
        return netlist.instances[name][0].startswith("SDF")

    def observed(name, seen=None):
        """True if a path from the cell's output reaches a scan flop or an output port."""
        seen = seen if seen is not None else set()
        if name in seen:
            return False
        seen.add(name)
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if pin not in cells[master].outputs:
                continue
            net = netlist.canonical(net)
            if netlist.ports.get(net) == "output":
                return True
            for load, _ in loads[net]:
                if scanned(load):
                    return True
                if not cells[netlist.instances[load][0]].sequential and observed(load, seen):
                    return True
        return False

    def controlled(name, seen=None):
        """True if every input of the cell comes, through logic, from scan flops, inputs or ties alone."""
        seen = seen if seen is not None else set()
        if name in seen:
            return True
        seen.add(name)
        master, pins = netlist.instances[name]
        cell = cells[master]
        for pin in cell.inputs:
            if pin in cell.clocks or pin not in pins:
                continue
            net = netlist.canonical(pins[pin])
            driver = drivers.get(net)
            if driver is None:
                continue
            driver_cell = cells[netlist.instances[driver][0]]
            if driver_cell.sequential:
                if not scanned(driver):
                    return False
            elif not controlled(driver, seen):
                return False
        return True

    flops = [name for name in used if netlist.instances[name][0].startswith("DFF")]
    gates = [name for name in used if name not in flops]
    blind = [name for name in gates if not observed(name)]
    fixed = [name for name in gates if not controlled(name)]
    total_flops = sum(1 for master, _ in netlist.instances.values() if cells[master].sequential
                      and master.startswith(("DFF", "SDF")))
    print(f"flip-flops of the patch on no scan chain: {len(flops)} of {total_flops} flip-flops")
    print(f"patch gates whose output reaches no scan flip-flop or output: {len(blind)} of {len(gates)}")
    print(f"patch gates with an input that only a flip-flop off the chains drives: {len(fixed)} of {len(gates)}")


if __name__ == "__main__":
    main()
