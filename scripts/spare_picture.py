#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py  Picture of a level's cells with its spare islands
# ----------------------------------------------------------------------------
# Wrote doc/images/mlse_tile_spare_cells.png from the tile of run 61:
#   $PYTHON_EXE scripts/spare_picture.py --gds build/mlse_tile/6_final.gds \
#       --spare-list build/mlse_tile/reports/spare_cells.tsv \
#       --out doc/images/mlse_tile_spare_cells.png
import argparse
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SKIPPED = ("VIA", "FILLER", "DECAP")
CELLS = (1, 0)
TAPS = (2, 0)
SPARE = (3, 0)
ISLANDS = (4, 0)
OUTLINE = (5, 0)
ISLAND = re.compile(r"^spare_(\d+_\d+)_")


def read_spare_list(path):
    with open(path, encoding="utf-8", newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        sys.exit(f"spare_picture: {path} lists no cell")
    for number, row in enumerate(rows, 2):
        island = ISLAND.match(row.get("instance") or "")
        try:
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
        except (KeyError, TypeError, ValueError):
            island = None
        if not island or not row.get("cell"):
            sys.exit(f"spare_picture: {path} line {number} not understood")
        row["island"] = island.group(1)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="final GDS of the level")
    parser.add_argument("--spare-list", required=True, help="reports/spare_cells.tsv or the hand-off list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1400, help="picture height in pixels")
    parser.add_argument("--island-margin", type=float, default=0.6, help="frame around each island, um")
    parser.add_argument("--boundary", default="100/0", help="cell boundary layer, 100/0 in ASAP7")
    args = parser.parse_args()

    for path in (args.gds, args.spare_list):
        if not os.path.isfile(path):
            sys.exit(f"spare_picture: missing {path}")
    spares = read_spare_list(args.spare_list)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # Placed cells by the lower left corner of their boundary shape, where
    # the DEF places them, since pins and rails reach past it
    boundary_layer = layout.find_layer(db.LayerInfo.from_string(args.boundary))
    if boundary_layer is None:
        sys.exit(f"spare_picture: no layer {args.boundary} in {args.gds}")
    boundaries = {}
    placed = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(SKIPPED):
            continue
        if name not in boundaries:
            boundary = inst.cell.bbox(boundary_layer)
            boundaries[name] = inst.cell.bbox() if boundary.empty() else boundary
        box = boundaries[name].transformed(inst.cplx_trans)
        placed.setdefault((box.left, box.bottom), []).append((name, box))

    # Spare cells found among them by site and master
    spare_boxes = []
    islands = {}
    missing = []
    for row in spares:
        corner = (round(row["x"] / dbu), round(row["y"] / dbu))
        found = [box for name, box in placed.get(corner, [])
                 if name == row["cell"] or name.startswith(row["cell"] + "_")]
        if len(found) != 1:
            missing.append(row["instance"])
            continue
        spare_boxes.append(found[0])
        islands[row["island"]] = islands.get(row["island"], db.Box()) + found[0]
    if missing:
        sys.exit(f"spare_picture: {len(missing)} spare cells not found in {args.gds}: {', '.join(missing[:5])}")
    spare_corners = {(box.left, box.bottom) for box in spare_boxes}

    # Picture layout
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell(top.name)
    layers = {key: picture.layer(*key) for key in (CELLS, TAPS, SPARE, ISLANDS, OUTLINE)}
    for corner, items in placed.items():
        if corner in spare_corners:
            continue
        for name, box in items:
            cell.shapes(layers[TAPS if name.startswith("TAPCELL") else CELLS]).insert(box)
    for box in spare_boxes:
        cell.shapes(layers[SPARE]).insert(box)
    margin = round(args.island_margin / dbu)
    for box in islands.values():
        outer = box.enlarged(margin, margin)
        cell.shapes(layers[ISLANDS]).insert(db.Region(outer) - db.Region(box))
    outline = top.bbox()
    cell.shapes(layers[OUTLINE]).insert(db.Region(outline) - db.Region(outline.enlarged(-round(0.2 / dbu))))

    # Faint cells, strong islands
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    styles = [(CELLS, 0xd4d4d4, 0xbdbdbd), (TAPS, 0xa8a8a8, 0xa8a8a8), (OUTLINE, 0x000000, 0x000000),
              (ISLANDS, 0xc00000, 0xc00000), (SPARE, 0xe00000, 0x800000)]
    for (layer, datatype), fill, frame in styles:
        properties = lay.LayerProperties()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    width = round(args.height * outline.width() / outline.height())
    view.save_image(args.out, width, args.height)
    print(f"spare_picture: {len(spare_boxes)} spare cells in {len(islands)} islands, "
          f"{sum(len(items) for items in placed.values()) - len(spare_boxes)} other cells, {args.out}")


if __name__ == "__main__":
    main()
