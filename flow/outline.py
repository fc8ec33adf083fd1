import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from cell_report import lef_sizes, netlist_masters, scan_twin  # noqa: E402

ROW = 0.27
SITE = 0.054
TAP_AREA = 0.108 * 0.27
TAP_PITCH = 25.0


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def cell_area(netlist, sizes):
    masters = netlist_masters(netlist)
    cells = 0.0
    macros = {}
    for master, number in masters.items():
        if master.startswith("fake") or master not in sizes:
            macros[master] = macros.get(master, 0) + number
        else:
            cells += sizes[scan_twin(master)] * number
    return cells, macros


def tap_area(width, height):
    rows = height / ROW
    return rows * (2 + width / TAP_PITCH) * TAP_AREA


def main():
    env = os.environ
    out = sys.argv[1]
    lane_netlist, top_netlist = sys.argv[2], sys.argv[3]
    sizes = lef_sizes(env["CELL_LEF"].split() + env["MACRO_LEF"].split())
    macro_dims = {}
    for path in env["MACRO_LEF"].split():
        name = os.path.basename(path)[:-4]
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["SIZE"]:
                macro_dims[name] = (float(fields[1]), float(fields[3]))
                break

    lane_cells, _ = cell_area(lane_netlist, sizes)
    top_cells, top_macros = cell_area(top_netlist, sizes)
    lane_util = float(env["LANE_UTILIZATION"])
    top_util = float(env["UTILIZATION"])
    channel = float(env["CHANNEL"])
    north = float(env["NORTH_STRIP"])
    south = float(env["SOUTH_STRIP"])
    east = float(env["EAST_MARGIN"])
    halo = float(env["SRAM_HALO"])
    margin_x = float(env["LANE_MARGIN_X"])
    margin_y = float(env["LANE_MARGIN_Y"])
    sram_channel = float(env["SRAM_CHANNEL_MIN"])

    # SRAM TOWER
    # Two upright columns as the floorplan stacks them, each SRAM with its halo. The band of top logic is as
    # tall as the taller column, and the tower as wide as the band's rows at their utilization need.
    top_margin = float(env["TOP_MARGIN_X"])
    columns = [["fakeregfile_64x64", "fakeregfile_128x64", "fakeregfile_64x64"],
               ["fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_64x64"]]
    if sorted(sum(columns, [])) != sorted(m for m, n in top_macros.items() for _ in range(n) if m in macro_dims):
        sys.exit("outline: the top's SRAMs differ from the tower's two columns")
    sram_blocked = sum((macro_dims[m][0] + 2 * halo) * (macro_dims[m][1] + 2 * halo) for m in sum(columns, []))
    sram_width = max(macro_dims[m][0] for m in sum(columns, []))
    band = snap_up(max(sum(macro_dims[m][1] + 2 * halo for m in column) for column in columns), 2 * ROW)
    tower_min = top_margin + 2 * (sram_width + 2 * halo) + sram_channel
    tower_rows = top_cells / top_util + sram_blocked
    tower = max(round((top_margin + tower_rows / band) / (8 * SITE)) * 8 * SITE, snap_up(tower_min, 8 * SITE))

    # DIE
    # The smallest 2:1 outline that holds the tower and four lanes at their utilization, with the channels,
    # the strips and the east margin.
    def lane_core(height):
        lane_core_h = snap_down(height - north - south - 2 * margin_y, 2 * ROW)
        lane_core_w = lane_cells / lane_util / lane_core_h
        lane_core_area = (lane_cells + tap_area(lane_core_w, lane_core_h)) / lane_util
        return snap_up(lane_core_area / lane_core_h, 8 * SITE), lane_core_h

    low, high = 40.0, 600.0
    for _ in range(60):
        height = (low + high) / 2
        lane_core_w, _ = lane_core(height)
        total = tower + 4 * (lane_core_w + 2 * margin_x) + 4 * channel + east
        if total > 2 * height:
            low = height
        else:
            high = height
    die_h = snap_up(high, 4 * ROW)
    die_w = 2 * die_h
    lane_core_w, lane_core_h = lane_core(die_h)
    lane_w = lane_core_w + 2 * margin_x
    lane_h = lane_core_h + 2 * margin_y

    # Lanes from the tower eastwards, the rounding left to the east margin
    lanes_x = [snap_up(tower + channel + index * (lane_w + channel), 0.432) for index in range(4)]
    lane_y = snap_up(south, 2 * ROW)
    band_top = lane_y + lane_h
    if band > lane_h:
        sys.exit("outline: the SRAM columns are taller than the lanes")

    plan = {
        "lane": {
            "cell_area_um2": round(lane_cells, 1),
            "die": [0, 0, round(lane_w, 3), round(lane_h, 3)],
            "core": [margin_x, margin_y, round(margin_x + lane_core_w, 3), round(margin_y + lane_core_h, 3)],
            "utilization": round(lane_cells / (lane_core_w * lane_core_h), 4),
        },
        "top": {
            "cell_area_um2": round(top_cells, 1),
            "die": [0, 0, round(die_w, 3), round(die_h, 3)],
            "tower": [0, 0, round(tower, 3), round(die_h, 3)],
            "lanes": [[round(x, 3), round(lane_y, 3)] for x in lanes_x],
            "logic_band": [0, round(band_top - band, 3), round(tower, 3), round(band_top, 3)],
            "band_utilization": round(top_cells / ((tower - top_margin) * band - sram_blocked), 4),
            "east_margin_um": round(die_w - lanes_x[3] - lane_w, 3),
            "sram_blocked_um2": round(sram_blocked, 1),
        },
    }
    json.dump(plan, open(out, "w"), indent=2)
    print(json.dumps(plan, indent=2))


if __name__ == "__main__":
    main()
