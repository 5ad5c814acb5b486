#!/usr/bin/env python3
"""Copy of a stitched netlist with one chain broken, at a scan data pin or at a scan enable pin."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist_json  # noqa: E402
import scan_check  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--pin", choices=["SCD", "SCE"], default="SCD")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    design = netlist_json.read_flat(os.path.abspath(args.netlist), "sky130", args.work)
    module = netlist_json.top(design)
    chain = scan_check.trace_chains(module)[args.chain]
    if chain["problem"] is not None or not chain["flops"]:
        sys.exit(f"chain {args.chain} of {args.netlist} is not whole to begin with")

    # The flip-flop halfway along takes a constant 0 in place of its neighbour or of scan_en
    victim = chain["flops"][len(chain["flops"]) // 2]
    module["cells"][victim]["connections"][args.pin] = ["0"]
    netlist_json.write_netlist(design, os.path.abspath(args.output), args.work)
    print(f"chain {args.chain}: {args.pin} of {victim} tied to 0, "
          f"flip-flop {len(chain['flops']) // 2 + 1} of {len(chain['flops'])}")


if __name__ == "__main__":
    main()
