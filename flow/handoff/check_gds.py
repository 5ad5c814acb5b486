# Cell layouts of the block's GDS: every cell that the top uses has shapes, and the SRAMs are there
# klayout -zz -r flow/handoff/check_gds.py -rd gds_file=GDS -rd top=NAME -rd macros="MASTER ..."
import sys

import pya

layout = pya.Layout()
layout.read(gds_file)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"FAIL gds {gds_file}: no cell {top}")
    sys.exit(1)

used = [layout.cell(index) for index in top_cell.called_cells()]
empty = sorted(cell.name for cell in used if cell.is_empty() or cell.bbox().empty())
instances = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + 1

failed = False
for master in macros.split():
    count = instances.get(master, 0)
    if count == 0:
        print(f"FAIL gds macro {master}: not placed in {top}")
        failed = True
    else:
        print(f"PASS gds macro {master}: {count} placed")
if empty:
    print(f"FAIL gds {len(empty)} cells without layout, for example {empty[:5]}")
    failed = True
standard = sum(count for name, count in instances.items() if name.startswith("sky130_fd_sc_hd__"))
print(f"{len(used)} cells under {top}, {sum(instances.values())} placements, {standard} standard cells")
if standard == 0:
    print("FAIL gds no standard cells")
    failed = True
if failed:
    sys.exit(1)
print(f"PASS gds {gds_file}")
