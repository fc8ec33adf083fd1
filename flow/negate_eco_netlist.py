import collections
import fnmatch
import os
import re
import sys

import odb

from tcl_call import tcl

PREFIX = "eco_negate"
LOGIC_VT = "ASAP7_75t_R"
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
SEQUENTIAL = ("SDFH", "DFF", "DHL", "DLL", "ICG")
LOCAL_NET_PINS = 16

# AO and OR cells by the sizes of their product terms, largest first
SUM_OF_PRODUCTS = {
    (1, 1): "OR2x2", (1, 1, 1): "OR3x1", (2, 1): "AO21x1", (2, 2): "AO22x1", (3, 1): "AO31x2",
    (3, 2): "AO32x1", (3, 3): "AO33x2", (2, 1, 1): "AO211x2", (2, 2, 1): "AO221x1",
    (2, 2, 2): "AO222x2", (3, 2, 2): "AO322x2", (3, 3, 1): "AO331x1", (3, 3, 2): "AO332x1",
    (3, 3, 3): "AO333x1",
}


# NAMES AND CONNECTIONS
def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def label_of(name):
    return re.sub(r"\W+", "_", plain(name)).strip("_")


def kind(inst):
    return inst.getMaster().getName()


def is_sequential(inst):
    return kind(inst).startswith(SEQUENTIAL)


def is_buffer(inst):
    return kind(inst).startswith("BUF")


def is_inverter(inst):
    return kind(inst).startswith(("INV", "CKINV"))


def output_of(inst):
    return next(it for it in inst.getITerms() if it.isOutputSignal())


def driver(net):
    return next((it for it in net.getITerms() if it.isOutputSignal()), None)


def loads(net):
    return [it for it in net.getITerms() if it.isInputSignal()]


def pin_net(inst, pin):
    return inst.findITerm(pin).getNet()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def port_tree(block, port):
    """The port's net and every net behind its input buffers."""
    nets = [block.findBTerm(port).getNet()]
    for net in nets:
        nets += [output_of(it.getInst()).getNet() for it in loads(net) if is_buffer(it.getInst())]
    return nets


class Eco:
    def __init__(self, block):
        self.block = block
        self.db = block.getDb()
        self.dont_use = os.environ["DONT_USE"].split()
        self.registers = {plain(inst.getName()).split("$")[0]: inst for inst in block.getInsts() if is_sequential(inst)}
        self.added = []
        self.groups = {}
        self.group = None
        self.touched = set()
        self.gates = {}
        self.names = collections.Counter()

    def register(self, stem):
        if stem not in self.registers:
            sys.exit(f"negate eco: no register {stem}")
        return self.registers[stem]

    def master(self, name):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in self.dont_use):
            sys.exit(f"negate eco: {name} is a dont-use cell")
        master = self.db.findMaster(name)
        if master is None:
            sys.exit(f"negate eco: no cell {name}")
        return master

    def unique(self, label):
        self.names[label] += 1
        count = self.names[label]
        return f"{PREFIX}_{label}" if count == 1 else f"{PREFIX}_{label}_{count}"

    def new_net(self, label):
        return odb.dbNet_create(self.block, self.unique(label))

    def connect(self, iterm, net):
        if iterm.getNet() is not None:
            self.touched.add(iterm.getNet().getName())
            iterm.disconnect()
        if not net.getName().startswith(PREFIX):
            self.touched.add(net.getName())
        iterm.connect(net)

    def add(self, master, name):
        inst = odb.dbInst_create(self.block, master, name)
        self.added.append(inst)
        self.groups[inst.getName()] = self.group
        return inst

    def gate(self, cell, pins, label):
        """A new cell on the given input nets and its output net. The same cell on the same nets is made once."""
        name = cell if cell.endswith(("_L", "_R", "_SL")) else f"{cell}_{LOGIC_VT}"
        key = (name, tuple(sorted((pin, net.getId()) for pin, net in pins.items())))
        if key in self.gates:
            return self.gates[key]
        inst = self.add(self.master(name), self.unique(label))
        for pin, net in pins.items():
            self.connect(inst.findITerm(pin), net)
        out = odb.dbNet_create(self.block, f"{inst.getName()}_y")
        output_of(inst).connect(out)
        self.gates[key] = out
        return out

    def and_of(self, nets, label):
        if len(nets) == 1:
            return nets[0]
        cell = {2: "AND2x2", 3: "AND3x1", 4: "AND4x1", 5: "AND5x1"}[len(nets)]
        return self.gate(cell, dict(zip("ABCDE", nets)), label)

    def sum_of_products(self, terms, label):
        """OR of AND terms of one to three nets each, in AO cells, three terms a cell."""
        terms = sorted(terms, key=len, reverse=True)
        while len(terms) > 1:
            group, terms = terms[:3], terms[3:]
            pins = {}
            for letter, term in zip("ABC", group):
                pins.update({letter: term[0]} if len(term) == 1 else
                            {f"{letter}{index + 1}": net for index, net in enumerate(term)})
            out = self.gate(SUM_OF_PRODUCTS[tuple(len(term) for term in group)], pins, label)
            terms = sorted(terms + [[out]], key=len, reverse=True)
        return self.and_of(terms[0], label)

    def inverted(self, flop):
        return pin_net(flop, "QN")

    def true(self, flop):
        """The register's value: an inverter already on its QN, or a new one."""
        for load in loads(self.inverted(flop)):
            if is_inverter(load.getInst()):
                return output_of(load.getInst()).getNet()
        return self.gate("INVx1", {"A": self.inverted(flop)}, f"{label_of(plain(flop.getName()).split('$')[0])}_true")

    def decode(self, high, low, label):
        """One-hot select of a two-bit register pair, code 0 first."""
        return [self.gate("NOR2x1", {"A": self.true(high) if code < 2 else self.inverted(high),
                                     "B": self.true(low) if code % 2 == 0 else self.inverted(low)}, f"{label}_{code}")
                for code in range(4)]

    def add_flop(self, stem, sibling, label):
        """A new register named as synthesis names it, with the flop type and suffix of its sibling."""
        suffix = plain(sibling.getName()).split("$", 1)[1]
        flop = self.add(self.master(FLOP_MASTER), f"{escaped(stem)}${suffix}")
        flop.findITerm("QN").connect(self.new_net(f"{label}_qn"))
        return flop

    def insert_at(self, iterm, make):
        """New logic between an input pin and its net: make(old net) gives the pin's new net."""
        self.connect(iterm, make(iterm.getNet()))

    # CONE COPIES
    def depends(self, net, sources, memo):
        if net.getId() in memo:
            return memo[net.getId()]
        memo[net.getId()] = False
        found = net.getName() in sources
        source = driver(net)
        if not found and source is not None and not is_sequential(source.getInst()) and not source.getInst().isBlock():
            found = any(self.depends(it.getNet(), sources, memo) for it in source.getInst().getITerms()
                        if it.isInputSignal() and it.getNet() is not None)
        memo[net.getId()] = found
        return found

    def copy_cone(self, net, substitute, label, memo=None):
        """The net's function with the substitute nets in place of their keys. Only cells that read a key
        are copied; buffers on the way are left out, and every other net is shared."""
        memo = {} if memo is None else memo
        if net.getName() in substitute:
            return substitute[net.getName()]
        if not self.depends(net, set(substitute), memo):
            return net
        cell = driver(net).getInst()
        if is_buffer(cell):
            return self.copy_cone(pin_net(cell, "A"), substitute, label, memo)
        pins = {it.getMTerm().getName(): self.copy_cone(it.getNet(), substitute, label, memo)
                for it in cell.getITerms() if it.isInputSignal()}
        function = re.match(r"[A-Z]+\d*", kind(cell)).group(0).lower()
        return self.gate(kind(cell).replace("_ASAP7_75t_SL", "_ASAP7_75t_L"), pins, f"{label}_{function}")

    def cone(self, nets):
        """Combinational cells and the registers that the nets read."""
        cells, registers, todo, seen = set(), set(), list(nets), set()
        while todo:
            net = todo.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            source = driver(net)
            if source is None or source.getInst().isBlock():
                continue
            inst = source.getInst()
            if is_sequential(inst):
                registers.add(inst.getName())
                continue
            cells.add(inst.getName())
            todo += [it.getNet() for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
        return cells, registers

    def depth(self, net, memo):
        """Cells on the longest path from a register or port to the net."""
        if net.getId() not in memo:
            memo[net.getId()] = 0
            source = driver(net)
            if source is not None and not is_sequential(source.getInst()) and not source.getInst().isBlock():
                memo[net.getId()] = 1 + max([self.depth(it.getNet(), memo) for it in source.getInst().getITerms()
                                             if it.isInputSignal() and it.getNet() is not None] or [0])
        return memo[net.getId()]


# ERROR INVERSION
def scale_loads(eco, flop, scale_cells):
    """Nets of the register's output with the scale stage's loads on each. Its own hold mux and
    scan path keep the true register value."""
    own, _ = eco.cone([pin_net(flop, "D")])
    found = []

    def walk(net):
        taken = []
        for load in loads(net):
            inst = load.getInst()
            if is_sequential(inst):
                continue
            if is_buffer(inst) or is_inverter(inst):
                walk(output_of(inst).getNet())
            elif inst.getName() in scale_cells and inst.getName() in own:
                sys.exit(f"negate eco: {inst.getName()} is in the scale stage and in the hold mux of {flop.getName()}")
            elif inst.getName() in scale_cells:
                taken.append(load)
        if taken:
            found.append((net, taken))

    walk(eco.inverted(flop))
    return found


# PLACEMENT
def neighbours(eco, inst, spot):
    """Centres of the other cells on the cell's nets. A driver sees all its loads, a load sees the
    cells of local nets only, and repeaters are left out. New cells count once they have a spot."""
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        if not iterm.isOutputSignal() and len(list(net.getITerms())) > LOCAL_NET_PINS:
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getName() == inst.getName() or is_buffer(cell):
                continue
            if cell.getName() in eco.groups:
                if cell.getName() in spot:
                    points.append(spot[cell.getName()])
            else:
                points.append(center(cell))
    return points


def place(eco, cells):
    """Each new cell at the centroid of the cells that it connects, snapped to the nearest row."""
    spot = {}
    for _ in range(4):
        for inst in cells:
            points = neighbours(eco, inst, spot)
            if points:
                xs, ys = zip(*points)
                spot[inst.getName()] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # Rows stop at the macros, so the nearest row also keeps the cell off them
    rows = list(eco.block.getRows())
    for inst in cells:
        if inst.getName() not in spot:
            sys.exit(f"negate eco: {inst.getName()} connects to nothing placed")
        x, y = spot[inst.getName()]
        width = inst.getMaster().getWidth()

        def gap(row):
            box = row.getBBox()
            return abs(box.yMin() + box.dy() / 2 - y) + max(box.xMin() - x, 0, x - box.xMax())

        row = min(rows, key=gap)
        box = row.getBBox()
        site = row.getSite().getWidth()
        left = min(max(x - width / 2, box.xMin()), box.xMax() - width)
        inst.setOrient(row.getOrient())
        inst.setLocation(int(box.xMin() + round((left - box.xMin()) / site) * site), box.yMin())
        inst.setPlacementStatus("PLACED")


# CLOCKS AND SCAN PINS
def clock_leaves(block):
    """{leaf net name: (net, clock port, gated, driver centre)} for the nets on scan flop clock pins."""
    leaves = {}
    for inst in block.getInsts():
        net = pin_net(inst, "CLK") if kind(inst).startswith("SDFH") else None
        if net is None or net.getName() in leaves:
            continue
        current, gated, root = net, False, None
        for _ in range(32):
            port = next(iter(current.getBTerms()), None)
            if port is not None:
                root = port.getName()
                break
            source = driver(current)
            if source is None:
                break
            cell = source.getInst()
            gated |= kind(cell).startswith("ICG")
            clock_in = cell.findITerm("CLK") or cell.findITerm("A")
            if clock_in is None or clock_in.getNet() is None:
                break
            current = clock_in.getNet()
        source = driver(net)
        leaves[net.getName()] = (net, root, gated, center(source.getInst()) if source else None)
    return leaves


def hook_up(eco, flop, clock, tie_low, leaves):
    """Clock on the nearest ungated leaf of its clock, SE on the scan enable of the nearest scan flop,
    and SI tied low until the chains are stitched."""
    here = center(flop)
    candidates = sorted((distance(here, where), gated, name) for name, (net, root, gated, where) in leaves.items()
                        if root == clock and where is not None)
    ungated = [index for index, (_, gated, _) in enumerate(candidates) if not gated]
    if not ungated:
        sys.exit(f"negate eco: no ungated {clock} leaf")
    leaf = leaves[candidates[ungated[0]][2]][0]
    passed = [name for _, _, name in candidates[:ungated[0]]]
    eco.connect(flop.findITerm("CLK"), leaf)
    flops = [inst for inst in eco.block.getInsts() if kind(inst).startswith("SDFH")
             and inst.getName() not in eco.groups and pin_net(inst, "SE") is not None]
    nearest = min(flops, key=lambda inst: distance(here, center(inst)))
    enable = pin_net(nearest, "SE")
    eco.connect(flop.findITerm("SE"), enable)
    eco.connect(flop.findITerm("SI"), tie_low)
    return leaf, enable, passed


def tie_low_net(eco):
    """The output of the design's tie-low cell, or of a new one."""
    cell, pin = os.environ["TIE_LO"].split()
    for inst in eco.block.getInsts():
        if kind(inst) == cell and pin_net(inst, pin) is not None:
            net = pin_net(inst, pin)
            # Before fill the tie net still has the name of the scan output port that it drove
            # before stitching, and a netlist written now would join the two. It is renamed as the
            # final stage renames it.
            if eco.block.findBTerm(net.getName()) is not None and not list(net.getBTerms()):
                net.rename(f"{net.getName()}_tie")
            return net, None
    tie = eco.add(eco.master(cell), eco.unique("tie_low"))
    tie.findITerm(pin).connect(eco.new_net("tie_low"))
    return pin_net(tie, pin), tie


# CONE QUERIES
def read_nets(eco, first):
    """Existing nets read by the cells added since the first."""
    return sorted({it.getNet().getName() for inst in eco.added[first:] for it in inst.getITerms()
                   if it.isInputSignal() and it.getNet() is not None and not it.getNet().getName().startswith(PREFIX)})


def meeting_net(eco, root, sources):
    """The net of root's cone where every source first meets: the smallest cone that reads them all."""
    cells, _ = eco.cone([root])
    best = None
    for name in sorted(cells):
        net = output_of(eco.block.findInst(name)).getNet()
        if all(eco.depends(net, {source}, {}) for source in sources):
            size = len(eco.cone([net])[0])
            if best is None or size < best[0]:
                best = (size, net)
    if best is None:
        sys.exit(f"negate eco: the sources never meet in the cone of {root.getName()}")
    return best[1]


# ECO
def add_negate_eco(block):
    """Add release 1.1's monitor polarity bit to the routed 1.0.1 top. Returns the report lines."""
    eco = Eco(block)
    before = len(list(block.getInsts()))
    report = []
    reused = {}

    # NEW REGISTERS
    eco.group = "registers"
    phases = [eco.register(f"u_apb_regs.cap_phase[{lane}]") for lane in range(4)]
    cmd_phase = eco.register("cmd_phase")
    core_phase = eco.register("cap_phase")
    align = [eco.add_flop(f"u_apb_regs.negate[{lane}]", phases[lane], f"align{lane}") for lane in range(4)]
    held = eco.add_flop("cmd_negate", cmd_phase, "held")
    core = eco.add_flop("negate", core_phase, "core")
    phase_to_negate = {eco.inverted(old).getName(): eco.inverted(new) for old, new in zip(phases, align)}

    # ALIGN BIT 17
    # Each lane's bit loads pwdata[17] where cap_phase loads pwdata[16], on the same write enable and reset.
    eco.group = "align"
    pwdata17 = [net for net in port_tree(block, "apb_pwdata[17]")
                if not any(is_buffer(it.getInst()) for it in loads(net))][-1]
    for lane in range(4):
        substitute = {net.getName(): pwdata17 for net in port_tree(block, "apb_pwdata[16]")}
        substitute[eco.inverted(phases[lane]).getName()] = eco.inverted(align[lane])
        first = len(eco.added)
        eco.connect(align[lane].findITerm("D"), eco.copy_cone(pin_net(phases[lane], "D"), substitute, f"align{lane}"))
        reused[f"u_apb_regs.negate[{lane}]"] = read_nets(eco, first)

    # HELD ARGUMENT
    # cmd_negate takes negate[pwdata[5:4]] on the CMD write as cmd_phase takes cap_phase.
    eco.group = "held"
    substitute = dict(phase_to_negate)
    substitute[eco.inverted(cmd_phase).getName()] = eco.inverted(held)
    first = len(eco.added)
    eco.connect(held.findITerm("D"), eco.copy_cone(pin_net(cmd_phase, "D"), substitute, "held"))
    reused["cmd_negate"] = read_nets(eco, first)

    # CORE COPY
    # Loaded from cmd_negate in the command's idle state, on the enable of the other argument copies.
    eco.group = "core"
    substitute = {eco.inverted(core_phase).getName(): eco.inverted(core),
                  eco.inverted(cmd_phase).getName(): eco.inverted(held)}
    first = len(eco.added)
    eco.connect(core.findITerm("D"), eco.copy_cone(pin_net(core_phase, "D"), substitute, "core"))
    reused["negate"] = read_nets(eco, first)

    # READ DATA BIT 17
    # Bit 16 reads cap_phase[align_lane] through a mux gated by the ALIGN word decode. That read term
    # enters an OAI gate beside the read strobe (active low), so bit 16 is set on a read when both are
    # low. Bit 17 gets a copy of the term with negate, and is set on the same condition out of reset.
    eco.group = "read"
    read16 = eco.register("apb_prdata[16]")
    read17 = eco.register("apb_prdata[17]")
    cone16, _ = eco.cone([pin_net(read16, "D")])
    term = meeting_net(eco, pin_net(read16, "D"), set(phase_to_negate))
    reader = [it for it in loads(term) if it.getInst().getName() in cone16]
    if len(reader) != 1 or not kind(reader[0].getInst()).startswith("OAI"):
        sys.exit(f"negate eco: the ALIGN read term {term.getName()} does not enter one OAI gate")
    group = reader[0].getMTerm().getName()[0]
    strobe = [it.getNet() for it in reader[0].getInst().getITerms() if it.isInputSignal()
              and it.getMTerm().getName()[0] == group and it.getNet().getName() != term.getName()]
    if len(strobe) != 1:
        sys.exit(f"negate eco: no single read strobe beside {term.getName()}")
    first = len(eco.added)
    negate_term = eco.copy_cone(term, phase_to_negate, "read")
    in_reset = eco.inverted(eco.register("apb_rst_sync_n"))
    select = eco.gate("NOR3x1", {"A": in_reset, "B": negate_term, "C": strobe[0]}, "read_select")
    eco.insert_at(read17.findITerm("D"), lambda net: eco.gate("OR2x2", {"A": net, "B": select}, "read_bit17"))
    reused["apb_prdata[17]"] = read_nets(eco, first)
    report.append(f"read data bit 17: copy of bit 16's ALIGN read term {term.getName()} "
                  f"({kind(reader[0].getInst())} pin {reader[0].getMTerm().getName()}), "
                  f"read strobe {strobe[0].getName()}, reset {in_reset.getName()}")

    # SCALE STAGE
    updates = [eco.register(f"u_lms_engine.update[{bit}]") for bit in range(13)]
    errors = [[eco.register(f"u_lms_engine.sample_error[{12 * slot + bit}]") for bit in range(12)] for slot in range(4)]
    step = [eco.register(f"step[{bit}]") for bit in range(4)]
    word_slot = [eco.register(f"u_lms_engine.word_slot[{bit}]") for bit in range(2)]
    word_valid = eco.register("u_lms_engine.word_valid")
    sums = [pin_net(flop, "D") for flop in updates]
    scale_cells, scale_registers = eco.cone(sums)
    expected = {flop.getName() for flop in [*updates, *sum(errors, []), *step, *word_slot, word_valid]}
    if scale_registers != expected:
        sys.exit(f"negate eco: the scale stage reads {sorted(scale_registers ^ expected)} unexpectedly")
    old_depth = max(eco.depth(net, {}) for net in sums)

    # Error inversion, ~e = -e - 1 into the existing bias, mux and shift cone
    eco.group = "scale: error inversion"
    negate = eco.gate("INVx3", {"A": eco.inverted(core)}, "negate_true")
    negated = {}
    for slot in range(4):
        for bit in range(12):
            for net, taken in scale_loads(eco, errors[slot][bit], scale_cells):
                inverted = eco.gate("XOR2x1", {"A": net, "B": negate}, f"error{slot}_{bit}_inverted")
                for load in taken:
                    eco.connect(load, inverted)
                if net.getName() == eco.inverted(errors[slot][bit]).getName():
                    negated[slot, bit] = inverted

    # Tie of each slot's own error, bit s - 1 set and every bit below it clear
    eco.group = "scale: tie detector"
    low = eco.decode(step[1], step[0], "step_low")
    high = eco.decode(step[3], step[2], "step_high")
    ties = []
    wraps = []
    for slot in range(4):
        error_n = [eco.inverted(flop) for flop in errors[slot]]
        # An XOR on QN gives the true bit while negate is set, and the increment is off otherwise, so the
        # tie reads it there and needs no inverter of its own.
        error = [negated.get((slot, bit)) or eco.true(flop) for bit, flop in enumerate(errors[slot])]
        zero_below = [None]
        for width in range(1, 13):
            blocks = [eco.and_of(error_n[start:start + 4], f"zero{slot}_{start}_{start + 3}")
                      for start in range(0, width - 3, 4)]
            zero_below.append(eco.and_of(blocks + error_n[4 * len(blocks):width], f"zero{slot}_below_{width}"))
        quarters = [
            eco.sum_of_products([[low[0]], [low[1], error[0]], [low[2], error[1], zero_below[1]],
                                 [low[3], error[2], zero_below[2]]], f"tie{slot}_0_3"),
            eco.sum_of_products([[low[code], error[3 + code], zero_below[3 + code]] for code in range(4)],
                                f"tie{slot}_4_7"),
            eco.sum_of_products([[low[code], error[7 + code], zero_below[7 + code]] for code in range(4)],
                                f"tie{slot}_8_11"),
        ]
        # The step register refuses 0 and 12 to 15, but equivalence compares next states for every value
        # of it, so these codes follow the RTL as well. Step 0 needs the one always, steps 14 and 15 need
        # it for a zero error, and steps 12 (e = -2048) and 13 (e = 0) need all ones, where the RTL's
        # 13-bit sum wraps and the inverted error's does not.
        ties.append(eco.sum_of_products([[high[0], quarters[0]], [high[1], quarters[1]], [high[2], quarters[2]],
                                         [high[3], eco.true(step[1]), zero_below[12]]], f"tie{slot}"))
        wraps.append(eco.sum_of_products([[low[0], error[11], zero_below[11]], [low[1], zero_below[12]]],
                                         f"wrap{slot}"))

    # Slot select, with negate and word_valid folded in
    # Only word_slot arrives late, so the four flags are ready when it selects them.
    eco.group = "scale: tie select"
    disabled = eco.gate("OR2x2", {"A": eco.inverted(core), "B": eco.inverted(word_valid)}, "increment_disabled")
    select = [eco.gate("NOR3x1", {"A": eco.true(word_slot[1]) if slot < 2 else eco.inverted(word_slot[1]),
                                  "B": eco.true(word_slot[0]) if slot % 2 == 0 else eco.inverted(word_slot[0]),
                                  "C": disabled}, f"slot_{slot}")
              for slot in range(4)]
    halves = [eco.gate("AO22x2", {"A1": select[slot], "A2": ties[slot], "B1": select[slot + 1],
                                  "B2": ties[slot + 1]}, f"increment_{slot}_{slot + 1}")
              for slot in (0, 2)]
    all_ones = eco.sum_of_products([[select[slot], high[3], wraps[slot]] for slot in range(4)], "all_ones")

    # Increment of the update register's next state, only where it loads (word_valid)
    # Each bit's flip takes the two slot halves directly. An AO product has three inputs at most, so
    # bits 11 and 12 first take the carry over sums 0 and 1 with the halves in one AO33.
    eco.group = "scale: increment"
    carry = eco.sum_of_products([[half, *sums[:2]] for half in halves], "carry_2")
    for bit, flop in enumerate(updates):
        if bit <= 2:
            terms = [[half, *sums[:bit]] for half in halves]
        elif bit <= 10:
            groups = [eco.and_of(sums[start:min(start + 5, bit)], f"ones_{start}_{min(start + 5, bit) - 1}")
                      for start in range(0, bit, 5)]
            terms = [[half, *groups] for half in halves]
        else:
            terms = [[carry] + [eco.and_of(sums[start:min(start + 5, bit)], f"ones_{start}_{min(start + 5, bit) - 1}")
                                for start in range(2, bit, 5)]]
        flip = eco.sum_of_products(terms + [[all_ones]], f"flip_{bit}")
        eco.insert_at(flop.findITerm("D"), lambda net, flip=flip, bit=bit:
                      eco.gate("XOR2x1", {"A": net, "B": flip}, f"update_{bit}"))

    # Drive strength on wide nets
    for inst in eco.added:
        if eco.groups[inst.getName()] in ("scale: tie detector", "scale: tie select", "scale: increment") \
                and len(loads(output_of(inst).getNet())) > 4 and "x1_" in kind(inst):
            inst.swapMaster(eco.master(kind(inst).replace("x1_", "x2_")))
    new_depth = max(eco.depth(pin_net(flop, "D"), {}) for flop in updates)
    tie_depth = max(eco.depth(half, {}) for half in halves)

    # PLACEMENT, CLOCKS AND SCAN PINS
    place(eco, list(eco.added))
    leaves = clock_leaves(block)
    tie_low, tie_cell = tie_low_net(eco)
    hookups = {}
    for clock, flops in (("apb_clk", align + [held]), ("core_clk", [core])):
        for flop in flops:
            hookups[flop.getName()] = hook_up(eco, flop, clock, tie_low, leaves)
    if tie_cell is not None:
        place(eco, [tie_cell])

    # REPORT
    types = collections.Counter(kind(inst) for inst in eco.added)
    parts = collections.Counter(eco.groups[inst.getName()] for inst in eco.added)
    report += ["", f"instances {before} before, {len(eco.added)} added"]
    report += ["", "cells added by type"] + [f"  {name:24} {number}" for name, number in sorted(types.items())]
    report += ["", "cells added by part"] + [f"  {name:24} {number}" for name, number in parts.items()]
    scale = sum(number for name, number in parts.items() if name.startswith("scale"))
    report += ["", f"scale stage: {scale} cells, levels from a register to the update register's D {old_depth} "
               f"before and {new_depth} after, to the tie select {tie_depth}"]
    report += ["", f"new registers: clock leaf, scan enable, location; SI tied low on {tie_low.getName()}"]
    for flop in align + [held, core]:
        leaf, enable, passed = hookups[flop.getName()]
        x, y = flop.getLocation()
        report.append(f"  {plain(flop.getName()):38} {leaf.getName():32} {enable.getName():10} "
                      f"({x / 1000:.3f}, {y / 1000:.3f})")
        report += [f"    nearer but gated: {name}" for name in passed]
    report += ["", "existing nets read by the copied next-state logic"]
    report += [f"  {name:16} {' '.join(nets)}" for name, nets in reused.items()]
    report += ["", f"existing nets with new or moved pins ({len(eco.touched)})"]
    report += [f"  {name}" for name in sorted(eco.touched)]
    return report


def main():
    from openroad import Design, Tech

    db_in, db_out, report_path = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(db_in)
    report = add_negate_eco(design.getBlock())

    # New cells take their supplies from the rules stored with the grid
    tcl(design, "global_connect")
    design.writeDb(db_out)
    tcl(design, f"write_verilog {os.path.splitext(db_out)[0]}.v")
    with open(report_path, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report[:3]))


if __name__ == "__main__":
    main()
