#!/usr/bin/env python3
"""Copy of the IHP netlist whose ahb_hrdata[0] reads as bit 0 AND bit 1."""

import argparse
import os
import sys

import netlist_json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    design = netlist_json.read_flat(os.path.abspath(args.netlist), "ihp", args.work)
    module = netlist_json.top(design)
    driven_by = netlist_json.drivers(module)
    data = module["ports"]["ahb_hrdata"]["bits"]
    if data[0] not in driven_by:
        sys.exit("ahb_hrdata[0] has no driving cell")

    # The old driver moves to a new net, and an AND gate drives the port
    name, pin = driven_by[data[0]]
    inner = netlist_json.new_bit(module)
    module["cells"][name]["connections"][pin] = [inner]
    module["netnames"]["read_data_uncorrupted"] = {"hide_name": 0, "bits": [inner], "attributes": {}}
    module["cells"]["read_data_corruption"] = {
        "hide_name": 0,
        "type": "sg13g2_and2_1",
        "parameters": {},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "X": "output"},
        "connections": {"A": [inner], "B": [data[1]], "X": [data[0]]},
    }
    netlist_json.write_netlist(design, os.path.abspath(args.output), args.work)
    print(f"ahb_hrdata[0] now ANDed with ahb_hrdata[1] after {name}")


if __name__ == "__main__":
    main()
