#!/usr/bin/env python3
"""Writes a top's Liberty view held to flat timing.

The top's views are written from a session that reads the lanes through their own views, whose
checks on the lane pins are scalar and taken at the clock-pin slew of the lane's own session.
Flat timing (flow/checks/flat_view.tcl: the same writer, the lanes' netlists and SPEF, the view
writer's settings) can need more, for example at FF on the host pins. Each figure of the
written view that lies on the optimistic side of the flat figure (view_check.SENSES) is
replaced by the flat figure; every other line is kept as written. The check of the result is
flow/checks/view_check.py with --flat-view and --held-view."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
from view_check import SENSES, figure_kind, read_view, timing_groups  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--view", required=True, help="the view as the writer wrote it")
    parser.add_argument("--flat-view", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--log", required=True, help="one line for each figure replaced")
    args = parser.parse_args()

    written = timing_groups(read_view(args.view), args.view)
    flat = timing_groups(read_view(args.flat_view), args.flat_view)
    with open(args.view) as file:
        lines = file.read().split("\n")

    log = [f"# figures of {args.view} replaced by those of {args.flat_view} (written by flow/hold_view.py)",
           "# pin related timing_type sense table position written flat"]
    replaced = 0
    for key, timing in sorted(written.items()):
        if key not in flat:
            continue
        for table, (index, values) in sorted(timing["arrays"].items()):
            if table not in flat[key]["arrays"] or flat[key]["arrays"][table][0] != index:
                continue
            reference = flat[key]["arrays"][table][1]
            held = list(values)
            for position, (value, other) in enumerate(zip(values, reference)):
                if SENSES[key[2]] * (other - value) > 0:
                    held[position] = other
                    log.append(f"{key[0]} {key[1]} {key[2]} {key[3]} {table} {position} {value:.5f} {other:.5f} "
                               f"{figure_kind(key, table)}")
                    replaced += 1
            if held != values:
                number = timing["lines"][table] - 1
                line = lines[number]
                start = line.index('values("') + len('values("')
                end = line.index('")', start)
                lines[number] = line[:start] + ",".join(f"{value:.5f}" for value in held) + line[end:]

    # The library's comment says how the file was made.
    for number, line in enumerate(lines):
        if line.strip().startswith("comment"):
            lines[number] = line[:line.index(":") + 1] + \
                ' "write_timing_model through the lane views, figures held to flat timing by flow/hold_view.py";'
            break
    else:
        sys.exit(f"{args.view}: no library comment")

    with open(args.output + ".part", "w") as file:
        file.write("\n".join(lines))
    with open(args.log, "w") as file:
        file.write("\n".join(log + [f"replaced {replaced}", ""]))
    os.replace(args.output + ".part", args.output)
    print(f"{args.output}: {replaced} figures held to flat timing")


if __name__ == "__main__":
    main()
