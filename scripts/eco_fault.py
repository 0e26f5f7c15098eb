import math
import os

import odb

from eco_changes import cells_of, finish, read_block

start_path = os.environ["ECO_START_DB"]
fault_path = os.environ["FAULT_DB"]
added_pct = float(os.environ.get("FAULT_ADDED_PCT", "3.5"))
moved_pct = float(os.environ.get("FAULT_MOVED_PCT", "2.5"))
flops = int(os.environ.get("FAULT_FLOPS", "1"))
resized = int(os.environ.get("FAULT_RESIZED", "20"))

db, block = read_block(start_path)
cells, _ = cells_of(block)
start = len(cells)
site = block.getRows()[0].getSite().getWidth()


def master(name):
    found = db.findMaster(name)
    if found is None:
        print(f"no master {name}")
        finish(2)
    return found


def data_net(iterm):
    net = iterm.getNet()
    return net is not None and net.getSigType() == "SIGNAL"


# Data buffers and flops of the start, in name order so that copies repeat.
buffers = []
registers = []
for name in sorted(cells):
    inst = cells[name]
    master_name = inst.getMaster().getName()
    signals = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    if master_name.startswith("BUFx2_") and all(data_net(iterm) for iterm in signals):
        buffers.append(inst)
    elif master_name.startswith("SDFH"):
        registers.append(inst)

# RESIZED IN PLACE
for inst in buffers[:resized]:
    inst.swapMaster(master(inst.getMaster().getName().replace("BUFx2_", "BUFx3_")))

# ONE BUFFER REMOVED
# Its loads move to its input net, so the netlist stays whole.
removed = buffers[resized]
removed_name = removed.getName()
source = removed.findITerm("A").getNet()
output = removed.findITerm("Y").getNet()
for iterm in list(output.getITerms()):
    if iterm.getInst() != removed:
        iterm.disconnect()
        iterm.connect(source)
for bterm in list(output.getBTerms()):
    bterm.disconnect()
    bterm.connect(source)
odb.dbInst.destroy(removed)
odb.dbNet.destroy(output)

# MOVED BY ONE SITE
# Every kept cell whose turn comes steps one site right, and so does the
# first resized buffer. Overlaps do not matter to the count.
removed_key = removed_name.replace("\\", "")
kept = [cells[name] for name in sorted(cells) if name != removed_key and not cells[name].getMaster().isBlock()]
resized_names = {inst.getName() for inst in buffers[:resized]}
movable = [inst for inst in kept if inst.getName() not in resized_names and inst.getPlacementStatus() != "FIXED"]
wanted = math.ceil(moved_pct * start / 100)
step = max(1, len(movable) // max(wanted, 1))
moved = 0
for inst in movable[::step][:wanted] + buffers[:min(resized, 1)]:
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
    moved += 1

# BUFFERS BEFORE FLOP INPUTS
added = math.ceil(added_pct * start / 100) - flops
buffer = master("BUFx2_ASAP7_75t_R")
for serial in range(added):
    flop = registers[serial % len(registers)]
    data = flop.findITerm("D")
    old_net = data.getNet()
    new_net = odb.dbNet.create(block, f"eco_fault_net{serial}")
    inst = odb.dbInst.create(block, buffer, f"eco_fault_buffer{serial}")
    data.disconnect()
    data.connect(new_net)
    inst.findITerm("A").connect(old_net)
    inst.findITerm("Y").connect(new_net)
    inst.setLocation(*flop.getLocation())
    inst.setPlacementStatus("PLACED")

# FLOPS BESIDE A REGISTER
# Each copy shares the inputs of a register and drives nothing.
for serial in range(flops):
    flop = registers[serial]
    inst = odb.dbInst.create(block, flop.getMaster(), f"eco_fault_flop{serial}")
    for iterm in flop.getITerms():
        net = iterm.getNet()
        if iterm.isInputSignal() and net is not None:
            inst.findITerm(iterm.getMTerm().getName()).connect(net)
    inst.setLocation(*flop.getLocation())
    inst.setPlacementStatus("PLACED")

odb.write_db(db, fault_path)
print(f"{start} start cells: {added + flops} added ({flops} flops), {moved} moved, "
      f"{resized} resized in place, 1 removed ({removed_name})")
print(f"written {fault_path}")
finish(0)
