# Heron-CEC store reset netlist change

import argparse
import sys

import odb

INSTANCE_PREFIX = "eco2_"
NET_PREFIX = "eco2_net_"


def fail(message):
    print(f"netlist change: FAIL {message}")
    sys.exit(1)


def find_inst(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"no instance {name}")
    return inst


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return iterm.getNet()


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"net {net.getName()} has {len(outputs)} drivers")
    return outputs[0].getInst()


def inputs(inst):
    return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def create(block, db, master_name, name):
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    if block.findInst(name) is not None:
        fail(f"{name} exists already")
    return odb.dbInst_create(block, master, name)


def new_net(block, name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    print(f"netlist change: new net {name}")
    return odb.dbNet_create(block, name)


def write_gates(block, store_qn):
    """For each sequence macro, the gate that reads STORE for both we_in and read_pending's D"""
    found = []
    for macro in range(2):
        sram = f"u_sequence.g_macro[{macro}].u_sram"
        write_net = pin_net(find_inst(block, f"{sram}.u_macro"), "we_in")
        pending_net = pin_net(find_inst(block, f"{sram}.read_pending$_DFF_P_"), "D")
        write_driver = driver(write_net)
        pending_driver = driver(pending_net)
        gates = [driver(iterm.getNet()) for iterm in inputs(write_driver)]
        gates = [gate for gate in gates if any(iterm.getNet() == store_qn for iterm in inputs(gate))]
        if len(gates) != 1:
            fail(f"macro {macro}: {len(gates)} gates ahead of we_in read STORE")
        gate = gates[0]
        output = [iterm for iterm in gate.getITerms() if iterm.isOutputSignal()][0].getNet()
        users = sorted(iterm.getInst().getName() for iterm in loads(output))
        if users != sorted([write_driver.getName(), pending_driver.getName()]):
            fail(f"macro {macro}: {gate.getName()} feeds {users}, not only we_in's and read_pending's gates")
        pin = [iterm for iterm in inputs(gate) if iterm.getNet() == store_qn][0]
        print(f"netlist change: macro {macro} write gate {gate.getName()} ({gate.getMaster().getName()}) pin "
              f"{pin.getMTerm().getName()} reads STORE, feeding {write_driver.getName()} (we_in) and "
              f"{pending_driver.getName()} (read_pending)")
        found.append(pin)
    return found


def id_rewire(block):
    """1.1's hook-up for s_axil_rdata[0]: AO21 of the FULL_SCALE term and NOR2(not old D, read of 0x000)"""
    register = find_inst(block, "u_regs.s_axil_rdata[0]$_SDFFE_PP0P_")
    merge = driver(pin_net(register, "D"))
    if not merge.getMaster().getName().startswith("AO21"):
        fail(f"{merge.getName()} ahead of s_axil_rdata[0] is {merge.getMaster().getName()}, not AO21")
    masked = driver(pin_net(merge, "B"))
    if not masked.getMaster().getName().startswith("NOR2"):
        fail(f"{masked.getName()} on {merge.getName()}/B is {masked.getMaster().getName()}, not NOR2")
    old_d_pins = [iterm for iterm in inputs(masked) if driver(iterm.getNet()).getMaster().getName().startswith("INV")]
    if len(old_d_pins) != 1:
        fail(f"{masked.getName()} has {len(old_d_pins)} inverter inputs")
    not_old_d = old_d_pins[0].getNet()
    read_id_pin = [iterm for iterm in inputs(masked) if iterm != old_d_pins[0]][0]
    read_id = read_id_pin.getNet()

    # Tie the NOR2's inputs together, so that it passes the old D on
    print(f"netlist change: ID, {masked.getName()}/{read_id_pin.getMTerm().getName()} from {read_id.getName()} "
          f"(a read of 0x000) to {not_old_d.getName()} (not old D)")
    read_id_pin.disconnect()
    read_id_pin.connect(not_old_d)
    if not loads(read_id):
        fail(f"{read_id.getName()} has no load left")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="release 1.1's final database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.start)
    block = db.getChip().getBlock()
    start_count = len(block.getInsts())

    # Registers that the fix reads
    port_reset_qn = pin_net(find_inst(block, "u_sequence_reset.reset$_DFF_P_"), "QN")
    store_qn = pin_net(find_inst(block, "u_sequence.state[1]$_DFF_P_"), "QN")
    write_pins = write_gates(block, store_qn)

    # Port reset, and STORE gated by it
    inverter = create(block, db, "INVx1_ASAP7_75t_R", INSTANCE_PREFIX + "port_reset")
    port_reset = new_net(block, NET_PREFIX + "port_reset")
    inverter.findITerm("A").connect(port_reset_qn)
    inverter.findITerm("Y").connect(port_reset)
    gate = create(block, db, "OR2x2_ASAP7_75t_R", INSTANCE_PREFIX + "store_write")
    no_store_write = new_net(block, NET_PREFIX + "no_store_write")
    gate.findITerm("A").connect(store_qn)
    gate.findITerm("B").connect(port_reset)
    gate.findITerm("Y").connect(no_store_write)

    # Move both write gates onto the gated term
    for pin in write_pins:
        pin.disconnect()
        pin.connect(no_store_write)

    id_rewire(block)

    added = len(block.getInsts()) - start_count
    print(f"netlist change: {added} cells created, 0 flip-flops; 2 new nets; 3 pins rewired")
    if added != 2:
        fail(f"{added} cells created, not 2")
    odb.write_db(db, args.out)
    print(f"netlist change: written to {args.out}")


if __name__ == "__main__":
    main()
