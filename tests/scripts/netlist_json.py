"""Flat netlists as Yosys JSON, for making the bad inputs of the check scripts."""

import json
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402

TOP = "correlator"
BLACKBOXES = {
    "sky130": ["sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"],
    "ihp": [],
}
LIBERTY = {
    "sky130": [
        "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib",
        "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
    ],
    "ihp": [
        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib",
        "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    ],
}


def yosys(commands, log):
    with open(log, "w") as handle:
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=handle, stderr=subprocess.STDOUT,
                       env=dict(os.environ, TMPDIR="/tmp"), check=True)


def read_flat(netlist, kit, work):
    """The netlist's top, flattened, with the kit's cells as black boxes."""
    pdk = os.environ["PDK_ROOT"]
    path = os.path.join(work, "flat.json")
    netlist, _, _ = gate_netlist.simulation_copy(netlist, work)
    commands = [f"read_verilog -lib {pdk}/{cells}" for cells in BLACKBOXES[kit]]
    commands += [f"read_liberty -lib {pdk}/{liberty}" for liberty in LIBERTY[kit]]
    commands += [f"read_verilog {netlist}", f"hierarchy -check -top {TOP}", "flatten", f"write_json {path}"]
    yosys(commands, os.path.join(work, "read.log"))
    with open(path) as handle:
        design = json.load(handle)
    return design


def top(design):
    return design["modules"][TOP]


def drivers(module):
    """Map of each net bit to the cell and pin that drive it."""
    found = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    found[bit] = (name, pin)
    return found


def new_bit(module):
    """A net bit number that the design does not use yet."""
    used = [0]
    for info in module["netnames"].values():
        used += [bit for bit in info["bits"] if isinstance(bit, int)]
    module.setdefault("_next_bit", max(used) + 1)
    bit = module["_next_bit"]
    module["_next_bit"] += 1
    return bit


def write_netlist(design, path, work):
    for module in design["modules"].values():
        module.pop("_next_bit", None)
    source = os.path.join(work, "edited.json")
    with open(source, "w") as handle:
        json.dump(design, handle)
    yosys([f"read_json {source}", f"hierarchy -top {TOP}", f"write_verilog -noattr {path}"],
          os.path.join(work, "write.log"))
