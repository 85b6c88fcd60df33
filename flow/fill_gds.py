# ----------------------------------------------------------------------
# fill_gds.py  :  density fill in tiles inside the seal ring
# ----------------------------------------------------------------------
# klayout -zz -r flow/fill_gds.py -rd gds_in=GDS -rd gds_out=GDS -rd top=NAME

import os
import sys

import klayout.db as db


def fail(message):
    sys.stderr.write(f"fill_gds: {message}\n")
    sys.stderr.flush()
    os._exit(1)


layout = db.Layout()
layout.read(gds_in)
design = layout.cell(top)
if design is None:
    fail(f"no cell {top} in {gds_in}")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


# ----------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------

# the seal ring's cell is flattened into the design, so that the top cell
# holds the design's own instances alone
seal_instances = [inst for inst in design.each_inst() if inst.cell.name.startswith("sealring")]
if len(seal_instances) != 1:
    fail(f"{len(seal_instances)} seal ring instances in {top}, not 1")
seal_cell = seal_instances[0].cell_index
seal_instances[0].flatten()
layout.prune_cell(seal_cell, -1)

# the fill area lies inside the seal ring's metal with a margin
seal_margin = 10.0
ring = db.Region(design.begin_shapes_rec(layer(39, 0))).merged()
openings = sorted((db.Region(ring.bbox()) - ring).each(), key=lambda polygon: polygon.area())
if not openings:
    fail("no opening inside the seal ring")
inside = db.Region(openings[-1]).sized(-um(seal_margin))

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

def outlines(prefixes, margin):
    region = db.Region()
    for inst in design.each_inst():
        if inst.cell.name.startswith(prefixes):
            region.insert(inst.bbox())
    return region.merged().sized(um(margin))


# bond pads and SRAMs take no fill at all
block_margin = 2.0
blocks = outlines(("bondpad_", "RM_IHPSG13"), block_margin)

# Every other cell keeps the front-end fill away, from its wells,
# diffusion and poly; metal fill may pass over cells, pads included, clear
# of their metal and of the areas that they bar from fill.
cell_margin = 1.2
cells = outlines(("sg13g2_",), cell_margin)
metal_bar = db.Region(design.begin_shapes_rec(layer(160, 0)))
metal_bar += db.Region(design.begin_shapes_rec(layer(26, 0)))
metal_bar = metal_bar.sized(um(1.0))

# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

# densities count over the whole die, as the kit's density rules do
die_area = design.bbox().area()


def tile_grid(width, height, space, area=None):
    """Every tile of a grid over AREA (the fill area) that lies wholly inside it."""
    if area is None:
        area = inside
    box = area.bbox()
    pitch_x = um(width + space)
    pitch_y = um(height + space)
    grid = db.Region()
    for x in range(box.left, box.right - um(width), pitch_x):
        for y in range(box.bottom, box.top - um(height), pitch_y):
            grid.insert(db.Box(x, y, x + um(width), y + um(height)))
    return grid.inside(area)


def drawn_keep_out(number, space_to_drawn, front_end):
    """The layer's own shapes widened, its no-fill areas and the blocks."""
    drawn = db.Region(design.begin_shapes_rec(layer(number, 0)))

    # each shape widened alone, without merging millions of them first
    drawn.merged_semantics = False
    keep_out = blocks + drawn.sized(um(space_to_drawn))
    keep_out += db.Region(design.begin_shapes_rec(layer(number, 23)))
    keep_out += cells if front_end else metal_bar
    keep_out.merged_semantics = False
    return keep_out


def report(name, shapes):
    added = shapes.area() / die_area
    print(f"fill_gds: {name:9s} {shapes.count():7d} shapes, {100 * added:4.1f}% of the die")
    sys.stdout.flush()


def fill_tiles(name, number, space_to_drawn, width, height, space, front_end, area=None):
    """Tiles of width x height, space apart, clear of the layer's shapes."""
    keep_out = drawn_keep_out(number, space_to_drawn, front_end)
    tiles = tile_grid(width, height, space, area).not_interacting(keep_out)
    design.shapes(layer(number, 22)).insert(tiles)
    report(name, tiles)
    return tiles


# ----------------------------------------------------------------------
# Front end
# ----------------------------------------------------------------------

# The band of the bond pads, between the pad cells and the seal band,
# takes poly squares alone, the pattern with the most poly. With the
# narrow margins the diffusion pattern everywhere left global GatPoly
# density under the 15% minimum (GFil.g), and poly squares in the seal
# band as well left Activ only just over its 35% (AFil.g).
pad_ring = outlines(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler"), 0.0)
bond_pads = outlines(("bondpad_",), 0.0)
if pad_ring.is_empty() or bond_pads.is_empty():
    fail("no pad ring cells or bond pads")
bond_band = (db.Region(bond_pads.bbox()) - db.Region(pad_ring.bbox())) & inside
poly_square = 4.8
poly_square_space = 1.0

# Diffusion squares inside the pad ring, each crossed by two poly strips
# that reach 0.2 um past both of its edges, as the end cap rule for fill
# (GFil.j) asks. A strip that would come too near a cell or drawn poly is
# left out.
activ_size = 4.6
strip_length = 5.0
strip_width = 1.4
strip_offsets = (0.3, 2.9)

activ = fill_tiles("Activ", 1, 1.1, activ_size, activ_size, 1.4, True, inside - bond_band)

strips = db.Region()
overhang = um((strip_length - activ_size) / 2)
for tile in activ.each():
    box = tile.bbox()
    for offset in strip_offsets:
        bottom = box.bottom + um(offset)
        strips.insert(db.Box(box.left - overhang, bottom, box.right + overhang, bottom + um(strip_width)))
poly_keep_out = drawn_keep_out(5, 1.1, True)
strips = strips.not_interacting(poly_keep_out)

# poly squares in the outer bands, then further poly strips away from the
# diffusion fill, where it found no room
poly_keep_out += activ.sized(um(1.1))
squares = tile_grid(poly_square, poly_square, poly_square_space, bond_band).not_interacting(poly_keep_out)
poly_keep_out += squares.sized(um(poly_square_space))
loose = tile_grid(strip_length, strip_width, 1.0).not_interacting(poly_keep_out)
design.shapes(layer(5, 22)).insert(strips)
design.shapes(layer(5, 22)).insert(squares)
design.shapes(layer(5, 22)).insert(loose)
report("GatPoly", strips + squares + loose)

# ----------------------------------------------------------------------
# Metals
# ----------------------------------------------------------------------

# Metal2 to Metal4 carry the signal routes over the core, whose via
# landing pads leave few places for whole squares on one grid. These
# layers take the free area itself, opened to the 1 um minimum width and
# cut into squares of at most 3 um. Each piece then gives up to three
# rectangles of at least 1 um, each 0.45 um clear of the others, snapped
# inwards to the 5 nm grid: the kit's fill rules want rectangles on the
# grid, and a piece with a stepped or 45-degree outline breaks them.
piece_size = 3.0
min_width = 1.0
fill_space = 0.45
rectangles_per_piece = 3
grid_step = um(0.005)


def snapped_rectangles(region):
    """Rectangles of REGION's horizontal and vertical slabs, on the grid."""
    slabs = []
    for polygon in region.each():
        if polygon.is_box():
            slabs.append(polygon.bbox())
            continue
        for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
            slabs += [part.bbox() for part in polygon.decompose_trapezoids(mode) if part.is_box()]
    result = []
    for box in slabs:
        left = -(-box.left // grid_step) * grid_step
        bottom = -(-box.bottom // grid_step) * grid_step
        right = box.right // grid_step * grid_step
        top_edge = box.top // grid_step * grid_step
        if right - left >= um(min_width) and top_edge - bottom >= um(min_width):
            result.append(db.Box(left, bottom, right, top_edge))
    return result


def fill_free_area(name, number, space_to_drawn, piece_space):
    keep_out = drawn_keep_out(number, space_to_drawn, False)
    free = inside - keep_out
    half = um(min_width / 2)
    free = free.sized(-half).sized(half)
    # the opening leaves the two sides of a narrow neck as overlapping
    # polygons, which must be one piece again
    pieces = (free & tile_grid(piece_size, piece_size, piece_space)).sized(-half).sized(half).merged()

    rectangles = db.Region()
    for piece in pieces.each():
        rest = db.Region(piece)
        for count in range(rectangles_per_piece):
            candidates = snapped_rectangles(rest)
            if not candidates:
                break
            best = max(candidates, key=lambda box: box.area())
            rectangles.insert(best)
            rest -= db.Region(best).sized(um(fill_space))

    # Pieces that a thin keep-out parts may still face each other closely,
    # and the widened outline of a 45-degree shape cuts its corners, so
    # both distances are checked once more.
    close = rectangles.space_check(um(fill_space)).polygons(1)
    drawn = db.Region(design.begin_shapes_rec(layer(number, 0)))
    close += rectangles.separation_check(drawn, um(fill_space)).polygons(1)
    rectangles -= rectangles.interacting(close)
    design.shapes(layer(number, 22)).insert(rectangles)
    report(name, rectangles)


fill_tiles("Metal1", 8, 0.5, 1.6, 1.6, 0.6, False)
# Metal4 is the least crowded of the three, and its pieces stand 1 um
# apart, so that its global density stays under 60%
fill_free_area("Metal2", 10, 0.5, 0.5)
fill_free_area("Metal3", 30, 0.5, 0.5)
fill_free_area("Metal4", 50, 0.5, 1.0)
fill_tiles("Metal5", 67, 0.5, 1.6, 1.6, 0.6, False)
fill_tiles("TopMetal1", 126, 3.5, 5.0, 10.0, 3.0, False)
fill_tiles("TopMetal2", 134, 3.5, 5.0, 10.0, 3.0, False)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(gds_out, options)
print(f"fill_gds: {gds_out}")
sys.stdout.flush()
