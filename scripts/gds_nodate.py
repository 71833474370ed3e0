import sys

import klayout.db as db

in_file, out_file = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(in_file)
if layout.top_cells() == []:
    sys.exit(f"{in_file}: no top cell")

# dates in the library and structure headers would change the checksum of every rebuild
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"{out_file}: {len(layout.top_cells())} top cell(s), {layout.cells()} cells, no date stamps")
