"""Find placed cells whose nitride poly cut (NPC) shapes come closer than the kit's 0.27 um spacing to a neighbour's.

Each cell layout is clean alone, but an abutting neighbour, or a cell in the next row, can leave a notch or gap in the
merged NPC layer that breaks npc.2. The shapes come from the cell library's GDS, the placement from a DEF. Each
conflict names the cell that should move and its neighbour.
"""

import argparse
import re
import sys

import klayout.db as db

NPC_LAYER = (95, 20)
BOUNDARY_LAYER = (235, 4)
NPC_SPACE = 0.27

# DEF orientation to the layout transformation of a cell placed with its lower left corner at the origin.
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "FN": db.Trans.M90, "FS": db.Trans.M0}


def read_cells(gds):
    layout = db.Layout()
    layout.read(gds)
    npc = layout.find_layer(*NPC_LAYER)
    boundary = layout.find_layer(*BOUNDARY_LAYER)
    cells = {}
    for cell in layout.each_cell():
        box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
        shapes = db.Region(cell.begin_shapes_rec(npc))
        shapes.merge()
        cells[cell.name] = (box, shapes)
    return layout.dbu, cells


def read_placement(def_file):
    units = None
    placed = []
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    placed.append((name, master, int(x), int(y), orient, status != "PLACED"))
                elif line.strip().startswith("-"):
                    sys.exit(f"npc_pairs: component line not understood: {line.strip()}")
    if units is None or not placed:
        sys.exit(f"npc_pairs: no units or no placed components in {def_file}")
    return units, placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--movable", default="", help="file of instance names that should move first")
    args = parser.parse_args()

    dbu, cells = read_cells(args.gds)
    units, placed = read_placement(args.def_file)
    scale = 1.0 / (units * dbu)
    movable = set()
    if args.movable:
        with open(args.movable) as handle:
            movable = {line.strip() for line in handle if line.strip()}

    # PLACED SHAPES
    # Instances of kit cells with NPC, as (name, master, box, orientation, position) in layout units.
    instances = []
    fixed = {entry[0] for entry in placed if entry[5]}
    for name, master, x, y, orient, _ in placed:
        if master not in cells or orient not in ORIENTATIONS:
            continue
        box, shapes = cells[master]
        turned = box.transformed(db.Trans(ORIENTATIONS[orient]))
        position = db.Trans(round(x * scale) - turned.left, round(y * scale) - turned.bottom)
        trans = position * db.Trans(ORIENTATIONS[orient])
        instances.append((name, master, box.transformed(trans), orient, trans))

    # NEIGHBOURS
    # Pairs whose boxes touch or lie within the spacing, within a row and between rows.
    reach = round(NPC_SPACE / dbu)
    by_row = {}
    for entry in instances:
        by_row.setdefault(entry[2].bottom, []).append(entry)
    rows = sorted(by_row)
    for row in rows:
        by_row[row].sort(key=lambda entry: entry[2].left)
    pairs = []
    for index, row in enumerate(rows):
        cells_in_row = by_row[row]
        for first, second in zip(cells_in_row, cells_in_row[1:]):
            if second[2].left - first[2].right < reach:
                pairs.append((first, second))
        if index + 1 < len(rows) and rows[index + 1] - by_row[row][0][2].top < reach:
            above = by_row[rows[index + 1]]
            start = 0
            for lower in cells_in_row:
                while start < len(above) and above[start][2].right <= lower[2].left - reach:
                    start += 1
                probe = start
                while probe < len(above) and above[probe][2].left < lower[2].right + reach:
                    pairs.append((lower, above[probe]))
                    probe += 1

    # SPACING
    # A pair is judged once for each masters, orientations and offset, since rows repeat the same neighbours.
    judged = {}
    conflicts = []
    for first, second in pairs:
        offset = (second[2].left - first[2].left, second[2].bottom - first[2].bottom)
        key = (first[1], first[3], second[1], second[3], offset)
        if key not in judged:
            shapes = cells[first[1]][1].transformed(first[4]) + cells[second[1]][1].transformed(second[4])
            shapes.merge()
            alone = len(cells[first[1]][1].space_check(reach, False, db.Metrics.Euclidian)) + \
                len(cells[second[1]][1].space_check(reach, False, db.Metrics.Euclidian))
            judged[key] = len(shapes.space_check(reach, False, db.Metrics.Euclidian)) > alone
        if judged[key]:
            # A fixed cell, such as a spare, stays; else the cell named in movable, or else the later one, moves.
            if first[0] in fixed or second[0] in fixed:
                moved, kept = (second, first) if first[0] in fixed else (first, second)
            else:
                moved, kept = (first, second) if first[0] in movable and second[0] not in movable else (second, first)
            conflicts.append((moved[0], moved[1], kept[0], kept[1], "row" if offset[1] == 0 else "column"))

    with open(args.out, "w") as handle:
        for conflict in conflicts:
            handle.write(" ".join(conflict) + "\n")
    print(f"npc_pairs: {len(instances)} cells with NPC, {len(pairs)} neighbour pairs, {len(judged)} kinds judged, "
          f"{len(conflicts)} conflicts")


if __name__ == "__main__":
    main()
