"""Cut the window in which the ECO's changed nets are routed, with every other wire held as it is.

The detailed router builds a worker for every tile of the die and reroutes any regular net it meets, so a route
of a few hundred nets on the whole routed database costs about as much as the first route (runs/eco_incremental.rst)
and moves wires that sign-off has passed. This script writes a scratch database in which only the changed nets can
be routed:

- A net is changed when its pins differ from the start database's (a new net, or one that gained or lost a pin),
  or when its wire on M1 or M2 crosses a new cell or comes within a margin of it. Its wires come off, as do those
  of the nets listed with --also: nets that the markers of an earlier round named, whose held wires left a changed
  net no clean way through, or that a check of the routed result named.
- Every other signal and clock net becomes a special net, its routed shapes copied as special wires, so that both
  routers read them as fixed obstacles and neither moves them.
- The window is the bounding box of the changed nets' cells plus a margin. The die is cut to a slightly larger
  box, whose ring around the window is blocked for routing. Cells not wholly inside that box, and special wires,
  ports and obstacles wholly outside it, are deleted.

eco/full_scale/route.tcl routes the scratch design, and route_copy.py copies the changed nets' new wires into
the placed database, which never passes through the router.

With --only-listed, the nets that --also lists are the only ones routed, with every other wire held: a second
pass on an already routed database, for the few nets that a check of the result named.

Run with: openroad -no_init -python -exit eco/full_scale/route_window.py --start START --placed PLACED
    --out SCRATCH --nets NETS [--margin UM] [--halo UM] [--also FILE [--only-listed]]
"""
import argparse
import fnmatch
import sys

import odb


def fail(message):
    print(f"route window: FAIL {message}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    return db


def pins(net):
    """The net's pins, by instance and pin name and by port name"""
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    names |= {f"port {bterm.getName()}" for bterm in net.getBTerms()}
    return names


def rect_of(box):
    """A database box's rectangle"""
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(box, window):
    return box.xMin() >= window.xMin() and box.xMax() <= window.xMax() and box.yMin() >= window.yMin() \
        and box.yMax() <= window.yMax()


def patch_rects(wire):
    """The wire's patch rectangles as (layer, box), which the path walker leaves out.

    A patch is a RECT op after a path's point, its four offsets relative to that point. The decoder's getRect
    takes output references, which the Python binding cannot pass, so the offsets come from the raw wire: a RECT
    opcode (14) and its three operands, in decoder order.
    """
    offsets = [tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
               if (wire.getOpcode(index) & 0x1F) == 14]
    rects = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getBottomLayer() if layer == via.getTopLayer() else via.getTopLayer()
        elif op == odb.dbWireDecoder.RECT:
            if not offsets:
                fail("a wire has more patch rectangles than its raw data")
            x0, y0, x1, y1 = offsets.pop(0)
            rects.append((layer, odb.Rect(x + x0, y + y0, x + x1, y + y1)))
    if offsets:
        fail("a wire has patch rectangles that the decoder did not reach")
    return rects


def on_spine(net, drivers):
    """Whether a trunk, feed or tap buffer of the clock spine drives the net"""
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and any(fnmatch.fnmatchcase(iterm.getInst().getName(), pattern) for pattern in drivers):
            return True
    return False


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def overlaps(box, window):
    return box.xMin() < window.xMax() and box.xMax() > window.xMin() and box.yMin() < window.yMax() \
        and box.yMax() > window.yMin()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="the start release's signed-off database")
    parser.add_argument("--placed", required=True, help="the ECO's placed database")
    parser.add_argument("--out", required=True, help="DEF of the scratch design to write")
    parser.add_argument("--nets", required=True, help="file to list the changed nets in")
    parser.add_argument("--margin", type=float, default=10.0, help="um around the changed nets' cells")
    parser.add_argument("--halo", type=float, default=4.0, help="um beyond the window whose shapes stay")
    parser.add_argument("--also", help="file of more nets to route, such as those an earlier round's markers named")
    parser.add_argument("--spine-drivers", default="", help="patterns of the clock spine's buffers, whose nets stay held")
    parser.add_argument("--crossing-levels", default="2", help="highest routing level on which a held wire may not "
                        "cross a new cell")
    parser.add_argument("--only-listed", action="store_true",
                        help="route the nets that --also lists and no other: a second pass on a routed database")
    parser.add_argument("--crossing-margin", type=float, default=0.04,
                        help="um around a new cell that a held wire may not enter either, for the end-of-line keep-out "
                        "(0.025 um) and corner spacing (0.02 um) of M2")
    parser.add_argument("--layers", default="M2 M3 M4 M5 M6 M7", help="routing layers blocked outside the window")
    args = parser.parse_args()

    start = load(args.start).getChip().getBlock()
    db = load(args.placed)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Nets whose pins changed, and nets of the start database that are gone
    changed = []
    if args.only_listed and not args.also:
        fail("--only-listed needs --also")
    for net in [] if args.only_listed else block.getNets():
        if is_supply(net):
            continue
        old = start.findNet(net.getName())
        if old is None or pins(old) != pins(net):
            changed.append(net)
    placed_names = {net.getName() for net in block.getNets()}
    gone = [net.getName() for net in start.getNets() if net.getName() not in placed_names]
    if gone:
        fail(f"{len(gone)} nets of the start database are gone, such as {gone[:5]}")
    if not changed and not args.only_listed:
        fail("no net changed")
    # Held wires that cross a new cell or come within the margin of it. The start's router used the free tracks
    # over fill, and a new cell's pins and obstructions now sit under them; the detailed router does not flag a
    # special net over or next to a pin, so such a net must be routed again rather than held.
    tech = db.getTech()
    lowest = int(args.crossing_levels)
    bin_size = 5 * dbu
    new_boxes = {}
    reach = int(args.crossing_margin * dbu)
    for inst in [] if args.only_listed else block.getInsts():
        if start.findInst(inst.getName()) is None and inst.getMaster().getType() != "CORE_SPACER":
            box = rect_of(inst.getBBox())
            box = odb.Rect(box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach)
            for bx in range(box.xMin() // bin_size, box.xMax() // bin_size + 1):
                for by in range(box.yMin() // bin_size, box.yMax() // bin_size + 1):
                    new_boxes.setdefault((bx, by), []).append(box)
    known = {net.getName() for net in changed}
    crossing = []
    for net in [] if args.only_listed else block.getNets():
        wire = net.getWire()
        if is_supply(net) or net.getName() in known or wire is None or net.getBTerms() \
                or on_spine(net, args.spine_drivers.split()):
            continue
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        shapes = []
        while walker.getNextPath(path):
            while walker.getNextShape(path_shape):
                shape = path_shape.shape
                layer = shape.getTechVia().getBottomLayer() if shape.isVia() and shape.getTechVia() is not None \
                    else shape.getVia().getBottomLayer() if shape.isVia() else shape.getTechLayer()
                if layer.getRoutingLevel() <= lowest:
                    shapes.append(shape.getBox())
        shapes += [box for layer, box in patch_rects(wire) if layer.getRoutingLevel() <= lowest]
        if any(overlaps(shape, box) for shape in shapes
               for bx in range(shape.xMin() // bin_size, shape.xMax() // bin_size + 1)
               for by in range(shape.yMin() // bin_size, shape.yMax() // bin_size + 1)
               for box in new_boxes.get((bx, by), [])):
            changed.append(net)
            crossing.append(net.getName())
    print(f"route window: {len(crossing)} held nets cross a new cell or come within {args.crossing_margin} um of it "
          f"on routing level {lowest} or below, and are routed again")

    # Nets that an earlier round's markers named, routed again too
    if args.also:
        with open(args.also) as listing:
            also = {line.strip() for line in listing if line.strip()}
        known = {net.getName() for net in changed}
        added = 0
        kept = []
        for name in sorted(also - known):
            net = block.findNet(name)
            if net is None:
                fail(f"net {name} of {args.also} is not in the placed database")
            # Supplies, ports and the clock spine's nets stay held. The spine keeps its own guides and rule, which
            # the window's route would not give it; clock leaves route on the signal layers like any net.
            if is_supply(net) or net.isSpecial() or net.getBTerms() or on_spine(net, args.spine_drivers.split()):
                kept.append(name)
                continue
            changed.append(net)
            added += 1
        print(f"route window: {added} more nets that an earlier round's markers named; {len(kept)} such nets stay "
              f"held (supply, port or clock spine): {' '.join(kept)}")
    if not changed:
        fail("no net to route")
    for net in changed:
        if net.isSpecial():
            fail(f"changed net {net.getName()} is special")
        if net.getBTerms():
            fail(f"changed net {net.getName()} reaches a port")
    new = sum(1 for net in changed if start.findNet(net.getName()) is None)
    print(f"route window: {len(changed)} nets to route, {new} of them new")
    with open(args.nets, "w") as listing:
        for net in sorted(changed, key=lambda n: n.getName()):
            listing.write(net.getName() + "\n")

    # The window: the changed nets' cells, plus the margin, inside the die
    die = block.getDieArea()
    boxes = [rect_of(iterm.getInst().getBBox()) for net in changed for iterm in net.getITerms()]
    margin = int(args.margin * dbu)
    window = odb.Rect(max(die.xMin(), min(b.xMin() for b in boxes) - margin),
                      max(die.yMin(), min(b.yMin() for b in boxes) - margin),
                      min(die.xMax(), max(b.xMax() for b in boxes) + margin),
                      min(die.yMax(), max(b.yMax() for b in boxes) + margin))
    halo = int(args.halo * dbu)
    # The kept box stays inside the die: a box past the die's edge has no tracks there, and the global router then
    # stops on an edge of no capacity (GRT-0228)
    keep = odb.Rect(max(die.xMin(), window.xMin() - halo), max(die.yMin(), window.yMin() - halo),
                    min(die.xMax(), window.xMax() + halo), min(die.yMax(), window.yMax() + halo))
    print(f"route window: ({window.xMin() / dbu:.1f}, {window.yMin() / dbu:.1f}) to ({window.xMax() / dbu:.1f}, "
          f"{window.yMax() / dbu:.1f}) um, {window.dx() / dbu:.1f} x {window.dy() / dbu:.1f} um of a "
          f"{die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um die")

    # Hold every other net: its routed shapes inside the kept box become special wires
    changed_names = {net.getName() for net in changed}
    held = 0
    held_shapes = 0
    held_patches = 0
    for net in block.getNets():
        if is_supply(net) or net.getName() in changed_names:
            continue
        wire = net.getWire()
        if wire is not None:
            swire = None
            walker = odb.dbWirePathItr()
            walker.begin(wire)
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            while walker.getNextPath(path):
                while walker.getNextShape(path_shape):
                    shape = path_shape.shape
                    if not overlaps(shape.getBox(), keep):
                        continue
                    if swire is None:
                        swire = odb.dbSWire.create(net, "ROUTED")
                    if shape.isVia():
                        via = shape.getTechVia()
                        if via is None:
                            via = shape.getVia()
                        x, y = path_shape.point.getX(), path_shape.point.getY()
                        odb.dbSBox.create(swire, via, x, y, "STRIPE")
                    else:
                        box = shape.getBox()
                        direction = odb.dbSBox.HORIZONTAL if box.dx() >= box.dy() else odb.dbSBox.VERTICAL
                        odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                          "STRIPE", direction)
                    held_shapes += 1
            for layer, box in patch_rects(wire):
                if not overlaps(box, keep):
                    continue
                if swire is None:
                    swire = odb.dbSWire.create(net, "ROUTED")
                direction = odb.dbSBox.HORIZONTAL if box.dx() >= box.dy() else odb.dbSBox.VERTICAL
                odb.dbSBox.create(swire, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE", direction)
                held_patches += 1
            odb.dbWire.destroy(wire)
        net.clearGuides()
        net.setSpecial()
        held += 1
    print(f"route window: {held} nets held as special nets, {held_shapes} of their shapes and {held_patches} patch "
          f"rectangles kept")

    for net in changed:
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        net.clearGuides()

    # Delete what lies wholly outside the kept box
    removed_cells = 0
    for inst in list(block.getInsts()):
        if not inside(rect_of(inst.getBBox()), keep):
            odb.dbInst.destroy(inst)
            removed_cells += 1
    for net in changed:
        for iterm in net.getITerms():
            if not overlaps(rect_of(iterm.getInst().getBBox()), window):
                fail(f"{iterm.getInst().getName()} of changed net {net.getName()} is outside the window")
    removed_boxes = 0
    for net in block.getNets():
        if not is_supply(net) and net.getName() in changed_names:
            continue
        for swire in list(net.getSWires()):
            for box in list(swire.getWires()):
                if not overlaps(rect_of(box), keep):
                    odb.dbSBox.destroy(box)
                    removed_boxes += 1
    removed_ports = 0
    for bterm in list(block.getBTerms()):
        if not overlaps(bterm.getBBox(), keep):
            odb.dbBTerm.destroy(bterm)
            removed_ports += 1
    removed_obstructions = 0
    for obstruction in list(block.getObstructions()):
        if not overlaps(rect_of(obstruction.getBBox()), keep):
            odb.dbObstruction.destroy(obstruction)
            removed_obstructions += 1
    for row in list(block.getRows()):
        if not overlaps(row.getBBox(), window):
            odb.dbRow.destroy(row)
    # The die becomes the kept box. The ring between it and the window is blocked on the routing layers, so that
    # no new wire comes near a cell that straddles the kept box's edge and was deleted.
    block.setDieArea(keep)
    block.setCoreArea(window)
    block.getGCellGrid().resetGrid()
    tech = db.getTech()
    for name in args.layers.split():
        layer = tech.findLayer(name)
        if layer is None:
            fail(f"no layer {name}")
        for x0, y0, x1, y1 in ((keep.xMin(), keep.yMin(), keep.xMax(), window.yMin()),
                               (keep.xMin(), window.yMax(), keep.xMax(), keep.yMax()),
                               (keep.xMin(), window.yMin(), window.xMin(), window.yMax()),
                               (window.xMax(), window.yMin(), keep.xMax(), window.yMax())):
            if x1 > x0 and y1 > y0:
                odb.dbObstruction.create(block, layer, x0, y0, x1, y1)
    for category in list(block.getMarkerCategories()):
        odb.dbMarkerCategory.destroy(category)
    print(f"route window: {removed_cells} cells, {removed_boxes} special shapes, {removed_ports} ports and "
          f"{removed_obstructions} obstructions outside it deleted; {len(block.getInsts())} cells stay")
    # The detailed router crashed writing its access points back into a database read from .odb (signal 11 in
    # dbITerm::setAccessPoint), so the window is handed over as DEF, which route.tcl reads with the LEFs
    if not odb.write_def(block, args.out):
        fail(f"cannot write {args.out}")
    print(f"route window: written to {args.out}")


if __name__ == "__main__":
    main()
