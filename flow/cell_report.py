import collections
import os
import re
import sys


def lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = float(fields[1]) * float(fields[3])
                name = None
    return sizes


def netlist_masters(path):
    text = open(path).read()
    body = text.split("endmodule")[-2]
    found = re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M)
    return collections.Counter(m for m in found if m != "module")


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
    return f"SDFHx{match.group(1)}_{match.group(2)}" if match else master


def main():
    netlist, report = sys.argv[1], sys.argv[2]
    sizes = lef_sizes(os.environ["CELL_LEF"].split() + os.environ["MACRO_LEF"].split())
    masters = netlist_masters(netlist)
    cells = {m: n for m, n in masters.items() if m in sizes and not m.startswith("fake")}
    macros = {m: n for m, n in masters.items() if m not in cells}

    count = sum(cells.values())
    area = sum(sizes[m] * n for m, n in cells.items())
    scan_area = sum(sizes[scan_twin(m)] * n for m, n in cells.items())
    flops = sum(n for m, n in cells.items() if m.startswith("DFF"))
    by_vt = collections.Counter()
    for master, number in cells.items():
        by_vt[master.rsplit("_", 1)[1]] += number

    lines = [
        f"cells {count}",
        f"flops {flops}",
        f"area_um2 {area:.1f}",
        f"scan_area_um2 {scan_area:.1f}",
    ]
    for vt in ("L", "R", "SL"):
        lines.append(f"vt_{vt}_pct {100.0 * by_vt[vt] / max(count, 1):.1f}")
    for master, number in sorted(macros.items()):
        lines.append(f"macro {master} {number}")
    open(report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
