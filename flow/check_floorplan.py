import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402
import scan  # noqa: E402

env = os.environ
failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


SESSIONS = []


def load(path):
    """A block from a database, with its session kept alive."""
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    SESSIONS.append((tech, design))
    return design.getBlock()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def is_cell(inst):
    return inst.getMaster().getType() in ("CORE", "CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "CORE_TIELOW")


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def side(block, port):
    die = block.getDieArea()
    pins = list(port.getBPins())
    if not pins:
        return None
    box = pins[0].getBBox()
    if box.yMax() == die.yMax():
        return "N"
    if box.yMin() == die.yMin():
        return "S"
    if box.xMin() == die.xMin():
        return "W"
    if box.xMax() == die.xMax():
        return "E"
    return "inside"


def pin_x(port):
    box = next(iter(port.getBPins())).getBBox()
    return (box.xMin() + box.xMax()) // 2


def bits(block, name):
    found = {}
    for port in block.getBTerms():
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port.getName())
        if match:
            found[int(match.group(1))] = port
    return [found[index] for index in sorted(found)]


def ascending(values):
    return all(a < b for a, b in zip(values, values[1:]))


# UTILIZATION
def utilization(start, placed, dbu, level, outline):
    target = float(env["UTILIZATION"])
    tolerance = float(env["UTILIZATION_TOLERANCE"])
    if level == "dpd_lane":
        core = start.getCoreArea()
        cells = sum(area(inst.getBBox()) for inst in start.getInsts() if is_cell(inst))
        value = cells / area(core)
        check(abs(value - target) <= tolerance,
              f"lane utilization at floorplan {100 * value:.1f}% (target {100 * target:.0f}%, cells and taps over core)")
        cells = sum(area(inst.getBBox()) for inst in placed.getInsts() if is_cell(inst))
        value = cells / area(placed.getCoreArea())
    else:
        band = [int(round(v * dbu)) for v in outline["top"]["logic_band"]]
        value = band_utilization(start, band, unplaced=True)
        check(abs(value - target) <= tolerance,
              f"top utilization at floorplan {100 * value:.1f}% (target {100 * target:.0f}%, own cells over the rows of the logic band)")
        value = band_utilization(placed, band)
    limit = float(env["PLACED_UTILIZATION_MAX"])
    check(value <= limit, f"utilization after placement {100 * value:.1f}% (at most {100 * limit:.0f}%)")


def band_utilization(block, band, unplaced=False):
    """Cells in the band's rows over those rows. Before placement every cell counts, since all are top logic."""
    x1, y1, x2, y2 = band
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        if box.yMin() >= y1 and box.yMax() <= y2:
            rows += max(0, min(box.xMax(), x2) - max(box.xMin(), x1)) * (box.yMax() - box.yMin())
    cells = 0
    for inst in block.getInsts():
        box = inst.getBBox()
        inside = inst.isPlaced() and x1 <= box.xMin() < x2 and y1 <= box.yMin() < y2
        if is_cell(inst) and (inside or (unplaced and not inst.isPlaced())):
            cells += area(box)
    return cells / rows if rows else float("inf")


# MACROS AND KEEP-OUTS
def macro_rules(block, dbu, level):
    die = block.getDieArea()
    blocks = macros(block)
    for inst in blocks:
        box = inst.getBBox()
        inside = box.xMin() >= die.xMin() and box.yMin() >= die.yMin() and box.xMax() <= die.xMax() and box.yMax() <= die.yMax()
        check(inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
              f"macro {inst.getName()} fixed inside the die")
    clashes = [(a.getName(), b.getName()) for i, a in enumerate(blocks) for b in blocks[i + 1:] if overlaps(a.getBBox(), b.getBBox())]
    check(not clashes, f"macros overlap nothing {clashes[:3]}")

    halo = int(round(float(env.get("SRAM_HALO", "0")) * dbu))
    intruders = []
    for inst in blocks:
        box = inst.getBBox()
        keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for cell in block.getInsts():
            if is_cell(cell) and cell.isPlaced() and overlaps(cell.getBBox(), keepout):
                intruders.append((cell.getName(), inst.getName()))
    check(not intruders, f"no standard cell inside a macro or its {halo / dbu:.1f} um halo {intruders[:3]}")
    if level == "dpd_lane":
        check(not blocks, "the lane holds no macro")
        return

    # Lanes along the south edge, lane 0 west, under their DAC pins
    lanes = sorted((inst for inst in blocks if inst.getMaster().getName() == env["LANE_MASTER"]),
                   key=lambda inst: inst.getBBox().xMin())
    check(len(lanes) == 4, f"four lanes placed ({len(lanes)})")
    for index, lane in enumerate(lanes):
        clock = lane.findITerm("lane_clk").getNet()
        ports = [port.getName() for port in clock.getBTerms()] if clock else []
        check(ports == [f"lane_clk{index}"], f"lane {index} from the west is {lane.getName()}, clocked by {ports}")
        check(lane.getOrient() == "R0", f"{lane.getName()} upright ({lane.getOrient()})")
    bottoms = set(lane.getBBox().yMin() for lane in lanes)
    check(len(bottoms) == 1, "lanes in one row")
    channel = float(env["CHANNEL_MAX"])
    for left, right in zip(lanes, lanes[1:]):
        gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        check(0 < gap <= channel, f"channel {left.getName()} to {right.getName()} {gap:.2f} um (at most {channel:.0f})")
    tower = min(lane.getBBox().xMin() for lane in lanes)

    # SRAMs upright in two columns facing the channel between them
    srams = [inst for inst in blocks if inst.getMaster().getName() in env["MACRO_NAMES"].split()]
    check(len(srams) == 6, f"six SRAMs placed ({len(srams)})")
    middle = tower // 2
    for inst in srams:
        box = inst.getBBox()
        west = box.xMax() <= middle
        wanted = "MY" if west else "R0"
        check(box.xMax() <= tower, f"{inst.getName()} in the west tower")
        check(inst.getOrient() == wanted, f"{inst.getName()} {inst.getOrient()} ({wanted}, pins toward the channel)")
        check(box.yMax() - box.yMin() > box.xMax() - box.xMin(), f"{inst.getName()} upright")
    # Top logic inside its band
    region = block.findRegion("top_logic")
    check(region is not None, "top logic band defined")
    if region is not None:
        bounds = list(region.getBoundaries())
        outside = []
        for group in region.getGroups():
            for inst in group.getInsts():
                box = inst.getBBox()
                if inst.isPlaced() and not any(b.xMin() <= box.xMin() and box.xMax() <= b.xMax() and
                                               b.yMin() <= box.yMin() and box.yMax() <= b.yMax() for b in bounds):
                    outside.append(inst.getName())
        check(not outside, f"top logic inside its band ({len(outside)} outside) {outside[:3]}")

    observe = [inst for inst in srams if inst.getMaster().getName() == "fakeregfile_128x64"]
    monitor = [port for port in block.getBTerms() if port.getName().startswith("mon_")]
    if observe and monitor:
        box = observe[0].getBBox()
        ys = [(next(iter(p.getBPins())).getBBox().yMin()) for p in monitor]
        check(all(box.yMin() <= y <= box.yMax() for y in ys), "monitor pins beside the 128x64")


# PINS
LANE_SIDES = [
    (r"dac_code\[\d+\]|lane_clk|lane_rst_n", "S"),
    (r".*", "N"),
]
TOP_SIDES = [
    (r"host_sym\d\[\d+\]|host_valid\d|core_clk|core_rst_n|scan_(in|out)\[([0-9]|1[0-5])\]", "N"),
    (r"dac_code\d\[\d+\]|lane_clk\d|lane_rst_n\d", "S"),
    (r"mon_data\[\d+\]|mon_valid|obs_clk|obs_rst_n", "W"),
    (r"apb_\w+(\[\d+\])?|scan_en|scan_in\[1[6-9]\]|scan_out\[1[6-9]\]", "E"),
]


def pin_rules(block, level):
    rules = LANE_SIDES if level == "dpd_lane" else TOP_SIDES
    wrong = []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next(edge for pattern, edge in rules if re.fullmatch(pattern, port.getName()))
        found = side(block, port)
        if found != wanted:
            wrong.append(f"{port.getName()} on {found}, wanted {wanted}")
    check(not wrong, f"every port on its side {wrong[:4]}")

    if level == "dpd_lane":
        check(ascending([pin_x(p) for p in bits(block, "dac_code")]), "dac_code in slot order from the west")
        check(ascending([pin_x(p) for p in bits(block, "sym_in")]), "sym_in in bit order from the west")
        return
    host = []
    for lane in range(4):
        host += [pin_x(p) for p in bits(block, f"host_sym{lane}")]
    check(ascending(host), "host symbols in lane and bit order from the west")
    lanes = {}
    for inst in macros(block):
        if inst.getMaster().getName() == env["LANE_MASTER"]:
            net = inst.findITerm("lane_clk").getNet()
            lanes[net.getBTerms()[0].getName()[-1]] = inst.getBBox()
    for lane, box in sorted(lanes.items()):
        codes = [pin_x(p) for p in bits(block, f"dac_code{lane}")]
        check(ascending(codes) and box.xMin() <= codes[0] and codes[-1] <= box.xMax(),
              f"dac_code{lane} in slot order under lane {lane}")


# SUPPLIES AND LAYERS
def supply_rules(block):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getSigType()
            if kind in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != kind:
                    loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check(not loose, f"every supply pin on its supply net ({len(loose)} loose) {loose[:3]}")


def layer_rules(block):
    tech = block.getTech()
    top = tech.findLayer(env["MAX_ROUTING_LAYER"]).getRoutingLevel()
    high = []
    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if port.getSigType() not in ("POWER", "GROUND") and layer.getRoutingLevel() > top:
                    high.append(port.getName())
    check(not high, f"signal pins at or below {env['MAX_ROUTING_LAYER']} {high[:3]}")
    supply_layer = env.get("SUPPLY_PIN_LAYER")
    if supply_layer:
        layers = set()
        for port in block.getBTerms():
            if port.getSigType() in ("POWER", "GROUND"):
                for pin in port.getBPins():
                    layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        check(layers == {supply_layer}, f"supply pins on {supply_layer} ({sorted(layers)})")


# SCAN CHAINS
def through_buffers(net, want):
    """Loads reached from a net through buffers and inverters that satisfy want(iterm)."""
    found = []
    frontier = [net]
    for _ in range(24):
        following = []
        for current in frontier:
            for bterm in current.getBTerms():
                found.append(bterm)
            for load in current.getITerms():
                if load.isOutputSignal():
                    continue
                if want(load):
                    found.append(load)
                    continue
                master = load.getInst().getMaster().getName()
                if re.match(r"(BUF|INV|HB)", master):
                    following += [it.getNet() for it in load.getInst().getITerms() if it.isOutputSignal() and it.getNet()]
        frontier = following
    return found


def chain_rules(block):
    lockup = env["LOCKUP_CELL"]
    first_stage = env["SYNC_FIRST_STAGE"]

    def scan_load(iterm):
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        return (pin == "SI" and scan.SCAN_FLOP.match(master)) or (pin == "D" and master == lockup) or \
            (iterm.getInst().getMaster().isBlock() and pin.startswith("scan_in"))

    scan_in = scan.bus_bits(env["SCAN_IN"], block)
    scan_out = scan.bus_bits(env["SCAN_OUT"], block)
    on_chain = set()
    for port_in, port_out in zip(scan_in, scan_out):
        net = block.findBTerm(port_in).getNet()
        chain = []
        ok = True
        while True:
            loads = [load for load in through_buffers(net, scan_load) if not isinstance(load, odb.dbBTerm) or load.getName() != port_in]
            ports = [load for load in loads if isinstance(load, odb.dbBTerm)]
            pins = [load for load in loads if not isinstance(load, odb.dbBTerm)]
            if not pins:
                # The last flop may also drive a functional output
                ok = ok and port_out in [p.getName() for p in ports]
                break
            if len(pins) != 1:
                ok = False
                break
            inst = pins[0].getInst()
            if inst.getName() in on_chain:
                ok = False
                break
            chain.append(inst)
            on_chain.add(inst.getName())
            output = "QN" if scan.SCAN_FLOP.match(inst.getMaster().getName()) else "Q"
            net = inst.findITerm(output).getNet()
            if net is None:
                ok = False
                break
        flops = [inst for inst in chain if scan.SCAN_FLOP.match(inst.getMaster().getName())]
        check(ok and flops, f"chain {port_in} to {port_out} traced through {len(flops)} flops")
        if not flops:
            continue

        # Lockup latch wherever the clock tree changes
        missing = 0
        for a, b in zip(chain, chain[1:]):
            if scan.SCAN_FLOP.match(a.getMaster().getName()) and scan.SCAN_FLOP.match(b.getMaster().getName()):
                if scan.clock_of(a) != scan.clock_of(b):
                    missing += 1
        check(missing == 0, f"chain {port_in} has a lockup latch at every change of clock ({missing} missing)")

        # Dedicated chains
        for item in env.get("SCAN_DEDICATED", "").split():
            domain, port = item.split("=")
            if port == port_in:
                clocks = sorted(set(scan.clock_of(flop) for flop in flops))
                check(clocks == [domain], f"chain {port_in} holds {domain} alone ({clocks})")

        # Synchronizers
        last = flops[-1].getName()
        check(not fnmatch.fnmatchcase(last, first_stage), f"chain {port_in} does not end on a synchronizer's first stage")
        stray = []
        for a, b in zip(flops, flops[1:]):
            if fnmatch.fnmatchcase(a.getName(), first_stage):
                partner = scan.next_flop(a)
                if partner is None or partner.getName() != b.getName():
                    stray.append(a.getName())
        check(not stray, f"chain {port_in}: each first stage feeds only its second stage {stray[:2]}")

    # One driver a net, so stitching joined no chain to a tie net or a functional net
    shorted = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = sum(1 for it in net.getITerms() if it.isOutputSignal())
        drivers += sum(1 for bt in net.getBTerms() if bt.getIoType() == "INPUT")
        if drivers > 1:
            shorted.append(net.getName())
    check(not shorted, f"no net with two drivers {shorted[:3]}")

    flops = [inst.getName() for inst in block.getInsts() if scan.SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName())]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain)")
    check(set(flops) <= on_chain, f"every scan flop on a chain ({len(set(flops) - on_chain)} off)")

    enable = block.findBTerm("scan_en").getNet()
    reached = through_buffers(enable, lambda it: it.getMTerm().getName() == "SE")
    check(len([r for r in reached if not isinstance(r, odb.dbBTerm)]) >= len(flops), "every SE pin on scan_en")

    # Lane chains at the top
    for inst in macros(block):
        if inst.getMaster().getName() != env.get("LANE_MASTER"):
            continue
        lane = int(inst.findITerm("lane_clk").getNet().getBTerms()[0].getName()[-1])
        wrong = []
        for bit in range(4):
            top_in = block.findBTerm(f"scan_in[{4 * lane + bit}]").getNet()
            reached = through_buffers(top_in, lambda it: it.getInst() == inst)
            if [r.getMTerm().getName() for r in reached if not isinstance(r, odb.dbBTerm)] != [f"scan_in[{bit}]"]:
                wrong.append(f"scan_in[{4 * lane + bit}]")
            out = inst.findITerm(f"scan_out[{bit}]").getNet()
            ports = [r.getName() for r in through_buffers(out, lambda it: False) if isinstance(r, odb.dbBTerm)] if out else []
            if ports != [f"scan_out[{4 * lane + bit}]"]:
                wrong.append(f"scan_out[{4 * lane + bit}]")
        check(not wrong, f"lane {lane} chains on scan ports [{4 * lane + 3}:{4 * lane}] {wrong[:2]}")


def main():
    level, start_db, placed_db = sys.argv[1:4]
    outline = json.load(open(sys.argv[4])) if len(sys.argv) > 4 else None
    start = load(start_db)
    placed = load(placed_db)
    dbu = placed.getDbUnitsPerMicron()
    utilization(start, placed, dbu, level, outline)
    macro_rules(placed, dbu, level)
    pin_rules(placed, level)
    supply_rules(placed)
    layer_rules(placed)
    chain_rules(placed)
    print(f"{len(failures)} of the floorplan and scan targets missed")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
