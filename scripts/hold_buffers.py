"""usage: hold_buffers.py DEF [LIMIT] -- area of the hold repair's buffers (instances holdN) against the
standard-cell area, fill, taps and decaps left out"""
import re
import sys

from layout_cells import fail, standard_cells

check = "hold_buffers"
if len(sys.argv) not in (2, 3):
    fail(check, __doc__)
limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.08
# spare cells are counted apart
all_cells = standard_cells(check, sys.argv[1])
cells = [cell for cell in all_cells if not cell[0].startswith("spare_")]
spares = [cell for cell in all_cells if cell[0].startswith("spare_")]
hold = [cell for cell in cells if re.fullmatch(r"hold(_arc)?\d+", cell[0])]
total = sum(area for _, _, area in cells)
hold_area = sum(area for _, _, area in hold)
share = hold_area / total
print(f"{check}: {len(hold)} hold buffers, {hold_area:.1f} um2 of {total:.1f} um2 standard cells, "
      f"{100 * share:.2f}% against {100 * limit:.0f}%")
if spares:
    spare_area = sum(area for _, _, area in spares)
    print(f"{check}: {len(spares)} spare cells ({spare_area:.1f} um2) apart; with them the hold buffers are "
          f"{100 * hold_area / (total + spare_area):.2f}%")
if share >= limit:
    fail(check, f"hold buffers take {100 * share:.2f}% of the standard-cell area")
print(f"PASS: {check}")
