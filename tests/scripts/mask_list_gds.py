#!/usr/bin/env python3
# ============================================================================
# mask_list_gds.py : layouts for the mask list failure test
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

SITE_UM = 0.054
GATE = (7, 0)
LOGIC = re.compile(r"^(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(R|L|SL)$")


def write(layout, path):
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    print(f"mask_list_gds: wrote {path}")


def box(layout, cell, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(kdb.Box(x0, y0, x1, y1))


def via_cell(layout, name, lower, cut, upper):
    cell = layout.create_cell(name)
    for layer in (lower, cut, upper):
        box(layout, cell, layer, -36, -36, 36, 36)
    return cell


# ----------------------------------------------------------------------------
# Changes beyond the metal
# ----------------------------------------------------------------------------

def logic_instance(top):
    """The top's first logic cell instance in name and position order."""
    found = [(instance.cell.name, instance.trans.disp.x, instance.trans.disp.y, instance)
             for instance in top.each_inst() if LOGIC.match(instance.cell.name)]
    if not found:
        sys.exit("mask_list_gds: no logic cell instance in the top cell")
    return min(found, key=lambda entry: entry[:3])[3]


def move_cell(layout, top):
    instance = logic_instance(top)
    step = round(SITE_UM / layout.dbu)
    before = instance.trans.disp
    instance.transform(kdb.Trans(step, 0))
    print(f"mask_list_gds: {instance.cell.name} at ({before.x}, {before.y}) moved by {step} units, one site")


def change_gate(layout, top):
    master = logic_instance(top).cell
    shapes = master.shapes(layout.layer(*GATE))
    if shapes.is_empty():
        sys.exit(f"mask_list_gds: {master.name} has no gate shape")
    shape = next(iter(shapes.each()))
    shape.transform(kdb.Trans(0, 8))
    print(f"mask_list_gds: a gate shape of {master.name} raised by 8 units")


def copy_with(source, path, change):
    layout = kdb.Layout()
    layout.read(str(source))
    change(layout, layout.top_cell())
    write(layout, path)


# ----------------------------------------------------------------------------
# Small layouts from the kit's cells
# ----------------------------------------------------------------------------

def kit_layouts(platform, top_name, out):
    cells = kdb.Layout()
    cells.read(str(Path(platform) / "gds" / "asap7sc7p5t_28_R_220121a.gds"))
    step = round(SITE_UM / cells.dbu)
    row = [("TAPCELL_ASAP7_75t_R", 2), ("INVx1_ASAP7_75t_R", 4), ("NAND2xp33_ASAP7_75t_R", 5),
           ("DFFHQNx1_ASAP7_75t_R", 20), ("INVx1_ASAP7_75t_R", 4), ("TAPCELL_ASAP7_75t_R", 2)]

    def build(metal_change):
        layout = kdb.Layout()
        layout.dbu = cells.dbu
        top = layout.create_cell(top_name)
        x = 0
        for name, sites in row:
            master = cells.cell(name)
            if master is None:
                sys.exit(f"mask_list_gds: no {name} in the kit's GDS")
            target = layout.create_cell(name)
            target.copy_tree(master)
            top.insert(kdb.CellInstArray(target.cell_index(), kdb.Trans(x, 0)))
            x += sites * step
        via12 = via_cell(layout, "VIA_VIA12", (19, 0), (21, 0), (20, 0))
        box(layout, top, (20, 0), 0, 400, x, 472)
        box(layout, top, (20, 0), 0, 700, x // 2, 772)
        top.insert(kdb.CellInstArray(via12.cell_index(), kdb.Trans(300, 436)))
        if metal_change:
            via23 = via_cell(layout, "VIA_VIA23", (20, 0), (25, 0), (30, 0))
            top.shapes(layout.layer(20, 0)).clear()
            box(layout, top, (20, 0), 0, 400, x, 472)
            box(layout, top, (20, 0), 0, 700, x, 772)
            box(layout, top, (30, 0), 1200, 0, 1272, 1100)
            top.insert(kdb.CellInstArray(via12.cell_index(), kdb.Trans(1236, 736)))
            top.insert(kdb.CellInstArray(via23.cell_index(), kdb.Trans(1236, 436)))
        return layout, top

    write(build(False)[0], out / "base.gds")
    layout, top = build(True)
    write(layout, out / "metal.gds")
    for name, change in (("moved", move_cell), ("gate", change_gate)):
        layout, top = build(True)
        change(layout, top)
        write(layout, out / f"{name}.gds")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="aurochs_dbf")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--platform", help="kit platform folder: base, metal, moved and gate from its cells")
    source.add_argument("--eco", type=Path, help="ECO GDS: moved and gate copies of it")
    options = parser.parse_args()
    options.out.mkdir(parents=True, exist_ok=True)
    if options.platform:
        kit_layouts(options.platform, options.top, options.out)
    else:
        copy_with(options.eco, options.out / "moved.gds", move_cell)
        copy_with(options.eco, options.out / "gate.gds", change_gate)


if __name__ == "__main__":
    main()
