#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a sky130 correlator netlist in Icarus."""

import argparse
import json
import os
import re
import subprocess
import sys

import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 8
PATTERN_BITS = 64
TOP = "correlator"
CELL_BLACKBOXES = "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"
CELL_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_LIBERTY = [
    "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib",
    "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
]
SRAM_MODELS = [
    "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
    "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
]


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 0 if self.failed == 0 and self.passed > 0 else 1


def default_netlist():
    for path in ["build/correlator/6_final.v", "build/correlator/3_place.v"]:
        if os.path.exists(os.path.join(ROOT, path)):
            return path
    return "build/correlator/6_final.v"


def flat_netlist(netlist, work, pdk):
    """Flatten the netlist in Yosys and return its top module as JSON."""
    script = [f"read_verilog -lib {pdk}/{CELL_BLACKBOXES}"]
    script += [f"read_liberty -lib {pdk}/{path}" for path in SRAM_LIBERTY]
    script += [
        f"read_verilog {netlist}",
        f"hierarchy -check -top {TOP}",
        "flatten",
        f"write_json {work}/flat.json",
    ]
    with open(f"{work}/flat.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    with open(f"{work}/flat.log", "w") as log:
        done = subprocess.run(["yosys", "-q", "-s", f"{work}/flat.ys"], stdout=log, stderr=subprocess.STDOUT,
                              env=dict(os.environ, TMPDIR="/tmp"))
    if done.returncode != 0:
        return None
    with open(f"{work}/flat.json") as handle:
        return json.load(handle)["modules"][TOP]


def is_scan_flop(cell):
    return "SCD" in cell["connections"] and "SCE" in cell["connections"]


def trace_chains(module):
    """Follow each scan_out back through buffers, inverters and lockup latches to its scan_in."""
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for index, bit in enumerate(info["bits"]):
                drivers[bit] = (None, f"{port}[{index}]")

    scan_in = module["ports"]["scan_in"]["bits"]
    scan_out = module["ports"]["scan_out"]["bits"]
    chains = []
    for chain in range(CHAINS):
        bit = scan_out[chain]
        flops = []
        inverted = False
        problem = None
        while problem is None:
            if isinstance(bit, str):
                problem = f"reaches the constant {bit}"
                break
            if bit not in drivers:
                problem = "reaches an undriven net"
                break
            name, pin = drivers[bit]
            if name is None:
                if bit != scan_in[chain]:
                    problem = f"starts at {pin}, not scan_in[{chain}]"
                break
            cell = module["cells"][name]
            kind = cell["type"]
            inputs = [p for p, d in cell["port_directions"].items() if d == "input"]
            if is_scan_flop(cell):
                if name in flops:
                    problem = f"loops at {name}"
                    break
                flops.append(name)
                inverted ^= pin == "Q_N"
                bit = cell["connections"]["SCD"][0]
            elif re.search(r"__dlx", kind):
                inverted ^= pin == "Q_N"
                bit = cell["connections"]["D"][0]
            elif inputs == ["A"] and pin in ("X", "Y"):
                inverted ^= pin == "Y"
                bit = cell["connections"]["A"][0]
            else:
                problem = f"reaches {kind} {name}"
        flops.reverse()
        chains.append({"flops": flops, "inverted": inverted, "problem": problem})
    return chains


def simulate(netlist, work, pdk, cycles):
    """Run the shift in Icarus and return the sampled scan_in and scan_out bits per cycle."""
    models = f"{pdk}/{CELL_MODELS}"
    # Flip-flops and latches get a unit clock-to-Q delay, so that no register behind a deeper clock
    # tree or a clock gate samples its neighbour's new value in the same time step.
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", f"{work}/scan.vvp",
             "-s", "scan_check_tb", os.path.join(ROOT, "scripts/scan_check.sv"), netlist,
             f"{models}/primitives.v", f"{models}/sky130_fd_sc_hd.v"]
    build += [os.path.join(ROOT, path) for path in SRAM_MODELS]
    with open(f"{work}/build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None, "Icarus could not build the netlist (see build.log)"
    with open(f"{work}/scan.log", "w") as log:
        run = subprocess.run(["vvp", "-n", f"{work}/scan.vvp", f"+cycles={cycles}"], stdout=log,
                             stderr=subprocess.STDOUT)
    samples = []
    ended = False
    with open(f"{work}/scan.log") as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["SCAN"] and len(fields) == 4:
                samples.append((fields[2][::-1], fields[3][::-1]))
            elif fields[:2] == ["SCAN", "END"]:
                ended = True
    if run.returncode != 0 or not ended or len(samples) != cycles:
        return None, "the shift simulation did not finish (see scan.log)"
    return samples, None


def shift_delay(samples, chain, inverted, low, high):
    """Find the delay in cycles at which scan_out repeats scan_in, or None."""
    for delay in range(low, high):
        matches = 0
        for cycle in range(delay, len(samples)):
            expected = samples[cycle - delay][0][chain]
            if inverted:
                expected = "1" if expected == "0" else "0"
            if samples[cycle][1][chain] != expected:
                break
            matches += 1
        else:
            if matches >= PATTERN_BITS:
                return delay
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=default_netlist())
    parser.add_argument("--default", action="store_true", help="print the default netlist and stop")
    parser.add_argument("--work", default="build/checks/scan")
    args = parser.parse_args()
    if args.default:
        print(default_netlist())
        return 0
    results = Results()

    pdk = os.environ.get("PDK_ROOT", "")
    netlist = os.path.abspath(args.netlist)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if not pdk or not os.path.isdir(f"{pdk}/{CELL_MODELS}"):
        results.item(False, "sky130 cell models: PDK_ROOT does not hold them")
        return results.close()
    if not os.path.isfile(netlist):
        results.item(False, f"netlist {args.netlist}: missing")
        return results.close()
    netlist, cells_removed, pins_removed = gate_netlist.simulation_copy(netlist, work)
    if cells_removed or pins_removed:
        print(f"netlist {args.netlist}: {cells_removed} cells without logic and {pins_removed} supply pin "
              f"connections left out")

    module = flat_netlist(netlist, work, pdk)
    if module is None or "scan_in" not in module["ports"] or "scan_out" not in module["ports"]:
        results.item(False, f"netlist {args.netlist}: not read as a {TOP} with scan ports (see {work}/flat.log)")
        return results.close()
    chains = trace_chains(module)
    traced = [chain for chain in chains if chain["problem"] is None and chain["flops"]]
    if not traced:
        results.item(False, f"netlist {args.netlist}: no scan chain from scan_in to scan_out")
        return results.close()

    # Every flip-flop on a chain
    flops = [name for name, cell in module["cells"].items()
             if re.search(r"__s?df|__sedf", cell["type"])]
    on_chains = sum(len(chain["flops"]) for chain in chains if chain["problem"] is None)
    results.item(on_chains == len(flops), f"flip-flops on whole chains: {on_chains} of {len(flops)}")

    # Shift long enough for the longest chain to return PATTERN_BITS of its pattern
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + PATTERN_BITS
    samples, problem = simulate(netlist, work, pdk, cycles)
    if samples is None:
        results.item(False, f"shift simulation: {problem}")
        return results.close()

    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        label = f"chain {index}"
        if chain["problem"] is not None:
            found = shift_delay(samples, index, False, 0, cycles - PATTERN_BITS + 1)
            seen = "no shift seen" if found is None else f"shifts with {found + 1} stages"
            results.item(False, f"{label}: {chain['problem']} after {length} flip-flops back from scan_out ({seen})")
            continue
        delay = shift_delay(samples, index, chain["inverted"], length - 1, length)
        if delay is not None:
            results.item(True, f"{label}: {length} flip-flops, pattern returned after {length} cycles")
        else:
            found = shift_delay(samples, index, chain["inverted"], 0, cycles - PATTERN_BITS + 1)
            seen = "never returned" if found is None else f"returned after {found + 1} cycles"
            results.item(False, f"{label}: {length} flip-flops, pattern {seen}")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
