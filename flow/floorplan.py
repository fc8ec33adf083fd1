import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402
import scan  # noqa: E402
from tcl_call import tcl  # noqa: E402

env = os.environ
tech = Tech()
design = Design(tech)


def um(value):
    return int(round(value * DBU))


# PINS
class Edge:
    """Pin slots along one side of the die, on the tracks of one layer."""

    def __init__(self, side, layer, offset, pitch, spacing):
        self.side = side
        self.layer = block.getTech().findLayer(layer)
        self.offset = offset
        self.pitch = pitch
        self.spacing = spacing
        die = block.getDieArea()
        self.low, self.high = (die.xMin(), die.xMax()) if side in "NS" else (die.yMin(), die.yMax())
        self.items = []

    def add(self, port, position):
        self.items.append((position, port))

    def place(self):
        """Keep the wanted order, move each pin to the nearest free track at the given spacing."""
        first = (self.low - self.offset) // self.pitch + 1
        last = (self.high - self.offset) // self.pitch - 1
        self.items.sort(key=lambda item: item[0])
        tracks = []
        previous = first - self.spacing
        for position, _ in self.items:
            track = max(round((position - self.offset) / self.pitch), previous + self.spacing, first)
            tracks.append(track)
            previous = track
        following = last + self.spacing
        for index in reversed(range(len(tracks))):
            tracks[index] = min(tracks[index], following - self.spacing)
            following = tracks[index]
        if tracks and tracks[0] < first:
            sys.exit(f"floorplan: {len(tracks)} pins do not fit the {self.side} edge")
        for (_, port), track in zip(self.items, tracks):
            put_pin(port, self.side, self.layer, self.offset + track * self.pitch)


def put_pin(port, side, layer, center):
    die = block.getDieArea()
    half = layer.getWidth() // 2
    depth = um(PIN_DEPTH)
    for old in list(port.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(port)
    if side == "N":
        odb.dbBox_create(pin, layer, center - half, die.yMax() - depth, center + half, die.yMax())
    elif side == "S":
        odb.dbBox_create(pin, layer, center - half, die.yMin(), center + half, die.yMin() + depth)
    elif side == "W":
        odb.dbBox_create(pin, layer, die.xMin(), center - half, die.xMin() + depth, center + half)
    else:
        odb.dbBox_create(pin, layer, die.xMax() - depth, center - half, die.xMax(), center + half)
    pin.setPlacementStatus("FIRM")


def ports(pattern):
    """Ports whose names match a pattern, lowest bit first."""
    found = [port for port in block.getBTerms() if re.fullmatch(pattern, port.getName())]
    if not found:
        sys.exit(f"floorplan: no port matches {pattern}")

    def key(port):
        match = re.match(r"(.*?)(?:\[(\d+)\])?$", port.getName())
        return (match.group(1), int(match.group(2) or 0))

    return sorted(found, key=key)


def track_edges():
    vertical = (env["PIN_LAYER_V"], 0.012, 0.048)
    horizontal = (env["PIN_LAYER_H"], 0.012, 0.048)
    spacing = int(env["PIN_SPACING_TRACKS"])
    edges = {}
    for side in "NS":
        layer, offset, pitch = vertical
        edges[side] = Edge(side, layer, um(offset), um(pitch), spacing)
    for side in "EW":
        layer, offset, pitch = horizontal
        edges[side] = Edge(side, layer, um(offset), um(pitch), spacing)
    return edges


def spread(edge, group, start, end):
    """Pins of a group evenly over a span of the edge, in bit order."""
    if len(group) * edge.pitch * edge.spacing > end - start:
        sys.exit(f"floorplan: {len(group)} pins from {group[0].getName()} do not fit {(end - start) / DBU:.1f} um "
                 f"of the {edge.side} edge")
    step = (end - start) / len(group)
    for index, port in enumerate(group):
        edge.add(port, start + (index + 0.5) * step)


# LANE
def lane_floorplan(plan):
    die = plan["die"]
    core = plan["core"]
    tcl(design, f"initialize_floorplan -site {env['SITE']} -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}")
    tcl(design, f"source {env['TRACKS']}")
    flops = scan.swap_flops(block)
    print(f"scan flops swapped {flops}")

    width = um(die[2])
    edges = track_edges()
    north, south = edges["N"], edges["S"]

    # Slot s sits in the s-th column from the west, so its symbol enters and its code leaves above and below it.
    spread(north, ports(r"sym_in\[\d+\]"), 0, width)
    spread(south, ports(r"dac_code\[\d+\]"), 0, width)
    north.add(ports("core_clk")[0], width / 2)
    north.add(ports("core_rst_n")[0], width / 2 + um(1))
    north.add(ports("sym_valid")[0], width / 2 - um(1))
    south.add(ports("lane_clk")[0], width / 2)
    south.add(ports("lane_rst_n")[0], width / 2 + um(1))

    # The top's tower is west, so its wires enter at the west end of the north edge
    control = []
    for pattern in (r"scan_en", r"scan_in\[\d\]", r"scan_out\[\d\]", r"status_\w+", r"tload_\w+(\[\d+\])?",
                    r"cap_slot\[\d\]", r"cap_valid", r"cap_window\[\d+\]"):
        control += ports(pattern)
    spread(north, control, 0, width * float(env["CONTROL_PIN_SPAN"]))
    north.place()
    south.place()

    unplaced = [port.getName() for port in block.getBTerms() if not list(port.getBPins())]
    if unplaced:
        sys.exit(f"floorplan: ports without a side: {unplaced}")


# TOP
def instances_of(master):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master]
    if not found:
        sys.exit(f"floorplan: no instance of {master}")
    return found


def lane_index(inst):
    """A lane's number is that of the top's lane_clk port that clocks it."""
    net = inst.findITerm("lane_clk").getNet()
    port = next(iter(net.getBTerms()), None) if net else None
    match = re.fullmatch(r"lane_clk(\d)", port.getName() if port else "")
    if not match:
        sys.exit(f"floorplan: {inst.getName()} is not clocked by a lane_clk port")
    return int(match.group(1))


def name_index(inst):
    match = re.search(r"\[(\d+)\]", inst.getName())
    return int(match.group(1)) if match else 0


def place_fixed(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    inst.setPlacementStatus("FIRM")


def pin_center(inst, pin):
    box = inst.findITerm(pin).getBBox()
    return (box.xMin() + box.xMax()) // 2


def top_floorplan(outline):
    plan = outline["top"]
    die = plan["die"]
    margin_x = float(env["TOP_MARGIN_X"])
    margin_y = float(env["TOP_MARGIN_Y"])
    core = [margin_x, margin_y, die[2] - margin_x, die[3] - margin_y]
    tcl(design, f"initialize_floorplan -site {env['SITE']} -die_area {{{' '.join(map(str, die))}}} "
        f"-core_area {{{' '.join(map(str, core))}}}")
    tcl(design, f"source {env['TRACKS']}")
    flops = scan.swap_flops(block)
    print(f"scan flops swapped {flops}")

    # LANES
    lanes = {}
    for inst in instances_of(env["LANE_MASTER"]):
        lanes[lane_index(inst)] = inst
    for index, (x, y) in enumerate(plan["lanes"]):
        place_fixed(lanes[index], um(x), um(y), "R0")

    # CHANNELS
    # The top routes nothing across a lane below M7, so a cell in a channel between lanes reaches the
    # next channel only through a strip. Rows level with the lanes end at lane 0's west edge, and the
    # channels east of it hold no cells.
    first = lanes[0].getBBox()
    for row in list(block.getRows()):
        box = row.getBBox()
        if box.yMin() < first.yMin() or box.yMax() > first.yMax() or box.xMax() <= first.xMin():
            continue
        x, y = row.getOrigin()
        site, spacing, orient, name = row.getSite(), row.getSpacing(), row.getOrient(), row.getName()
        sites = (first.xMin() - x) // spacing
        odb.dbRow_destroy(row)
        if sites > 0:
            odb.dbRow_create(block, name, site, x, y, orient, "HORIZONTAL", sites, spacing)

    # SRAM TOWER
    # Two upright columns face a logic channel: the west column is mirrored so its pins face east.
    # Each SRAM's origin sits on a row and on the M4 track grid (2.16 um is the least common
    # multiple of the 0.27 um row and the 0.048 um M4 pitch), or the router finds no track through
    # the centres of its M4 pins.
    halo = um(float(env["SRAM_HALO"]))
    tower = um(plan["tower"][2])
    band = plan["logic_band"]
    tables = sorted(instances_of("fakeregfile_64x64"), key=name_index)
    observe = instances_of("fakeregfile_128x64")[0]
    capture = instances_of("fakeram7_256x32")[0]
    columns = {
        "west": ([tables[0], observe, tables[1]], um(core[0]) + halo, "MY"),
        "east": ([capture, tables[2], tables[3]], None, "R0"),
    }
    for side, (stack, x, orient) in columns.items():
        width = max(inst.getMaster().getWidth() for inst in stack)
        if x is None:
            x = tower - halo - width
        height = sum(inst.getMaster().getHeight() for inst in stack) + 2 * halo * (len(stack) - 1)
        y = (um(band[1]) + um(band[3]) + height) // 2
        for inst in stack:
            y -= inst.getMaster().getHeight()
            place_fixed(inst, x, y - y % um(SRAM_Y_GRID), orient)
            y -= 2 * halo
    srams = tables + [observe, capture]
    for inst in srams + list(lanes.values()):
        print(f"placed {inst.getName()} {inst.getMaster().getName()} {inst.getOrient()} "
              f"at {inst.getBBox().xMin() / DBU:.3f} {inst.getBBox().yMin() / DBU:.3f}")

    # TOP LOGIC BAND
    # The top's own cells are fenced into the band beside the SRAMs. Port buffers, repeaters and the
    # cells that repair adds stay free, so only they reach the strips and channels. Partial blockages
    # would do it too, but the global placer takes them as full ones and diverges.
    region = odb.dbRegion_create(block, "top_logic")
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, 0, um(band[1]), tower, um(band[3]))
    group = odb.dbGroup_create(region, "top_logic")
    members = 0
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            group.addInst(inst)
            members += 1
    print(f"top logic band {band[1]:.2f} to {band[3]:.2f} um, {members} cells")

    # The global placer knows no halo, so the SRAMs' halos are blocked for it
    for inst in srams:
        box = inst.getBBox()
        odb.dbBlockage_create(block, box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)

    last = lanes[3].getBBox()

    # PINS
    edges = track_edges()
    north, south, east, west = edges["N"], edges["S"], edges["E"], edges["W"]

    # Host symbols and DAC codes line up with the lane pins they feed
    for index, lane in lanes.items():
        for bit, port in enumerate(ports(rf"host_sym{index}\[\d+\]")):
            north.add(port, pin_center(lane, f"sym_in[{bit}]"))
        north.add(ports(f"host_valid{index}")[0], pin_center(lane, "sym_valid"))
        for bit in range(4):
            north.add(ports(rf"scan_in\[{4 * index + bit}\]")[0], pin_center(lane, f"scan_in[{bit}]"))
            north.add(ports(rf"scan_out\[{4 * index + bit}\]")[0], pin_center(lane, f"scan_out[{bit}]"))
        for bit, port in enumerate(ports(rf"dac_code{index}\[\d+\]")):
            south.add(port, pin_center(lane, f"dac_code[{bit}]"))
        south.add(ports(f"lane_clk{index}")[0], pin_center(lane, "lane_clk"))
        south.add(ports(f"lane_rst_n{index}")[0], pin_center(lane, "lane_rst_n"))
    north.add(ports("core_clk")[0], um(die[2]) // 2)
    north.add(ports("core_rst_n")[0], um(die[2]) // 2 + um(1))

    # Monitor beside the observation SRAM
    monitor = ports(r"obs_clk") + ports(r"obs_rst_n") + ports(r"mon_valid") + ports(r"mon_data\[\d+\]")
    box = observe.getBBox()
    spread(west, monitor, box.yMin(), box.yMax())

    # The top routes nothing across a lane (M7 runs north-south, M8 and M9 carry power), so the east pins sit
    # level with the strips: APB in the south strip on its way to the tower, the top's own chains and scan_en
    # in the north strip. A lane's chain ports sit above the lane's own scan pins, since from the east edge the
    # functional budget of lane 0's scan inputs left too little time for 270 um of wire.
    apb = []
    for pattern in (r"apb_clk", r"apb_rst_n", r"apb_psel", r"apb_penable", r"apb_pwrite", r"apb_pready",
                    r"apb_pslverr", r"apb_paddr\[\d+\]", r"apb_pwdata\[\d+\]", r"apb_prdata\[\d+\]"):
        apb += ports(pattern)
    spread(east, apb, 0, last.yMin())
    test = ports("scan_en") + ports(r"scan_in\[1[6-9]\]") + ports(r"scan_out\[1[6-9]\]")
    spread(east, test, last.yMax(), um(die[3]))
    for edge in edges.values():
        edge.place()

    unplaced = [port.getName() for port in block.getBTerms() if not list(port.getBPins())]
    if unplaced:
        sys.exit(f"floorplan: ports without a side: {unplaced}")


# MAIN
tcl(design, f"read_lef {env['TECH_LEF']}")
for lef in env["CELL_LEF"].split() + env["MACRO_LEF"].split() + env.get("BLOCK_LEF", "").split():
    tcl(design, f"read_lef {lef}")
tcl(design, f"read_verilog {env['OUT_DIR']}/1_synth.v")
tcl(design, f"link_design {env['TOP']}")
block = design.getBlock()
DBU = block.getDbUnitsPerMicron()
PIN_DEPTH = float(env["PIN_DEPTH"])
SRAM_Y_GRID = 2.16

outline = json.load(open(sys.argv[1]))
if env["LEVEL"] == "dpd_lane":
    lane_floorplan(outline["lane"])
else:
    top_floorplan(outline)

# TAPS
tcl(design, f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {env['TAP_CELL']} "
    f"-endcap_master {env['TAP_CELL']} -halo_width_x {env.get('SRAM_HALO', 0)} -halo_width_y {env.get('SRAM_HALO', 0)}")

design.writeDb(sys.argv[2])
