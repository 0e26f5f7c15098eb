import csv
import os
import re
import sys

import odb

PHYSICAL_NAMES = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}
FLOP_NAMES = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
ACTIONS = ["added", "removed", "resized", "moved"]


class Fault(Exception):
    pass


# OpenROAD's Python prints a traceback for sys.exit and returns 1 whatever
# the status, so the scripts leave through os._exit.
def finish(status):
    sys.stdout.flush()
    os._exit(status)


def read_block(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Fault(f"{path} cannot be read")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        raise Fault(f"{path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Fault(f"{path} holds no block")
    return db, chip.getBlock()


# A cell counts when it has a signal pin and is no fill, tap or decap. Ties
# and macros count, since an ECO must not add or move them either.
def is_physical(master):
    if PHYSICAL_NAMES.match(master.getName()) or master.getType() in PHYSICAL_TYPES:
        return True
    if not master.isBlock() and not master.getType().startswith("CORE"):
        return True
    return not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


# The database keeps isSequential() from the Liberty that the flow read. The
# kit's names give a second opinion, so that a master without the flag is
# still caught. SRAM macros carry the flag too but are no flops.
def is_flop(master):
    if master.isBlock():
        return False
    return master.isSequential() or bool(FLOP_NAMES.match(master.getName()))


def place(inst, dbu):
    x, y = inst.getLocation()
    return f"{x / dbu:.3f} {y / dbu:.3f} {inst.getOrient()}"


def nets_of(inst):
    outputs = []
    inputs = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        text = f"{iterm.getMTerm().getName()}={net.getName()}"
        (outputs if iterm.isOutputSignal() else inputs).append(text)
    return ";".join(sorted(outputs) + sorted(inputs))


# Cells are matched by name without escapes. The tree builder escapes the
# slashes in its names under a kept module, and sign-off's export of the same
# layout drops those escapes.
def cells_of(block):
    cells = {}
    physical = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        group = physical if is_physical(inst.getMaster()) else cells
        if name in group:
            raise Fault(f"{block.getName()} has two instances named {name} once escapes are dropped")
        group[name] = inst
    return cells, physical


def compare(start_path, final_path):
    start_db, start_block = read_block(start_path)
    final_db, final_block = read_block(final_path)
    if start_block.getName() != final_block.getName():
        raise Fault(f"the start holds {start_block.getName()} and the final {final_block.getName()}")
    dbu = start_block.getDbUnitsPerMicron()
    if final_block.getDbUnitsPerMicron() != dbu:
        raise Fault("the two databases have different database units")

    start_cells, start_physical = cells_of(start_block)
    final_cells, final_physical = cells_of(final_block)
    if not start_cells:
        raise Fault(f"{start_path} holds no cells")

    # CHANGES
    rows = []
    for name in sorted(set(final_cells) - set(start_cells)):
        inst = final_cells[name]
        rows.append([name, inst.getMaster().getName(), "added", place(inst, dbu), nets_of(inst)])
    for name in sorted(set(start_cells) - set(final_cells)):
        inst = start_cells[name]
        rows.append([name, inst.getMaster().getName(), "removed", place(inst, dbu), nets_of(inst)])

    resized_and_moved = 0
    flops_resized_in = 0
    for name in sorted(set(start_cells) & set(final_cells)):
        old = start_cells[name]
        new = final_cells[name]
        old_master = old.getMaster()
        new_master = new.getMaster()
        resized = old_master.getName() != new_master.getName()
        if resized:
            rows.append([name, f"{new_master.getName()} (was {old_master.getName()})", "resized", place(new, dbu), ""])
            if is_flop(new_master) and not is_flop(old_master):
                flops_resized_in += 1
        # A move is judged by the origin. The location column gives the lower
        # left corner, as DEF does, and that of a mirrored cell resized in
        # place shifts by the change in width.
        if old.getOrigin() != new.getOrigin() or old.getOrient() != new.getOrient():
            rows.append([name, new_master.getName(), "moved", f"{place(new, dbu)} (was {place(old, dbu)})", ""])
            resized_and_moved += resized
    rows.sort(key=lambda row: (ACTIONS.index(row[2]), row[0]))

    # FIGURES
    counts = {action: sum(row[2] == action for row in rows) for action in ACTIONS}
    added_flops = [name for name in set(final_cells) - set(start_cells) if is_flop(final_cells[name].getMaster())]
    masters = {inst.getMaster() for inst in list(start_cells.values()) + list(final_cells.values())}
    disagree = sorted(master.getName() for master in masters
                      if not master.isBlock() and master.isSequential() != bool(FLOP_NAMES.match(master.getName())))
    summary = {
        "design": start_block.getName(),
        "start_cells": len(start_cells),
        "final_cells": len(final_cells),
        "start_macros": sum(inst.getMaster().isBlock() for inst in start_cells.values()),
        "start_flops": sum(is_flop(inst.getMaster()) for inst in start_cells.values()),
        "final_flops": sum(is_flop(inst.getMaster()) for inst in final_cells.values()),
        "flops_added": len(added_flops) + flops_resized_in,
        "resized_and_moved": resized_and_moved,
        "start_physical": len(start_physical),
        "final_physical": len(final_physical),
        "flag_disagreements": disagree,
    }
    summary.update(counts)
    return rows, summary


def share(count, total):
    return f"{100.0 * count / total:.2f}%"


def report(summary, start_path, final_path):
    start = summary["start_cells"]
    layout = "%-22s %8s %10s"
    lines = [
        f"ECO changes of {summary['design']}",
        f"start: {start_path}",
        f"final: {final_path}",
        layout % ("figure", "value", "of start"),
        layout % ("start cells", start, ""),
        layout % ("final cells", summary["final_cells"], ""),
    ]
    for action in ACTIONS:
        lines.append(layout % (f"cells {action}", summary[action], share(summary[action], start)))
    lines += [
        layout % ("  resized and moved", summary["resized_and_moved"], share(summary["resized_and_moved"], start)),
        layout % ("start flops", summary["start_flops"], ""),
        layout % ("final flops", summary["final_flops"], ""),
        layout % ("flops added", summary["flops_added"], ""),
        f"cells: instances with a signal pin, {summary['start_macros']} macros among them at the start; "
        f"fill, taps and decaps are counted apart ({summary['start_physical']} at the start, "
        f"{summary['final_physical']} at the end)",
        "moved: an instance of both databases whose origin or orientation changed, resized or not",
        "flops: standard cells whose master has isSequential() set in the database, or whose name starts "
        "with DFF, SDF, DHL, DLL or ICG",
    ]
    if summary["flag_disagreements"]:
        lines.append(f"note: isSequential() and the name disagree on {len(summary['flag_disagreements'])} masters, "
                     f"such as {summary['flag_disagreements'][0]}. Either makes a flop.")
    return lines


def write(rows, lines, out):
    with open(out + ".csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["instance", "cell", "action", "location", "net"])
        writer.writerows(rows)
    with open(out + ".txt", "w") as file:
        file.write("\n".join(lines) + "\n")


# Each level's change list and figures go to DESIGN_changes.csv and .txt in
# the output folder.
def main():
    starts = os.environ.get("ECO_START_DB", "").split()
    finals = os.environ.get("ECO_FINAL_DB", "").split()
    folder = os.environ.get("ECO_OUT", "").strip()
    if not starts or len(starts) != len(finals) or not folder:
        print("ECO CHANGES FAIL: ECO_START_DB and ECO_FINAL_DB must name one database for each level, "
              "in the same order, and ECO_OUT a folder")
        finish(2)
    os.makedirs(folder, exist_ok=True)
    failed = False
    for start_path, final_path in zip(starts, finals):
        try:
            rows, summary = compare(start_path, final_path)
        except Fault as fault:
            print(f"ECO CHANGES FAIL: {fault}")
            failed = True
            continue
        out = os.path.join(folder, f"{summary['design']}_changes")
        lines = report(summary, start_path, final_path)
        lines.append(f"change list: {out}.csv, {len(rows)} rows")
        write(rows, lines, out)
        print("\n".join(lines))
    finish(2 if failed else 0)


if __name__ == "__main__":
    main()
