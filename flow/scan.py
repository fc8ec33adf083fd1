import fnmatch
import os
import re
import sys

import odb

from tcl_call import tcl

FLOP = re.compile(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_\w+$")
BAND_UM = 5.4


def scan_en_net(block):
    port = block.findBTerm("scan_en")
    if port is None or port.getNet() is None:
        sys.exit("scan: no scan_en port net")
    return port.getNet()


def swap_flops(block):
    """Replace every DFFHQN by the SDFH of the same drive and Vt, with SE on scan_en."""
    db = block.getDb()
    enable = scan_en_net(block)
    swapped = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match:
            continue
        master = db.findMaster(f"SDFHx{match.group(1)}_{match.group(2)}")
        if master is None:
            sys.exit(f"scan: no scan twin for {inst.getMaster().getName()}")
        name = inst.getName()
        nets = {it.getMTerm().getName(): it.getNet() for it in inst.getITerms() if it.getNet()}
        odb.dbInst_destroy(inst)
        flop = odb.dbInst_create(block, master, name)
        for pin, net in nets.items():
            flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(enable)
        swapped += 1
    return swapped


# CLOCK DOMAINS
def clock_root(block, net):
    """Name of the port that clocks a net, followed back through clock gates and buffers."""
    for _ in range(16):
        port = next(iter(net.getBTerms()), None)
        if port is not None:
            return port.getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return net.getName()
        inst = driver.getInst()
        clock_in = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_in is None or clock_in.getNet() is None:
            return net.getName()
        net = clock_in.getNet()
    return net.getName()


def scan_flops(block):
    return [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def next_flop(inst):
    """The flop fed by this one through at most two gates, the closest by name if several."""
    net = inst.findITerm("QN").getNet()
    frontier = [net] if net else []
    reached = []
    for _ in range(3):
        following = []
        for current in frontier:
            for load in current.getITerms():
                target = load.getInst()
                if load.isOutputSignal() or target.getName() == inst.getName():
                    continue
                if SCAN_FLOP.match(target.getMaster().getName()):
                    if load.getMTerm().getName() == "D":
                        reached.append(target)
                    continue
                following += [it.getNet() for it in target.getITerms() if it.isOutputSignal() and it.getNet()]
        frontier = following
        if reached:
            break
    if not reached:
        return None
    name = inst.getName()
    return max(reached, key=lambda other: len(os.path.commonprefix([name, other.getName()])))


# ORDERING
def serpentine(flops, dbu):
    """Bands across the area from north to south, alternating east and west."""
    band = BAND_UM * dbu
    keyed = []
    for flop in flops:
        x, y = center(flop)
        row = -int(y // band)
        keyed.append((row, x if row % 2 == 0 else -x, flop))
    keyed.sort(key=lambda item: (item[0], item[1]))
    return [item[2] for item in keyed]


def keep_synchronizers(order, first_stage):
    """Put each synchronizer's first stage right before its second, so its output feeds nothing else."""
    names = set(inst.getName() for inst in order)
    firsts = {inst.getName(): inst for inst in order if fnmatch.fnmatchcase(inst.getName(), first_stage)}
    partner = {}
    for name, inst in firsts.items():
        second = next_flop(inst)
        if second is not None and second.getName() in names and second.getName() not in firsts:
            partner[second.getName()] = inst
    moved = set(inst.getName() for inst in partner.values())
    result = []
    for inst in order:
        if inst.getName() in moved:
            continue
        if inst.getName() in partner:
            result.append(partner[inst.getName()])
        result.append(inst)
    if result and result[-1].getName() in firsts:
        result.insert(-2 if len(result) > 1 else 0, result.pop())
    return result


def split_domains(domains, chains):
    """Chains for each clock domain, in proportion to its flops and at least one each."""
    names = sorted(domains, key=lambda name: -len(domains[name]))
    if len(names) > chains:
        return None
    share = {name: 1 for name in names}
    while sum(share.values()) < chains:
        name = max(names, key=lambda n: len(domains[n]) / share[n])
        share[name] += 1
    return share


def partition(flops, parts, first_stage):
    """Equal groups of flops in vertical slices, west to east, each first stage in its second stage's slice."""
    where = {}
    for inst in flops:
        where[inst.getName()] = center(inst)[0]
    for inst in flops:
        if fnmatch.fnmatchcase(inst.getName(), first_stage):
            second = next_flop(inst)
            if second is not None and second.getName() in where:
                where[inst.getName()] = center(second)[0]
    ordered = sorted(flops, key=lambda inst: where[inst.getName()])
    size = len(ordered) / parts
    return [ordered[round(i * size):round((i + 1) * size)] for i in range(parts)]


def stitch(block, scan_in, scan_out, first_stage, dedicated):
    """Build one chain per port pair and return a list of (port pair, flops, lockups)."""
    dbu = block.getDb().getTech().getDbUnitsPerMicron()
    all_in, all_out = list(scan_in), list(scan_out)
    domains = {}
    for flop in scan_flops(block):
        clock = flop.findITerm("CLK").getNet()
        domains.setdefault(clock_root(block, clock), []).append(flop)

    # A domain with a chain of its own, such as one whose ports are timed on its clock
    fixed = {}
    for item in dedicated.split():
        domain, port = item.split("=")
        if domain not in domains or port not in scan_in:
            sys.exit(f"scan: no domain {domain} or no port {port} for a dedicated chain")
        fixed[port] = [domains.pop(domain)]
    scan_in = [port_in for port_in in scan_in if port_in not in fixed]

    share = split_domains(domains, len(scan_in))
    groups = []
    if share is None:
        # More domains than chains: whole domains in turn, largest first
        pools = [[] for _ in scan_in]
        for name in sorted(domains, key=lambda n: -len(domains[n])):
            target = min(range(len(pools)), key=lambda i: sum(len(g) for g in pools[i]))
            pools[target].append(domains[name])
        groups = pools
    else:
        for name in sorted(share, key=lambda n: -len(domains[n])):
            for part in partition(domains[name], share[name], first_stage):
                groups.append([part])

    lockup_master = block.getDb().findMaster(os.environ["LOCKUP_CELL"])
    chains = dict(zip(scan_in, groups))
    chains.update(fixed)
    report = []
    for port_in, port_out in zip(all_in, all_out):
        chain = []
        for part in chains[port_in]:
            chain.extend(keep_synchronizers(serpentine(part, dbu), first_stage))
        lockups = connect_chain(block, chain, port_in, port_out, lockup_master)
        report.append((port_in, port_out, chain, lockups))
    return report


def output_net(block, inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}_scan")
        iterm.connect(net)
    return net


def remove_dangling(inst):
    """Remove a tie cell or buffer whose output now drives nothing, and then its own driver."""
    while inst is not None:
        outputs = [it for it in inst.getITerms() if it.isOutputSignal()]
        if any(it.getNet() and (len(it.getNet().getITerms()) > 1 or it.getNet().getBTerms()) for it in outputs):
            return
        inputs = [it.getNet() for it in inst.getITerms() if it.isInputSignal() and it.getNet()]
        for iterm in list(inst.getITerms()):
            if iterm.getNet() is not None:
                net = iterm.getNet()
                iterm.disconnect()
                if not list(net.getITerms()) and not list(net.getBTerms()):
                    odb.dbNet_destroy(net)
        odb.dbInst_destroy(inst)
        inst = None
        if len(inputs) == 1:
            drivers = [it for it in inputs[0].getITerms() if it.isOutputSignal()]
            inst = drivers[0].getInst() if drivers else None


def clear_port(block, port):
    """Detach a scan output from its placeholder driver (tie cells and buffers from synthesis)."""
    net = port.getNet()
    if net is None:
        return
    drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
    port.disconnect()
    for inst in drivers:
        remove_dangling(inst)


def port_buffer(block, port, name):
    """A buffer at a scan port's pin. Repair never buffers a port's own net, and these cross the die."""
    master = block.getDb().findMaster(os.environ["SCAN_PORT_BUFFER"])
    buffer = odb.dbInst_create(block, master, name)
    box = next(iter(port.getBPins())).getBBox()
    core = block.getCoreArea()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - master.getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return buffer


def connect_chain(block, chain, port_in, port_out, lockup_master):
    label = port_in.replace("[", "_").replace("]", "")
    port = block.findBTerm(port_in)
    net = port.getNet()
    if net is None:
        net = odb.dbNet_create(block, port_in)
        port.connect(net)
    buffer = port_buffer(block, port, f"{label}_buffer")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"{label}_buffered")
    buffer.findITerm("Y").connect(net)
    lockups = 0
    previous = None
    for flop in chain:
        if previous is not None and clock_of(previous) != clock_of(flop):
            # Lockup latch clocked by the launching flop, transparent while that clock is low
            latch = odb.dbInst_create(block, lockup_master, f"{label}_lockup_{lockups}")
            x, y = center(previous)
            latch.setLocation(int(x), int(y))
            latch.setPlacementStatus("PLACED")
            latch.findITerm("D").connect(net)
            latch.findITerm("CLK").connect(previous.findITerm("CLK").getNet())
            net = odb.dbNet_create(block, f"{latch.getName()}_Q")
            latch.findITerm("Q").connect(net)
            lockups += 1
        flop.findITerm("SI").connect(net)
        net = output_net(block, flop, "QN")
        previous = flop
    out = block.findBTerm(port_out)
    clear_port(block, out)
    buffer = port_buffer(block, out, f"{port_out.replace('[', '_').replace(']', '')}_buffer")
    buffer.findITerm("A").connect(net)
    # The old port net may live on as a tie net of other loads, so the port gets a net of its own
    name = port_out
    while block.findNet(name) is not None:
        name += "_scan"
    net = odb.dbNet_create(block, name)
    buffer.findITerm("Y").connect(net)
    out.connect(net)
    return lockups


def clock_of(flop):
    return clock_root(flop.getBlock(), flop.findITerm("CLK").getNet())


def bus_bits(pattern, block):
    """Ports of a bus range like scan_in[3:0], lowest bit first."""
    match = re.match(r"(\w+)\[(\d+):(\d+)\]$", pattern)
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
    missing = [bit for bit in bits if block.findBTerm(bit) is None]
    if missing:
        sys.exit(f"scan: missing ports {missing}")
    return bits


def main():
    from openroad import Design, Tech

    command, db_in, db_out = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(db_in)
    block = design.getBlock()
    env = os.environ
    if command == "stitch":
        scan_in = bus_bits(env["SCAN_IN"], block)
        scan_out = bus_bits(env["SCAN_OUT"], block)
        report = stitch(block, scan_in, scan_out, env["SYNC_FIRST_STAGE"], env.get("SCAN_DEDICATED", ""))
        lines = []
        for port_in, port_out, chain, lockups in report:
            lines.append(f"chain {port_in} {port_out} flops {len(chain)} lockups {lockups}")
            for flop in chain:
                lines.append(f"  {flop.getName()}")
        open(sys.argv[4], "w").write("\n".join(lines) + "\n")
        print("\n".join(line for line in lines if line.startswith("chain")))
    else:
        sys.exit(f"scan: unknown command {command}")

    # Lockup latches and port buffers take their supplies from the rules stored with the grid
    tcl(design, "global_connect")
    design.writeDb(db_out)


if __name__ == "__main__":
    main()
