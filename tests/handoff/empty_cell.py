# Copy of a GDS with the layout of one cell removed
# klayout -zz -r tests/handoff/empty_cell.py -rd source=GDS -rd target=GDS -rd cell=NAME
import sys

import pya

layout = pya.Layout()
layout.read(source)
emptied = layout.cell(cell)
if emptied is None:
    sys.exit(f"no cell {cell} in {source}")
emptied.clear()
layout.write(target)
print(f"removed the layout of {cell}")
