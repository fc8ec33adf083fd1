import argparse
import fnmatch
import sys
from collections import defaultdict


def limits(items):
    """Clock patterns with their limits in ps, from PATTERN=VALUE words."""
    found = []
    for item in items:
        pattern, value = item.split("=")
        found.append((pattern, float(value)))
    return found


def limit_for(clock, table):
    return next((value for pattern, value in table if fnmatch.fnmatchcase(clock, pattern)), None)


def read_arrivals(path):
    """Ports, sinks, unclocked pins and SRAM tree membership from one corner's arrival file."""
    ports, sinks, unclocked, trees, launches = {}, [], [], {}, {}
    corner = None
    complete = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "corner":
                corner = words[1]
            elif words[0] == "port":
                ports[words[1]] = float(words[3])
            elif words[0] == "sink":
                sinks.append((words[1], words[2], words[3], words[4], float(words[5])))
            elif words[0] == "unclocked":
                unclocked.append(words[2])
            elif words[0] == "macro_tree":
                trees[words[1]] = words[2]
            elif words[0] == "macro_launch":
                launches[words[1]] = (int(words[2]), float(words[3]), float(words[4])) if int(words[2]) else (0, 0.0, 0.0)
            elif words[0] == "complete":
                complete = True
    if not complete or corner is None:
        raise ValueError(f"{path} is incomplete")
    return corner, ports, sinks, unclocked, trees, launches


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew from per-corner arrival files.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--arrivals", nargs="+", required=True, help="one file a corner")
    parser.add_argument("--domains", nargs="+", required=True, help="clocks that must reach at least one sink")
    parser.add_argument("--insertion", nargs="+", required=True, help="CLOCK=PS, first match binds")
    parser.add_argument("--skew", nargs="+", required=True, help="CLOCK=PS within a level")
    parser.add_argument("--hierarchy-skew", nargs="*", default=[], help="CLOCK=PS over every level together")
    parser.add_argument("--hierarchy-only", action="store_true", help="judge the groups across levels alone")
    parser.add_argument("--budget", nargs="*", default=[], help="CLOCK=PS, the plan's own skew budget, reported only")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    insertion = limits(args.insertion)
    skew = limits(args.skew)
    hierarchy = limits(args.hierarchy_skew)
    budget = limits(args.budget)

    misses = []
    notes = []
    rows = []
    extremes = []
    trees_seen = {}
    sram_rows = []
    for path in args.arrivals:
        try:
            corner, ports, sinks, unclocked, trees, launches = read_arrivals(path)
        except (OSError, ValueError, IndexError) as error:
            misses.append(f"arrivals not read: {error}")
            continue
        trees_seen.update(trees)
        if unclocked:
            misses.append(f"{corner}: {len(unclocked)} clock pins reached by no clock, such as {unclocked[0]}")

        # SRAM clock pins against the registers that launch into them
        for clock, kind, group, pin, arrival in sinks:
            if kind != "macro" or clock not in ports or args.hierarchy_only:
                continue
            if pin not in launches or launches[pin][0] == 0:
                misses.append(f"{corner}: no launching register found for {pin}")
                continue
            count, first, last = launches[pin]
            sram_rows.append((corner, pin, arrival - ports[clock], count, first - ports[clock], last - ports[clock]))

        groups = defaultdict(list)
        for clock in sorted({sink[0] for sink in sinks} - set(ports)):
            misses.append(f"{corner}: {clock} has no port arrival")
        for clock, kind, group, pin, arrival in sinks:
            if clock not in ports:
                continue
            delay = arrival - ports[clock]
            groups[(clock, group)].append((delay, pin, kind))

        # Across levels, for a clock that reaches the blocks' sinks as well as the level's own
        crossing = {clock for clock, group in groups if group != args.level and limit_for(clock, hierarchy) is not None}
        for clock in crossing:
            groups[(clock, "hierarchy")] = [member for (name, _), members in list(groups.items()) if name == clock
                                            for member in members]

        if args.hierarchy_only:
            groups = {key: members for key, members in groups.items() if key[1] == "hierarchy"}

        for domain in args.domains:
            if not any(clock == domain for clock, _ in groups):
                misses.append(f"{corner}: no sink found for {domain}")

        for (clock, group), members in sorted(groups.items()):
            members.sort()
            earliest, latest = members[0], members[-1]
            spread = latest[0] - earliest[0]
            macros = sum(1 for member in members if member[2] == "macro")
            cap = limit_for(clock, insertion)
            spread_cap = limit_for(clock, hierarchy) if group == "hierarchy" else limit_for(clock, skew)
            result = "pass"
            if cap is None or spread_cap is None:
                result = "FAIL"
                misses.append(f"{corner}: no limit given for {clock}")
            else:
                if latest[0] > cap:
                    result = "FAIL"
                    misses.append(f"{corner}: {clock} in {group} reaches {latest[1]} after {latest[0]:.1f} ps (at most {cap:.0f})")
                if spread > spread_cap:
                    result = "FAIL"
                    misses.append(f"{corner}: {clock} skew in {group} {spread:.1f} ps (at most {spread_cap:.0f})")
            plan = limit_for(clock, budget)
            if plan is not None and group != "hierarchy" and spread > plan:
                notes.append(f"{corner}: {clock} skew in {group} {spread:.1f} ps is over the plan's {plan:.0f} ps budget")
            rows.append((corner, clock, group, len(members), macros, earliest[0], latest[0], spread,
                         cap, spread_cap, result))
            extremes.append((corner, clock, group, earliest[1], latest[1]))

    separate = sorted(pin for pin, tree in trees_seen.items() if tree != "register")
    if separate:
        misses.append(f"SRAM clock pins not on the register tree: {', '.join(separate)}")

    with open(args.report, "w") as report:
        scope = "across the levels" if args.hierarchy_only else "in each level"
        report.write(f"Clock insertion and skew {scope}, {args.level}, func mode\n\n")
        report.write("Insertion is the nominal rising-edge arrival at each flop, latch and SRAM clock pin, counted from the\n"
                     "clock's port. Skew is the latest less the earliest arrival in the group. The hierarchy group holds\n"
                     "the clock's sinks in every level together. Every corner is held to the same limits.\n\n")
        header = f"{'corner':6} {'clock':10} {'group':10} {'sinks':>6} {'SRAM':>4} {'min ps':>7} {'max ps':>7} " \
                 f"{'skew ps':>7} {'max lim':>7} {'skew lim':>8}  result\n"
        report.write(header)
        for corner, clock, group, count, macros, low, high, spread, cap, spread_cap, result in rows:
            cap_text = f"{cap:7.0f}" if cap is not None else "      -"
            spread_text = f"{spread_cap:8.0f}" if spread_cap is not None else "       -"
            report.write(f"{corner:6} {clock:10} {group:10} {count:6d} {macros:4d} {low:7.1f} {high:7.1f} "
                         f"{spread:7.1f} {cap_text} {spread_text}  {result}\n")
        if trees_seen:
            report.write("\nSRAM clock pins\n")
            for pin, tree in sorted(trees_seen.items()):
                report.write(f"{pin} on {'the register tree' if tree == 'register' else 'a tree of its own'}\n")
        if sram_rows:
            report.write("\nSRAM clock pins against their launching registers (ps from the clock port)\n")
            report.write(f"{'corner':6} {'pin':52} {'SRAM':>7} {'regs':>5} {'first':>7} {'last':>7} {'SRAM-last':>9}\n")
            for corner, pin, arrival, count, first, last in sram_rows:
                report.write(f"{corner:6} {pin:52} {arrival:7.1f} {count:5d} {first:7.1f} {last:7.1f} {arrival - last:9.1f}\n")
        report.write("\nEarliest and latest sinks\n")
        for corner, clock, group, first, last in extremes:
            report.write(f"{corner} {clock} {group}: {first} .. {last}\n")
        for note in notes:
            report.write(f"\nnote: {note}")
        if notes:
            report.write("\n")
        report.write("\n" + "".join(f"miss: {miss}\n" for miss in misses))
        report.write(f"clock check {'FAIL' if misses else 'PASS'} ({len(misses)} misses)\n")

    print(open(args.report).read(), end="")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
