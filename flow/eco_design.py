#!/usr/bin/env python3
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("output")
    parser.add_argument("--bench-define", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--root", help="the copy's project root (default: the source's folder)")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period and target in a grade of its own")
    parser.add_argument("--bench-plusarg", action="append", default=[], help="added to every bench run")
    args = parser.parse_args()

    # Paths in a design description count from the project root, and the patched copy sits below it.
    root = Path(args.root) if args.root else Path(args.source).parent
    design = json.loads(Path(args.source).read_text())

    periods = dict(entry.split("=", 1) for entry in args.period)
    for clock in design.get("clocks", []):
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = float(periods.pop(clock["port"]))
    if periods:
        parser.error(f"no clock on port {', '.join(periods)}")

    def moved(path):
        return str(root / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    if args.bench_plusarg:
        bench["plusargs"] = [" ".join([run] + args.bench_plusarg) for run in bench["plusargs"]]
    for entry in args.bench_define:
        name, value = entry.split("=", 1)
        bench.setdefault("defines", {})[name] = value
    # The specification describes both releases, so it stays the project's own.
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
