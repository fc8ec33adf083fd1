import argparse
import re
import sys


def read_window(path):
    """Smallest and largest slew in ps by (pin, corner), from the rows of ::clock_pin_slew_1125."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^set\s+::clock_pin_slew_1125\s+\{([^}]*)\}", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no ::clock_pin_slew_1125 rows in {path}")
    words = match.group(1).split()
    if not words or len(words) % 4:
        raise ValueError(f"the rows of ::clock_pin_slew_1125 in {path} are not pin, corner, smallest, largest")
    window = {}
    for index in range(0, len(words), 4):
        pin, corner, smallest, largest = words[index:index + 4]
        if (pin, corner) in window:
            raise ValueError(f"{pin} at {corner} has two rows in {path}")
        window[(pin, corner)] = (float(smallest), float(largest))
        if window[(pin, corner)][0] > window[(pin, corner)][1]:
            raise ValueError(f"{pin} at {corner} has its smallest slew above its largest in {path}")
    return window


def read_session(path):
    """Corner, mode and the four slews of each lane clock pin from one session's output."""
    corner, mode, slews, complete = None, None, {}, False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words:
                continue
            if complete:
                raise ValueError(f"{path} line {number}: text after the complete line")
            if words[0] == "corner" and len(words) == 2:
                corner = words[1]
            elif words[0] == "mode" and len(words) == 2:
                mode = words[1]
            elif words[0] == "slew" and len(words) == 9 and words[3] == "rise" and words[6] == "fall":
                try:
                    values = [float(word) for word in words[4:6] + words[7:9]]
                except ValueError:
                    raise ValueError(f"{path} line {number}: cannot parse '{line.strip()}'") from None
                slews[f"{words[1]}/{words[2]}"] = values
            elif words == ["complete"]:
                complete = True
            else:
                raise ValueError(f"{path} line {number}: cannot parse '{line.strip()}'")
    if not complete or corner is None or mode is None:
        raise ValueError(f"{path} is incomplete")
    return corner, mode, slews


def main():
    parser = argparse.ArgumentParser(description="Slew at every lane clock pin against the clock pin slew window.")
    parser.add_argument("--window", required=True, help="Tcl file with the ::clock_pin_slew_1125 rows")
    parser.add_argument("--lanes", nargs="+", required=True, help="lane instances of the top")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("sessions", nargs="+", help="one output a mode and corner")
    args = parser.parse_args()

    outside = []
    misses = []
    try:
        window = read_window(args.window)
    except (OSError, ValueError) as error:
        window = {}
        misses.append(f"window not read: {error}")
    pins = sorted({pin for pin, _ in window})

    sessions = {}
    for path in args.sessions:
        try:
            corner, mode, slews = read_session(path)
        except (OSError, ValueError) as error:
            misses.append(f"session not read: {error}")
            continue
        if (corner, mode) in sessions:
            misses.append(f"two sessions at {corner} in {mode} mode")
        sessions[(corner, mode)] = slews

    # Every lane clock pin in every session, against its corner's window
    rows = []
    for corner in args.corners:
        for mode in args.modes:
            if (corner, mode) not in sessions:
                misses.append(f"no session at {corner} in {mode} mode")
                continue
            slews = sessions[(corner, mode)]
            expected = [f"{lane}/{pin}" for lane in args.lanes for pin in pins]
            for name in sorted(set(slews) - set(expected)):
                misses.append(f"{name} at {corner} in {mode} mode has no window")
            for name in expected:
                if name not in slews:
                    misses.append(f"{name} missing from the session at {corner} in {mode} mode")
                    continue
                pin = name.split("/")[-1]
                if (pin, corner) not in window:
                    misses.append(f"{pin} has no window at {corner}")
                    continue
                smallest, largest = min(slews[name]), max(slews[name])
                low, high = window[(pin, corner)]
                result = "pass"
                if smallest < low:
                    result = "FAIL"
                    outside.append(f"{name} at {corner} in {mode} mode reads down to {smallest:.1f} ps, "
                                   f"below the window's {low:g} ps")
                if largest > high:
                    result = "FAIL"
                    outside.append(f"{name} at {corner} in {mode} mode reads up to {largest:.1f} ps, "
                                   f"above the window's {high:g} ps")
                rows.append((name, corner, mode, smallest, largest, f"{low:g} to {high:g}", result))

    with open(args.report, "w") as report:
        report.write("Slew at the lane clock pins against the clock pin slew window\n\n")
        report.write("Smallest and largest are taken over rise and fall at the early and the late side of each session.\n\n")
        report.write(f"{'pin':22} {'corner':6} {'mode':5} {'smallest':>8} {'largest':>8} {'window ps':>10}  result\n")
        for name, corner, mode, smallest, largest, limits, result in sorted(
                rows, key=lambda row: (row[0], args.corners.index(row[1]), args.modes.index(row[2]))):
            report.write(f"{name:22} {corner:6} {mode:5} {smallest:8.1f} {largest:8.1f} {limits:>10}  {result}\n")
        report.write("\n" + "".join(f"miss: {miss}\n" for miss in outside + misses))
        verdict = "FAIL" if outside or misses else "PASS"
        report.write(f"clock pin slew {verdict} ({len(outside)} outside the window and {len(misses)} other misses)\n")

    print(open(args.report).read(), end="")
    sys.exit(1 if outside or misses else 0)


if __name__ == "__main__":
    main()
