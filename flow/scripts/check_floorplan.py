# Heron-CEC floorplan and scan check

import argparse
import json
import re
import sys
from collections import deque

import odb
from openroad import Design, Tech

SIDE_TOLERANCE = 0.01
PLACE_TOLERANCE = 0.05
UTILIZATION_TOLERANCE = 0.05
SLVT_LIMIT = 0.25
CHAIN_COUNT = 16
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def report(ok, name, detail):
    print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
    if not ok:
        failures.append(name)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def check_outline(block, floorplan):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    same = all(abs(a - b) < PLACE_TOLERANCE for a, b in zip(core, floorplan["core"]))
    report(same, "core", "core %s, planned %s" % (["%.3f" % v for v in core], floorplan["core"]))
    width = core[2] - core[0]
    height = core[3] - core[1]
    report(abs(width / height - 1.2) < 0.02, "aspect", "core %.1f x %.1f um, ratio %.3f" % (width, height, width / height))
    report(all(die[i] <= core[i] for i in (0, 1)) and all(die[i] >= core[i] for i in (2, 3)), "die", "die %s" % die)
    return core


def check_utilization(block, core, target):
    cells = 0.0
    taps = 0.0
    macros = 0.0
    slvt = 0
    logic = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getName().startswith("TAPCELL"):
            taps += area
        elif not PHYSICAL_ONLY.match(master.getName()):
            cells += area
            logic += 1
            if master.getName().endswith("_SL"):
                slvt += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cells + taps + macros) / core_area
    report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
           "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2), target %.0f%%" % (
               100 * utilization, cells, taps, macros, core_area, 100 * target))
    share = slvt / max(logic, 1)
    report(share <= SLVT_LIMIT, "slvt", "%d of %d cells SLVT (%.1f%%)" % (slvt, logic, 100 * share))


def unit_of(name):
    match = re.match(r"^(u_\w+?)[./]", name)
    return match.group(1) if match else ""


def check_macros(block, floorplan, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) == len(floorplan["macros"]), "macro count", "%d placed, %d planned" % (len(macros), len(floorplan["macros"])))

    # Match each planned slot to a macro by unit, master and name order
    placed = {}
    for inst in macros:
        key = (unit_of(inst.getName()), inst.getMaster().getName())
        placed.setdefault(key, []).append(inst)
    for key in placed:
        placed[key].sort(key=lambda inst: inst.getName())

    grid = block.getTech().getManufacturingGrid()
    boxes = []
    for slot in floorplan["macros"]:
        group = placed.get((slot["unit"], slot["master"]), [])
        if slot["slot"] >= len(group):
            report(False, "macro slot", "%s %s slot %d has no macro" % (slot["unit"], slot["master"], slot["slot"]))
            continue
        inst = group[slot["slot"]]
        box = box_um(block, inst.getBBox())
        orientation = inst.getOrient()
        name = inst.getName()
        boxes.append((name, box, orientation))
        where = "%s at %.3f %.3f %s" % (name, box[0], box[1], orientation)
        report(orientation in ("R0", "MY"), "macro orientation", where)
        report(orientation == slot["orientation"], "macro plan orientation", "%s, planned %s" % (where, slot["orientation"]))
        report(abs(box[0] - slot["x"]) < PLACE_TOLERANCE and abs(box[1] - slot["y"]) < PLACE_TOLERANCE,
               "macro location", "%s, planned %.3f %.3f" % (where, slot["x"], slot["y"]))
        report(inst.getPlacementStatus() in ("FIRM", "LOCKED"), "macro fixed", "%s is %s" % (name, inst.getPlacementStatus()))
        x, y = inst.getLocation()
        report(x % grid == 0 and y % grid == 0, "macro grid", "%s origin on the %d nm grid" % (name, grid))
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        report(inside, "macro inside core", where)

    # Overlaps and facing pin edges
    for i, (name_a, a, orient_a) in enumerate(boxes):
        for name_b, b, orient_b in boxes[i + 1:]:
            overlap = a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6
            if overlap:
                report(False, "macro overlap", "%s and %s" % (name_a, name_b))
            if a[1] < b[3] and b[1] < a[3]:
                left, right = (a, orient_a), (b, orient_b)
                if b[0] < a[0]:
                    left, right = right, left
                if left[1] == "MY" and right[1] == "R0":
                    gap = right[0][0] - left[0][2]
                    report(gap >= floorplan["channel_min"], "pin channel",
                           "%.2f um between facing pins of %s and %s" % (gap, name_a, name_b))
    return boxes


def check_halos(block, boxes, halo):
    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    crowded = 0
    for name, box, _ in boxes:
        keep = [box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3]
        for row in rows:
            if row[0] < keep[2] and keep[0] < row[2] and row[1] < keep[3] and keep[1] < row[3]:
                crowded += 1
    report(crowded == 0, "halos", "%d rows inside a %.1f um macro halo" % (crowded, halo))


def check_pins(block, floorplan):
    die = box_um(block, block.getDieArea())
    claimed = set()
    for group in floorplan["pins"]:
        bad = []
        count = 0
        for bterm in block.getBTerms():
            name = bterm.getName()
            if name in claimed or not any(re.fullmatch(p.replace("*", ".*"), name) for p in group["ports"]):
                continue
            claimed.add(name)
            count += 1
            pins = bterm.getBPins()
            if not pins or not pins[0].getBoxes():
                bad.append(name + " unplaced")
                continue
            box = box_um(block, pins[0].getBoxes()[0])
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            edge = group["edge"]
            on_edge = {
                "left": abs(box[0] - die[0]) < SIDE_TOLERANCE,
                "right": abs(box[2] - die[2]) < SIDE_TOLERANCE,
                "bottom": abs(box[1] - die[1]) < SIDE_TOLERANCE,
                "top": abs(box[3] - die[3]) < SIDE_TOLERANCE,
            }[edge]
            along = y if edge in ("left", "right") else x
            if not on_edge or not group["low"] - SIDE_TOLERANCE <= along <= group["high"] + SIDE_TOLERANCE:
                bad.append("%s at %.2f %.2f" % (name, x, y))
        report(count > 0 and not bad, "pins %s" % " ".join(group["ports"]),
               "%d ports on %s %.1f-%.1f%s" % (count, group["edge"], group["low"], group["high"],
                                               "; off: " + ", ".join(bad[:4]) if bad else ""))

    # Clock pins near the southwest corner
    for name in ("clk", "s_axil_aclk"):
        bterm = block.findBTerm(name)
        pins = bterm.getBPins() if bterm else []
        if not pins or not pins[0].getBoxes():
            report(False, "clock pin", "%s is not placed" % name)
            continue
        box = box_um(block, pins[0].getBoxes()[0])
        report(box[2] - die[0] <= floorplan["clock_corner"] and box[3] - die[1] <= floorplan["clock_corner"],
               "clock pin", "%s at %.2f %.2f" % (name, box[0], box[1]))


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def clock_port(net, memo):
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = ""
    port = ""
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            port = bterm.getName()
    source = driver(net)
    if not port and source is not None:
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is not None and upstream.getNet() is not None:
            port = clock_port(upstream.getNet(), memo)
    memo[name] = port
    return port


def scan_loads(net):
    """Follow a net through repeaters to SI pins and output ports."""
    found = []
    queue = deque([net])
    seen = set()
    while queue:
        current = queue.popleft()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
                found.append(("flop", inst))
            elif is_repeater(inst):
                output = [t for t in inst.getITerms() if t.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    queue.append(output[0].getNet())
    return found


def data_source(net):
    for _ in range(8):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return ("flop", inst)
        if not is_repeater(inst):
            return None
        upstream = inst.findITerm("A")
        if upstream is None or upstream.getNet() is None:
            return None
        net = upstream.getNet()
    return None


def check_scan(block):
    plain = [i.getName() for i in block.getInsts() if re.match(r"^(DFF|SDFL|DLL|DHL)", i.getMaster().getName())]
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    report(not plain, "scan flops", "%d SDFH, %d other sequential cells%s" % (
        len(flops), len(plain), (" (" + ", ".join(plain[:3]) + ")") if plain else ""))

    memo = {}
    domain = {flop.getName(): clock_port(flop.findITerm("CLK").getNet(), memo) for flop in flops}

    # Scan enable reaches every SE pin
    enable = block.findBTerm("scan_en").getNet()
    reached = 0
    queue = deque([enable])
    seen = set()
    while queue:
        net = queue.popleft()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if iterm.isOutputSignal():
                continue
            if iterm.getMTerm().getName() == "SE" and inst.getMaster().getName().startswith("SDFH"):
                reached += 1
            elif is_repeater(inst):
                output = [t for t in inst.getITerms() if t.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    queue.append(output[0].getNet())
    report(reached == len(flops), "scan enable", "scan_en reaches %d of %d SE pins" % (reached, len(flops)))

    # Walk each chain from scan_in to scan_out
    visited = set()
    for index in range(CHAIN_COUNT):
        scan_in = block.findBTerm("scan_in[%d]" % index)
        net = scan_in.getNet() if scan_in else None
        chain = []
        end = None
        problem = ""
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1:
                problem = "%d scan loads after %s" % (len(loads), chain[-1].getName() if chain else "scan_in")
                break
            kind, target = loads[0]
            if kind == "port":
                end = target
                break
            if target.getName() in visited:
                problem = "%s is on two chains" % target.getName()
                break
            visited.add(target.getName())
            chain.append(target)
            net = target.findITerm("QN").getNet()
        domains = sorted({domain[flop.getName()] for flop in chain})
        tail = chain[-1] if chain else None
        first_stage = False
        if tail is not None:
            source = data_source(tail.findITerm("D").getNet())
            if source and source[0] == "port":
                first_stage = True
            elif source and source[0] == "flop":
                first_stage = domain.get(source[1].getName()) != domain[tail.getName()]
        ok = (not problem and end == "scan_out[%d]" % index and len(domains) == 1 and not first_stage)
        report(ok, "scan chain %d" % index, "%d flops, domain %s, ends at %s%s%s" % (
            len(chain), "/".join(domains), end, "; " + problem if problem else "",
            "; tail is a first stage" if first_stage else ""))
    report(len(visited) == len(flops), "scan coverage", "%d of %d SDFH cells on a chain" % (len(visited), len(flops)))
    axil = [f for f in flops if domain[f.getName()] == "s_axil_aclk"]
    report(bool(axil) and all(f.getName() in visited for f in axil), "scan axil chain",
           "%d s_axil_aclk flops" % len(axil))


def check_supply(design, block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                loose.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
    report(not loose, "supply pins", "%d unconnected%s" % (len(loose), (": " + ", ".join(loose[:3])) if loose else ""))

    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            report(False, "supply %s" % name, "no net")
            continue
        layers = set()
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers.add(box.getTechLayer().getName())
        report(layers == {"M9"}, "supply %s pins" % name, "block pins on %s" % ",".join(sorted(layers)))
        result = design.evalTclString("catch {check_power_grid -floorplanning -net %s} message" % name)
        message = design.evalTclString("set message")
        report(result == "0", "supply %s grid" % name, "check_power_grid clean" if result == "0" else message.strip())

    # Straps over each macro's M4 pins
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        straps = 0
        for name in ("VDD", "VSS"):
            for swire in block.findNet(name).getSWires():
                for wire in swire.getWires():
                    if wire.isVia() or wire.getTechLayer().getName() != "M5":
                        continue
                    if box.xMin() <= wire.xMin() and wire.xMax() <= box.xMax() and wire.yMin() < box.yMax() and box.yMin() < wire.yMax():
                        straps += 1
        report(straps >= 4, "macro straps", "%s has %d M5 straps over it" % (inst.getName(), straps))


def check_layers(block, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report(low == "M2" and high == "M7", "routing layers", "signals on %s to %s" % (low, high))
    signal_upper = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in ("M8", "M9"):
                signal_upper += 1
    report(signal_upper == 0, "power layers", "%d signal wire segments on M8 or M9" % signal_upper)


def main():
    parser = argparse.ArgumentParser(description="Check a placed Heron-CEC database against the floorplan")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    with open(args.floorplan) as plan_file:
        floorplan = json.load(plan_file)
    settings = read_config(args.config)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    print("check: %s, %d instances" % (args.odb, len(block.getInsts())))

    core = check_outline(block, floorplan)
    check_utilization(block, core, floorplan["utilization"])
    boxes = check_macros(block, floorplan, core)
    check_halos(block, boxes, floorplan["halo"])
    check_pins(block, floorplan)
    check_scan(block)
    check_supply(design, block)
    check_layers(block, settings)

    print("check: %d failed" % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
