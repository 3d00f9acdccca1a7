"""usage: slvt_share.py DEF [LIMIT] -- share of SLVT cells among the standard cells, fill, taps and decaps
left out"""
import sys

from layout_cells import fail, standard_cells

check = "slvt_share"
if len(sys.argv) not in (2, 3):
    fail(check, __doc__)
limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.25
def count(cells):
    flavours = {}
    for _, master, _ in cells:
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in ("R", "L", "SL"):
            fail(check, f"{master} is of no known threshold voltage")
        flavours[flavour] = flavours.get(flavour, 0) + 1
    return flavours


# spare cells are counted apart
all_cells = standard_cells(check, sys.argv[1])
cells = [cell for cell in all_cells if not cell[0].startswith("spare_")]
spares = [cell for cell in all_cells if cell[0].startswith("spare_")]
flavours = count(cells)
share = flavours.get("SL", 0) / len(cells)
print(f"{check}: {len(cells)} cells, RVT {flavours.get('R', 0)}, LVT {flavours.get('L', 0)}, "
      f"SLVT {flavours.get('SL', 0)}, {100 * share:.2f}% against {100 * limit:.0f}%")
if spares:
    spare_flavours = count(spares)
    with_spares = (flavours.get("SL", 0) + spare_flavours.get("SL", 0)) / len(all_cells)
    print(f"{check}: {len(spares)} spare cells apart, SLVT {spare_flavours.get('SL', 0)}; with them "
          f"{100 * with_spares:.2f}%")
if share > limit:
    fail(check, f"SLVT cells are {100 * share:.2f}% of the standard cells")
print(f"PASS: {check}")
