# Damaged copies for the check selftest

import os
import sys

import odb
from openroad import Design, Tech


def load(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design, design.getBlock()


def first(block, test):
    for inst in block.getInsts():
        if test(inst):
            return inst
    raise SystemExit("damage: no instance to damage")


def rotate_macro(block):
    macro = first(block, lambda inst: inst.getMaster().isBlock())
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R180")
    macro.setPlacementStatus("FIRM")
    return "%s turned to R180" % macro.getName()


def move_pin(block):
    bterm = block.findBTerm("s_axis_tdata[0]")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    die = block.getDieArea()
    odb.dbBPin.destroy(bpin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, die.xMax() - width, die.yMax() // 2, die.xMax(), die.yMax() // 2 + height)
    moved.setPlacementStatus("FIRM")
    return "s_axis_tdata[0] moved to the east edge"


def break_chain(block):
    flop = first(block, lambda inst: inst.getMaster().getName().startswith("SDFH"))
    flop.findITerm("SI").disconnect()
    return "SI of %s disconnected" % flop.getName()


def cut_supply(block):
    cell = first(block, lambda inst: inst.getMaster().getName().startswith("NAND2"))
    for iterm in cell.getITerms():
        if iterm.getSigType() == "POWER":
            iterm.disconnect()
    return "VDD of %s disconnected" % cell.getName()


def crowd_core(block):
    master = block.getDataBase().findMaster("BUFx24_ASAP7_75t_R")
    core = block.getCoreArea()
    added = int(0.10 * core.dx() * core.dy() / (master.getWidth() * master.getHeight())) + 1
    for index in range(added):
        odb.dbInst_create(block, master, "crowd_%d" % index)
    return "%d BUFx24 cells added, a tenth of the core area" % added


def swap_slvt(block):
    database = block.getDataBase()
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith(("_R", "_L")) or name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        master = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if master is not None and inst.swapMaster(master):
            swapped += 1
    return "%d cells swapped to SLVT" % swapped


def squash_core(block):
    core = block.getCoreArea()
    squashed = odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMax() - core.dy() // 5)
    block.setCoreArea(squashed)
    return "core cut to %.1f x %.1f um" % (squashed.dx() / 1000.0, squashed.dy() / 1000.0)


def upper_wire(block):
    net = block.findBTerm("s_axis_tvalid").getNet()
    layer = block.getDataBase().getTech().findLayer("M8")
    core = block.getCoreArea()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(core.xMin() + 10000, core.yMin() + 10000)
    encoder.addPoint(core.xMin() + 30000, core.yMin() + 10000)
    encoder.end()
    return "a wire of %s drawn on M8" % net.getName()


def main():
    source, out, kind = sys.argv[1], sys.argv[2], sys.argv[3]
    damages = {"rotate_macro": rotate_macro, "move_pin": move_pin, "break_chain": break_chain, "cut_supply": cut_supply,
               "crowd_core": crowd_core, "swap_slvt": swap_slvt, "squash_core": squash_core, "upper_wire": upper_wire}
    os.makedirs(out, exist_ok=True)
    tech, design, block = load(source)
    what = damages[kind](block)
    path = os.path.join(out, kind + ".odb")
    design.writeDb(path)
    print("damage: %s, %s" % (os.path.basename(path), what))


if __name__ == "__main__":
    main()
