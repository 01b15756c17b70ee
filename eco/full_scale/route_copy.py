"""Copy the changed nets' new wires from the routed scratch database into the placed database.

route_window.py cut the scratch database from the placed one and eco/full_scale/route.tcl routed its changed
nets. Here each changed net of the placed database gets the scratch net's wire, decoded and encoded again op by
op: layers, vias and non-default rules are looked up by name in the placed database, and a via that the router
made in the scratch block is copied into the placed block. Every other net keeps the wires it had. The script
fails on a listed net that is missing or has no wire in the scratch database, an op it does not know, or a copy
whose shapes differ from the source's.

Run with: openroad -no_init -python -exit eco/full_scale/route_copy.py --placed PLACED --routed SCRATCH
    --nets NETS --out OUT
"""
import argparse
import sys

import odb


def fail(message):
    print(f"route copy: FAIL {message}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {path}")
    return db


def shapes(wire):
    """The wire's shapes as (layer or via name, box) pairs, sorted"""
    found = []
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


class Copier:
    def __init__(self, src_block, dst_db):
        self.src_block = src_block
        self.dst_db = dst_db
        self.dst_block = dst_db.getChip().getBlock()
        self.dst_tech = dst_db.getTech()
        self.vias_copied = 0

    def layer(self, layer):
        found = self.dst_tech.findLayer(layer.getName())
        if found is None:
            fail(f"no layer {layer.getName()} in the placed database")
        return found

    def via(self, via):
        found = self.dst_block.findVia(via.getName())
        if found is None:
            found = odb.dbVia_copy(self.dst_block, via)
            if found is None:
                fail(f"cannot copy via {via.getName()}")
            self.vias_copied += 1
        return found

    def rule(self, rule):
        ndr = rule.getNonDefaultRule()
        if ndr is None:
            fail("a layer rule outside a non-default rule")
        found = self.dst_block.findNonDefaultRule(ndr.getName()) or self.dst_tech.findNonDefaultRule(ndr.getName())
        if found is None:
            fail(f"no non-default rule {ndr.getName()} in the placed database")
        layer_rule = found.getLayerRule(self.layer(rule.getLayer()))
        if layer_rule is None:
            fail(f"rule {ndr.getName()} has no layer {rule.getLayer().getName()} in the placed database")
        return layer_rule

    def copy(self, src_net, dst_net):
        if dst_net.getWire() is not None:
            odb.dbWire.destroy(dst_net.getWire())
        dst_wire = odb.dbWire.create(dst_net)
        # The decoder's getRect takes output references, which the Python binding cannot pass, so each patch
        # rectangle is read from the raw wire: a RECT opcode (14) and three operands hold its four offsets
        src_wire = src_net.getWire()
        rects = [tuple(src_wire.getData(index + offset) for offset in range(4)) for index in range(src_wire.length())
                 if (src_wire.getOpcode(index) & 0x1F) == 14]
        decoder = odb.dbWireDecoder()
        decoder.begin(src_wire)
        encoder = odb.dbWireEncoder()
        encoder.begin(dst_wire)
        D = odb.dbWireDecoder
        while True:
            op = decoder.next()
            if op == D.END_DECODE:
                break
            if op in (D.PATH, D.JUNCTION):
                wire_type = decoder.getWireType()
                layer = self.layer(decoder.getLayer())
                junction = decoder.getJunctionValue() if op == D.JUNCTION else None
                rule = None
                if decoder.peek() == D.RULE:
                    decoder.next()
                    rule = self.rule(decoder.getRule())
                if op == D.PATH:
                    if rule is None:
                        encoder.newPath(layer, wire_type)
                    else:
                        encoder.newPath(layer, wire_type, rule)
                else:
                    if rule is None:
                        encoder.newPath(junction, wire_type)
                    else:
                        encoder.newPath(junction, wire_type, rule)
            elif op == D.POINT:
                x, y = decoder.getPoint()
                encoder.addPoint(x, y)
            elif op == D.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                encoder.addPoint(x, y, ext)
            elif op == D.TECH_VIA:
                via = self.dst_tech.findVia(decoder.getTechVia().getName())
                if via is None:
                    fail(f"no tech via {decoder.getTechVia().getName()} in the placed database")
                encoder.addTechVia(via)
            elif op == D.VIA:
                encoder.addVia(self.via(decoder.getVia()))
            elif op == D.RECT:
                if not rects:
                    fail(f"net {src_net.getName()} has more patch rectangles than its raw wire")
                encoder.addRect(*rects.pop(0))
            elif op == D.ITERM:
                src_iterm = decoder.getITerm()
                dst_inst = self.dst_block.findInst(src_iterm.getInst().getName())
                dst_iterm = dst_inst.findITerm(src_iterm.getMTerm().getName()) if dst_inst else None
                if dst_iterm is None:
                    fail(f"no pin {src_iterm.getName()} in the placed database")
                encoder.addITerm(dst_iterm)
            elif op == D.BTERM:
                fail(f"net {src_net.getName()} reaches a port")
            else:
                fail(f"op {op} in net {src_net.getName()} is not handled")
        encoder.end()
        if rects:
            fail(f"net {src_net.getName()} has {len(rects)} patch rectangles that the decoder did not reach")
        if shapes(dst_wire) != shapes(src_net.getWire()):
            fail(f"the copy of net {src_net.getName()} differs from its source")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    src_block = load(args.routed).getChip().getBlock()
    dst_db = load(args.placed)
    dst_block = dst_db.getChip().getBlock()
    with open(args.nets) as listing:
        names = [line.strip() for line in listing if line.strip()]
    if not names:
        fail(f"{args.nets} lists no net")
    copier = Copier(src_block, dst_db)
    total = 0
    for name in names:
        src_net = src_block.findNet(name)
        dst_net = dst_block.findNet(name)
        if src_net is None or dst_net is None:
            fail(f"net {name} is missing from the {'scratch' if src_net is None else 'placed'} database")
        if src_net.isSpecial() or src_net.getWire() is None:
            fail(f"net {name} has no routed wire in the scratch database")
        copier.copy(src_net, dst_net)
        total += len(shapes(dst_net.getWire()))
    print(f"route copy: {len(names)} nets copied, {total} shapes, {copier.vias_copied} block vias copied")

    # Every signal net with two or more pins must now have wires
    unrouted = [net.getName() for net in dst_block.getNets()
                if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND") and net.getWire() is None
                and len(net.getITerms()) + len(net.getBTerms()) >= 2]
    if unrouted:
        fail(f"{len(unrouted)} signal nets without wires, such as {unrouted[:5]}")
    odb.write_db(dst_db, args.out)
    print(f"route copy: written to {args.out}")


if __name__ == "__main__":
    main()
