#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

EDGES = ("rise", "fall")


# LIBERTY
# Only what write_timing_model writes: pins, their timing groups and scalar tables.

def read_view(path):
    pins = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            match = re.match(r'pin\("([^"]+)"\)\s*\{', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
                pins[pin] = {"clock": False, "timing": []}
            elif text.startswith("timing()") and pin is not None:
                timing = {"tables": {}, "arrays": {}, "lines": {}}
                timing_depth = depth
                pins[pin]["timing"].append(timing)
            elif timing is not None:
                match = re.match(r"(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]+)\"?\s*;", text)
                if match:
                    timing[match.group(1)] = match.group(2)
                match = re.match(r"(\w+)\((\w+)\)\s*\{", text)
                if match:
                    table, template, index = match.group(1), match.group(2), None
                match = re.match(r'index_1\("([^"]+)"\)', text)
                if match and table is not None:
                    index = tuple(float(value) for value in match.group(1).split(","))
                match = re.match(r'values\("([^"]+)"\)', text)
                if match and table is not None:
                    values = [float(value) for value in match.group(1).split(",")]
                    if template == "scalar":
                        if len(values) != 1:
                            sys.exit(f"{path}:{number}: a scalar table with {len(values)} values")
                        timing["tables"][table] = values[0]
                    elif index is None or len(index) != len(values):
                        sys.exit(f"{path}:{number}: a table of {len(values)} values without an index of as many")
                    timing["arrays"][table] = (index, values)
                    timing["lines"][table] = number
                    table = None
            if pin is not None and re.match(r"clock\s*:\s*true\s*;", text):
                pins[pin]["clock"] = True
            depth += text.count("{") - text.count("}")
            if timing is not None and depth <= timing_depth:
                timing = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if depth != 0:
        sys.exit(f"{path}: braces do not balance")
    return pins


def clock_tree_arcs(pins, name):
    arcs = {}
    for timing in pins.get(name, {"timing": []})["timing"]:
        match = re.match(r"(min|max)_clock_tree_path", timing.get("timing_type", ""))
        if not match:
            continue
        if timing.get("timing_sense") != "positive_unate":
            sys.exit(f"{name}: clock-tree arc with sense {timing.get('timing_sense')}, which this check does not read")
        for edge in EDGES:
            if f"cell_{edge}" in timing["tables"]:
                arcs[(match.group(1), edge)] = timing["tables"][f"cell_{edge}"]
    return arcs


def check_arcs(pins, name):
    arcs = {}
    for timing in pins.get(name, {"timing": []})["timing"]:
        match = re.match(r"(setup|hold)_rising", timing.get("timing_type", ""))
        if not match:
            continue
        for edge in EDGES:
            if f"{edge}_constraint" in timing["tables"]:
                arcs[(timing["related_pin"], edge, match.group(1))] = timing["tables"][f"{edge}_constraint"]
    return arcs


# REFERENCE
# The view writer's own session: sink arrivals of each clock and the modelled port checks.

def read_reference(path):
    sinks = defaultdict(list)
    clocks = {}
    ports = defaultdict(list)
    excepted = []
    complete = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("level", "corner"):
                continue
            if kind == "sink" and len(fields) == 8:
                clock, what, pin, lib_pin, edge, side, value = fields[1:]
                sinks[clock].append((what, pin, lib_pin, edge, side, float(value)))
            elif kind == "clock" and len(fields) == 3:
                clocks[fields[1]] = fields[2]
            elif kind == "port" and len(fields) == 7:
                port, clock, edge, check, value, end = fields[1:]
                ports[port].append((clock, edge, check, float(value), end))
            elif kind == "excepted" and len(fields) == 3:
                excepted.append((fields[1], fields[2]))
            elif kind == "complete" and len(fields) == 1:
                complete = True
            else:
                sys.exit(f"{path}:{number}: unread line: {line.strip()}")
    if not complete:
        sys.exit(f"{path}: the reference session did not finish")
    return sinks, clocks, ports, excepted


def insertion_ranges(sinks, block_views):
    ranges = {}
    for clock, rows in sinks.items():
        for what, pin, lib_pin, edge, side, value in rows:
            if what == "block":
                arcs = clock_tree_arcs(block_views, lib_pin)
                if (side, edge) not in arcs:
                    sys.exit(f"{pin}: the block's view has no {side} clock-tree arc for {edge}")
                value += arcs[(side, edge)]
            key = (clock, edge)
            low, high = ranges.get(key, (None, None))
            if side == "min":
                low = value if low is None else min(low, value)
            else:
                high = value if high is None else max(high, value)
            ranges[key] = (low, high)
    return ranges


# FLAT COMPARISON
# Each figure of a timing group has a pessimistic side: a setup or hold requirement, a max
# clock-tree arc, and the delay and transition of a clock-to-output or pin-to-pin arc when
# larger, a min clock-tree arc when smaller. The optimism of a view's figure is how far it lies
# on the other side of the flat session's figure.
SENSES = {"setup_rising": 1, "setup_falling": 1, "hold_rising": 1, "hold_falling": 1,
          "max_clock_tree_path": 1, "min_clock_tree_path": -1,
          "rising_edge": 1, "falling_edge": 1, "combinational": 1}
KINDS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
         "max_clock_tree_path": "clock-tree max", "min_clock_tree_path": "clock-tree min",
         "rising_edge": "clock to output", "falling_edge": "clock to output", "combinational": "pin to pin"}


def timing_groups(pins, path):
    groups = {}
    for pin, data in pins.items():
        for timing in data["timing"]:
            kind = timing.get("timing_type", "combinational")
            if kind not in SENSES:
                sys.exit(f"{path}: {pin}: timing type {kind}, which this check does not read")
            key = (pin, timing.get("related_pin", "-"), kind, timing.get("timing_sense", "-"))
            if key in groups:
                sys.exit(f"{path}: {pin}: two timing groups {key[1:]}")
            groups[key] = timing
    return groups


def figure_kind(key, table):
    return KINDS[key[2]] + (" transition" if table.endswith("transition") else "")


def port_group(pin):
    return re.sub(r"\d+$", "", re.sub(r"\[\d+\]$", "", pin))


def optimism(view_groups, flat_groups):
    """Each figure that both files hold, as (key, table, position, view, flat, optimism), and what
    only one of them holds or cannot be compared."""
    rows, unmatched = [], []
    for key in sorted(set(view_groups) | set(flat_groups)):
        if key not in view_groups or key not in flat_groups:
            unmatched.append((key, "-", "only in the " + ("view" if key in view_groups else "flat session")))
            continue
        view, flat = view_groups[key]["arrays"], flat_groups[key]["arrays"]
        for table in sorted(set(view) | set(flat)):
            if table not in view or table not in flat:
                unmatched.append((key, table, "only in the " + ("view" if table in view else "flat session")))
            elif view[table][0] != flat[table][0]:
                unmatched.append((key, table, "indexes differ"))
            else:
                for position, (value, reference) in enumerate(zip(view[table][1], flat[table][1])):
                    rows.append((key, table, position, value, reference, SENSES[key[2]] * (reference - value)))
    return rows, unmatched


def flat_comparison(writer, held, flat, tolerance, paths):
    """Report lines and failures of the view that ships (held) against the flat session, with the
    writer's view beside it, and of the held view against the writer's."""
    writer_rows, _ = optimism(writer, flat)
    held_rows, unmatched = optimism(held, flat)
    own_rows, own_unmatched = optimism(held, writer)
    lines = [f"flat session {paths[0]}", f"view as written {paths[1]}", f"view checked {paths[2]}", ""]
    failures = 0

    # Largest optimism against flat by figure and port group, before and after holding.
    largest = {}
    for column, rows in ((0, writer_rows), (1, held_rows)):
        for key, table, _, _, _, value in rows:
            entry = largest.setdefault((figure_kind(key, table), port_group(key[0])), [None, None, 0])
            entry[column] = value if entry[column] is None else max(entry[column], value)
            entry[2] += column
    lines.append(f"{'figure':<26} {'ports':<14} {'compared':>8} {'as written':>11} {'checked':>9}  result")
    for (kind, group), (before, after, count) in sorted(largest.items()):
        result = "pass" if after <= tolerance else "FAIL: optimistic against flat"
        failures += result != "pass"
        lines.append(f"{kind:<26} {group:<14} {count:>8} {before:>11.2f} {after:>9.2f}  {result}")
    lines.append("(largest optimism against flat in ps: how far a figure lies on its optimistic side)")
    lines.append("")

    for key, table, position, value, reference, amount in held_rows:
        if amount > tolerance:
            lines.append(f"optimistic {key[0]} {key[1]} {key[2]} {key[3]} {table}[{position}] view {value:.3f} "
                         f"flat {reference:.3f} by {amount:.3f}  FAIL")
    for key, table, what in unmatched:
        # A group that only the view has is a check or arc that flat timing does not see.
        if what != "only in the view":
            lines.append(f"unmatched {key[0]} {key[1]} {key[2]} {key[3]} {table}: {what}  FAIL")
            failures += 1
        else:
            lines.append(f"unmatched {key[0]} {key[1]} {key[2]} {key[3]} {table}: {what}  pass")
    for key, table, what in own_unmatched:
        lines.append(f"held view and written view: {key[0]} {key[1]} {key[2]} {table}: {what}  FAIL")
        failures += 1
    # Against the written view as reference, a held figure may only move to its pessimistic side.
    looser = [row for row in own_rows if row[5] > 0.001]
    for key, table, position, value, reference, amount in looser:
        lines.append(f"held view more optimistic than written: {key[0]} {key[1]} {key[2]} {table}[{position}] "
                     f"{value:.3f} against {reference:.3f}  FAIL")
    failures += len(looser)
    if not held_rows:
        lines.append("no figure was compared with flat  FAIL")
        failures += 1
    worst_before = max((row[5] for row in writer_rows), default=0.0)
    worst_after = max((row[5] for row in held_rows), default=0.0)
    lines.append(f"largest_optimism_against_flat_ps as_written {worst_before:.4f} checked {worst_after:.4f} "
                 f"over {len(held_rows)} figures")
    lines.append(f"largest_pessimism_against_flat_ps as_written {max(-row[5] for row in writer_rows):.4f} "
                 f"checked {max(-row[5] for row in held_rows):.4f}")
    lines.append("")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--block-view", help="Liberty view of the hardened block at the same corner")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--flat-view", help="the top written by the same writer with the lanes flat")
    parser.add_argument("--held-view", help="the view that ships, held to the flat view (default: --view)")
    args = parser.parse_args()
    if args.held_view and not args.flat_view:
        parser.error("--held-view needs --flat-view")

    view = read_view(args.view)
    block = read_view(args.block_view) if args.block_view else {}
    sinks, clocks, ports, excepted = read_reference(args.reference)
    ranges = insertion_ranges(sinks, block)
    tolerance = args.tolerance_ps
    lines = [f"view {args.view}", f"reference {args.reference}", f"tolerance_ps {tolerance}", ""]
    failures = 0
    differences = []

    # CLOCK-TREE ARCS
    # Each arc must be the earliest or latest sink of its clock, and min must not exceed max.
    lines.append(f"{'clock pin':<12} {'edge':<5} {'min arc':>9} {'earliest':>9} {'max arc':>9} {'latest':>9}  result")
    view_clocks = sorted(name for name, pin in view.items() if pin["clock"])
    for port in sorted(set(clocks.values()) | set(view_clocks)):
        clock = next((name for name, source in clocks.items() if source == port), None)
        arcs = clock_tree_arcs(view, port)
        for edge in EDGES:
            faults = []
            low, high = ranges.get((clock, edge), (None, None))
            arc_min = arcs.get(("min", edge))
            arc_max = arcs.get(("max", edge))
            if clock is None:
                faults.append("no clock on this pin in the reference")
            if low is None or high is None:
                faults.append("no sinks")
            if arc_min is None or arc_max is None:
                faults.append("arc missing")
            if not faults:
                if arc_min > arc_max + tolerance:
                    faults.append("min above max")
                if abs(arc_min - low) > tolerance:
                    faults.append("min is not the earliest sink")
                if abs(arc_max - high) > tolerance:
                    faults.append("max is not the latest sink")
                differences += [abs(arc_min - low), abs(arc_max - high)]
            text = lambda value: "-" if value is None else f"{value:.2f}"
            lines.append(f"{port:<12} {edge:<5} {text(arc_min):>9} {text(low):>9} {text(arc_max):>9} {text(high):>9}  "
                         + ("pass" if not faults else "FAIL: " + ", ".join(faults)))
            failures += bool(faults)

    # PORT CHECKS
    lines.append("")
    lines.append(f"{'port':<18} {'clock':<10} {'edge':<5} {'check':<6} {'view':>9} {'session':>9}  result")
    for port in sorted(ports):
        expected = {}
        for clock, edge, check, value, end in ports[port]:
            key = (clocks.get(clock, clock), edge, check)
            expected[key] = max(value, expected.get(key, value))
        arcs = check_arcs(view, port)
        for key in sorted(set(expected) | set(arcs)):
            related, edge, check = key
            value = arcs.get(key)
            reference = expected.get(key)
            if value is None or reference is None:
                result = "FAIL: only in the " + ("session" if value is None else "view")
            elif abs(value - reference) > tolerance:
                result = "FAIL: differs"
            else:
                result = "pass"
            if value is not None and reference is not None:
                differences.append(abs(value - reference))
            text = lambda number: "-" if number is None else f"{number:.2f}"
            lines.append(f"{port:<18} {related:<10} {edge:<5} {check:<6} {text(value):>9} {text(reference):>9}  {result}")
            failures += result != "pass"
    for port in sorted(set(ports) | {port for port, _ in excepted}):
        if port not in ports:
            lines.append(f"{port:<18} no check that the session could compare  FAIL")
            failures += 1
    if not ports:
        lines.append("no port check was compared  FAIL")
        failures += 1
    for port, end in excepted:
        lines.append(f"not compared: {port} to {end}, a path delay bound")

    lines.append("")
    if args.flat_view:
        held_path = args.held_view or args.view
        flat_lines, flat_failures = flat_comparison(
            timing_groups(view, args.view), timing_groups(read_view(held_path), held_path),
            timing_groups(read_view(args.flat_view), args.flat_view), tolerance,
            (args.flat_view, args.view, held_path))
        lines += flat_lines
        failures += flat_failures
    if differences:
        lines.append(f"largest_difference_ps {max(differences):.4f} over {len(differences)} comparisons")
    lines.append(f"result {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
