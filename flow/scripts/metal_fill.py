import json
import math
import os
import sys
import time

import klayout.db as db
import numpy


def fail(message):
    print(f"metal_fill: {message}", file=sys.stderr)
    sys.exit(1)


# ARGUMENTS
options = {name: globals().get(name) for name in ("input", "output", "keepout", "threads")}
for name in ("input", "output", "keepout"):
    if not isinstance(options[name], str) or not options[name]:
        fail(f"missing -rd {name}=...")
if not os.path.isfile(options["input"]):
    fail(f"no input layout {options['input']}")
try:
    keepout_box = db.DBox(*(float(value) for value in options["keepout"].split(",")))
    threads = int(options["threads"] or 3)
except (TypeError, ValueError):
    fail(f"keepout must be x0,y0,x1,y1 in um and threads a number, not {options['keepout']!r} and {options['threads']!r}")
if keepout_box.width() <= 0 or keepout_box.height() <= 0:
    fail(f"keepout {options['keepout']} is not a box")

# KIT DENSITY LIMITS
# The density deck reads the default values and lets the module file override them.
kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout")
rule_files = [os.path.join(kit, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
              os.path.join(kit, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
if not os.path.isfile(rule_files[0]):
    fail(f"no rule values at {rule_files[0]} (is PDK_ROOT set?)")
rules = {}
for path in rule_files:
    if os.path.isfile(path):
        with open(path) as file:
            rules.update(json.load(file).get("drc_rules", {}))


def limits(low_key, high_key, local_key=None):
    """The global density to aim for, and the most that one tile may hold."""
    low, high = float(rules[low_key]), float(rules[high_key])
    local = float(rules[local_key]) if local_key else high
    return (low + high) / 2, local - 0.05


# FILL PATTERNS
# Squares sit centred in their pitch on grids from the die corner, and a tile holds whole pitches of every
# pattern, so squares of neighbouring tiles keep at least the spacing that each pattern keeps inside itself.
# A tile takes the pattern that brings it closest above a common level, and none that could take it over
# the cap. The level is set so that the whole die reaches the middle of the kit's density range.
TILE = 100.8
metal_patterns = ((3.4, 4.2), (2.8, 4.2), (2.2, 4.2), (1.6, 4.2), (1.6, 2.1), (1.2, 2.1))
metal_space, metal_trans_space, block_margin = 0.42, 1.0, 1.0          # MFil.c, MFil.d
# Where wires leave no room for a pitch of squares, pieces cut from the free room itself fill it: the room
# is cut on a 5.6 um grid (pieces of at most 5.0 um, MFil.a2, with 0.6 um between them), and every part
# narrower than 1.0 um (MFil.a1) is dropped. Run B's squares took Metal2 only from 18.4% to 29.8% of
# the die against the 35% of M2.j (runs/first_full_pass.rst).
piece_size, piece_pitch, piece_width = 5.0, 5.6, 1.0
top_patterns = ((9.56, 12.6), (8.0, 12.6), (6.6, 12.6), (5.2, 12.6))   # TM1Fil.a, a1, b
top_space, top_trans_space = 3.0, 4.9                                  # TM1Fil.c, d
front_pitch, front_sizes, poly_cap = 5.6, (4.36, 3.6, 2.8, 2.0), 0.2   # GFil.c, GFil.j
active_space, poly_space, outline_margin = 0.42, 1.1, 1.5              # AFil.c1, GFil.d, AFil.i
active_keepaway = {(5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, (26, 0): 1.0, (46, 21): 1.5}
poly_keepaway = {(14, 0): 1.1, (7, 21): 1.1, (28, 0): 1.1, (31, 0): 1.1, (32, 0): 1.1, (26, 0): 1.1}
METALS = {"Metal1": (8, "M1_j", "M1_k"), "Metal2": (10, "Mn_j", "Mn_k"), "Metal3": (30, "Mn_j", "Mn_k"),
          "Metal4": (50, "Mn_j", "Mn_k"), "Metal5": (67, "Mn_j", "Mn_k"),
          "TopMetal1": (126, "TM1_c", "TM1_d"), "TopMetal2": (134, "TM2_c", "TM2_d")}
DENSITY_LAYERS = {"Activ": [(1, 0), (1, 20), (1, 22)], "GatPoly": [(5, 0), (5, 22)]}
DENSITY_LAYERS.update({name: [(number, 0), (number, 22)] for name, (number, _, _) in METALS.items()})

# READ
start = time.time()
layout = db.Layout()
reader = db.LoadLayoutOptions()
reader.warn_level = 0
layout.read(options["input"], reader)
if len(layout.top_cells()) != 1:
    fail(f"{options['input']} has {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(number, datatype, skip=None, depth=None):
    found = db.RecursiveShapeIterator(layout, top, layout.layer(number, datatype))
    if skip:
        found.unselect_cells(list(skip))
    if depth is not None:
        found.max_depth = depth
    return found


# DIE AND SEAL RING
seal = db.Region(shapes(39, 0)).merged()
if seal.is_empty():
    fail(f"{top.name} has no seal ring (EdgeSeal 39/0); merge SEAL_GDS first")
die = db.Region(shapes(39, 4)).bbox()
if die.empty():
    die = top.bbox()
frame = seal.holes().sized(-um(5.0))                  # Seal.b
if frame.is_empty():
    fail("the seal ring encloses no area")
if not (die.to_dtype(dbu).contains(keepout_box.p1) and die.to_dtype(dbu).contains(keepout_box.p2)):
    fail(f"keepout {keepout_box} lies outside the die {die.to_dtype(dbu)}")
keepout = db.Region(keepout_box.to_itype(dbu))

# BLOCKS AND CELL OUTLINES
# Anything larger than a standard cell or a via array is a block (SRAM, pad, bond pad, I/O filler).
# Fill stays out of blocks on every layer, and out of every cell on Activ and GatPoly. The keep-out gets
# the same margin as a block, so that the monitor placed there later keeps its spacing to the fill.
masters, block_cells, block_boxes, cell_boxes, placed = set(), set(), [], [], []
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA_") or not cell.bbox(layout.layer(39, 0)).empty():
        continue
    masters.add(instance.cell_index)
    box = instance.bbox()
    cell_boxes.append(box)
    large = max(cell.bbox().width(), cell.bbox().height()) > um(50)
    if large:
        block_cells.add(instance.cell_index)
        block_boxes.append(box)
    placed.append((instance.cell_index, box, large or instance.size() > 1, instance.size()))
blocks = db.Region(block_boxes)
outlines = db.Region(cell_boxes)
print(f"metal_fill: {top.name}, die {die.to_dtype(dbu)}, {len(block_boxes)} blocks, {len(cell_boxes)} cells "
      f"({time.time() - start:.0f} s)")

# DENSITY OF THE CELLS
# Each master is merged once, and its area is spread over the tiles under its instances. Merging the whole
# chip flat takes minutes on Activ and Metal1. Wires, vias and the seal ring are measured in the tiles.
columns = math.ceil(die.width() / um(TILE))
rows = math.ceil(die.height() / um(TILE))


def tile_box(column, row):
    return db.Box(die.left + column * um(TILE), die.bottom + row * um(TILE),
                  die.left + (column + 1) * um(TILE), die.bottom + (row + 1) * um(TILE)) & die


store = db.DeepShapeStore()
master_area = {}
for index in masters:
    cell = layout.cell(index)
    for name, pairs in DENSITY_LAYERS.items():
        parts = [db.Region(cell.begin_shapes_rec(layout.layer(number, datatype)), store) for number, datatype in pairs]
        master_area[(index, name)] = sum(parts[1:], parts[0]).area()
cell_density = {name: numpy.zeros((columns, rows)) for name in DENSITY_LAYERS}
small = [(index, box.center()) for index, box, spread, _ in placed if not spread]
indices = numpy.array([index for index, _ in small], dtype=int)
at_x = numpy.array([(center.x - die.left) // um(TILE) for _, center in small], dtype=int).clip(0, columns - 1)
at_y = numpy.array([(center.y - die.bottom) // um(TILE) for _, center in small], dtype=int).clip(0, rows - 1)
for name in DENSITY_LAYERS:
    lookup = numpy.zeros(layout.cells())
    for index in masters:
        lookup[index] = master_area[(index, name)]
    numpy.add.at(cell_density[name], (at_x, at_y), lookup[indices])
for index, box, spread, count in placed:
    if not spread:
        continue
    for column in range(max(0, (box.left - die.left) // um(TILE)), min(columns, (box.right - die.left) // um(TILE) + 1)):
        for row in range(max(0, (box.bottom - die.bottom) // um(TILE)), min(rows, (box.top - die.bottom) // um(TILE) + 1)):
            share = (tile_box(column, row) & box).area() / box.area() * count
            for name in DENSITY_LAYERS:
                cell_density[name][column, row] += master_area[(index, name)] * share
print(f"metal_fill: cell densities of {len(masters)} masters ({time.time() - start:.0f} s)")


class Collector(db.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    def put(self, column, row, tile, value, dbu, clip):
        if column < columns and row < rows:
            self.tiles[(column, row)] = value.dup() if isinstance(value, db.Region) else value


def tile_run(border, inputs, outputs, script):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.frame = die.to_dtype(dbu)
    processor.tile_origin(die.left * dbu, die.bottom * dbu)
    processor.tile_size(TILE, TILE)
    processor.tile_border(border, border)
    for name, value in inputs.items():
        processor.input(name, value)
    receivers = {name: Collector() for name in outputs}
    for name, receiver in receivers.items():
        processor.output(name, receiver)
    processor.queue(script)
    processor.execute("fill tiles")
    return {name: receiver.tiles for name, receiver in receivers.items()}


def plan(existing, estimates, target, cap):
    """Picks a size for each tile. Every tile is brought to one level, found so that the whole die reaches the target."""
    areas = {key: tile_box(*key).area() for key in existing}

    def choose(level):
        chosen = {}
        for key, amount in existing.items():
            goal, limit = level * areas[key], cap * areas[key]
            if amount >= goal:
                continue
            options = [(estimate, index) for index, estimate in enumerate(estimates[key]) if 0 < estimate <= limit - amount]
            reaching = [option for option in options if amount + option[0] >= goal]
            if reaching or options:
                chosen[key] = min(reaching)[1] if reaching else max(options)[1]
        return chosen

    def density(chosen):
        return (sum(existing.values()) + sum(estimates[key][index] for key, index in chosen.items())) / die.area()

    low, high = 0.0, 1.0
    if density(choose(high)) < target:
        return choose(high), high
    for _ in range(20):
        middle = (low + high) / 2
        low, high = (middle, high) if density(choose(middle)) < target else (low, middle)
    return choose(high), high


def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), size in boxes:
        offset = (boxes[0][1] - size) / 2
        cell.shapes(layout.layer(number, datatype)).insert(db.DBox(offset, offset, offset + size, offset + size))
    return cell.cell_index()


def place(region, cell, size, pitch):
    """Fills the region with the cell's squares; returns the area covered and the area left."""
    offset = um((pitch - size) / 2)
    remaining, untouched = db.Region(), db.Region()
    top.fill_region(region, cell, db.Box(0, 0, um(size), um(size)), db.Vector(um(pitch), 0), db.Vector(0, um(pitch)),
                    db.Point(die.left + offset, die.bottom + offset), remaining, db.Vector(), untouched, db.Box())
    return region.area() - remaining.area() - untouched.area(), remaining + untouched


summary = []


def report(name, existing, fill_area):
    before, after = existing / die.area(), (existing + fill_area) / die.area()
    summary.append(f"{name:<10} {100 * before:6.2f} % -> {100 * after:6.2f} %")
    print(f"metal_fill: {name} {100 * before:.2f} % -> {100 * after:.2f} % ({time.time() - start:.0f} s)")


# ACTIV AND GATPOLY
# A GatPoly square covers each Activ square where GatPoly may go, as in the kit's own filler, and the rest
# of the room takes Activ alone. The cell outlines stand for the spacing to everything inside the cells.
inputs = {"frame": frame, "keepout": keepout, "outlines": outlines,
          "active_nofill": shapes(1, 23), "poly_nofill": shapes(5, 23), "active": shapes(1, 0, depth=0)}
active_terms = [f"active.sized({um(active_space)})"]
for (number, datatype), space in active_keepaway.items():
    inputs[f"layer_{number}_{datatype}"] = shapes(number, datatype, depth=0)
    active_terms.append(f"layer_{number}_{datatype}.sized({um(space)})")
poly_terms = [f"active.sized({um(poly_space)})"]
for (number, datatype), space in poly_keepaway.items():
    inputs[f"layer_{number}_{datatype}"] = shapes(number, datatype, depth=0)
    poly_terms.append(f"layer_{number}_{datatype}.sized({um(space)})")
script = f"""
  var activ_space = (frame & _tile) - (keepout + outlines).sized({um(outline_margin)}) - active_nofill
                    - ({' + '.join(active_terms)});
  var poly_space = activ_space - poly_nofill - ({' + '.join(poly_terms)});
  _output(allowed, activ_space);
  _output(stacked, poly_space)
"""
for index, size in enumerate(front_sizes):
    script += f";\n  _output(room_{index}, to_f(activ_space.sized({-um(size / 2)}).area))"
for name in ("Activ", "GatPoly"):
    for number, datatype in DENSITY_LAYERS[name]:
        inputs[f"{name}_{datatype}"] = shapes(number, datatype, skip=masters)
    script += f";\n  _output({name}, to_f(({' + '.join(f'{name}_{datatype}' for _, datatype in DENSITY_LAYERS[name])}).area(_tile.bbox)))"
rooms = [f"room_{index}" for index in range(len(front_sizes))]
tiles = tile_run(2.0, inputs, ("allowed", "stacked", "Activ", "GatPoly", *rooms), script)
existing = {name: {key: value + cell_density[name][key] for key, value in tiles[name].items()} for name in ("Activ", "GatPoly")}
estimates = {key: [tiles[room][key] * (size / front_pitch) ** 2 for room, size in zip(rooms, front_sizes)] for key in tiles["allowed"]}
chosen, _ = plan(existing["Activ"], estimates, *limits("AFil_g", "AFil_g1", "AFil_g3"))
both = [fill_cell(f"fill_activ_gatpoly_{um(size)}", [((5, 22), size + 2 * poly_cap), ((1, 22), size)]) for size in front_sizes]
alone = [fill_cell(f"fill_activ_{um(size)}", [((1, 22), size)]) for size in front_sizes]
filled = {"Activ": 0.0, "GatPoly": 0.0}
for key, index in chosen.items():
    size = front_sizes[index]
    covered, uncovered = place(tiles["stacked"][key], both[index], size + 2 * poly_cap, front_pitch)
    taken = (tiles["stacked"][key] - uncovered).sized(um((front_pitch - size - 2 * poly_cap) / 2))
    filled["GatPoly"] += covered
    filled["Activ"] += covered * (size / (size + 2 * poly_cap)) ** 2
    filled["Activ"] += place(tiles["allowed"][key] - taken, alone[index], size, front_pitch)[0]
for name in filled:
    report(name, sum(existing[name].values()), filled[name])

# METALS
# The cuts between pieces: lines centred on the piece grid, so that a tile (18 pitches) holds whole
# pieces, each 0.3 um inside the tile's edge. Squares keep at least 0.25 um from a tile's edge, so a
# piece and a square in neighbouring tiles stand 0.55 um apart.
if abs(TILE / piece_pitch - round(TILE / piece_pitch)) > 1e-6:
    fail(f"the tile {TILE} um does not hold whole pieces of pitch {piece_pitch} um")
cut_boxes = []
gap = um(piece_pitch) - um(piece_size)
for step in range(math.ceil(max(die.width(), die.height()) / um(piece_pitch)) + 1):
    low, high = step * um(piece_pitch) - gap // 2, step * um(piece_pitch) + gap // 2
    cut_boxes.append(db.Box(die.left + low, die.bottom, die.left + high, die.top))
    cut_boxes.append(db.Box(die.left, die.bottom + low, die.right, die.bottom + high))
cuts = db.Region(cut_boxes)



def opened(region):
    """Drops every part narrower than a piece's minimum width."""
    return region.sized(-um(piece_width / 2)).sized(um(piece_width / 2))


def cut_pieces(allowed, tile):
    """The tile's free room cut into pieces. Where the room had a slit narrower than the fill spacing, or
    two parts of a piece meet only at a corner, the pieces that touch the space or width marker are left
    out, which can leave no new marker."""
    pieces = opened(allowed - (cuts & tile)) & tile
    markers = (pieces.space_check(um(metal_space)).polygons(10) + pieces.width_check(um(piece_width)).polygons(10))
    if not markers.is_empty():
        pieces -= pieces.interacting(markers)
    return pieces


for name, (number, low_key, high_key) in METALS.items():
    thick = name.startswith("Top")
    patterns = top_patterns if thick else metal_patterns
    space, trans_space = (top_space, top_trans_space) if thick else (metal_space, metal_trans_space)
    inputs = {"frame": frame, "keepout": keepout, "blocks": blocks,
              "drawn": shapes(number, 0, block_cells), "pins": shapes(number, 2, block_cells),
              "filler": shapes(number, 22), "nofill": shapes(number, 23), "slit": shapes(number, 24),
              "no_metal": shapes(160, 0), "trans": shapes(26, 0),
              "wires": shapes(number, 0, masters), "wire_fill": shapes(number, 22, masters)}
    script = f"""
      var metal_space = (frame & _tile) - (keepout + blocks).sized({um(max(space, block_margin))}) - nofill - slit
                        - no_metal - (drawn + pins + filler).sized({um(space)}) - trans.sized({um(trans_space)});
      _output(allowed, metal_space);
      _output(existing, to_f((wires + wire_fill).area(_tile.bbox)))
    """
    for index, (size, _) in enumerate(patterns):
        script += f";\n  _output(room_{index}, to_f(metal_space.sized({-um(size / 2)}).area))"
    rooms = [f"room_{index}" for index in range(len(patterns))]
    outputs = ["allowed", "existing", *rooms]
    if not thick:
        inputs["cuts"] = cuts
        script += (f";\n  _output(pieces_area, to_f(((metal_space - cuts).sized({-um(piece_width / 2)})"
                   f".sized({um(piece_width / 2)}) & _tile).area))")
        outputs += ["pieces_area"]
    tiles = tile_run(trans_space + 1.0, inputs, outputs, script)
    existing = {key: value + cell_density[name][key] for key, value in tiles["existing"].items()}
    estimates = {key: [tiles[room][key] * (size / pitch) ** 2 for room, (size, pitch) in zip(rooms, patterns)]
                 for key in existing}
    if not thick:
        for key in existing:
            estimates[key].append(tiles["pieces_area"].get(key, 0.0))
    chosen, _ = plan(existing, estimates, *limits(low_key, high_key, None if thick else "MFil_k"))
    cells = {size: fill_cell(f"fill_{name.lower()}_{um(size)}", [((number, 22), size)]) for size in dict.fromkeys(size for size, _ in patterns)}
    fill_area = 0.0
    piece_tiles = 0
    for key, index in chosen.items():
        if index == len(patterns):
            pieces = cut_pieces(tiles["allowed"][key], db.Region(tile_box(*key)))
            top.shapes(layout.layer(number, 22)).insert(pieces)
            fill_area += pieces.area()
            piece_tiles += 1
            continue
        size, pitch = patterns[index]
        fill_area += place(tiles["allowed"][key], cells[size], size, pitch)[0]
    print(f"metal_fill: {name} cut pieces in {piece_tiles} of {len(chosen)} filled tiles")
    report(name, sum(existing.values()), fill_area)

# OUTPUT
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.delete()
writer = db.SaveLayoutOptions()
writer.write_context_info = False
os.makedirs(os.path.dirname(os.path.abspath(options["output"])), exist_ok=True)
layout.write(options["output"], writer)
print("metal_fill: estimated global density before and after fill")
for line in summary:
    print(f"  {line}")
print(f"metal_fill: wrote {options['output']} in {time.time() - start:.0f} s")
