# Heron-CEC ECO connection points

import argparse
import math
import re

import odb

REGISTERS = [
    r"u_descrambler\.bin_valid\$", r"u_descrambler\.bin_lanes\[", r"u_quantizer\.word_valid\$",
    r"u_quantizer\.word_data\[([0-9]|[1-4][0-9]|5[0-5])\]", r"u_core_reset\.reset\$", r"u_regs\.clear_stats\$",
    r"u_control\.clear_previous\$", r"u_axil_reset\.reset\$", r"u_regs\.engine\[", r"u_regs\.(aw|w|ar)_held\$",
    r"u_regs\.(read|write)_address\[", r"u_regs\.(read|write)_reset_seen\$", r"u_regs\.s_axil_(rdata|rresp|bresp)\[",
]
AREAS = {"descrambler": (95.0, 90.0), "quantizer": (172.0, 139.0), "registers": (148.0, 110.0)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--leaves", type=int, default=8, help="leaves listed per area")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    # List the registers the new logic reads or changes
    found = {pattern: 0 for pattern in REGISTERS}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        for pattern in REGISTERS:
            if re.match(pattern, name):
                found[pattern] += 1
                x, y = inst.getLocation()
                qn = inst.findITerm("QN")
                d = inst.findITerm("D")
                print("register %s %s at %.2f %.2f D %s QN %s" % (
                    name, inst.getMaster().getName(), x / micron, y / micron,
                    d.getNet().getName() if d and d.getNet() else "-",
                    qn.getNet().getName() if qn and qn.getNet() else "-"))
    missing = [pattern for pattern, count in found.items() if count == 0]
    if missing:
        raise SystemExit("points: no register matches %s" % ", ".join(missing))

    # List the core clock's ungated leaves nearest each area, with their sinks
    leaves = []
    for net in block.getNets():
        if not net.getName().startswith("clknet_leaf") or "clock_tap" not in net.getName():
            continue
        driver = None
        sinks = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
            else:
                sinks += 1
        if driver is None:
            continue
        x, y = driver.getLocation()
        leaves.append((net.getName(), x / micron, y / micron, sinks))
    if not leaves:
        raise SystemExit("points: no clock leaf found")
    for area, (ax, ay) in AREAS.items():
        nearest = sorted(leaves, key=lambda leaf: math.hypot(leaf[1] - ax, leaf[2] - ay))[:args.leaves]
        for name, x, y, sinks in nearest:
            print("leaf %s %s driver at %.2f %.2f, %d sinks, %.1f um away" % (
                area, name, x, y, sinks, math.hypot(x - ax, y - ay)))
    print("points: %d registers, %d leaves" % (sum(found.values()), len(leaves)))


if __name__ == "__main__":
    main()
