import argparse
import sys

REQUIRED = ("design", "mode", "corner", "level_parasitics", "unannotated_level_drivers", "unannotated_block_drivers",
            "partially_annotated_drivers", "loads_outside_parasitics")


def read_report(path):
    values = {}
    complete = False
    with open(path) as file:
        for line in file:
            words = line.split(maxsplit=1)
            if words == ["complete"]:
                complete = True
            elif len(words) == 2:
                values[words[0]] = words[1].strip()
    missing = [key for key in REQUIRED if key not in values]
    if not complete or missing:
        raise ValueError(f"{path} is incomplete {missing}")
    return values


def main():
    parser = argparse.ArgumentParser(description="Verdict of the flat timing sessions, one report a mode and corner.")
    parser.add_argument("--setup-corners", nargs="+", required=True)
    parser.add_argument("--hold-corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("sessions", nargs="+")
    args = parser.parse_args()

    misses = []
    notes = {}
    rows = []
    seen = set()
    for path in args.sessions:
        try:
            values = read_report(path)
        except (OSError, ValueError) as error:
            misses.append(f"report not read: {error}")
            continue
        mode, corner = values["mode"], values["corner"]
        wanted = [check for check, corners in (("setup", args.setup_corners), ("hold", args.hold_corners))
                  if corner in corners]
        for check in wanted:
            try:
                wns = float(values[f"{check}_wns_ps"])
                tns = float(values[f"{check}_tns_ps"])
                count = int(values[f"{check}_violations"])
            except (KeyError, ValueError):
                misses.append(f"{check} at {corner} in {mode} mode not reported in {path}")
                continue
            seen.add((mode, corner, check))
            ok = wns >= 0 and count == 0
            rows.append((mode, corner, check, wns, tns, count, "pass" if ok else "FAIL"))
            if not ok:
                misses.append(f"{check} at {corner} in {mode} mode: WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                              f"{count} endpoints")

        # A block copy without parasitics, or a level SPEF that matched few nets, makes the run meaningless.
        block = int(values["unannotated_block_drivers"])
        level = int(values["unannotated_level_drivers"])
        if block:
            misses.append(f"{mode} {corner}: {block} drivers inside the blocks have no parasitics")
        session = f"{mode} {corner}"
        if values["level_parasitics"] == "none":
            notes.setdefault(f"the top was timed without parasitics ({level} drivers)", []).append(session)
        elif level:
            misses.append(f"{mode} {corner}: {level} drivers of the top have no parasitics")
        # A net through a block pin is joined from both SPEFs at the pin. A driver whose network
        # misses loads is timed as if those loads and their wire were not there. Without the
        # top's SPEF every net through a block pin has the block's half alone.
        partial = int(values["partially_annotated_drivers"])
        missed = int(values["loads_outside_parasitics"])
        notes.setdefault(f"{partial} drivers have parasitics on part of their net", []).append(session)
        if partial and values["level_parasitics"] != "none":
            misses.append(f"{mode} {corner}: {partial} drivers miss {missed} of their loads in their parasitics")

    for mode in args.modes:
        for check, corners in (("setup", args.setup_corners), ("hold", args.hold_corners)):
            for corner in corners:
                if (mode, corner, check) not in seen:
                    misses.append(f"no {check} result at {corner} in {mode} mode")

    lines = ["Flat timing across the hierarchy", "",
             f"{'mode':6} {'corner':6} {'check':6} {'WNS ps':>9} {'TNS ps':>12} {'endpoints':>9}  result"]
    for mode, corner, check, wns, tns, count, result in rows:
        lines.append(f"{mode:6} {corner:6} {check:6} {wns:9.1f} {tns:12.1f} {count:9d}  {result}")
    lines.append("")
    lines += [f"note: {note}, in {', '.join(sessions)}" for note, sessions in notes.items()]
    lines += [f"miss: {miss}" for miss in misses]
    lines.append(f"flat timing {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
