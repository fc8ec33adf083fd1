#!/usr/bin/env python3
import argparse
import fnmatch
import sys

from openroad import Design, Tech


# HOST PATHS
# From each host port through the top's buffers and inverters to the lane pins. A hold buffer
# on the way is one that the top placed on a host path.
def host_path_cells(block, ports, lane_master):
    found = {}
    for port in block.getBTerms():
        if not any(fnmatch.fnmatchcase(port.getName(), pattern) for pattern in ports):
            continue
        nets = [port.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            for term in net.getITerms():
                inst = term.getInst()
                if not term.isInputSignal() or inst.getMaster().getName() == lane_master:
                    continue
                inputs = [other for other in inst.getITerms() if other.isInputSignal()]
                outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
                if len(inputs) != 1 or len(outputs) != 1:
                    continue
                found.setdefault(inst.getName(), set()).add(port.getName())
                nets.append(outputs[0].getNet())
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--ports", nargs="+", default=["host_sym*", "host_valid*"])
    parser.add_argument("--hold-names", nargs="+", required=True)
    parser.add_argument("--lane-master", default="dpd_lane")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    cells = host_path_cells(block, args.ports, args.lane_master)
    if not cells:
        sys.exit(f"{args.odb}: no buffer on any host path, which a routed top always has")
    hold = sorted(name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.hold_names))
    lines = [f"database {args.odb}", f"host_path_cells {len(cells)}", f"host_path_hold_buffers {len(hold)}"]
    lines += [f"hold buffer {name} on {', '.join(sorted(cells[name]))}" for name in hold]
    lines.append(f"result {'PASS' if not hold else 'FAIL'}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + lines[-1:]))
    if hold:
        sys.exit(1)


if __name__ == "__main__":
    main()
