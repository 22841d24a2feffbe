import re
import sys

# CELL COUNTS FROM THE YOSYS STATISTICS
# The last table of the report counts the whole design, submodules included.
text = open(sys.argv[1]).read()
table = text[text.rindex("=== design hierarchy ==="):]
counts = {}
for count, area, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s+(\S+_ASAP7_75t_\w+|fakeram\w*)\s*$", table, re.M):
    counts[cell] = (int(count), float(area) if area != "-" else 0.0)
if not counts:
    sys.exit("no cells found in " + sys.argv[1])

macros = sum(n for cell, (n, a) in counts.items() if cell.startswith("fakeram"))
cells = {cell: value for cell, value in counts.items() if not cell.startswith("fakeram")}
total = sum(n for n, a in cells.values())
area = sum(a for n, a in cells.values())
buffers = sum(n for cell, (n, a) in cells.items() if re.match(r"(BUF|HB)", cell))
ties = sum(n for cell, (n, a) in cells.items() if cell.startswith("TIE"))
flops = sum(n for cell, (n, a) in cells.items() if re.match(r"(DFF|SDF)", cell))
gates = sum(n for cell, (n, a) in cells.items() if cell.startswith("ICG"))
by_vt = {}
for cell, (n, a) in cells.items():
    vt = cell.rsplit("_", 1)[1]
    by_vt[vt] = by_vt.get(vt, 0) + n

print(f"standard_cells {total}")
print(f"logic_cells {total - buffers - ties}")
print(f"buffers {buffers}")
print(f"ties {ties}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"macros {macros}")
print(f"standard_cell_area_um2 {area:.1f}")
for vt in ("SL", "L", "R"):
    print(f"share_{vt}VT_pct {100.0 * by_vt.get(vt, 0) / total:.1f}")
