#!/usr/bin/env python3
"""Four-state simulation in Icarus: no control output of a sky130 netlist is unknown after a reset."""

import argparse
import os
import re
import subprocess
import sys

import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPECIFICATION = "doc/specification.rst"
RESETS = {"rst_core_n": "core_ns", "rst_dig_n": "dig_ns", "ahb_hresetn": "fab_ns"}
CELL_MODELS = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = [
    "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
    "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
]
STEPS = ["together", "ahb_hresetn_alone", "rst_core_n_alone", "rst_dig_n_alone"]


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
    for path in ["build/correlator/6_final.v", "build/correlator/1_synth.v"]:
        if os.path.exists(os.path.join(ROOT, path)):
            return path
    return "build/correlator/1_synth.v"


def reset_minimums():
    """Minimum low time of each reset in ns, from the table under Minimum reset lengths."""
    with open(os.path.join(ROOT, SPECIFICATION)) as handle:
        text = handle.read()
    section = text.split("Minimum reset lengths", 1)[-1].split("\nModes", 1)[0]
    minimums = {}
    for reset in RESETS:
        found = re.search(r"\*\s+-\s+" + reset + r"\s*\n\s+-[^\n]*\n\s+-\s+([\d.]+)\s*ns", section)
        if found:
            minimums[reset] = float(found.group(1))
    return minimums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=default_netlist())
    parser.add_argument("--default", action="store_true", help="print the default netlist and stop")
    parser.add_argument("--work", default="build/checks/reset_xcheck")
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
    minimums = reset_minimums()
    if len(minimums) != len(RESETS):
        results.item(False, f"minimum reset lengths: not all found in {SPECIFICATION}")
        return results.close()

    # Registers keep Icarus's initial X. Flip-flops and latches get a unit clock-to-Q delay so that
    # registers behind clock gates do not race their neighbours.
    models = f"{pdk}/{CELL_MODELS}"
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", f"{work}/xcheck.vvp",
             "-s", "reset_xcheck_tb", os.path.join(ROOT, "scripts/reset_xcheck.sv"), netlist,
             f"{models}/primitives.v", f"{models}/sky130_fd_sc_hd.v"]
    build += [os.path.join(ROOT, path) for path in SRAM_MODELS]
    with open(f"{work}/build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            results.item(False, f"netlist {args.netlist}: Icarus could not build it (see {work}/build.log)")
            return results.close()
    lengths = [f"+{RESETS[reset]}={minimums[reset]}" for reset in RESETS]
    with open(f"{work}/xcheck.log", "w") as log:
        run = subprocess.run(["vvp", "-n", f"{work}/xcheck.vvp"] + lengths, stdout=log, stderr=subprocess.STDOUT)

    # One item for each output after each step
    reports = []
    start = "not seen"
    ended = False
    with open(f"{work}/xcheck.log") as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["RESULT"] and len(fields) == 5:
                reports.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
            elif fields[:1] == ["START"]:
                start = " ".join(fields[1:])
            elif fields[:2] == ["XCHECK", "END"]:
                ended = True
    if run.returncode != 0 or not ended or {step for step, *_ in reports} != set(STEPS):
        results.item(False, f"simulation: did not finish (see {work}/xcheck.log)")
        return results.close()
    print("minimum lengths: " + ", ".join(f"{reset} {minimums[reset]:g} ns" for reset in RESETS))
    print(f"before any reset (ahb_hreadyout, ahb_hresp, irq_done, scan_out): {start}")
    for step, output, unknown, samples in reports:
        label = step.replace("_alone", " alone")
        state = "known" if unknown == 0 else f"unknown in {unknown}"
        results.item(unknown == 0, f"{label}: {output} {state} of {samples} samples")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
