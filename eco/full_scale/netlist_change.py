# Heron-CEC FULL_SCALE netlist change

import argparse
import re
import sys

import odb

INSTANCE_PREFIX = "eco_"
NET_PREFIX = "eco_net_"


def plain(name):
    return name.replace("\\", "")


def find_register(block, pattern):
    matches = [inst for inst in block.getInsts() if re.match(pattern, plain(inst.getName()))]
    if len(matches) != 1:
        sys.exit("netlist change: %d registers match %s" % (len(matches), pattern))
    return matches[0]


def qn_net(block, pattern):
    net = find_register(block, pattern).findITerm("QN").getNet()
    if net is None:
        sys.exit("netlist change: %s has no QN net" % pattern)
    return net


def port_map(block):
    """The start net for each input port of the ECO logic, and the register whose D pin each output feeds"""
    inputs = {
        "core_reset_qn": qn_net(block, r"u_core_reset\.reset\$"),
        "clear_stats_qn": qn_net(block, r"u_regs\.clear_stats\$"),
        "clear_previous_qn": qn_net(block, r"u_control\.clear_previous\$"),
        "bin_valid_qn": qn_net(block, r"u_descrambler\.bin_valid\$"),
        "word_valid_qn": qn_net(block, r"u_quantizer\.word_valid\$"),
        "engine_idle_qn": qn_net(block, r"u_regs\.engine\[0\]\$"),
        "engine_sequence_qn": qn_net(block, r"u_regs\.engine\[2\]\$"),
        "aw_held_qn": qn_net(block, r"u_regs\.aw_held\$"),
        "w_held_qn": qn_net(block, r"u_regs\.w_held\$"),
        "ar_held_qn": qn_net(block, r"u_regs\.ar_held\$"),
        "read_reset_seen_qn": qn_net(block, r"u_regs\.read_reset_seen\$"),
        "write_reset_seen_qn": qn_net(block, r"u_regs\.write_reset_seen\$"),
        "axil_reset_qn": qn_net(block, r"u_axil_reset\.reset\$"),
    }
    for bit in range(72):
        inputs["bin_lanes_qn[%d]" % bit] = qn_net(block, r"u_descrambler\.bin_lanes\[%d\]\$" % bit)
    for bit in range(56):
        inputs["word_data_qn[%d]" % bit] = qn_net(block, r"u_quantizer\.word_data\[%d\]\$" % bit)
    for bit in range(2, 13):
        inputs["read_address_qn[%d]" % bit] = qn_net(block, r"u_regs\.read_address\[%d\]\$" % bit)
        inputs["write_address_qn[%d]" % bit] = qn_net(block, r"u_regs\.write_address\[%d\]\$" % bit)
    outputs = {}
    for name, width in (("rdata", 32), ("rresp", 2), ("bresp", 2)):
        for bit in range(width):
            register = find_register(block, r"u_regs\.s_axil_%s\[%d\]\$" % (name, bit))
            outputs["%s_d_new[%d]" % (name, bit)] = register
            inputs["%s_d[%d]" % (name, bit)] = register.findITerm("D").getNet()
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start release's routed database")
    parser.add_argument("--logic", required=True, help="the ECO logic's synthesized database (1_synth.odb)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both databases
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, args.start)
    block = start_db.getChip().getBlock()
    logic_db = odb.dbDatabase.create()
    odb.read_db(logic_db, args.logic)
    logic = logic_db.getChip().getBlock()
    print("netlist change: %d start instances, %d ECO cells" % (len(block.getInsts()), len(logic.getInsts())))

    inputs, outputs = port_map(block)

    # Create the new cells, unplaced, with each flip-flop as its scan twin as the flow's scan replacement does
    created = {}
    for inst in logic.getInsts():
        master_name = re.sub(r"^DFFHQNx([1-4])_", r"SDFHx\1_", inst.getMaster().getName())
        master = start_db.findMaster(master_name)
        if master is None:
            sys.exit("netlist change: no master %s in the start database" % master_name)
        name = INSTANCE_PREFIX + plain(inst.getName())
        if block.findInst(name) is not None:
            sys.exit("netlist change: %s exists already" % name)
        created[inst.getName()] = odb.dbInst_create(block, master, name)

    # Connect each ECO net to a start net, an old D pin or a new net
    rewired = 0
    new_nets = 0
    for net in logic.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        ports = [plain(bterm.getName()) for bterm in net.getBTerms()]
        if any(port == "clk" for port in ports):
            continue
        target = None
        registers = []
        for port in ports:
            if port in inputs:
                if target is not None and target != inputs[port]:
                    sys.exit("netlist change: ECO net %s joins two start nets" % net.getName())
                target = inputs[port]
            elif port in outputs:
                registers.append(outputs[port])
            else:
                sys.exit("netlist change: ECO port %s has no start connection" % port)
        if target is None:
            target = odb.dbNet_create(block, NET_PREFIX + plain(net.getName()))
            new_nets += 1
        for iterm in net.getITerms():
            created[iterm.getInst().getName()].findITerm(iterm.getMTerm().getName()).connect(target)
        for register in registers:
            pin = register.findITerm("D")
            pin.disconnect()
            pin.connect(target)
            rewired += 1

    # Leave the clock, scan enable and scan input pins for the placement step, and count the flip-flops
    flops = [inst for inst in created.values() if inst.getMaster().isSequential()]
    print("netlist change: %d cells created, %d of them flip-flops; %d new nets; %d D pins rewired"
          % (len(created), len(flops), new_nets, rewired))
    if rewired != 36:
        sys.exit("netlist change: %d D pins rewired, not 36" % rewired)
    odb.write_db(start_db, args.out)
    print("netlist change: written to %s" % args.out)


if __name__ == "__main__":
    main()
