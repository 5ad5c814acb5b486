"""Simulation copy of a gate netlist, without supply pins and without cells that carry no logic."""

import os
import re

# Fill, tap, decap and antenna cells of both kits
PHYSICAL_MASTER = re.compile(
    r"(sky130_\w+__(fill|tap|decap|diode|fakediode|lpflow_decapkapwr)\w*|sg13g2_(fill|decap|antennanp)\w*)$")
SUPPLY_PINS = ("VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1", "VDD", "VSS")
SUPPLY_CONNECTION = re.compile(r"\.\s*(" + "|".join(SUPPLY_PINS) + r")\s*\(\s*([^()]*?)\s*\)\s*,?")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
            "endmodule", "parameter", "localparam"}


def simulation_copy(netlist, work):
    """Return a netlist path that simulators and Yosys read with the kits' plain cell models.

    The final netlist can hold supply pins on every cell and physical-only cells, which those models
    do not have. The original path comes back when there is nothing to take out.
    """
    with open(netlist) as handle:
        text = handle.read()
    if not SUPPLY_CONNECTION.search(text) and not re.search(
            r"^\s*(sky130_\w+__(fill|tap|decap|diode|fakediode)|sg13g2_(fill|decap|antennanp))", text, re.MULTILINE):
        return netlist, 0, 0

    supply_nets = {match.group(2) for match in SUPPLY_CONNECTION.finditer(text)}
    statements = text.split(";")
    kept = []
    cells_removed = 0
    pins_removed = 0
    for statement in statements:
        instance = INSTANCE.match(statement)
        if instance and instance.group(1) not in KEYWORDS:
            if PHYSICAL_MASTER.match(instance.group(1)):
                cells_removed += 1
                continue
            statement, count = SUPPLY_CONNECTION.subn("", statement)
            if count:
                pins_removed += count
                statement = re.sub(r",\s*\)\s*$", ")", statement)
                statement = re.sub(r"\(\s*\)\s*$", "()", statement)
        kept.append(statement)
    text = ";".join(kept)

    # Supply ports and wires of the top, once nothing refers to them
    for net in supply_nets:
        name = re.escape(net.strip())
        uses = re.findall(r"(?<![\w\\$])" + name + r"(?![\w$])", text)
        declarations = re.findall(r"(?:^|;)\s*(?:input|output|inout|wire|supply0|supply1)\s+" + name + r"\s*(?=;)", text)
        ports = re.findall(r"[(,]\s*" + name + r"\s*(?=[,)])", text)
        if len(uses) > len(declarations) + len(ports):
            continue
        text = re.sub(r"(^|;)\s*(?:input|output|inout|wire|supply0|supply1)\s+" + name + r"\s*;", r"\1", text)
        text = re.sub(r"(module\s+\w+\s*\([^;]*?)\s*" + name + r"\s*,", r"\1", text, count=1)
        text = re.sub(r"(module\s+\w+\s*\([^;]*?),\s*" + name + r"\s*\)", r"\1)", text, count=1)

    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "simulation_netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy, cells_removed, pins_removed
