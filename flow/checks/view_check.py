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
                timing = {"tables": {}}
                timing_depth = depth
                pins[pin]["timing"].append(timing)
            elif timing is not None:
                match = re.match(r"(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]+)\"?\s*;", text)
                if match:
                    timing[match.group(1)] = match.group(2)
                match = re.match(r"(\w+)\(scalar\)\s*\{", text)
                if match:
                    table = match.group(1)
                match = re.match(r'values\("([^"]+)"\)', text)
                if match and table is not None:
                    values = match.group(1).split(",")
                    if len(values) != 1:
                        sys.exit(f"{path}:{number}: a scalar table with {len(values)} values")
                    timing["tables"][table] = float(values[0])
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--block-view", help="Liberty view of the hardened block at the same corner")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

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
    if differences:
        lines.append(f"largest_difference_ps {max(differences):.4f} over {len(differences)} comparisons")
    lines.append(f"result {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
