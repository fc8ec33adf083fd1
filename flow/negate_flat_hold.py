"""Flat hold round of the ECO: delay buffers in front of the lane input pins whose paths miss the
flat hold margin.

The top's timing rounds read the lanes through their Liberty views, whose hold times on data inputs
are scalar, so the slew of the top's clock wire at a lane's clock pin, which slows the lane's own
tree, is not seen there. flow/negate_flat_hold.tcl times the top with the lanes' routed netlists and
parasitics, one session a mode and corner, and writes the worst hold slack through each lane input
pin. Here each pin below FLAT_HOLD_MARGIN gets hold buffers on the top's side of the pin, one
for each FLAT_HOLD_STEP of shortfall, provided that its setup slack at SS keeps
FLAT_HOLD_SETUP_FLOOR. No cell that stood before moves, and only the changed nets are routed.

Arguments: the database to start from, the database to write, the report, then the slack tables.
"""
import math
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from negate_eco import legalize_new, open_top, route_changed  # noqa: E402


def read_tables(paths):
    """Worst hold slack of each lane pin over every mode and corner, with where it was read, and its
    worst setup slack where setup was judged."""
    hold = {}
    setup = {}
    for path in paths:
        with open(path) as file:
            lines = [line.split() for line in file if line.strip()]
        if not lines:
            sys.exit(f"flat hold: {path} is empty")
        for fields in lines:
            if len(fields) != 5:
                sys.exit(f"flat hold: unparsed line in {path}: {' '.join(fields)}")
            pin, mode, corner, hold_slack, setup_slack = fields
            if pin not in hold or float(hold_slack) < hold[pin][0]:
                hold[pin] = (float(hold_slack), f"{mode} {corner}")
            if setup_slack != "-" and (pin not in setup or float(setup_slack) < setup[pin]):
                setup[pin] = float(setup_slack)
    return hold, setup


def main():
    start_db, out_db, report_path = sys.argv[1:4]
    hold, setup = read_tables(sys.argv[4:])
    margin = float(os.environ["FLAT_HOLD_MARGIN"])
    step = float(os.environ["FLAT_HOLD_STEP"])
    floor = float(os.environ["FLAT_HOLD_SETUP_FLOOR"])
    buffer_name = os.environ["FLAT_HOLD_BUFFER"]

    tech = Tech()
    design = Design(tech)
    block, before, start = open_top(design, start_db, timing=False)
    master = design.getDb().findMaster(buffer_name)
    if master is None:
        sys.exit(f"flat hold: no master {buffer_name}")

    report = [f"flat hold margin {margin} ps, one {buffer_name} for each {step} ps short, "
              f"setup floor {floor} ps at SS"]
    short = sorted((slack, pin, where) for pin, (slack, where) in hold.items() if slack < margin)
    left = []
    for slack, pin, where in short:
        if pin not in setup:
            sys.exit(f"flat hold: no setup slack at SS for {pin}")
        count = math.ceil((margin - slack) / step)
        if setup[pin] < floor:
            left.append(f"left {pin} hold {slack} ps ({where}) setup {setup[pin]} ps under the floor")
            continue
        instance_name, pin_name = pin.split("/", 1)
        instance = block.findInst(instance_name)
        term = instance.findITerm(pin_name) if instance is not None else None
        if term is None or term.getNet() is None:
            sys.exit(f"flat hold: no connected pin {pin} in the database")
        x, y = term.getAvgXY()[1:]
        net = term.getNet()
        # The buffers go in series between the net and the lane pin, the last one nearest the pin.
        for index in range(count):
            name = f"hold_flat_{instance_name}_{pin_name.replace('[', '_').replace(']', '')}_{index}"
            cell = odb.dbInst_create(block, master, name)
            output = odb.dbNet_create(block, f"{name}_net")
            cell.findITerm("A").connect(net)
            cell.findITerm("Y").connect(output)
            net = output
            cell.setLocation(x, y)
            cell.setPlacementStatus("PLACED")
        term.disconnect()
        term.connect(net)
        report.append(f"buffered {pin} hold {slack} ps ({where}) setup {setup[pin]} ps with {count}")
    report += left

    changed = []
    if len(block.getInsts()) > len(start):
        legalize_new(design, block, start)
        changed = route_changed(design, block, before, os.path.join(os.environ["OUT_DIR"], "reports",
                                                                     "5_12_flat_hold_drc.rpt"))
    design.writeDb(out_db)

    added = [inst for inst in block.getInsts() if inst.getName() not in start]
    report.append(f"cells_added {len(added)}")
    report.append(f"nets_rerouted {len(changed)}")
    report += [f"added {inst.getName()} {inst.getMaster().getName()} at {inst.getLocation()}" for inst in added]
    report += [f"rerouted {name}" for name in changed]
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[:len(short) + 1]))


if __name__ == "__main__":
    main()
