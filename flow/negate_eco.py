import fnmatch
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from negate_eco_netlist import PREFIX, add_negate_eco  # noqa: E402
from scan import clock_of  # noqa: E402
from tcl_call import tcl  # noqa: E402


def connections(block):
    """Every net's pins, so that the nets whose pins the ECO changes can be found afterwards."""
    table = {}
    for net in block.getNets():
        pins = {(it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms()}
        pins |= {("port", term.getName()) for term in net.getBTerms()}
        table[net.getName()] = pins
    return table


def distance(a, b):
    ax, ay = a.getLocation()
    bx, by = b.getLocation()
    return abs(ax - bx) + abs(ay - by)


# SCAN CHAINS
def read_chains(path):
    chains = []
    with open(path) as file:
        for line in file:
            if line.startswith("chain "):
                chains.append([line.rstrip("\n"), []])
            elif line.strip():
                chains[-1][1].append(line.strip())
    return chains


def write_chains(path, chains):
    with open(path, "w") as file:
        for header, names in chains:
            fields = header.split()
            fields[fields.index("flops") + 1] = str(sum(1 for name in names if "_lockup_" not in name))
            file.write(" ".join(fields) + "\n")
            file.writelines(f"  {name}\n" for name in names)


def stitch(block, flop, chains, tie_net, first_stage):
    """Put a new flop into the chain of its own clock between the two neighbouring flops that add the
    least wire, so that the chain count and the scan ports stay as they are."""
    clock = clock_of(flop)
    best = None
    for chain_index, (header, names) in enumerate(chains):
        for position in range(len(names) - 1):
            first = block.findInst(names[position])
            second = block.findInst(names[position + 1])
            if first is None or second is None or first.getName().startswith(PREFIX):
                continue
            if first.findITerm("QN") is None or second.findITerm("SI") is None:
                continue
            link = first.findITerm("QN").getNet()
            if link is None or second.findITerm("SI").getNet() != link:
                continue
            # A synchronizer's stage may feed nothing but the next stage
            if fnmatch.fnmatchcase(first.getName(), first_stage) or second.findITerm("D").getNet() == link:
                continue
            if clock_of(first) != clock or clock_of(second) != clock:
                continue
            added = distance(first, flop) + distance(flop, second) - distance(first, second)
            if best is None or added < best[0]:
                best = (added, chain_index, position, first, second)
    if best is None:
        sys.exit(f"negate eco: no {clock} chain link for {flop.getName()}")
    _, chain_index, position, first, second = best

    scan_in = flop.findITerm("SI")
    if scan_in.getNet() != tie_net:
        sys.exit(f"negate eco: {flop.getName()} SI is not on the tie net")
    scan_in.disconnect()
    scan_in.connect(first.findITerm("QN").getNet())
    second.findITerm("SI").disconnect()
    output = flop.findITerm("QN").getNet()
    if output is None:
        output = odb.dbNet_create(block, f"{flop.getName()}_QN_scan")
        flop.findITerm("QN").connect(output)
    second.findITerm("SI").connect(output)
    chains[chain_index][1].insert(position + 1, flop.getName())
    return f"{flop.getName()} {clock} chain {chains[chain_index][0].split()[1]} between {first.getName()} and {second.getName()}"


def open_top(design, path, timing):
    """Reads a top database for an ECO step and opens incremental global routing. With timing, all
    three corners and the patched constraints are loaded as the timing rounds load them. The Tcl
    side of a Python session works only once a database is open, so the database is read here and
    the loader's own read_db is passed over."""
    design.readDb(path)
    tcl(design, "set_thread_count $::env(THREADS)")
    if timing:
        tcl(design, "rename read_db {}; proc read_db {args} {}")
        tcl(design, f"set input {path}; set corners {{SS TT FF}}; set keep_case_analysis 1")
        tcl(design, "source flow/load_corners.tcl")
        tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, "set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)")
    tcl(design, "global_route -start_incremental")
    block = design.getBlock()
    start = {inst.getName(): (inst.getLocation(), inst.getMaster().getName(), inst.getPlacementStatus())
             for inst in block.getInsts()}
    return block, connections(block), start


def legalize_new(design, block, start, growth_sites=None):
    """Legalizes the cells that are not in start with every cell of start locked, and stops if one
    of those moved, changed or went. With growth_sites, each new cell keeps that many free sites on
    its right, where a later round's larger size grows in place."""
    for inst in block.getInsts():
        if inst.getName() in start:
            inst.setPlacementStatus("LOCKED")
    tcl(design, "set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)")
    if growth_sites is not None:
        added = " ".join("{" + inst.getName() + "}" for inst in block.getInsts() if inst.getName() not in start)
        tcl(design, f"set_placement_padding -left $::env(CELL_PAD) -right {growth_sites} -instances [get_cells {{{added}}}]")
    tcl(design, "detailed_placement -max_displacement [split $::env(DPL_MAX_DISPLACEMENT)]")
    for inst in block.getInsts():
        if inst.getName() in start:
            inst.setPlacementStatus(start[inst.getName()][2])
    tcl(design, "set_placement_padding -global -left 0 -right 0")
    tcl(design, "check_placement -verbose")
    moved = [name for name, (location, master, _) in start.items()
             if block.findInst(name) is None or block.findInst(name).getLocation() != location
             or block.findInst(name).getMaster().getName() != master]
    if moved:
        sys.exit(f"negate eco: {len(moved)} cells moved, changed or went, first {moved[:5]}")


def route_changed(design, block, before, drc_report):
    """Only the nets whose pins changed lose their wires, and only they are routed again."""
    after = connections(block)
    changed = sorted(name for name, pins in after.items() if before.get(name) != pins)
    for name in changed:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
    tcl(design, "global_route -end_incremental -verbose")
    tcl(design, "global_connect")
    tcl(design, f"detailed_route -output_drc {drc_report} -verbose 1")
    return changed


def main():
    out_dir = os.environ["OUT_DIR"]
    chains_in, chains_out, report_path = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)

    # START
    # The 1.0.1 top before fill, with all three corners and the patched constraints.
    block, before, start = open_top(design, os.path.join(out_dir, os.environ["ECO_START"]), timing=True)

    # NETLIST
    report = add_negate_eco(block)

    # SCAN
    chains = read_chains(chains_in)
    flops = sorted((inst for inst in block.getInsts()
                    if inst.getName() not in start and inst.getMaster().getName().startswith("SDFH")),
                   key=lambda inst: inst.getName())
    tie_net = flops[0].findITerm("SI").getNet()
    for flop in flops:
        report.append("scan " + stitch(block, flop, chains, tie_net, os.environ["SYNC_FIRST_STAGE"]))
    write_chains(chains_out, chains)

    # REPAIR OF THE NEW LOGIC
    # The netlist is written with small cells. Before the timing rounds, setup is repaired here on
    # placement estimates with every 1.0.1 cell held, so only new cells are sized. Left to the
    # rounds, the tie path missed setup at SS by 768.6 ps before their repair, and their resizing of
    # new cells that stood side by side could not be legalized, since each round locks every cell
    # that was placed before it. Buffering is left out here because a held load pin refuses a
    # buffer in front of it, and so is repair_design: with the 1.0.1 cells held it stops at its
    # first net (RSZ-3006, a held load pin), as it did unseen in the trials before this stage
    # stopped on Tcl errors, having changed nothing. Slew is repaired in the rounds.
    for inst in block.getInsts():
        if inst.getName() in start:
            inst.setDoNotTouch(True)
    tcl(design, "estimate_parasitics -placement")
    tcl(design, "repair_timing -setup -setup_margin $::env(NEGATE_SETUP_MARGIN) -repair_tns 100 -skip_buffering "
                "-skip_gate_cloning -skip_pin_swap -skip_buffer_removal")
    for inst in block.getInsts():
        if inst.getName() in start:
            inst.setDoNotTouch(False)
    tcl(design, "report_worst_slack -max -digits 1")

    # PLACEMENT
    # Every 1.0.1 cell is locked, so that legalization moves only the new ones, and new cells keep
    # room on their right to grow into.
    legalize_new(design, block, start, os.environ["NEGATE_GROWTH_SITES"])

    # ROUTING
    changed = route_changed(design, block, before, os.path.join(out_dir, "reports", "5_2_negate_drc.rpt"))
    design.writeDb(os.path.join(out_dir, "5_route.odb"))

    added = [inst for inst in block.getInsts() if inst.getName() not in start]
    report.append(f"cells_added {len(added)}")
    report.append(f"nets_rerouted {len(changed)}")
    report += [f"added {inst.getName()} {inst.getMaster().getName()}" for inst in added]
    report += [f"rerouted {name}" for name in changed]
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
