import argparse
import json
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
SIDES = {"setup": "max", "hold": "min"}
COUNT = 10


class Unreadable(Exception):
    pass


def read_eco_table(path):
    """{check: [(endpoint, startpoint, slack_ps)]} from one table of flow/eco_report.tcl."""
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["check", "endpoint", "startpoint", "slack_ps"]:
        raise Unreadable(f"{path}: no table header")
    rows = {check: [] for check in SIDES}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in SIDES:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        try:
            slack = float(fields[3])
        except ValueError:
            raise Unreadable(f"{path}:{number}: slack '{fields[3]}' is not a number")
        rows[fields[0]].append((fields[1], fields[2], slack))
    for check, found in rows.items():
        if not 0 < len(found) <= COUNT:
            raise Unreadable(f"{path}: {len(found)} {check} rows")
    return rows


def read_signoff(folder, mode, corner, figures):
    """{side: {endpoint: (slack_ps, startpoint)}} from sign-off's timing facts, checked against report.json."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Unreadable(f"{path}: missing")
    ends = {"max": {}, "min": {}}
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 7 and fields[1] in ends:
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            if endpoint not in ends[fields[1]] or slack < ends[fields[1]][endpoint][0]:
                ends[fields[1]][endpoint] = (slack, fields[6])
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2]) * 1000.0

    # The rows must give the worst slack that sign-off itself reported.
    for check, side in SIDES.items():
        if not ends[side]:
            raise Unreadable(f"{path}: no {check} slack")
        lowest = min(slack for slack, _ in ends[side].values())
        figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
        if side not in worst or figure is None:
            raise Unreadable(f"{path}: no worst {check} slack to check the rows against")
        if abs(lowest - worst[side]) > 0.001 or abs(lowest - figure * 1000.0) > 0.001:
            raise Unreadable(f"{path}: worst {check} row {lowest:.3f} ps does not match sign-off's {figure * 1000.0:.3f} ps")
    return ends


def compare(level, reports, signoff, tolerance):
    """Prints the level's table and returns the number of disagreements."""
    report_json = signoff / "report.json"
    if not report_json.is_file():
        raise Unreadable(f"{report_json}: missing")
    try:
        figures = json.loads(report_json.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{report_json}: {error}")

    misses = 0
    print(f"{'level':<10} {'mode':<5} {'corner':<6} {'check':<5} {'endpoint':<52} {'eco_ps':>9} {'signoff_ps':>10} {'diff_ps':>8}")
    for mode in MODES:
        for corner in CORNERS:
            table = read_eco_table(reports / f"5_3_eco_timing_{mode}_{corner}.txt")
            ends = read_signoff(signoff, mode, corner, figures)
            for check, side in SIDES.items():
                rows = table[check]
                listed = {endpoint for endpoint, _, _ in rows}
                for endpoint, startpoint, slack in rows:
                    if endpoint not in ends[side]:
                        print(f"{level:<10} {mode:<5} {corner:<6} {check:<5} {endpoint:<52} {slack:9.2f} {'absent':>10} {'':>8} MISS")
                        misses += 1
                        continue
                    theirs, their_start = ends[side][endpoint]
                    mark = "MISS" if abs(slack - theirs) > tolerance else ""
                    if their_start != startpoint:
                        mark += " (sign-off starts at " + their_start + ")"
                    print(f"{level:<10} {mode:<5} {corner:<6} {check:<5} {endpoint:<52} {slack:9.2f} {theirs:9.2f}  {slack - theirs:8.2f} {mark}")
                    misses += mark.startswith("MISS")

                # A path among sign-off's worst ten that the ECO's table leaves out must be no worse
                # than the ECO's last row.
                last = rows[-1][2]
                for endpoint, (theirs, _) in sorted(ends[side].items(), key=lambda item: item[1][0])[:COUNT]:
                    if endpoint in listed:
                        continue
                    mark = "MISS" if len(rows) < COUNT or theirs < last - tolerance else ""
                    print(f"{level:<10} {mode:<5} {corner:<6} {check:<5} {endpoint:<52} {'>= ' + format(last, '.2f'):>9} {theirs:9.2f}  {'':>8} {mark}")
                    misses += mark == "MISS"
    return misses


def main():
    parser = argparse.ArgumentParser(description="The ECO's worst paths of each mode and corner against sign-off's slack")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORTS", "SIGNOFF"),
                        help="level name, its build reports folder and sign-off's output folder for it")
    # Both sides read the same extraction, Liberty and SDC in the same order, so they agree to the
    # reports' rounding. 2 ps is well below the ECO's 5 ps hold margin, so a disagreement that passes
    # cannot turn a path that the ECO closed at its margin into a sign-off miss.
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
    args = parser.parse_args()

    misses = 0
    try:
        for name, reports, signoff in args.level:
            misses += compare(name, Path(reports), Path(signoff), args.tolerance)
    except Unreadable as error:
        print(f"eco_agreement: cannot read {error}", file=sys.stderr)
        return 2
    print(f"eco_agreement: {misses} disagreements over {args.tolerance} ps")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
