# Heron-CEC store reset ECO placement

import argparse
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech


def fail(message):
    print(f"eco place: FAIL {message}")
    sys.exit(1)


def center(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def seed(inst, placed, seeds):
    """Mean of the neighbours' centres over the cell's signal nets, new neighbours at their seeds"""
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for other in net.getITerms():
            neighbour = other.getInst()
            if neighbour == inst:
                continue
            if neighbour.getName() in seeds:
                points.append(seeds[neighbour.getName()])
            elif neighbour.getName() in placed:
                points.append(center(neighbour))
    if not points:
        return None
    return sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points)


def fill_runs(cells):
    """Abutting fill and decap cells of one row as runs (start, end, cells)"""
    runs = []
    for cell in sorted(cells, key=lambda inst: inst.getBBox().xMin()):
        box = cell.getBBox()
        if runs and runs[-1][1] == box.xMin():
            runs[-1][1] = box.xMax()
            runs[-1][2].append(cell)
        else:
            runs.append([box.xMin(), box.xMax(), [cell]])
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco2_")
    parser.add_argument("--fill-cells", required=True, help="fill and decap masters for the spans left free")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.source)
    block = design.getBlock()
    db = block.getDataBase()

    new_cells = [inst for inst in block.getInsts()
                 if inst.getName().startswith(args.prefix) and inst.getPlacementStatus() == "NONE"]
    if not new_cells:
        fail("no unplaced cell with the prefix")
    print(f"eco place: {len(new_cells)} new cells")
    places = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()}

    # Fill and decap by row, and the fill masters by threshold voltage, widest first
    rows = {row.getBBox().yMin(): row for row in block.getRows()}
    fill_by_row = defaultdict(list)
    for inst in block.getInsts():
        if is_fill(inst):
            fill_by_row[inst.getBBox().yMin()].append(inst)
    fill_before = sum(len(cells) for cells in fill_by_row.values())
    masters = defaultdict(list)
    for name in args.fill_cells.split():
        master = db.findMaster(name)
        if master is None:
            fail(f"no master {name}")
        masters[re.search(r"_([A-Z]+)$", name).group(1)].append(master)
    for vt in masters:
        masters[vt].sort(key=lambda master: -master.getWidth())

    # Seed each new cell, those next to new cells after their neighbours
    new_names = {inst.getName() for inst in new_cells}
    placed = set(places) - new_names
    seeds = {}
    for _ in range(len(new_cells)):
        for inst in new_cells:
            if inst.getName() not in seeds:
                point = seed(inst, placed, seeds)
                if point is not None:
                    seeds[inst.getName()] = point
    if len(seeds) != len(new_cells):
        fail(f"{len(new_cells) - len(seeds)} new cells have no placed neighbour")

    # Put each cell on the nearest run of fill that is wide enough, on the row's site grid
    removed = []
    new_fill = 0
    for inst in new_cells:
        seed_x, seed_y = seeds[inst.getName()]
        width = inst.getMaster().getWidth()
        best = None
        for y, cells in fill_by_row.items():
            row = rows.get(y)
            if row is None:
                continue
            site = row.getSite().getWidth()
            for start, end, run in fill_runs(cells):
                if end - start < width:
                    continue
                x = start + round((seed_x - width // 2 - start) / site) * site
                x = min(max(x, start), end - width)
                x = start + (x - start) // site * site
                cost = abs(x + width // 2 - seed_x) + abs(y + row.getSite().getHeight() // 2 - seed_y)
                if best is None or cost < best[0]:
                    best = (cost, x, y, run)
        if best is None:
            fail(f"no run of fill wide enough for {inst.getName()}")
        cost, x, y, run = best
        covered = [cell for cell in run if cell.getBBox().xMin() < x + width and cell.getBBox().xMax() > x]
        orient = covered[0].getOrient()
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        print(f"eco place: {inst.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}) {orient}, "
              f"{cost / 1000:.1f} um from its seed, over {len(covered)} fill and decap cells")

        # Take out the covered cells and fill what is left of each with its own threshold voltage
        for cell in covered:
            box = cell.getBBox()
            vt = re.search(r"_([A-Z]+)$", cell.getMaster().getName()).group(1)
            pieces = [(box.xMin(), min(box.xMax(), x)), (max(box.xMin(), x + width), box.xMax())]
            cell_orient = cell.getOrient()
            removed.append(cell.getName())
            fill_by_row[y].remove(cell)
            odb.dbInst_destroy(cell)
            for a, b in pieces:
                while a < b:
                    choice = next((master for master in masters[vt] if master.getWidth() <= b - a), None)
                    if choice is None:
                        fail(f"a gap of {b - a} at ({a}, {y}) is narrower than every fill cell")
                    piece = odb.dbInst_create(block, choice, f"{args.prefix}fill_{new_fill}")
                    piece.setOrient(cell_orient)
                    piece.setLocation(a, y)
                    piece.setPlacementStatus("PLACED")
                    fill_by_row[y].append(piece)
                    new_fill += 1
                    a += choice.getWidth()
    print(f"eco place: {len(removed)} fill and decap cells gave way, {new_fill} new ones in the spans left free")

    # No start cell may have moved
    moved = [name for name, place in places.items()
             if block.findInst(name) is not None and name not in new_names
             and (block.findInst(name).getLocation(), block.findInst(name).getOrient()) != place]
    if moved:
        fail(f"{len(moved)} start cells moved, such as {moved[:3]}")
    print("eco place: no start cell moved")

    # Connect supplies and check the whole placement, fill included
    design.evalTclString("global_connect")
    design.evalTclString("check_placement -verbose")
    fill_after = sum(1 for inst in block.getInsts() if is_fill(inst))
    print(f"eco place: {fill_before} fill and decap cells before, {fill_after} after")
    with open(args.out + ".removed", "w") as listing:
        listing.write("".join(name + "\n" for name in sorted(removed)))
    odb.write_db(db, args.out)
    print(f"eco place: written to {args.out}")


if __name__ == "__main__":
    main()
