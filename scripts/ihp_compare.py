#!/usr/bin/env python3
"""Run the workload on the sky130 and the IHP reference netlists and compare their spectra."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

import gate_netlist

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "correlator"

# Kit cells come from Liberty with their functions, because neither kit's Verilog models run in
# Verilator 5.046. It ignores specify blocks, so the IHP flip-flops, which clock from the delayed
# signals of $setuphold, never change. The sky130 UDP models build, but the workload then completes
# no integration (FRAME_COUNT stays 0) with UNIT_DELAY empty or #1.
KITS = {
    "sky130": {
        "cells": "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib",
        "clock_gates": ["sky130_fd_sc_hd__sdlclkp_1", "sky130_fd_sc_hd__sdlclkp_2", "sky130_fd_sc_hd__sdlclkp_4"],
        "macro_liberty": [
            "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib",
            "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
        ],
        "macro_models": [
            "tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v",
            "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
        ],
    },
    "ihp": {
        "cells": "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "clock_gates": ["sg13g2_slgcp_1"],
        "macro_liberty": [
            "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib",
            "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
        ],
        "macro_models": [
            "$PDK/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
            "$PDK/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
            "$PDK/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        ],
    },
}

# Both kits' gates latch GATE or SCE while CLK is low, as their Liberty statetables say
CLOCK_GATE = """module {name} (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


# Cells with no logic, which the Liberty files do not all describe
PHYSICAL_CELLS = "t:*__tap* t:*__fill_* t:*__decap_* t:*__diode_* t:sg13g2_fill_* t:sg13g2_decap_* t:sg13g2_antennanp"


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


def default_sky130_netlist():
    for path in ["build/correlator/6_final.v", "build/correlator/1_synth.v"]:
        if os.path.exists(os.path.join(ROOT, path)):
            return path
    return "build/correlator/1_synth.v"


def run(command, log, **options):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, **options).returncode


def flatten(kit, netlist, work, pdk):
    """One flat module of Yosys gates, with the macros left as instances."""
    settings = KITS[kit]
    with open(f"{work}/clock_gates.v", "w") as handle:
        for name in settings["clock_gates"]:
            handle.write(CLOCK_GATE.format(name=name))
    script = [
        f"read_liberty -ignore_miss_func {pdk}/{settings['cells']}",
        f"read_verilog -overwrite {work}/clock_gates.v",
        "proc",
    ]
    script += [f"read_liberty -lib {pdk}/{path}" for path in settings["macro_liberty"]]
    script += [
        f"read_verilog {netlist}",
        f"delete {PHYSICAL_CELLS}",
        f"hierarchy -check -top {TOP}",
        "flatten",
        "opt_clean -purge",
        f"write_verilog -noattr {work}/flat.v",
    ]
    with open(f"{work}/flat.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    status = run(["yosys", "-q", "-s", f"{work}/flat.ys"], f"{work}/flat.log", env=dict(os.environ, TMPDIR="/tmp"))
    return None if status == 0 else f"Yosys could not flatten {netlist} (see {work}/flat.log)"


def build(kit, work, pdk, jobs):
    """Verilate the bench around the flat netlist and compile it."""
    models = [path.replace("$PDK", pdk) for path in KITS[kit]["macro_models"]]
    models = [path if os.path.isabs(path) else os.path.join(ROOT, path) for path in models]
    objects = f"{work}/obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(jobs), "--output-groups", "0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
               "--top-module", "ihp_compare_tb", f"+incdir+{ROOT}/tb", "--Mdir", objects, "-o", "sim",
               os.path.join(ROOT, "tb/correlator_tb.sv"), os.path.join(ROOT, "scripts/ihp_compare.sv"),
               f"{work}/flat.v"] + models
    if run(command, f"{work}/verilate.log") != 0:
        return f"Verilator could not read the netlist (see {work}/verilate.log)"

    # The bench's timed processes become one coroutine of about 200,000 lines, which takes over
    # 15 minutes at -Os. Its files compile at -O0, without the precompiled header built for -Os,
    # and the netlist's at the usual level. No output groups and parallel builds keep every file
    # apart, since a joined file is compiled at -Os whole.
    bench_objects = []
    for source in glob.glob(f"{objects}/*.cpp"):
        with open(source, errors="replace") as handle:
            if re.search(r"^VlCoroutine ", handle.read(), re.MULTILINE):
                bench_objects.append(os.path.basename(source)[:-4] + ".o")
    with open(f"{objects}/build.mk", "w") as handle:
        handle.write("include Vihp_compare_tb.mk\n")
        for name in bench_objects:
            handle.write(f"{name}: OPT_FAST = -O0\n")
            handle.write(f"{name}: VK_PCH_I_FAST = -include Vihp_compare_tb__pch.h\n")
    status = run(["make", "-C", objects, "-f", "build.mk", f"-j{jobs}", "VM_PARALLEL_BUILDS=1", "sim"],
                 f"{work}/compile.log")
    return None if status == 0 else f"the C++ build failed (see {work}/compile.log)"


def simulate(work):
    """Run the workload and return whether the bench passed and the recorded result words."""
    status = run([f"{work}/obj/sim", "+test=workload", f"+record={work}/spectra.txt"], f"{work}/workload.log",
                 cwd=ROOT)
    with open(f"{work}/workload.log") as handle:
        lines = handle.read().splitlines()
    passed = status == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    words = {}
    if os.path.exists(f"{work}/spectra.txt"):
        with open(f"{work}/spectra.txt") as handle:
            for line in handle:
                done_count, address, value = line.split()
                words[(int(done_count), address)] = value
    return passed, words


def prepare(kit, netlist, work, pdk, jobs):
    os.makedirs(work, exist_ok=True)
    problem = flatten(kit, netlist, work, pdk)
    if problem is None:
        problem = build(kit, work, pdk, jobs)
    return problem


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sky130", default=default_sky130_netlist())
    parser.add_argument("--ihp", default="build/correlator_ihp/1_synth.v")
    parser.add_argument("--work", default="build/checks/ihp_compare")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    results = Results()

    pdk = os.environ.get("PDK_ROOT", "")
    names = {"sky130": args.sky130, "ihp": args.ihp}
    netlists = {kit: os.path.abspath(name) for kit, name in names.items()}
    work = os.path.abspath(args.work)
    if not pdk or not os.path.isdir(pdk):
        results.item(False, "kits: PDK_ROOT is not set to the PDK folder")
        return results.close()
    missing = [kit for kit, path in netlists.items() if not os.path.isfile(path)]
    for kit in missing:
        results.item(False, f"{kit} netlist {names[kit]}: missing")
    if missing:
        return results.close()
    for kit in netlists:
        netlists[kit], cells_removed, pins_removed = gate_netlist.simulation_copy(netlists[kit], f"{work}/{kit}")
        if cells_removed or pins_removed:
            print(f"{kit} netlist {names[kit]}: {cells_removed} cells without logic and {pins_removed} supply pin "
                  f"connections left out")

    # Both builds side by side, each with half the threads
    jobs = max(1, args.threads // 2)
    with ThreadPoolExecutor(max_workers=2) as pool:
        problems = {kit: pool.submit(prepare, kit, netlists[kit], f"{work}/{kit}", pdk, jobs) for kit in netlists}
        problems = {kit: future.result() for kit, future in problems.items()}
    for kit, problem in problems.items():
        if problem is not None:
            results.item(False, f"{kit} build: {problem}")
    if any(problems.values()):
        return results.close()

    with ThreadPoolExecutor(max_workers=2) as pool:
        runs = {kit: pool.submit(simulate, f"{work}/{kit}") for kit in netlists}
        runs = {kit: future.result() for kit, future in runs.items()}
    for kit, (passed, words) in runs.items():
        results.item(passed, f"{kit} workload on {names[kit]}: "
                             f"{'BENCH PASS' if passed else 'failed'}, {len(words)} result words read "
                             f"(see {work}/{kit}/workload.log)")

    # Word for word, keyed by DONE_COUNT and address
    sky130_words = runs["sky130"][1]
    ihp_words = runs["ihp"][1]
    common = sorted(set(sky130_words) & set(ihp_words))
    differ = [key for key in common if sky130_words[key] != ihp_words[key]]
    only = len(set(sky130_words) ^ set(ihp_words))
    for done_count, address in differ[:5]:
        print(f"  after {done_count} integrations, 0x{address}: sky130 {sky130_words[(done_count, address)]}, "
              f"IHP {ihp_words[(done_count, address)]}")
    results.item(bool(common) and not differ and only == 0,
                 f"spectra: {len(common) - len(differ)} of {len(common)} common words equal, "
                 f"{only} read from one netlist only")
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
