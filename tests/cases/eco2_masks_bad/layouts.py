#!/usr/bin/env python3
"""usage: layouts.py FOLDER -- a small layout in GDS text, and copies changed on M3 and V2, on M8 and V7, by a
moved cell, and only in the order of cells and shapes with a cell renamed"""
import os
import sys

folder = sys.argv[1]
CHANGES = ("base", "metal", "top_metal", "moved_cell", "reordered")


def box(layer, x0, y0, x1, y1):
    return ["BOUNDARY", f"LAYER {layer}", "DATATYPE 0",
            f"XY {x0}: {y0}", f"{x0}: {y1}", f"{x1}: {y1}", f"{x1}: {y0}", f"{x0}: {y0}", "ENDEL"]


def path(layer, width, points):
    lines = ["PATH", f"LAYER {layer}", "DATATYPE 0", "PATHTYPE 0", f"WIDTH {width}"]
    lines += [("XY " if index == 0 else "") + f"{x}: {y}" for index, (x, y) in enumerate(points)]
    return lines + ["ENDEL"]


def reference(name, x, y):
    return ["SREF", f"SNAME {name}", f"XY {x}: {y}", "ENDEL"]


def text(layer, x, y, string):
    return ["TEXT", f"LAYER {layer}", "TEXTTYPE 2", f"XY {x}: {y}", f"STRING {string}", "ENDEL"]


def cell(name, elements, reverse):
    elements = list(reversed(elements)) if reverse else elements
    return ["BGNSTR 1/1/2025 0:00:00 1/1/2025 0:00:00", f"STRNAME {name}", *sum(elements, []), "ENDSTR"]


def layout(change):
    reverse = change == "reordered"
    via_name = "via12_renamed" if reverse else "via12"
    inverter = [box(7, 80, 0, 100, 1080), box(18, 40, 400, 112, 472), box(19, 0, 380, 216, 452),
                box(100, 0, 0, 216, 1080)]
    via = [box(19, 0, 0, 288, 72), box(21, 108, 0, 180, 72), box(20, 108, -36, 180, 108)]
    m3 = [(0, 2000), (3000, 2000)] + ([(3000, 2600)] if change == "metal" else [])
    v2 = (1500, 1964, 1572, 2036) if change == "metal" else (1400, 1964, 1472, 2036)
    m8 = [(0, 4200), (4000, 4200)] if change == "top_metal" else [(0, 4000), (4000, 4000)]
    v7 = (3800, 3964, 3872, 4036) if change == "top_metal" else (3900, 3964, 3972, 4036)
    second = (1200, 0) if change == "moved_cell" else (1000, 0)
    top = [reference("INVx1", 0, 0), reference("INVx1", *second), reference(via_name, 500, 1964),
           path(30, 72, m3), box(25, *v2), path(80, 288, m8), box(75, *v7), text(80, 100, 4000, "clk")]
    cells = [cell("INVx1", inverter, reverse), cell(via_name, via, reverse), cell("ofe_top", top, reverse)]
    if reverse:
        cells.reverse()
    lines = ["HEADER 600", "BGNLIB 1/1/2025 0:00:00 1/1/2025 0:00:00", "LIBNAME LIB", "UNITS 0.00025 2.5e-10"]
    return "\n".join(lines + sum(cells, []) + ["ENDLIB"]) + "\n"


os.makedirs(folder, exist_ok=True)
for change in CHANGES:
    with open(os.path.join(folder, f"{change}.txt"), "w") as target:
        target.write(layout(change))
