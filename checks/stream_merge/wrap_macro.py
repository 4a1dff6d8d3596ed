# Bad input for the GDS merge: move one macro instance of a streamed level into a cell of its own
# Run as: klayout -zz -r wrap_macro.py -rd stream=IN.gds -rd out=OUT.gds
# The merge counts flat shapes from the macros placed in the level's top cell, so a macro placed one
# cell further down must make its level count check fail.

import klayout.db as db

layout = db.Layout()
layout.read(stream)
top = layout.top_cell()
macros = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0]
wrapper = layout.create_cell("MACRO_WRAPPER")
moved = False
for inst in top.each_inst():
    if inst.cell_index in macros:
        wrapper.insert(inst.cell_inst)
        inst.delete()
        moved = True
        break
if not moved:
    raise SystemExit("wrap_macro: the stream has no macro to move")
top.insert(db.CellInstArray(wrapper.cell_index(), db.Trans()))
layout.write(out)
