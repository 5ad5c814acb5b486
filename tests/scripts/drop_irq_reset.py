#!/usr/bin/env python3
"""Copy of a sky130 netlist in which the registers behind irq_done have lost their reset."""

import argparse
import os
import sys

import netlist_json

RESET_PINS = ("RESET_B", "SET_B")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    design = netlist_json.read_flat(os.path.abspath(args.netlist), "sky130", args.work)
    module = netlist_json.top(design)
    driven_by = netlist_json.drivers(module)

    # Back from irq_done through the logic to the first flip-flops
    pending = list(module["ports"]["irq_done"]["bits"])
    seen = set()
    registers = []
    while pending:
        bit = pending.pop()
        if bit in seen or bit not in driven_by:
            continue
        seen.add(bit)
        name, _ = driven_by[bit]
        cell = module["cells"][name]
        if "CLK" in cell["connections"]:
            registers.append(name)
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                pending += bits

    resettable = [name for name in registers if any(pin in module["cells"][name]["connections"] for pin in RESET_PINS)]
    if not resettable:
        sys.exit("no register with a reset drives irq_done")
    for name in resettable:
        for pin in RESET_PINS:
            if pin in module["cells"][name]["connections"]:
                module["cells"][name]["connections"][pin] = ["1"]
    netlist_json.write_netlist(design, os.path.abspath(args.output), args.work)
    print("reset removed from " + ", ".join(sorted(resettable)))


if __name__ == "__main__":
    main()
