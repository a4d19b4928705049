#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys

import numpy as np

ORIENTATIONS = {
    "R0": (1, 0, 0, 1),
    "R90": (0, -1, 1, 0),
    "R180": (-1, 0, 0, -1),
    "R270": (0, 1, -1, 0),
    "MX": (1, 0, 0, -1),
    "MY": (-1, 0, 0, 1),
    "MXR90": (0, 1, 1, 0),
    "MYR90": (0, -1, -1, 0),
}
DEF_ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FS": "MX", "FN": "MY", "FW": "MXR90", "FE": "MYR90"}
COLOURS = [(0.05, 0.10, 0.55), (0.10, 0.45, 0.95), (0.10, 0.80, 0.85), (0.45, 0.85, 0.25), (1.00, 0.85, 0.10), (0.85, 0.15, 0.10)]
BANDS = 16
CELL_UM = 0.5
PICTURE_PX = 600

parser = argparse.ArgumentParser()
parser.add_argument("--top-out", required=True, help="sign-off output folder of the top")
parser.add_argument("--tile-out", required=True, help="sign-off output folder of the tile")
parser.add_argument("--placement", required=True, help="the top's database (.odb) or DEF")
parser.add_argument("--tile-lef", help="the tile's LEF, for the outline when the placement is a DEF")
parser.add_argument("--master", default="decoder_tile")
parser.add_argument("--count", type=int, default=8, help="placed tiles expected")
parser.add_argument("--power-net", default="VDD")
parser.add_argument("--ground-net", default="VSS")
parser.add_argument("--out", default="runs/decoder/ir")
args = parser.parse_args()


def fail(message):
    print(f"ir_maps: {message}")
    print("IR MAPS FAIL")
    sys.exit(1)


def require(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# placement

def transform(orient, size, location):
    a, b, c, d = ORIENTATIONS[orient]
    width, height = size
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, height))]
    dx = location[0] - min(x for x, y in corners)
    dy = location[1] - min(y for x, y in corners)
    return a, b, c, d, dx, dy


def place_points(points, placement):
    a, b, c, d, dx, dy = placement
    x, y = points[:, 0], points[:, 1]
    return np.column_stack((a * x + b * y + dx, c * x + d * y + dy))


def place_rect(rect, placement):
    x0, y0, x1, y1 = rect
    placed = place_points(np.array([(x0, y0), (x1, y1)]), placement)
    return (placed[:, 0].min(), placed[:, 1].min(), placed[:, 0].max(), placed[:, 1].max())


def odb_tiles(path):
    try:
        import odb
    except ImportError:
        fail("reading a database needs the odb module: run under openroad -python")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        fail(f"{path}: no block")
    scale = block.getDbUnitsPerMicron()
    tiles = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() != args.master:
            continue
        outline = []
        for box in master.getObstructions():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "OVERLAP":
                outline.append(tuple(value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        if not outline:
            fail(f"{path}: {args.master} has no OVERLAP shapes")
        bbox = inst.getBBox()
        tiles.append({
            "name": inst.getName(),
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
            "location": (bbox.xMin() / scale, bbox.yMin() / scale),
            "size": (master.getWidth() / scale, master.getHeight() / scale),
            "outline": outline,
        })
    return tiles


def lef_outline(path):
    text = open(require(path)).read()
    macro = re.search(rf"^\s*MACRO\s+{re.escape(args.master)}\s*$(.*?)^\s*END\s+{re.escape(args.master)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path}: no MACRO {args.master}")
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"{path}: {args.master} has no SIZE")
    outline = []
    in_obstruction = False
    layer = None
    for line in macro.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1:
            in_obstruction = False
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_obstruction and layer == "OVERLAP":
            outline.append(tuple(float(value) for value in words[1:5]))
    if not outline:
        fail(f"{path}: {args.master} has no OVERLAP shapes")
    return (float(size.group(1)), float(size.group(2))), outline


def def_tiles(path):
    if not args.tile_lef:
        fail("a DEF placement needs --tile-lef for the tile outline")
    size, outline = lef_outline(args.tile_lef)
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not components:
        fail(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    tiles = []
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: unparsed component: {statement.strip()[:80]}")
        if words[2] != args.master:
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        orient = DEF_ORIENTATIONS.get(placed.group(4)) if placed else None
        tiles.append({
            "name": words[1].replace("\\", ""),
            "orient": orient or "",
            "status": placed.group(1) if placed else "UNPLACED",
            "location": (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else (0.0, 0.0),
            "size": size,
            "outline": outline,
        })
    return tiles


def read_tiles(path):
    require(path)
    tiles = odb_tiles(path) if path.endswith(".odb") else def_tiles(path)
    for tile in tiles:
        if tile["status"] not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            fail(f"{path}: {tile['name']} is not placed ({tile['status']})")
        if tile["orient"] not in ORIENTATIONS:
            fail(f"{path}: {tile['name']} has an unknown orientation {tile['orient']!r}")
        tile["placement"] = transform(tile["orient"], tile["size"], tile["location"])
        tile["rects"] = [place_rect(rect, tile["placement"]) for rect in tile["outline"]]
        tile["bbox"] = place_rect((0, 0) + tile["size"], tile["placement"])
    if len(tiles) != args.count:
        names = " ".join(sorted(tile["name"] for tile in tiles)) or "none"
        fail(f"{path}: {len(tiles)} instances of {args.master} ({names}), {args.count} expected")
    return sorted(tiles, key=lambda tile: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", tile["name"])])


# sign-off results

def figure(path, name):
    with open(require(path)) as report:
        figures = json.load(report).get("figures", {})
    if not isinstance(figures.get(name), (int, float)):
        fail(f"{path}: no figure {name}")
    return float(figures[name])


def supply(path):
    drop_mv = figure(path, "ir_drop_mv")
    drop_pct = figure(path, "ir_drop_pct")
    if drop_pct <= 0:
        fail(f"{path}: ir_drop_pct is {drop_pct}, so the supply cannot be derived")
    return drop_mv, drop_pct, 100.0 * drop_mv / drop_pct


def read_voltages(path):
    names = []
    points = []
    with open(require(path), newline="") as table:
        rows = csv.reader(table)
        header = next(rows, [])
        wanted = ("Instance", "X location", "Y location", "Voltage")
        if not all(name in header for name in wanted):
            fail(f"{path}:1: no {', '.join(wanted)} columns in {','.join(header)[:80]}")
        instance = header.index("Instance")
        columns = [header.index(name) for name in wanted[1:]]
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields, {len(header)} expected")
                point = tuple(float(row[column]) for column in columns)
                if not all(math.isfinite(value) for value in point):
                    raise ValueError("not a finite number")
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line ({error}): {','.join(row)[:80]}")
            names.append(row[instance])
            points.append(point)
    if not points:
        fail(f"{path}: no points")
    return np.array(names), np.array(points)


# maps

def inside(points, rects):
    keep = np.zeros(len(points), dtype=bool)
    for x0, y0, x1, y1 in rects:
        keep |= (points[:, 0] >= x0) & (points[:, 0] <= x1) & (points[:, 1] >= y0) & (points[:, 1] <= y1)
    return keep


def nearest(points, pins):
    index = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        distance = (chunk[:, None, 0] - pins[None, :, 0]) ** 2 + (chunk[:, None, 1] - pins[None, :, 1]) ** 2
        index[start:start + 20000] = distance.argmin(axis=1)
    return index


# worst value in each cell, then every empty cell takes its neighbours' worst
# until the grid is full, which approximates the nearest point
def grid(points, bbox):
    x0, y0, x1, y1 = bbox
    columns = max(1, math.ceil((x1 - x0) / CELL_UM))
    rows = max(1, math.ceil((y1 - y0) / CELL_UM))
    cells = np.full((rows, columns), np.nan)
    column = np.clip(((points[:, 0] - x0) / CELL_UM).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - y0) / CELL_UM).astype(int), 0, rows - 1)
    np.fmax.at(cells, (row, column), points[:, 2])
    while np.isnan(cells).any():
        padded = np.pad(cells, 1, constant_values=np.nan)
        neighbours = np.full_like(cells, np.nan)
        for dy in (0, 1, 2):
            for dx in (0, 1, 2):
                neighbours = np.fmax(neighbours, padded[dy:dy + rows, dx:dx + columns])
        cells = np.where(np.isnan(cells), neighbours, cells)
    return cells


def colour(values, low, high):
    level = np.clip((values - low) / (high - low), 0.0, 1.0)
    level = np.minimum(np.floor(level * BANDS), BANDS - 1) / (BANDS - 1)
    anchors = np.linspace(0.0, 1.0, len(COLOURS))
    return [np.interp(level, anchors, [rgb[channel] for rgb in COLOURS]) for channel in range(3)]


def cell_mask(bbox, rects, shape):
    rows, columns = shape
    x = bbox[0] + (np.arange(columns) + 0.5) * CELL_UM
    y = bbox[1] + (np.arange(rows) + 0.5) * CELL_UM
    grid_x, grid_y = np.meshgrid(x, y)
    mask = np.zeros(shape, dtype=bool)
    for x0, y0, x1, y1 in rects:
        mask |= (grid_x >= x0) & (grid_x <= x1) & (grid_y >= y0) & (grid_y <= y1)
    return mask


def picture(path, tile, maps, low, high, lines):
    import klayout.db as kdb
    import klayout.lay as klay

    x0, y0, x1, y1 = tile["bbox"]
    margin = 20.0
    line = 16.0
    scale = min((PICTURE_PX - 2 * margin) / (x1 - x0), 240.0 / (y1 - y0))
    map_height = (y1 - y0) * scale
    bar = 12.0
    height = math.ceil(2 * margin + (len(lines["head"]) + len(lines["foot"]) + 3) * line + 2 * (map_height + 10) + bar + 14)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("grid-visible", "false")
    styles = {"outline": (0x000000, 1, 1), "notch": (0x808080, 5, 1), "worst": (0x000000, 1, 2), "bar": (0x000000, 1, 1), "text": (0x000000, 1, 1)}
    layers = {name: layout.layer(number, 0) for number, name in enumerate(styles, 1)}

    def text(string, x, y):
        top.shapes(layers["text"]).insert(kdb.DText(string, x, y))

    cursor = height - margin
    for string in lines["head"]:
        cursor -= line
        text(string, margin, cursor)

    images = []
    for title, values, worst in maps:
        cursor -= line + 4
        text(title, margin, cursor)
        cursor -= map_height + 6
        origin = (margin, cursor)

        def to_picture(x, y):
            return kdb.DPoint(origin[0] + (x - x0) * scale, origin[1] + (y - y0) * scale)

        red, green, blue = colour(values, low, high)
        mask = cell_mask(tile["bbox"], tile["rects"], values.shape)
        red, green, blue = (np.where(mask, channel, 1.0) for channel in (red, green, blue))
        rows, columns = values.shape
        image = klay.Image(columns, rows, red.ravel().tolist(), green.ravel().tolist(), blue.ravel().tolist())
        image.pixel_width = CELL_UM * scale
        image.pixel_height = CELL_UM * scale
        image.trans = kdb.DCplxTrans(1.0, 0, False, origin[0], origin[1])
        images.append(image)

        region = kdb.Region()
        for rect in tile["rects"]:
            corner0 = to_picture(rect[0], rect[1])
            corner1 = to_picture(rect[2], rect[3])
            region.insert(kdb.DBox(corner0, corner1).to_itype(layout.dbu))
        region.merge()
        for polygon in region.each():
            top.shapes(layers["outline"]).insert(polygon)
        notch = kdb.Region(kdb.DBox(to_picture(x0, y0), to_picture(x1, y1)).to_itype(layout.dbu)) - region
        top.shapes(layers["notch"]).insert(notch)
        marker = to_picture(worst[0], worst[1])
        top.shapes(layers["worst"]).insert(kdb.DBox(marker.x - 4, marker.y - 4, marker.x + 4, marker.y + 4))

    cursor -= bar + 10
    bar_width = PICTURE_PX - 2 * margin
    steps = np.linspace(low, high, 200).reshape(1, -1)
    red, green, blue = colour(steps, low, high)
    image = klay.Image(200, 1, red.ravel().tolist(), green.ravel().tolist(), blue.ravel().tolist())
    image.pixel_width = bar_width / 200
    image.pixel_height = bar
    image.trans = kdb.DCplxTrans(1.0, 0, False, margin, cursor)
    images.append(image)
    top.shapes(layers["bar"]).insert(kdb.DBox(margin, cursor, margin + bar_width, cursor + bar))
    cursor -= line
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        label = f"{low + fraction * (high - low):.2f} mV"
        x = margin + fraction * bar_width - fraction * 8 * len(label)
        text(label, x, cursor)

    cursor -= 4
    for string in lines["foot"]:
        cursor -= line
        text(string, margin, cursor)

    # show_layout makes a default layer list, so the styles replace it afterwards
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (rgb, pattern, width) in styles.items():
        properties = klay.LayerProperties()
        properties.source_layer_index = layers[name]
        properties.fill_color = rgb
        properties.frame_color = rgb
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    for image in images:
        view.insert_image(image)
    box = kdb.DBox(0, 0, PICTURE_PX, height)
    view.save_image_with_options(path, PICTURE_PX, height, 1, 1, 0, box, False)


# main

tiles = read_tiles(args.placement)
top_report = os.path.join(args.top_out, "report.json")
tile_report = os.path.join(args.tile_out, "report.json")
top_mv, top_pct, supply_mv = supply(top_report)
tile_supply_mv = supply(tile_report)[2]
if abs(tile_supply_mv - supply_mv) > 1.0:
    fail(f"the tile run's supply of {tile_supply_mv:.1f} mV is not the top run's {supply_mv:.1f} mV, so their drops do not add")

# tile run in the tile's own coordinates, top run at the tiles' supply pins
rails = [
    (args.power_net, "drop", lambda volts, supply: supply - 1000.0 * volts),
    (args.ground_net, "rise", lambda volts, supply: 1000.0 * volts),
]
own = {}
pins = {}
for net, word, to_mv in rails:
    path = os.path.join(args.tile_out, "ir", f"{net}.voltage.csv")
    names, table = read_voltages(path)
    own[net] = np.column_stack((table[:, 0], table[:, 1], to_mv(table[:, 2], tile_supply_mv)))
    outside = ~inside(own[net], tiles[0]["outline"])
    if outside.any():
        fail(f"{path}: {outside.sum()} of {len(outside)} points lie outside the {args.master} outline, "
             "so they are not in the tile's own coordinates")

    path = os.path.join(args.top_out, "ir", f"{net}.voltage.csv")
    names, table = read_voltages(path)
    pins[net] = (path, names, np.column_stack((table[:, 0], table[:, 1], to_mv(table[:, 2], supply_mv))))

# every tile point takes the top's drop at the nearest supply pin of its instance
for tile in tiles:
    tile["maps"] = []
    for net, word, to_mv in rails:
        path, names, table = pins[net]
        at_tile = table[names == tile["name"]]
        if len(at_tile) == 0:
            fail(f"{path}: no {net} pin of {tile['name']}")
        placed = place_points(own[net], tile["placement"])
        total = at_tile[nearest(placed, at_tile), 2] + own[net][:, 2]
        points = np.column_stack((placed, total))
        tile["maps"].append({
            "net": net,
            "word": word,
            "points": points,
            "worst": points[np.argmax(total)],
            "pins": len(at_tile),
            "top": float(at_tile[:, 2].max()),
            "own": float(own[net][:, 2].max()),
        })

low = min(float(entry["points"][:, 2].min()) for tile in tiles for entry in tile["maps"])
high = max(float(entry["points"][:, 2].max()) for tile in tiles for entry in tile["maps"])
if high - low < 0.1:
    low, high = low - 0.05, high + 0.05

os.makedirs(args.out, exist_ok=True)
own_worst = ", ".join(f"{entry['net']} {entry['word']} {entry['own']:.2f} mV" for entry in tiles[0]["maps"])
heading = f"{'instance':<10} {'orient':<6} {'location um':<20}"
for net, word, to_mv in rails:
    heading += f" {net + ' top':>8} {'tile':>6} {'sum':>6} {'%':>5}"
summary = [
    "Written by scripts/ir_maps.py (make ir-maps); do not edit.",
    f"top run {args.top_out}: supply {supply_mv:.0f} mV, worst {top_mv:.2f} mV ({top_pct:.2f}%), with every tile as a macro",
    f"tile run {args.tile_out}: the tile alone with its own workload activity, worst {own_worst}",
    f"placement {args.placement}",
    "",
    "The tile run's drop is taken against ideal supplies at the tile's own pins, so at each placement it is added to the",
    "top run's drop at those pins. Top is the worst supply pin of the instance in the top run, tile is the tile run's",
    "worst and sum is the two added. The maps add to each point of the tile run the drop at its nearest top pin.",
    "",
    heading + f" {'pins':>6}",
]
for tile in tiles:
    location = f"({tile['location'][0]:.3f}, {tile['location'][1]:.3f})"
    row = f"{tile['name']:<10} {tile['orient']:<6} {location:<20}"
    foot = []
    for entry in tile["maps"]:
        total = entry["top"] + entry["own"]
        row += f" {entry['top']:>8.2f} {entry['own']:>6.2f} {total:>6.2f} {100 * total / supply_mv:>5.2f}"
        foot.append(f"{entry['net']}: top {entry['top']:.2f} + tile {entry['own']:.2f} = {total:.2f} mV "
                    f"({100 * total / supply_mv:.2f}% of {supply_mv:.0f} mV), {entry['pins']} top pin{'s' if entry['pins'] > 1 else ''}")
    power, ground = tile["maps"]
    summary.append(row + f" {power['pins']:>3}/{ground['pins']}")

    maps = []
    for entry in tile["maps"]:
        worst = entry["worst"]
        title = f"{entry['net']} {entry['word']}: worst {worst[2]:.2f} mV ({100 * worst[2] / supply_mv:.2f}%) at ({worst[0]:.1f}, {worst[1]:.1f}) um"
        maps.append((title, grid(entry["points"], tile["bbox"]), worst))
    x0, y0, x1, y1 = tile["bbox"]
    lines = {
        "head": [
            f"{tile['name']} ({args.master}) {tile['orient']}, ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) um",
            "Tile drop: from the tile's own run, with its own workload activity.",
            "Top drop: from the top run, which treats the tile as a macro, taken",
            "at the tile's top pin nearest each point. The two are added.",
        ],
        "foot": foot + ["scale common to all tiles; square: worst point; hatched: notch"],
    }
    picture(os.path.join(args.out, f"{tile['name']}.png"), tile, maps, low, high, lines)

with open(os.path.join(args.out, "summary.txt"), "w") as output:
    output.write("\n".join(summary) + "\n")
print("\n".join(summary))
print(f"ir_maps: {len(tiles)} tile pictures and summary.txt written to {args.out}")
