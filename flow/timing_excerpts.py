import argparse
import os
import re
import sys

VIEWS = {"sram": "SRAM", "block": "lane view", "-": ""}
SECTION = re.compile(r"^(Setup|Hold) at (\S+) in (\S+) mode$")
GROUP = re.compile(r"^(?:max_delay/setup|min_delay/hold) group (.+)$")
END_LINE = re.compile(r"^(\S+) \((\S+)\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")
PIN_LINE = re.compile(r"\s(\S+) \(([^)]+)\)\s*$")


# LEVEL SESSIONS
def read_session(path):
    """Rows of one level session: groups by check, and the totals of each check."""
    groups, totals, session = [], {}, None
    complete = False
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "session":
                session = fields[1:4]
            elif fields[0] == "group":
                check, group, wns, tns, failing, on_views, start, end, view = fields[1:]
                groups.append({"check": check, "group": group, "wns": float(wns), "tns": float(tns),
                               "failing": int(failing), "on_views": int(on_views), "start": start, "end": end,
                               "view": VIEWS[view], "exact": True})
            elif fields[0] == "all":
                totals[fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
            elif fields[0] == "complete":
                complete = True
    if not complete or session is None:
        raise ValueError(f"{path} is incomplete")
    return session, groups, totals


# FLAT SESSIONS
def read_flat_totals(path):
    values, complete = {}, False
    with open(path) as file:
        for line in file:
            words = line.split(maxsplit=1)
            if words == ["complete"]:
                complete = True
            elif len(words) == 2:
                values[words[0]] = words[1].strip()
    if not complete:
        raise ValueError(f"{path} is incomplete")
    return values


def read_flat_paths(path, srams):
    """Groups of each check from the flat run's path listing: its ten worst endpoints a group
    and the full report of its worst paths."""
    sections = {}
    check = group = None
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        section = SECTION.match(line)
        if section:
            check = section.group(1).lower()
            sections[check] = {}
            index += 1
            continue
        header = GROUP.match(line)
        if header and check:
            group = header.group(1).strip()
            sections[check].setdefault(group, {"ends": {}, "worst": None})
        match = END_LINE.match(line)
        if match and check and group:
            endpoint, master, slack = match.group(1), match.group(2), float(match.group(3))
            sections[check][group]["ends"].setdefault(endpoint, (slack, master in srams))
        if line.startswith("Startpoint:") and check:
            block = []
            while index < len(lines) and "slack (" not in lines[index]:
                block.append(lines[index])
                index += 1
            slack = float(lines[index].split()[0]) if index < len(lines) else None
            record_path(sections[check], block, slack, srams)
        index += 1
    return sections


def record_path(groups, block, slack, srams):
    start = block[0].split()[1]
    path_group = next(line.split(":", 1)[1].strip() for line in block if line.startswith("Path Group:"))
    arrival = next(number for number, line in enumerate(block) if line.strip().endswith("data arrival time"))
    pins = [PIN_LINE.search(line) for line in block[:arrival]]
    pins = [(match.group(1), match.group(2)) for match in pins if match]
    end, end_master = pins[-1]
    launch = [(pin, master) for pin, master in pins if pin.startswith(start + "/")]
    start_pin, start_master = launch[-1] if launch else (start, "")
    entry = groups.setdefault(path_group, {"ends": {}, "worst": None})
    if entry["worst"] is None or slack < entry["worst"][0]:
        on_sram = start_master in srams or end_master in srams
        entry["worst"] = (slack, start_pin, end, "SRAM" if on_sram else "")


def flat_groups(sections, check, listed):
    rows = []
    for group, entry in sections.get(check, {}).items():
        if entry["worst"] is None:
            continue
        slack, start, end, view = entry["worst"]
        failing = [(value, sram) for value, sram in entry["ends"].values() if value < 0]
        rows.append({"check": check, "group": group, "wns": slack, "tns": sum(value for value, _ in failing),
                     "failing": len(failing), "on_views": sum(1 for _, sram in failing if sram), "start": start,
                     "end": end, "view": view, "exact": len(entry["ends"]) < listed or len(failing) < listed})
    return rows


# TABLES
def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def group_rows(rows, corner):
    lines = []
    for row in rows:
        failing = str(row["failing"]) if row["exact"] else f">= {row['failing']}"
        tns = f"{row['tns']:.1f}" if row["exact"] else f"<= {row['tns']:.1f}"
        if row["on_views"]:
            failing += f" ({row['on_views']} at SRAM or lane pins)"
        lines.append([row["check"], corner, row["group"], f"{row['wns']:.1f}", tns, failing, row["start"], row["end"],
                      row["view"] or "-"])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Timing excerpts of each level and of the flat design.")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--setup-corners", nargs="+", required=True)
    parser.add_argument("--hold-corners", nargs="+", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the level sessions' tables")
    parser.add_argument("--flat", required=True, help="folder of the flat timing run")
    parser.add_argument("--flat-listed", type=int, default=10, help="endpoints that the flat run lists a group")
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="Timing at three corners")
    parser.add_argument("--flat-run", default="the project's flat timing run (make flat-timing)")
    args = parser.parse_args()

    corners = list(dict.fromkeys(args.setup_corners + args.hold_corners))
    summary, sections, missing = [], [], []
    header = ["check", "corner", "group", "WNS", "TNS", "failing endpoints", "startpoint", "endpoint", "estimate"]

    for level in args.levels + ["flat"]:
        title = "Flat, kauai_dpd with four dpd_lane netlists" if level == "flat" else level
        sections += [title, "-" * len(title), ""]
        for mode in args.modes:
            rows = []
            for corner in corners:
                checks = [check for check, names in (("setup", args.setup_corners), ("hold", args.hold_corners))
                          if corner in names]
                try:
                    if level == "flat":
                        totals = read_flat_totals(os.path.join(args.flat, f"timing_{mode}_{corner}.txt"))
                        paths = read_flat_paths(os.path.join(args.flat, f"paths_timing_{mode}_{corner}.txt"),
                                                args.srams)
                        groups = [row for check in checks for row in flat_groups(paths, check, args.flat_listed)]
                        totals = {check: (float(totals[f"{check}_wns_ps"]), float(totals[f"{check}_tns_ps"]),
                                          int(totals[f"{check}_violations"])) for check in checks}
                    else:
                        _, groups, totals = read_session(os.path.join(args.sessions, f"{level}_{mode}_{corner}.tsv"))
                except (OSError, ValueError, KeyError, StopIteration, IndexError) as error:
                    missing.append(f"{level} {mode} {corner}: {error}")
                    continue
                for check in checks:
                    if check not in totals:
                        missing.append(f"{level} {mode} {corner}: no {check} result")
                        continue
                    wns, tns, count = totals[check]
                    summary.append([level, mode, check, corner, f"{wns:.1f}", f"{tns:.1f}", str(count)])
                    rows += group_rows([row for row in groups if row["check"] == check], corner)
            sections += [f"{mode.capitalize()} mode", ""]
            sections += table(header, rows) if rows else ["No path was reported.", ""]

    lines = [args.title, "=" * len(args.title), ""]
    lines += ["Each level was timed in its own sessions, one a mode and corner, on its final database with the",
              "signed-off SDC of the mode and that corner's SPEF. The kit has one extraction rule set, so every",
              "corner reads the same extraction. Setup is reported at " + ", ".join(args.setup_corners) +
              " and hold at " + ", ".join(args.hold_corners) + ".",
              f"The flat rows are those of {args.flat_run}, which reads both",
              "levels' netlists and SPEF together. All figures are in ps.", "",
              "The SRAMs have one typical Liberty view for every corner, so a path that starts or ends at an",
              "SRAM pin is an estimate. At the top a path that starts or ends at a lane pin rests on the lane's",
              "Liberty view of that corner, and the flat rows time the same path through the lane's netlist.",
              "The flat run lists ten endpoints a group, so where all ten fail its count and TNS for that",
              "group are bounds, and its totals below are exact.", ""]
    lines += ["Summary", "-------", ""]
    lines += table(["level", "mode", "check", "corner", "WNS", "TNS", "failing endpoints"], summary)
    lines += sections
    if missing:
        lines += ["Missing results", "---------------", ""] + [f"- {item}" for item in missing] + [""]
    with open(args.report, "w") as report:
        report.write("\n".join(lines).rstrip("\n") + "\n")
    print("\n".join(lines[:len(summary) + 20]))
    if missing:
        print("\n".join(f"missing: {item}" for item in missing), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
