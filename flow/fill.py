#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fill.py: tiles for the kit's filler, extra fill and merge
# ----------------------------------------------------------------------

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as db

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

EDGE_SEAL   = (39, 0)
DIE_AREA    = (189, 4)
TRANS       = (26, 0)
CONT        = (6, 0)
NWELL       = (31, 0)
NBULAY      = (32, 0)
PWELL_BLOCK = (46, 21)
TOPMETAL2   = 134

DRAWN  = 0
PIN    = 2
MASK   = 20
FILLER = 22
NOFILL = 23
SLIT   = 24

ACTIV   = 1
GATPOLY = 5

FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126}

# The macros draw Activ to Metal4, and fill keeps out of them there.
MACRO_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4"]

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

# Spacing in um from the kit's filler rules. Fill keeps its layer's
# spacing to drawn shapes from the die edge too, so that whatever the
# chip draws beyond the edge is clear of it.
EDGE = {"Activ": 0.42, "GatPoly": 1.1, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42,
        "Metal5": 0.42, "TopMetal1": 3.0}
FILL_SPACE = {"Activ": 0.42, "GatPoly": 0.8, "Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42,
              "Metal5": 0.42, "TopMetal1": 3.0}

# Extra fill goes in where the kit's filler left room, in rectangles
# (um) tried in turn, until the tile reaches the target density. Strips
# of the minimum width follow the squares into the channels between
# wires.
SHAPES = [(2.0, 2.0), (1.0, 4.0), (4.0, 1.0), (1.0, 1.0)]

# Activ has room only outside the rows and the macros, and larger
# squares waste less of it on spacing.
ACTIV_SHAPES = [(4.0, 4.0), (3.0, 3.0), (2.0, 2.0), (1.0, 4.0), (4.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0)]

# The targets sit between the kit's global minimum and maximum with room
# for tiles that cannot reach them.
EXTRA = {
    "Activ":     {"shapes": ACTIV_SHAPES, "target": 0.45},
    "Metal1":    {"shapes": SHAPES, "target": 0.42, "to_trans": 1.0},
    "Metal2":    {"shapes": SHAPES, "target": 0.48, "to_trans": 1.0},
    "Metal3":    {"shapes": SHAPES, "target": 0.46, "to_trans": 1.0},
    "Metal4":    {"shapes": SHAPES, "target": 0.44, "to_trans": 1.0},
    "Metal5":    {"shapes": SHAPES, "target": 0.44, "to_trans": 1.0},
    "TopMetal1": {"shapes": [(5.0, 10.0), (5.0, 5.0)], "target": 0.32, "to_trans": 4.9},
}

# Activ fill spacing (AFil.c, c1, d, e, i and GFil.d)
ACTIV_TO_ACTIV       = 0.42
ACTIV_TO_POLY        = 1.1
ACTIV_TO_WELL_EDGE   = 1.0
ACTIV_TO_TRANS       = 1.0
ACTIV_TO_PWELL_BLOCK = 1.5

# Extra fill is placed per pocket and then snapped to the manufacturing
# grid, which moves an edge by up to half a grid step, so every space
# gets one step more.
GRID  = 0.005
SLACK = 0.005

# Tiles are this far apart, the largest fill-to-fill space (TM1Fil.b
# with the kit filler's own allowance), so that the kit's fill from two
# tiles never meets.
TILE_GAP = 3.05


class FillError(Exception):
    pass


def read(path, top_name=None):
    if not Path(path).is_file():
        raise FillError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise FillError(f"cannot read {path}: {error}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise FillError(f"{path} has {len(tops)} top cells, not one")
        return layout, tops[0]
    top = layout.cell(top_name)
    if top is None:
        raise FillError(f"{path} has no cell {top_name}")
    return layout, top


def region(layout, cell, layer, datatype=DRAWN):
    # A region made straight from the iterator still reads the layout,
    # and empties once that layout is gone, so the shapes are copied.
    shapes = db.Region()
    index = layout.find_layer(layer, datatype)
    if index is not None:
        shapes.insert(cell.begin_shapes_rec(index))
    return shapes


def die_box(layout, top):
    index = layout.find_layer(*DIE_AREA)
    shapes = [] if index is None else list(top.shapes(index).each())
    if len(shapes) != 1 or not shapes[0].is_box():
        raise FillError(f"{top.name} has {len(shapes)} die area shapes on {DIE_AREA[0]}/{DIE_AREA[1]}, not one box")
    return shapes[0].box


def macro_boxes(top, prefix):
    return [instance.bbox() for instance in top.each_inst() if instance.cell.name.startswith(prefix)]


def box_list(box):
    return [box.left, box.bottom, box.right, box.top]


# ----------------------------------------------------------------------
# Tiles for the kit's filler
# ----------------------------------------------------------------------

def partition(die, size):
    columns = max(1, math.ceil(die.width() / size))
    rows = max(1, math.ceil(die.height() / size))
    xs = [die.left + round(die.width() * index / columns) for index in range(columns + 1)]
    ys = [die.bottom + round(die.height() * index / rows) for index in range(rows + 1)]
    for row in range(rows):
        for column in range(columns):
            yield f"tile_{row}_{column}", db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])


def tiles(arguments):
    layout, top = read(arguments.input, arguments.top)
    to_dbu = 1 / layout.dbu

    # markers belong to the tiles alone, so the design must have none
    markers = [EDGE_SEAL, (TOPMETAL2, NOFILL)] + [(FILL_LAYERS[name], NOFILL) for name in MACRO_LAYERS]
    for layer, datatype in markers:
        index = layout.find_layer(layer, datatype)
        if index is not None and not top.shapes(index).is_empty():
            raise FillError(f"{top.name} already draws {layer}/{datatype}, which the fill tiles use as a marker")

    macros = macro_boxes(top, arguments.macro_prefix)
    if not macros:
        raise FillError(f"{top.name} has no instance of a cell named {arguments.macro_prefix}*")

    die = die_box(layout, top)
    inner = die.enlarged(-round(min(EDGE.values()) * to_dbu), -round(min(EDGE.values()) * to_dbu))
    half_gap = round(TILE_GAP * to_dbu / 2)
    halo = round(arguments.halo * to_dbu)

    out_dir = Path(arguments.output)
    out_dir.mkdir(parents=True, exist_ok=True)
    names = []
    for name, cell_box in partition(die, round(arguments.tile * to_dbu)):
        core = cell_box.enlarged(-half_gap, -half_gap)
        core = db.Box(core.left if cell_box.left > die.left else inner.left,
                      core.bottom if cell_box.bottom > die.bottom else inner.bottom,
                      core.right if cell_box.right < die.right else inner.right,
                      core.top if cell_box.top < die.top else inner.top)
        window = cell_box.enlarged(halo, halo) & die
        clip = layout.cell(layout.clip(top.cell_index(), window))
        clip.name = name

        # The kit's filler fills the holes of EdgeSeal, which the chip
        # draws, so each tile lends it a ring whose hole is its core.
        clip.shapes(layout.layer(*EDGE_SEAL)).insert(db.Region(window) - db.Region(core))

        # no fill in the macros on their own layers, no TopMetal2 fill
        for layer_name in MACRO_LAYERS:
            shapes = clip.shapes(layout.layer(FILL_LAYERS[layer_name], NOFILL))
            for box in macros:
                if box.overlaps(window):
                    shapes.insert(box & window)
        clip.shapes(layout.layer(TOPMETAL2, NOFILL)).insert(window)

        options = db.SaveLayoutOptions()
        options.select_cell(clip.cell_index())
        layout.write(str(out_dir / f"{name}.gds"), options)
        layout.prune_cell(clip.cell_index(), -1)
        (out_dir / f"{name}.json").write_text(json.dumps({"die": box_list(die), "cell": box_list(cell_box),
                                                          "core": box_list(core)}) + "\n")
        names.append(name)

    (out_dir / "tiles.txt").write_text("".join(f"{name}\n" for name in names))
    print(f"fill tiles: die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, "
          f"{len(names)} tiles of about {arguments.tile:g} um, {len(macros)} macros kept clear")
    return 0


# ----------------------------------------------------------------------
# Extra fill in one tile after the kit's filler
# ----------------------------------------------------------------------

def thin(shapes, keep):
    """Keeps a share of the shapes, spread evenly in row order."""
    boxes = sorted((shape.bbox() for shape in shapes.each()), key=lambda box: (box.bottom, box.left))
    kept = db.Region()
    for index, box in enumerate(boxes):
        if math.floor((index + 1) * keep) > math.floor(index * keep):
            kept.insert(box)
    return kept


def apart(shapes, half):
    """Drops shapes until no two are closer than twice half. Each pocket
    of the free region takes its own grid, so shapes from two pockets
    that nearly meet can come closer than the fill space."""
    boxes = [shape.bbox() for shape in shapes.each()]
    grown = db.Region([box.enlarged(half, half) for box in boxes])
    single = {(box.width() + 2 * half, box.height() + 2 * half) for box in boxes}
    crowded = db.Region([polygon for polygon in grown.merged().each()
                         if not (polygon.is_box() and (polygon.bbox().width(), polygon.bbox().height()) in single)])
    if crowded.is_empty():
        return shapes
    kept = db.Region()
    taken = db.Region()
    for box in sorted(boxes, key=lambda box: (box.bottom, box.left)):
        zone = db.Region(box.enlarged(half, half))
        if not zone.interacting(crowded).is_empty():
            if not zone.interacting(taken).is_empty():
                continue
            taken.insert(box.enlarged(half, half))
        kept.insert(box)
    return kept


def extra_fill(layout, free, shapes, space, needed):
    """Fill of free with the rectangles in turn, each pass aligned to its
    own pockets, until the area needed is placed."""
    to_dbu = 1 / layout.dbu
    grid = round(GRID * to_dbu)
    margin = round(space * to_dbu)
    placed = db.Region()
    remaining = free
    for width, height in shapes:
        if needed <= 0 or remaining.is_empty():
            break
        box = db.Box(0, 0, round(width * to_dbu), round(height * to_dbu))
        pattern = layout.create_cell(f"pattern_{width:g}x{height:g}")
        pattern.shapes(layout.layer(0, 0)).insert(box)
        holder = layout.create_cell("holder")
        holder.fill_region(remaining, pattern.cell_index(), box,
                           db.Vector(box.width() + margin, 0), db.Vector(0, box.height() + margin), None,
                           None, db.Vector(0, 0), None)
        candidates = apart(db.Region(holder.begin_shapes_rec(layout.layer(0, 0))).snapped(grid, grid),
                           round((space - SLACK) * to_dbu / 2))
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(pattern.cell_index())
        area = candidates.area()
        if area > needed:
            candidates = thin(candidates, needed / area)
        placed += candidates
        needed -= candidates.area()
        remaining -= candidates.sized(margin)
    return placed


def extra(arguments):
    layout, tile = read(arguments.input)
    to_dbu = 1 / layout.dbu
    limits = json.loads(Path(arguments.tile).read_text())
    die, cell_box = db.Box(*limits["die"]), db.Box(*limits["cell"])
    cell_area = cell_box.area()

    def get(layer, datatype=DRAWN):
        return region(layout, tile, *layer) if isinstance(layer, tuple) else region(layout, tile, layer, datatype)

    def sized(shapes, um):
        return shapes.sized(round(um * to_dbu))

    def allowed(name):
        # Fill from two tiles stays its layer's fill space apart, and its
        # edge space inside the die.
        half = math.ceil((FILL_SPACE[name] + SLACK) * to_dbu / 2)
        edge = round((EDGE[name] + SLACK) * to_dbu)
        return db.Region(cell_box.enlarged(-half, -half) & die.enlarged(-edge, -edge))

    trans = get(TRANS)
    fill = layout.create_cell("fill")
    report = []

    for name, layer in FILL_LAYERS.items():
        area = allowed(name)
        kit = get(layer, FILLER)
        kept = kit.inside(area)
        dropped = kit.count() - kept.count()

        # density so far in the tile's cell
        drawn = get(layer) + get(layer, PIN)
        if name == "Activ":
            drawn += get(ACTIV, MASK)
        present = (drawn & db.Region(cell_box)) + kept
        present -= get(layer, SLIT)
        density = present.area() / cell_area
        placed = db.Region()

        if name in EXTRA:
            rule = EXTRA[name]
            space = FILL_SPACE[name] + SLACK
            if name == "Activ":
                wells = get(NWELL) + get(NBULAY)
                pwell_block = get(PWELL_BLOCK)
                blocked = sized(drawn, ACTIV_TO_ACTIV + SLACK)
                blocked += sized(get(GATPOLY) + get(GATPOLY, PIN) + get(GATPOLY, FILLER) + get(CONT), ACTIV_TO_POLY + SLACK)
                blocked += sized(wells, ACTIV_TO_WELL_EDGE + SLACK) - sized(wells, -ACTIV_TO_WELL_EDGE - SLACK)
                blocked += sized(pwell_block, ACTIV_TO_PWELL_BLOCK + SLACK) - sized(pwell_block, -ACTIV_TO_PWELL_BLOCK - SLACK)
                blocked += sized(trans, ACTIV_TO_TRANS + SLACK)
            else:
                blocked = sized(drawn, EDGE[name] + SLACK) + sized(trans, rule["to_trans"] + SLACK)
            blocked += sized(kept, space) + get(layer, NOFILL) + get(layer, SLIT)
            needed = rule["target"] * cell_area - present.area()
            placed = extra_fill(layout, area - blocked, rule["shapes"], space, needed)

        shapes = fill.shapes(layout.layer(layer, FILLER))
        shapes.insert(kept)
        shapes.insert(placed)
        report.append(f"{name} {kept.count()}+{placed.count()}-{dropped} "
                      f"{density * 100:.1f}%>{(density + placed.area() / cell_area) * 100:.1f}%")

    options = db.SaveLayoutOptions()
    options.select_cell(fill.cell_index())
    layout.write(str(arguments.output), options)
    print(f"{Path(arguments.input).name}: kit+extra-dropped, density: " + ", ".join(report))
    return 0


# ----------------------------------------------------------------------
# Merge of the tiles' fill into the design
# ----------------------------------------------------------------------

def merge(arguments):
    layout, top = read(arguments.input, arguments.top)
    tile_dir = Path(arguments.tiles)
    names = (tile_dir / "tiles.txt").read_text().split() if (tile_dir / "tiles.txt").is_file() else []
    if not names:
        raise FillError(f"{tile_dir} lists no tiles")

    # fill goes flat into the top cell
    totals = {name: db.Region() for name in FILL_LAYERS}
    for name in names:
        tile_layout, tile = read(tile_dir / f"{name}.fill.gds")
        if tile_layout.dbu != layout.dbu:
            raise FillError(f"{name}.fill.gds has a database unit of {tile_layout.dbu}")
        for index in tile_layout.layer_indexes():
            info = tile_layout.get_info(index)
            if info.datatype != FILLER or info.layer not in FILL_LAYERS.values():
                raise FillError(f"{name}.fill.gds draws {info.layer}/{info.datatype}, which is not fill")
        for layer_name, layer in FILL_LAYERS.items():
            totals[layer_name] += region(tile_layout, tile, layer, FILLER)
    for layer_name, shapes in totals.items():
        top.shapes(layout.layer(FILL_LAYERS[layer_name], FILLER)).insert(shapes)

    # checks
    faults = []
    for datatype in range(256):
        shapes = region(layout, top, TOPMETAL2, datatype)
        if not shapes.is_empty():
            faults.append(f"{shapes.count()} TopMetal2 shapes on {TOPMETAL2}/{datatype}")
    macros = db.Region()
    for box in macro_boxes(top, arguments.macro_prefix):
        macros.insert(box)
    die = die_box(layout, top)
    for layer_name, shapes in totals.items():
        if shapes.is_empty():
            faults.append(f"no {layer_name} fill")
        if layer_name in MACRO_LAYERS and not (shapes & macros).is_empty():
            faults.append(f"{(shapes & macros).count()} {layer_name} fill shapes inside a macro")
        edge = round(EDGE[layer_name] / layout.dbu)
        outside = shapes - db.Region(die.enlarged(-edge, -edge))
        if not outside.is_empty():
            faults.append(f"{outside.count()} {layer_name} fill shapes closer than {EDGE[layer_name]:g} um to the die edge")
        notches = shapes.space_check(round(FILL_SPACE[layer_name] / layout.dbu))
        if not notches.is_empty():
            faults.append(f"{notches.count()} {layer_name} fill pairs closer than {FILL_SPACE[layer_name]:g} um")
    if len(layout.top_cells()) != 1:
        faults.append(f"{len(layout.top_cells())} top cells")
    if faults:
        raise FillError("; ".join(faults))

    # fill per layer
    area = die.area()
    print(f"{'layer':<10} {'shapes':>9} {'fill %':>7}")
    for layer_name, shapes in totals.items():
        print(f"{layer_name:<10} {shapes.count():>9} {shapes.area() / area * 100:>7.2f}")

    layout.write(str(arguments.output))
    print(f"fill merge: {arguments.output}, {len(names)} tiles, no TopMetal2 shape, no fill in the macros")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Fill of the merged GDS by tiles: the kit's filler, extra fill, merge.")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("tiles", help="cut the merged GDS into tiles for the kit's filler")
    step.add_argument("input")
    step.add_argument("output", help="folder of the tiles")
    step.add_argument("--top", required=True)
    step.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    step.add_argument("--halo", type=float, default=10.0, help="um of the design around each tile")
    step.add_argument("--macro-prefix", default="RM_IHPSG13_")

    step = steps.add_parser("extra", help="add fill where the kit's filler left room, in one tile")
    step.add_argument("input", help="tile filled by the kit's filler")
    step.add_argument("tile", help="the tile's limits, as the tiles step wrote them")
    step.add_argument("output", help="fill of the tile")

    step = steps.add_parser("merge", help="put the tiles' fill into the merged GDS and check it")
    step.add_argument("input")
    step.add_argument("tiles", help="folder of the tiles")
    step.add_argument("output")
    step.add_argument("--top", required=True)
    step.add_argument("--macro-prefix", default="RM_IHPSG13_")

    arguments = parser.parse_args()
    try:
        return {"tiles": tiles, "extra": extra, "merge": merge}[arguments.step](arguments)
    except FillError as error:
        print(f"fill {arguments.step}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
