import sys

import pya

# INPUTS
# -rd gds=IN.gds -rd out=OUT.gds, and optional -rd dx=UM (2.4): the first logic cell of the top
# cell that holds Activ moves dx to the right.
params = {name: globals().get(name) for name in ("gds", "out", "dx")}
for name in ("gds", "out"):
    if not params[name]:
        sys.exit(f"move_cell_gds: -rd {name}=... is missing")
try:
    dx = float(params["dx"] or 2.4)
except ValueError:
    sys.exit("move_cell_gds: dx must be a number")
layout = pya.Layout()
try:
    layout.read(params["gds"])
except RuntimeError as error:
    sys.exit(f"move_cell_gds: {params['gds']} cannot be read: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"move_cell_gds: {params['gds']} has {len(tops)} top cells, not one")
top = tops[0]

# CELL
activ = layout.find_layer(1, 0)
if activ is None:
    sys.exit(f"move_cell_gds: {params['gds']} has no Activ layer")
moved = None
for inst in top.each_inst():
    cell = inst.cell
    logic = cell.name.startswith("sg13g2_") and not any(word in cell.name for word in ("fill", "decap", "tap", "antenna"))
    if logic and not cell.bbox_per_layer(activ).empty():
        moved = inst
        break
if moved is None:
    sys.exit(f"move_cell_gds: no logic cell with Activ in {top.name}")
before = moved.trans.disp
moved.transform(pya.Trans(pya.Vector(round(dx / layout.dbu), 0)))
print(f"move_cell_gds: {moved.cell.name} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) "
      f"moved {dx:g} um to ({moved.trans.disp.x * layout.dbu:.3f}, {moved.trans.disp.y * layout.dbu:.3f})")

# OUTPUT
layout.write(params["out"])
print(f"move_cell_gds: wrote {params['out']}")
