import sys

import klayout.db as db

# GDS READ-BACK
layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["sst_lookup"]:
    sys.exit(f"{sys.argv[1]}: top cells {tops[:5]}, not sst_lookup alone")
box = layout.top_cell().dbbox()
print(f"READ gds top sst_lookup {box.width():.3f} x {box.height():.3f} um cells {layout.cells()}")
