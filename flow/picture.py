# ============================================================================
# picture.py : floorplan picture with cell density and pins
# ============================================================================

import os
import re
import sys

import numpy as np

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Drawing settings
# ----------------------------------------------------------------------------

# Density tiles are square and a whole number of rows high. Tile lines
# that cut rows give every other tile one row more, and the map stripes.
ROWS_PER_TILE = 8

# Sizes in pixels
MARGIN_SIDE = 118
MARGIN_EDGE = 62
TICK        = 9
TEXT        = 17
TEXT_SMALL  = 13

BACKGROUND  = 0xFFFFFF
DIE_FRAME   = 0x303030
MACRO_FILL  = 0x5D6D7E
MACRO_FRAME = 0x1C2833
MACRO_TEXT  = 0xFFFFFF
MACRO_SIZE  = 0xD5DBDF
TITLE_TEXT  = 0x202020

# Density from the lowest band up, one colour each 10%
DENSITY_COLOURS = [
    0xFFFBEA, 0xFFF3C4, 0xFFE79A, 0xFFD56B, 0xFDBB47,
    0xF99B2E, 0xF0761F, 0xDD4E16, 0xBB2A12, 0x8A1409,
]

# Pin groups, by name, first match wins
PIN_GROUPS = [
    ("ring in",      r"ring_(in_|clk|rst_n)", 0xA04000),
    ("ring out",     r"ring_out_",            0xA04000),
    ("Ethernet in",  r"s_axis_",              0x1F5FBF),
    ("Ethernet out", r"m_axis_",              0x0B7A75),
    ("clk, rst_n",   r"(clk|rst_n)$",         0x202020),
    ("baseband 0",   r"bb0_",                 0x2E7D32),
    ("baseband 1",   r"bb1_",                 0x7B3FB5),
    ("scan",         r"(scan_|test_mode)",    0x6B6B6B),
]
OTHER_PINS = 0x888888

# Spare groups, in pixels, and those with a spare wired in
SPARE_SIZE   = 4
SPARE_COLOUR = 0x1B4F9C
USED_SIZE    = 9
USED_COLOUR  = 0x00B050


def main():
    list_path, png_path = sys.argv[1:3]
    width = int(os.environ.get("PICTURE_WIDTH", "1600"))

    # ------------------------------------------------------------------------
    # Objects from the layout
    # ------------------------------------------------------------------------

    design = die = core = None
    macros = []
    cells = []
    pins = []
    spares = []
    with open(list_path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            kind = fields[0] if fields else ""
            try:
                if kind == "design":
                    design = fields[1]
                elif kind == "die":
                    die = db.DBox(*map(float, fields[1:5]))
                elif kind == "core":
                    core = db.DBox(*map(float, fields[1:5]))
                elif kind == "macro":
                    macros.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
                elif kind == "cell":
                    cells.append([float(value) for value in fields[1:5]])
                elif kind == "pin":
                    pins.append((fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
                elif kind == "spare":
                    spares.append((fields[1], int(fields[2]), db.DBox(*map(float, fields[3:7]))))
                else:
                    raise ValueError(kind)
            except (ValueError, TypeError, IndexError):
                sys.exit(f"picture: {list_path}:{number}: cannot read '{line.strip()}'")
    if any(item is None for item in (design, die, core)) or not macros or not cells or not pins:
        sys.exit(f"picture: {list_path} lacks the design, die, core, macros, cells or pins")

    scale = die.width() / (width - 2 * MARGIN_SIDE)
    height = int(round(die.height() / scale)) + 2 * MARGIN_EDGE
    frame = db.DBox(die.left - MARGIN_SIDE * scale, die.bottom - MARGIN_EDGE * scale,
                    die.right + MARGIN_SIDE * scale, die.top + MARGIN_EDGE * scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design)
    styles = []

    def layer(fill, frame_colour=None, hollow=False):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((len(styles) + 1, fill, frame_colour if frame_colour is not None else fill, hollow))
        return top.shapes(index)

    generator = db.TextGenerator.default_generator()

    def text(shapes, string, size, x, y, align="centre"):
        region = generator.text(string, layout.dbu, size * scale / generator.dheight())
        box = region.bbox()
        if align == "centre":
            dx = x / layout.dbu - box.center().x
        elif align == "right":
            dx = x / layout.dbu - box.right
        else:
            dx = x / layout.dbu - box.left
        dy = y / layout.dbu - box.center().y
        shapes.insert(region.moved(int(round(dx)), int(round(dy))))
        return box.width() * layout.dbu

    def text_length(string, size):
        region = generator.text(string, layout.dbu, size * scale / generator.dheight())
        return region.bbox().width() * layout.dbu

    # ------------------------------------------------------------------------
    # Standard-cell density per tile
    # ------------------------------------------------------------------------

    boxes = np.array(cells) - [core.left, core.bottom, core.left, core.bottom]
    tile = ROWS_PER_TILE * np.min(boxes[:, 3] - boxes[:, 1])
    if np.any(boxes[:, 2] - boxes[:, 0] > tile) or np.any(boxes[:, 3] - boxes[:, 1] > tile):
        sys.exit(f"picture: a standard cell is wider or taller than the {tile:.1f} um tile")

    # A cell is cut at the tile lines and counts in up to four tiles
    columns = int(np.ceil(core.width() / tile))
    rows = int(np.ceil(core.height() / tile))
    area = np.zeros((columns, rows))
    for column_offset in (0, 1):
        for row_offset in (0, 1):
            column = np.floor(boxes[:, 0] / tile).astype(int) + column_offset
            row = np.floor(boxes[:, 1] / tile).astype(int) + row_offset
            x0 = np.maximum(boxes[:, 0], column * tile)
            x1 = np.minimum(boxes[:, 2], (column + 1) * tile)
            y0 = np.maximum(boxes[:, 1], row * tile)
            y1 = np.minimum(boxes[:, 3], (row + 1) * tile)
            part = np.clip(x1 - x0, 0, None) * np.clip(y1 - y0, 0, None)
            inside = (part > 0) & (column < columns) & (row < rows)
            np.add.at(area, (column[inside], row[inside]), part[inside])

    # Tiles at the core's north and east edges are cut short
    tile_widths = np.minimum(tile, core.width() - np.arange(columns) * tile)
    tile_heights = np.minimum(tile, core.height() - np.arange(rows) * tile)
    density = area / np.outer(tile_widths, tile_heights)
    bands = np.minimum((density * len(DENSITY_COLOURS)).astype(int), len(DENSITY_COLOURS) - 1)
    band_shapes = [layer(colour) for colour in DENSITY_COLOURS]
    for column, row in zip(*np.nonzero(area)):
        x = core.left + column * tile
        y = core.bottom + row * tile
        band_shapes[bands[column, row]].insert(db.DBox(x, y, x + tile_widths[column], y + tile_heights[row]))

    # ------------------------------------------------------------------------
    # Die and macros
    # ------------------------------------------------------------------------

    layer(DIE_FRAME, hollow=True).insert(die)

    macro_shapes = layer(MACRO_FILL, MACRO_FRAME)
    macro_text = layer(MACRO_TEXT)
    macro_size = layer(MACRO_SIZE)
    for name, master, box in macros:
        macro_shapes.insert(box)

        # Wrapper name and memory size
        label = re.split(r"[./]", name)
        label = label[-2] if len(label) > 1 else label[0]
        words = re.search(r"\d+P_\d+x\d+", master)
        size = words.group(0).replace("_", " ") if words else master
        name_size = min(TEXT, 0.38 * box.height() / scale)
        size_size = min(TEXT_SMALL, 0.29 * box.height() / scale)
        centre = box.center()
        text(macro_text, label, name_size, centre.x, centre.y + 0.6 * size_size * scale)
        text(macro_size, size, size_size, centre.x, centre.y - 0.9 * name_size * scale)

    # ------------------------------------------------------------------------
    # Spare groups
    # ------------------------------------------------------------------------

    def marker(shapes, centre, size):
        half = size * scale / 2
        shapes.insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    spare_shapes = layer(SPARE_COLOUR)
    used_shapes = layer(USED_COLOUR, SPARE_COLOUR)
    for name, used, box in spares:
        if used:
            marker(used_shapes, box.center(), USED_SIZE)
        else:
            marker(spare_shapes, box.center(), SPARE_SIZE)

    # ------------------------------------------------------------------------
    # Title and density key
    # ------------------------------------------------------------------------

    tick = TICK * scale
    gap = 8 * scale
    line = (TEXT + 5) * scale
    label_rows = {"north": [[], []], "south": [[], []]}

    def row_y(side, row):
        offset = tick + (row + 0.5) * line + 2 * scale
        return die.top + offset if side == "north" else die.bottom - offset

    title = layer(TITLE_TEXT)
    length = text(title, f"{design}   {die.width():,.0f} x {die.height():,.0f} um",
                  TEXT, die.left, row_y("north", 0), align="left")
    label_rows["north"][0].append((die.left, die.left + length))

    swatch = 12 * scale
    key_x = die.right - len(DENSITY_COLOURS) * swatch - 40 * scale
    key_y = row_y("south", 0)
    length = text(title, f"cell area per {tile:.1f} um tile  0%", TEXT_SMALL,
                  key_x - 4 * scale, key_y, align="right")
    for shapes in band_shapes:
        shapes.insert(db.DBox(key_x, key_y - swatch / 2, key_x + swatch, key_y + swatch / 2))
        key_x += swatch
    text(title, "100%", TEXT_SMALL, key_x + 4 * scale, key_y, align="left")
    label_rows["south"][0].append((key_x - len(DENSITY_COLOURS) * swatch - length, die.right))

    # Spare key below the density key
    if spares:
        key_y = row_y("south", 1)
        key_x = die.right
        if any(used for name, used, box in spares):
            key_x -= text_length("spare in use", TEXT_SMALL)
            text(title, "spare in use", TEXT_SMALL, key_x, key_y, align="left")
            key_x -= 10 * scale
            marker(used_shapes, db.DPoint(key_x, key_y), USED_SIZE)
            key_x -= 24 * scale
        key_x -= text_length("spare group", TEXT_SMALL)
        text(title, "spare group", TEXT_SMALL, key_x, key_y, align="left")
        key_x -= 10 * scale
        marker(spare_shapes, db.DPoint(key_x, key_y), SPARE_SIZE)
        label_rows["south"][1].append((key_x - 10 * scale, die.right))

    # ------------------------------------------------------------------------
    # Pins and their groups
    # ------------------------------------------------------------------------

    groups = {}
    for name, side, box in pins:
        label, colour = next(((label, colour) for label, pattern, colour in PIN_GROUPS
                              if re.match(pattern, name)),
                             (re.sub(r"\[\d+\]$", "", name), OTHER_PINS))
        group = groups.setdefault((side, label), {"colour": colour, "boxes": []})
        group["boxes"].append(box)

    # One tick a pin, outside the die edge
    group_shapes = {}
    for (side, label), group in sorted(groups.items()):
        if group["colour"] not in group_shapes:
            group_shapes[group["colour"]] = layer(group["colour"])
        shapes = group_shapes[group["colour"]]
        for box in group["boxes"]:
            centre = box.center()
            if side in ("north", "south"):
                half = max(box.width(), scale) / 2
                base = die.top if side == "north" else die.bottom - tick
                shapes.insert(db.DBox(centre.x - half, base, centre.x + half, base + tick))
            else:
                half = max(box.height(), scale) / 2
                base = die.right if side == "east" else die.left - tick
                shapes.insert(db.DBox(base, centre.y - half, base + tick, centre.y + half))

    # A label is centred on its group. On the long edges it moves to the
    # outer row, then along it, when it would overlap another label. On the
    # short edges labels run from the top down, each one line below the last.
    for side in ("north", "south", "west", "east"):
        entries = []
        for (group_side, label), group in groups.items():
            if group_side == side:
                extent = db.DBox()
                for box in group["boxes"]:
                    extent += box
                middle = extent.center().x if side in ("north", "south") else extent.center().y
                entries.append((middle, label, group["colour"]))

        last_y = None
        for middle, label, colour in sorted(entries, reverse=side in ("west", "east")):
            shapes = group_shapes[colour]
            if side in ("north", "south"):
                length = text_length(label, TEXT)
                begin = middle - length / 2
                taken = label_rows[side]
                free = [row for row in (0, 1)
                        if all(begin + length + gap <= left or begin >= right + gap for left, right in taken[row])]
                row = free[0] if free else 1
                if not free:
                    begin = max([begin] + [right + gap for left, right in taken[row]])
                taken[row].append((begin, begin + length))
                text(shapes, label, TEXT, begin, row_y(side, row), align="left")
            else:
                y = middle if last_y is None else min(middle, last_y - line)
                last_y = y
                if side == "west":
                    text(shapes, label, TEXT, die.left - tick - gap, y, align="right")
                else:
                    text(shapes, label, TEXT, die.right + tick + gap, y, align="left")

    # ------------------------------------------------------------------------
    # Picture
    # ------------------------------------------------------------------------

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, fill, frame_colour, hollow in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.save_image_with_options(png_path, width, height, 0, 2, 0, frame, False)
    print(f"picture: {png_path}, {width} x {height} pixels, {len(macros)} macros, "
          f"{len(cells)} cells, {len(spares)} spare groups, {len(pins)} pins")


if __name__ == "__main__":
    main()
