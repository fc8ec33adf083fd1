import argparse
import math
import re
import sys

HEADER = ("kind", "design", "mode", "corner", "checks", "lanes")
KINDS = ("flat", "view")
CHECKS = ("setup", "hold")


def slack(text):
    if text == "unconstrained":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_session(path):
    header = {}
    pins = {}
    references = {}
    seconds = {}
    complete = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            where = f"{path} line {number}"
            if complete:
                raise ValueError(f"{where}: text after the complete line")
            try:
                if words == ["complete"]:
                    complete = True
                elif words and words[0] in HEADER and len(words) >= 2:
                    header[words[0]] = words[1:]
                elif len(words) == 4 and words[0] == "reference":
                    references[words[1]] = (words[2], float(words[3]))
                elif len(words) == 2 and words[0] in ("load_seconds", "slack_seconds"):
                    seconds[words[0]] = float(words[1])
                elif words and words[0] == "pin":
                    checks = header["checks"]
                    if len(words) != 3 + 2 * len(checks) or words[2] not in ("input", "output"):
                        raise ValueError
                    if words[1] in pins:
                        raise ValueError
                    figures = {}
                    for position, check in enumerate(checks):
                        if words[3 + 2 * position] != check:
                            raise ValueError
                        figures[check] = slack(words[4 + 2 * position])
                    pins[words[1]] = (words[2], figures)
                elif len(words) == 6 and words[0] == "through":
                    # Cross-check lines of lane-pin-slack-test
                    pass
                else:
                    raise ValueError
            except (KeyError, ValueError):
                raise ValueError(f"{where}: cannot parse '{line.rstrip()}'") from None
    missing = [key for key in HEADER if key not in header]
    if not complete or missing:
        raise ValueError(f"{path} is incomplete" + (f" (no {', '.join(missing)})" if missing else ""))
    if header["kind"][0] not in KINDS or any(check not in CHECKS for check in header["checks"]):
        raise ValueError(f"{path}: unknown kind or check")
    return {"path": path, "kind": header["kind"][0], "design": header["design"][0], "mode": header["mode"][0],
            "corner": header["corner"][0], "checks": header["checks"], "lanes": header["lanes"], "pins": pins,
            "references": references, "seconds": seconds}


# Bus bits of one lane together (u_lane0/sym_in)
def group_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def figure(value):
    return "unconstrained" if value is None else f"{value:.2f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Lane pin slack of the flat run against the top's run through "
                                                 "the lane views, pin by pin.")
    parser.add_argument("--tolerance-ps", type=float, default=1.0,
                        help="largest amount by which the top's run may read a pin's slack above flat (default 1.0)")
    parser.add_argument("--report", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    misses = []
    pairs = {}
    for path in args.sessions:
        try:
            session = read_session(path)
        except (OSError, ValueError) as error:
            misses.append(f"session not read: {error}")
            continue
        key = (session["mode"], session["corner"])
        if session["kind"] in pairs.setdefault(key, {}):
            misses.append(f"two {session['kind']} sessions for {key[0]} {key[1]}: "
                          f"{pairs[key][session['kind']]['path']} and {path}")
            continue
        pairs[key][session["kind"]] = session

    session_rows = []
    reference_rows = []
    notes = []
    extremes = []
    group_rows = []
    optimistic = []
    view_untimed = []
    flat_untimed = []
    unconstrained = {}
    for (mode, corner), kinds in sorted(pairs.items()):
        for kind in KINDS:
            if kind in kinds:
                session = kinds[kind]
                session_rows.append((mode, corner, kind, len(session["pins"]),
                                     f"{session['seconds'].get('load_seconds', 0):.0f}",
                                     f"{session['seconds'].get('slack_seconds', 0):.0f}"))
            else:
                misses.append(f"no {kind} session for {mode} {corner}")
        if len(kinds) != len(KINDS):
            continue
        flat, view = kinds["flat"], kinds["view"]
        for field in ("design", "checks", "lanes"):
            if flat[field] != view[field]:
                misses.append(f"{mode} {corner}: the sessions differ in {field} ({flat[field]} and {view[field]})")
        if flat["checks"] != view["checks"]:
            continue

        for name in sorted(set(flat["pins"]) ^ set(view["pins"])):
            where = "flat" if name in flat["pins"] else "the top's run"
            misses.append(f"{mode} {corner}: {name} is in {where} only")

        # Port budget references of both kinds
        for clock in sorted(set(flat["references"]) | set(view["references"])):
            flat_pin, flat_latency = flat["references"].get(clock, ("port", 0.0))
            view_pin, view_latency = view["references"].get(clock, ("port", 0.0))
            reference_rows.append((mode, corner, clock, flat_pin, f"{flat_latency:.2f}", view_pin,
                                   f"{view_latency:.2f}", f"{view_latency - flat_latency:+.2f}"))
            if flat_pin != view_pin:
                notes.append(f"{mode} {corner}: {clock} port budgets count from {flat_pin} flat and from {view_pin} "
                             f"in the top's run, {view_latency - flat_latency:+.2f} ps apart")

        names = sorted(set(flat["pins"]) & set(view["pins"]))
        for check in flat["checks"]:
            groups = {}
            most = least = None
            optimistic_count = len(optimistic)
            untimed_count = len(view_untimed)
            for name in names:
                flat_slack = flat["pins"][name][1][check]
                view_slack = view["pins"][name][1][check]
                group = groups.setdefault(group_of(name), {"pins": 0, "flat": None, "view": None, "largest": None,
                                                           "unconstrained": 0})
                group["pins"] += 1
                if flat_slack is None and view_slack is None:
                    group["unconstrained"] += 1
                    unconstrained.setdefault((mode, corner, check), {}).setdefault(group_of(name), 0)
                    unconstrained[(mode, corner, check)][group_of(name)] += 1
                    continue
                if view_slack is None:
                    view_untimed.append((mode, corner, check, name, figure(flat_slack)))
                    continue
                if flat_slack is None:
                    flat_untimed.append((mode, corner, check, name, figure(view_slack)))
                    continue

                difference = view_slack - flat_slack
                group["flat"] = flat_slack if group["flat"] is None else min(group["flat"], flat_slack)
                group["view"] = view_slack if group["view"] is None else min(group["view"], view_slack)
                if group["largest"] is None or difference > group["largest"][0]:
                    group["largest"] = (difference, name)
                if most is None or difference > most[0]:
                    most = (difference, name)
                if least is None or difference < least[0]:
                    least = (difference, name)
                if difference > args.tolerance_ps:
                    optimistic.append((mode, corner, check, name, f"{flat_slack:.2f}", f"{view_slack:.2f}",
                                       f"{difference:+.2f}"))

            if len(optimistic) > optimistic_count:
                misses.append(f"{mode} {corner} {check}: the top's run reads {len(optimistic) - optimistic_count} pins "
                              f"more than {args.tolerance_ps:.2f} ps above flat")
            if len(view_untimed) > untimed_count:
                misses.append(f"{mode} {corner} {check}: {len(view_untimed) - untimed_count} pins are timed flat "
                              f"and unconstrained in the top's run")
            if most is not None:
                extremes.append((mode, corner, check, most[1], f"{most[0]:+.2f}", least[1], f"{least[0]:+.2f}"))
            for name, group in groups.items():
                if group["flat"] is None:
                    continue
                group_rows.append((mode, corner, check, name, group["pins"], f"{group['flat']:.2f}",
                                   f"{group['view']:.2f}", f"{group['view'] - group['flat']:+.2f}",
                                   f"{group['largest'][0]:+.2f}", group["unconstrained"] or ""))

    summary = ["Largest difference a pin, the top's run less flat (ps), positive where the top's run is optimistic", ""]
    summary += table(("mode", "corner", "check", "most optimistic pin", "ps", "most pessimistic pin", "ps"), extremes)

    lines = ["Lane pin slack, flat timing against the top's run through the lane views", "",
             f"Tolerance: the top's run may read a pin's slack at most {args.tolerance_ps:.2f} ps above flat.", ""]
    lines += table(("mode", "corner", "kind", "pins", "load s", "search s"), session_rows) + [""]
    lines += ["Port budget references, the rising edge's latency at each (ps)", ""]
    lines += (table(("mode", "corner", "clock", "flat", "ps", "top's run", "ps", "difference"), reference_rows)
              if reference_rows else ["none"]) + [""]
    lines += summary + [""]
    lines += ["Pin groups, worst slack in each kind (ps), and the largest difference of one pin", ""]
    lines += table(("mode", "corner", "check", "group", "pins", "flat", "top's run", "difference", "largest pin",
                    "unconstrained"), group_rows) + [""]
    lines += [f"Pins where the top's run is more than {args.tolerance_ps:.2f} ps above flat", ""]
    lines += (table(("mode", "corner", "check", "pin", "flat", "top's run", "difference"), optimistic)
              if optimistic else ["none"]) + [""]
    lines += ["Pins timed flat and unconstrained in the top's run", ""]
    lines += (table(("mode", "corner", "check", "pin", "flat"), view_untimed) if view_untimed else ["none"]) + [""]
    lines += ["Pins timed in the top's run and unconstrained flat", ""]
    lines += (table(("mode", "corner", "check", "pin", "top's run"), flat_untimed) if flat_untimed else ["none"]) + [""]
    lines += ["Pins unconstrained in both kinds, by group", ""]
    rows = [(mode, corner, check, group, count)
            for (mode, corner, check), groups in sorted(unconstrained.items()) for group, count in sorted(groups.items())]
    lines += (table(("mode", "corner", "check", "group", "pins"), rows) if rows else ["none"]) + [""]
    lines += [f"note: {note}" for note in notes]
    lines += [f"miss: {miss}" for miss in misses]
    verdict = f"lane pins {'FAIL' if misses else 'PASS'} ({len(misses)} misses)"
    lines.append(verdict)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    print("\n".join(summary))
    for note in notes:
        print(f"note: {note}")
    print(f"{len(optimistic)} pin checks optimistic beyond {args.tolerance_ps:.2f} ps; report {args.report}")
    print(verdict)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
