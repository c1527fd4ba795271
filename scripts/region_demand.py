#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np


class DumpError(Exception):
    pass


def read_dump(path):
    dump = {"layers": {}, "order": [], "tracks": {}, "macros": [], "masters": {}, "master_obs": [], "obs": []}
    guides = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            tag = words[0]
            if tag == "g":
                guides.append(words[1:])
            elif tag in ("die", "core"):
                dump[tag] = tuple(int(v) for v in words[1:5])
            elif tag in ("gridx", "gridy"):
                dump[tag] = np.array([int(v) for v in words[1:]], dtype=np.int64)
            elif tag == "db":
                dump["db"] = line.split(None, 1)[1].strip()
            elif tag == "sram_master":
                dump["sram_master"] = words[1]
            elif tag == "dbu":
                dump["dbu"] = int(words[1])
            elif tag == "keepout_size":
                dump["keepout_size"] = float(words[1])
            elif tag == "adjustments":
                dump["adjustments"] = {words[i]: float(words[i + 1]) for i in range(1, len(words) - 1, 2)}
            elif tag == "signal_layers":
                dump["signal_layers"] = (words[1], words[2])
            elif tag == "layer":
                dump["layers"][words[1]] = {"dir": words[2], "width": int(words[3]), "spacing": int(words[4])}
                dump["order"].append(words[1])
            elif tag in ("tracks_x", "tracks_y"):
                origin, count, step = (int(v) for v in words[2:5])
                dump["tracks"].setdefault((words[1], tag[-1]), []).append(origin + step * np.arange(count, dtype=np.int64))
            elif tag == "macro":
                dump["macros"].append({"master": words[1], "orient": words[2], "box": tuple(int(v) for v in words[3:7]),
                                       "name": words[7]})
            elif tag == "master":
                dump["masters"][words[1]] = (int(words[2]), int(words[3]))
            elif tag == "master_obs":
                dump["master_obs"].append((words[1], words[2], *(int(v) for v in words[3:7])))
            elif tag in ("obs", "swire", "svia"):
                dump["obs"].append((words[1], *(int(v) for v in words[2:6])))
            elif tag == "nets":
                dump["nets"] = int(words[1])
                dump["unrouted"] = int(words[5])
    for key in ("sram_master", "dbu", "die", "core", "gridx", "gridy", "keepout_size", "adjustments", "signal_layers", "nets"):
        if key not in dump:
            raise DumpError(f"{path} has no '{key}' line; the geometry dump is incomplete")
    if not guides:
        raise DumpError(f"{path} holds no guides; the database was not globally routed")
    if dump["unrouted"]:
        raise DumpError(f"{path}: {dump['unrouted']} nets with pins have no guides")
    dump["guides"] = guides
    return dump


def transform(orient, size, box, rect):
    width, height = size
    bx, by = box[0], box[1]
    x0, y0, x1, y1 = rect
    if orient == "R0":
        return bx + x0, by + y0, bx + x1, by + y1
    if orient == "MX":
        return bx + x0, by + height - y1, bx + x1, by + height - y0
    if orient == "MY":
        return bx + width - x1, by + y0, bx + width - x0, by + y1
    if orient == "R180":
        return bx + width - x1, by + height - y1, bx + width - x0, by + height - y0
    raise DumpError(f"macro orientation {orient} is not handled")


def obstructions(dump):
    by_layer = {}
    for layer, *rect in dump["obs"]:
        by_layer.setdefault(layer, []).append(rect)
    shapes = {}
    for master, layer, *rect in dump["master_obs"]:
        shapes.setdefault(master, []).append((layer, rect))
    for macro in dump["macros"]:
        size = dump["masters"][macro["master"]]
        for layer, rect in shapes.get(macro["master"], []):
            by_layer.setdefault(layer, []).append(transform(macro["orient"], size, macro["box"], rect))
    return {layer: np.array(rects, dtype=np.int64).reshape(-1, 4) for layer, rects in by_layer.items()}


def capacities(dump, layer, rects):
    info = dump["layers"][layer]
    horizontal = info["dir"] == "horizontal"
    gx, gy = dump["gridx"], dump["gridy"]
    key = (layer, "y" if horizontal else "x")
    if key not in dump["tracks"]:
        raise DumpError(f"no {key[1]} tracks on {layer}")
    tracks = np.unique(np.concatenate(dump["tracks"][key]))
    across, along = (gy, gx) if horizontal else (gx, gy)
    die = dump["die"]
    across_end = die[3] if horizontal else die[2]
    tracks = tracks[(tracks >= across[0]) & (tracks < across_end)]
    along_end = die[2] if horizontal else die[3]
    centers = (along + np.append(along[1:], along_end)) / 2.0
    bounds = along[1:]
    blocked = np.zeros((len(tracks), len(bounds)), dtype=bool)
    bloat = info["spacing"] + info["width"] // 2
    if len(rects):
        lo_across, hi_across = (rects[:, 1], rects[:, 3]) if horizontal else (rects[:, 0], rects[:, 2])
        lo_along, hi_along = (rects[:, 0], rects[:, 2]) if horizontal else (rects[:, 1], rects[:, 3])
        t0 = np.searchsorted(tracks, lo_across - bloat, side="right")
        t1 = np.searchsorted(tracks, hi_across + bloat, side="left")
        # a track through an edge is taken when a shape sits on it between the centres of the two gcells
        b0 = np.searchsorted(centers[1:], lo_along, side="right")
        b1 = np.searchsorted(centers[:-1], hi_along, side="left")
        for i in np.nonzero((t1 > t0) & (b1 > b0))[0]:
            blocked[t0[i]:t1[i], b0[i]:b1[i]] = True
    cell = np.searchsorted(across, tracks, side="right") - 1
    free = np.zeros((len(across), len(bounds)), dtype=np.int64)
    np.add.at(free, cell, (~blocked).astype(np.int64))
    adjustment = dump["adjustments"].get(layer, 0.0)
    capacity = np.floor(free * (1.0 - adjustment) + 1e-9).astype(np.int64)
    # edges as (row, column) of the grid: horizontal layers (y cell, x boundary), vertical (y boundary, x cell)
    return capacity if horizontal else capacity.T, free if horizontal else free.T


def demands(dump, signal_layers):
    gx, gy = dump["gridx"], dump["gridy"]
    nx, ny = len(gx), len(gy)
    guides = np.array([[int(w[0]), dump["order"].index(w[1]), *map(int, w[2:6])] for w in dump["guides"]], dtype=np.int64)
    net, layer = guides[:, 0], guides[:, 1]
    ix0 = np.searchsorted(gx, guides[:, 2], side="right") - 1
    ix1 = np.searchsorted(gx, guides[:, 4] - 1, side="right") - 1
    iy0 = np.searchsorted(gy, guides[:, 3], side="right") - 1
    iy1 = np.searchsorted(gy, guides[:, 5] - 1, side="right") - 1
    result = {}
    for name in signal_layers:
        index = dump["order"].index(name)
        horizontal = dump["layers"][name]["dir"] == "horizontal"
        pick = layer == index
        n, a0, a1, c0, c1 = (net[pick], ix0[pick], ix1[pick], iy0[pick], iy1[pick])
        if not horizontal:
            a0, a1, c0, c1 = c0, c1, a0, a1
        # along = preferred direction index, cross = the other; each box becomes cells, each cell a key
        n_along, n_cross = (nx, ny) if horizontal else (ny, nx)
        span = a1 - a0 + 1
        rows = c1 - c0 + 1
        count = span * rows
        box = np.repeat(np.arange(len(n)), count)
        offset = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
        cell_along = a0[box] + offset % span[box]
        cell_cross = c0[box] + offset // span[box]
        keys = np.unique((n[box] * n_cross + cell_cross) * n_along + cell_along)
        pair = np.isin(keys + 1, keys) & (keys % n_along < n_along - 1)
        edges = keys[pair]
        # edges that one box spans, against edges whose two cells come from separate boxes (via stacks at pins)
        inner = offset % span[box] < span[box] - 1
        spanned = np.unique(((n[box] * n_cross + cell_cross) * n_along + cell_along)[inner])
        along_edges = edges % n_along
        cross_edges = (edges // n_along) % n_cross
        demand = np.zeros((n_cross, n_along - 1), dtype=np.int64)
        np.add.at(demand, (cross_edges, along_edges), 1)
        separate = np.zeros_like(demand)
        lone = edges[~np.isin(edges, spanned)]
        np.add.at(separate, ((lone // n_along) % n_cross, lone % n_along), 1)
        result[name] = (demand, separate) if horizontal else (demand.T, separate.T)
    return result


def cluster(values, tolerance):
    values = sorted(set(values))
    groups = [[values[0]]]
    for value in values[1:]:
        if value - groups[-1][-1] > tolerance:
            groups.append([])
        groups[-1].append(value)
    return groups


def floorplan(dump):
    banks = [m for m in dump["macros"] if m["master"] == dump["sram_master"]]
    if len(banks) == 4:
        return derivative_floorplan(dump, banks)
    if len(banks) != 8:
        raise DumpError(f"expected eight SRAM banks, or four in the derivative, found {len(banks)}")
    tolerance = dump["dbu"]
    columns = cluster([b["box"][0] for b in banks], tolerance)
    rows = cluster([b["box"][1] for b in banks], tolerance)
    if len(columns) != 2 or len(rows) != 4:
        raise DumpError(f"banks stand in {len(columns)} columns and {len(rows)} rows, not 2 by 4")
    col = lambda b: 0 if b["box"][0] <= columns[0][-1] else 1
    row = lambda b: next(i for i, r in enumerate(rows) if r[0] <= b["box"][1] <= r[-1])
    west = [b["box"] for b in banks if col(b) == 0]
    east = [b["box"] for b in banks if col(b) == 1]
    row_boxes = [[b["box"] for b in banks if row(b) == i] for i in range(4)]
    if any(len(r) != 2 for r in row_boxes) or len(west) != 4:
        raise DumpError("every row must hold one bank of each column")
    wx0, wx1 = min(b[0] for b in west), max(b[2] for b in west)
    ex0, ex1 = min(b[0] for b in east), max(b[2] for b in east)
    ry = [(min(b[1] for b in r), max(b[3] for b in r)) for r in row_boxes]
    cx0, cy0, cx1, cy1 = dump["core"]
    dx0, dy0, dx1, dy1 = dump["die"]
    size = round(dump["keepout_size"] * dump["dbu"])
    keepout = (dx1 - size, dy1 - size, dx1, dy1)
    if not any(tuple(o[1:]) == keepout for o in dump["obs"]):
        print(f"note: no obstruction matches the keep-out {keepout}", file=sys.stderr)
    if not (wx1 < ex0 and ry[0][1] < ry[1][0] and ry[2][1] < ry[3][0]):
        raise DumpError("banks overlap; columns or rows are not as expected")
    channel_b_x1 = min(cx1, keepout[0]) if ry[3][0] > keepout[1] else cx1
    regions = [
        ("west", [(cx0, cy0, wx0, cy1)]),
        ("gap, middle pair", [(wx1, ry[1][0], ex0, ry[2][1])]),
        ("gap, outer banks", [(wx1, ry[0][0], ex0, ry[0][1]), (wx1, ry[3][0], ex0, ry[3][1])]),
        ("channel A", [(cx0, ry[0][1], cx1, ry[1][0])]),
        ("channel B", [(cx0, ry[2][1], channel_b_x1, ry[3][0])]),
        ("south", [(cx0, cy0, cx1, ry[0][0])]),
        ("east below keep-out", [(ex1, cy0, cx1, keepout[1])]),
    ]
    over_rows = [(f"over row {i}", row_boxes[i]) for i in range(4)]
    cut = (ry[1][0], ry[2][1], "between channel A and channel B beside the middle pair")
    return {"regions": regions, "over_rows": over_rows, "keepout": keepout, "west": (wx0, wx1), "east": (ex0, ex1),
            "rows": ry, "core": dump["core"], "die": dump["die"], "cut": cut}


def derivative_floorplan(dump, banks):
    """Two columns of two banks with one channel between the rows."""
    tolerance = dump["dbu"]
    columns = cluster([b["box"][0] for b in banks], tolerance)
    rows = cluster([b["box"][1] for b in banks], tolerance)
    if len(columns) != 2 or len(rows) != 2:
        raise DumpError(f"banks stand in {len(columns)} columns and {len(rows)} rows, not 2 by 2")
    col = lambda b: 0 if b["box"][0] <= columns[0][-1] else 1
    row = lambda b: 0 if b["box"][1] <= rows[0][-1] else 1
    west = [b["box"] for b in banks if col(b) == 0]
    east = [b["box"] for b in banks if col(b) == 1]
    row_boxes = [[b["box"] for b in banks if row(b) == i] for i in range(2)]
    if any(len(r) != 2 for r in row_boxes) or len(west) != 2:
        raise DumpError("every row must hold one bank of each column")
    wx0, wx1 = min(b[0] for b in west), max(b[2] for b in west)
    ex0, ex1 = min(b[0] for b in east), max(b[2] for b in east)
    ry = [(min(b[1] for b in r), max(b[3] for b in r)) for r in row_boxes]
    cx0, cy0, cx1, cy1 = dump["core"]
    dx0, dy0, dx1, dy1 = dump["die"]
    size = round(dump["keepout_size"] * dump["dbu"])
    keepout = (dx1 - size, dy1 - size, dx1, dy1)
    if not any(tuple(o[1:]) == keepout for o in dump["obs"]):
        print(f"note: no obstruction matches the keep-out {keepout}", file=sys.stderr)
    if not (wx1 < ex0 and ry[0][1] < ry[1][0]):
        raise DumpError("banks overlap; columns or rows are not as expected")
    regions = [
        ("west", [(cx0, cy0, wx0, cy1)]),
        ("column gap", [(wx1, ry[0][0], ex0, ry[1][1])]),
        ("channel", [(wx0, ry[0][1], ex1, ry[1][0])]),
        ("south", [(cx0, cy0, cx1, ry[0][0])]),
        ("east below keep-out", [(ex1, cy0, cx1, min(cy1, keepout[1]))]),
    ]
    # a strip north of the upper row, where the upper row stands below the keep-out
    if cy1 - ry[1][1] > 20 * dump["dbu"]:
        regions.append(("north strip", [(cx0, ry[1][1], min(cx1, keepout[0]), cy1)]))
    over_rows = [(f"over row {i}", row_boxes[i]) for i in range(2)]
    cut = (ry[0][0], ry[0][1], "between the south region and the channel beside the lower row")
    return {"regions": regions, "over_rows": over_rows, "keepout": keepout, "west": (wx0, wx1), "east": (ex0, ex1),
            "rows": ry, "core": dump["core"], "die": dump["die"], "cut": cut}


def centres(dump):
    gx, gy = dump["gridx"], dump["gridy"]
    die = dump["die"]
    return (gx + np.append(gx[1:], die[2])) / 2.0, (gy + np.append(gy[1:], die[3])) / 2.0


def edge_points(dump, horizontal):
    mx, my = centres(dump)
    if horizontal:
        return [np.meshgrid(mx[:-1], my), np.meshgrid(mx[1:], my)]
    return [np.meshgrid(mx, my[:-1]), np.meshgrid(mx, my[1:])]


def inside(points, rects):
    mask = np.zeros(points[0][0].shape, dtype=bool)
    for x0, y0, x1, y1 in rects:
        both = np.ones_like(mask)
        for px, py in points:
            both &= (px >= x0) & (px < x1) & (py >= y0) & (py < y1)
        mask |= both
    return mask


def stats(demand, capacity, tracks):
    open_ = capacity > 0
    usage = demand[open_] / capacity[open_]
    return {
        "edges": demand.size,
        "closed": int((~open_).sum()),
        "demand": int(demand.sum()),
        "capacity": int(capacity.sum()),
        "mean": 100.0 * usage.mean() if usage.size else float("nan"),
        "peak": 100.0 * usage.max() if usage.size else float("nan"),
        "full": int((demand >= capacity)[(demand > 0) | open_].sum()),
        "overflow": int(np.maximum(demand - capacity, 0).sum()),
        "over_tracks": int((demand > tracks).sum()),
    }


def router_tables(path):
    analyses, final = [], {}
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return analyses, final
    for i, line in enumerate(lines):
        if "Routing resources analysis" in line:
            analyses.append({})
            for row in lines[i + 1:i + 16]:
                words = row.split()
                if len(words) >= 4 and words[1] in ("Horizontal", "Vertical"):
                    analyses[-1][words[0]] = (int(words[2]), int(words[3]))
        if "Final congestion report" in line:
            final = {}
            for row in lines[i + 1:i + 16]:
                words = row.split()
                if len(words) >= 4 and words[0] != "Total" and words[1].isdigit() and words[2].isdigit():
                    final[words[0]] = (int(words[1]), int(words[2]))
    return analyses, final


def rows_of(signal, tracks, caps, dems):
    return [(layer, int(tracks[layer].sum()), int(caps[layer].sum()), int(dems[layer][0].sum())) for layer in signal]


def difference(ours, theirs):
    return "-" if not theirs else f"{100.0 * (ours - theirs) / theirs:+.1f}"


def table(header, rows):
    cells = [header] + [[str(c) for c in r] for r in rows]
    widths = [max(len(r[i]) for r in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    line = lambda r: "  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip()
    return "\n".join([rule, line(cells[0]), rule] + [line(r) for r in cells[1:]] + [rule])


def um(value, dbu):
    return f"{value / dbu:.2f}"


def percent(value):
    return "-" if math.isnan(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="routing demand against capacity by floorplan region")
    parser.add_argument("dump", help="geometry written by flow/checks/region_demand.tcl")
    parser.add_argument("output", help="reStructuredText tables")
    parser.add_argument("--router-log", default=None, help="a global-route log with the router's per-layer tables")
    args = parser.parse_args()
    try:
        dump = read_dump(args.dump)
        plan = floorplan(dump)
        low, high = dump["signal_layers"]
        signal = dump["order"][dump["order"].index(low):dump["order"].index(high) + 1]
        rects = obstructions(dump)
        caps, tracks = {}, {}
        for name in signal:
            caps[name], tracks[name] = capacities(dump, name, rects.get(name, np.zeros((0, 4), dtype=np.int64)))
        dems = demands(dump, signal)
    except DumpError as error:
        print(f"region demand: FAIL, {error}", file=sys.stderr)
        return 1
    dbu = dump["dbu"]
    horizontal = {name: dump["layers"][name]["dir"] == "horizontal" for name in signal}
    points = {name: edge_points(dump, horizontal[name]) for name in signal}
    for name in signal:
        if caps[name].shape != dems[name][0].shape or caps[name].shape != points[name][0][0].shape:
            print(f"region demand: FAIL, edge arrays of {name} disagree", file=sys.stderr)
            return 1
    total_demand = sum(int(dems[name][0].sum()) for name in signal)
    if total_demand == 0:
        print("region demand: FAIL, the guides give no demand on any edge", file=sys.stderr)
        return 1

    out = []
    title = f"Routing demand by region: {dump.get('db', args.dump)}"
    out += [title, "=" * len(title), ""]
    die, core = plan["die"], plan["core"]
    out.append(f"Die {um(die[2] - die[0], dbu)} x {um(die[3] - die[1], dbu)} um, core {um(core[2] - core[0], dbu)} x "
               f"{um(core[3] - core[1], dbu)} um, gcells {len(dump['gridx'])} x {len(dump['gridy'])}, "
               f"{dump['nets']} routed nets, {len(dump['guides'])} guides. Adjustments "
               + ", ".join(f"{k} {v:g}" for k, v in dump["adjustments"].items()) + ".")
    out.append("")
    out.append("Regions (um); an edge belongs to a region when the centres of both its gcells lie inside:")
    out.append("")
    rows = []
    for name, boxes in plan["regions"] + plan["over_rows"]:
        for box in boxes:
            rows.append([name, um(box[0], dbu), um(box[2], dbu), um(box[1], dbu), um(box[3], dbu),
                         um(box[2] - box[0], dbu), um(box[3] - box[1], dbu)])
    out += [table(["region", "x0", "x1", "y0", "y1", "width", "height"], rows), ""]

    header = ["region", "layer", "edges", "closed", "demand", "capacity", "mean %", "peak %", ">=100%", "overflow",
              "over tracks"]
    rows = []
    for name, boxes in plan["regions"]:
        for layer in signal:
            mask = inside(points[layer], boxes)
            s = stats(dems[layer][0][mask], caps[layer][mask], tracks[layer][mask])
            rows.append([name, layer, s["edges"], s["closed"], s["demand"], s["capacity"], percent(s["mean"]),
                         percent(s["peak"]), s["full"], s["overflow"], s["over_tracks"]])
    metal5 = [l for l in signal if horizontal[l]][-1]
    for name, boxes in plan["over_rows"]:
        mask = inside(points[metal5], boxes)
        s = stats(dems[metal5][0][mask], caps[metal5][mask], tracks[metal5][mask])
        rows.append([name, metal5, s["edges"], s["closed"], s["demand"], s["capacity"], percent(s["mean"]),
                     percent(s["peak"]), s["full"], s["overflow"], s["over_tracks"]])
    out += ["Demand and capacity on the edges of each region, in the layer's preferred direction. Capacity: free "
            "tracks less the adjustment; closed: edges without capacity; mean and peak over the open edges; over "
            "tracks: edges whose demand exceeds the free tracks before the adjustment:", "", table(header, rows), ""]

    # channels: the busiest vertical cut, demand over all of the channel's edges at one x
    cut_layers = [l for l in signal if horizontal[l]]
    rows = []
    for name, boxes in plan["regions"]:
        if not name.startswith("channel"):
            continue
        sums = {}
        for layer in cut_layers:
            mask = inside(points[layer], boxes)
            d = np.where(mask, dems[layer][0], 0).sum(axis=0)
            c = np.where(mask, caps[layer], 0).sum(axis=0)
            n = mask.sum(axis=0)
            sums[layer] = (d, c, n)
        combos = [(layer, [layer]) for layer in cut_layers] + [(" + ".join(cut_layers), cut_layers)]
        for label, layers in combos:
            d = sum(sums[l][0] for l in layers)
            c = sum(sums[l][1] for l in layers)
            n = sums[layers[0]][2]
            valid = n > 0
            best = int(np.argmax(np.where(valid, d, -1)))
            ratio = np.where(valid & (c > 0), d / np.maximum(c, 1), 0.0)
            worst = int(np.argmax(ratio))
            x = dump["gridx"][1:]
            rows.append([name, label, int(n[best]), um(x[best], dbu), int(d[best]), int(c[best]),
                         percent(100.0 * d[best] / c[best]) if c[best] else "-",
                         um(x[worst], dbu), int(d[worst]), int(c[worst]), percent(100.0 * ratio[worst]),
                         f"{d[valid].mean():.1f}"])
    out += ["Channel cross-sections: east-west wires through a vertical cut of the channel at one gcell boundary "
            "(rows: gcell rows in the cut):", "",
            table(["channel", "layers", "rows", "x of most", "demand", "capacity", "use %", "x of fullest",
                   "demand", "capacity", "use %", "mean demand"], rows), ""]

    # vertical wires beside a pair of banks (between the two channels, or in the derivative between the south
    # region and the channel), through a horizontal cut at mid-height
    vertical = [l for l in signal if not horizontal[l]]
    gy = dump["gridy"]
    y_lo, y_hi, cut_title = plan["cut"]
    y_mid = (y_lo + y_hi) / 2.0
    cut = int(np.argmin(np.abs(gy[1:] - y_mid)))
    cut_range = np.nonzero((gy[1:] >= y_lo) & (gy[1:] < y_hi))[0]
    wx0, wx1 = plan["west"]
    ex0, ex1 = plan["east"]
    cx0, cx1 = core[0], core[2]
    spans = [("west", cx0, wx0), ("column gap", wx1, ex0), ("east", ex1, cx1)]
    rows = []
    for name, x0, x1 in spans:
        px = centres(dump)[0]
        columns = (px >= x0) & (px < x1)
        combos = [(layer, [layer]) for layer in vertical] + [(" + ".join(vertical), vertical)]
        for label, layers in combos:
            d = sum(dems[l][0][cut][columns].sum() for l in layers)
            c = sum(caps[l][cut][columns].sum() for l in layers)
            dd = sum(dems[l][0][cut_range][:, columns].sum(axis=1) for l in layers)
            cc = sum(caps[l][cut_range][:, columns].sum(axis=1) for l in layers)
            busiest = int(np.argmax(dd))
            rows.append([name, label, int(columns.sum()), um(x1 - x0, dbu), int(d), int(c),
                         percent(100.0 * d / c) if c else "-", um(gy[1:][cut_range[busiest]], dbu),
                         int(dd[busiest]), int(cc[busiest])])
    out += [f"Vertical wires {cut_title}: horizontal cut at "
            f"y = {um(gy[1:][cut], dbu)} um (mid-height {y_mid / dbu:.2f} um), and the busiest cut from "
            f"{um(y_lo, dbu)} to {um(y_hi, dbu)} um:", "",
            table(["region", "layers", "columns", "width", "demand", "capacity", "use %", "busiest y", "demand",
                   "capacity"], rows), ""]

    rows = []
    for layer in signal:
        demand, separate = dems[layer]
        rows.append([layer, dump["layers"][layer]["dir"], demand.size, int(tracks[layer].sum()), int(caps[layer].sum()),
                     int(demand.sum()), percent(100.0 * demand.sum() / caps[layer].sum()) if caps[layer].sum() else "-",
                     int(separate.sum()), int(demand.sum() - separate.sum()),
                     int(np.maximum(demand - caps[layer], 0).sum()), int(np.maximum(demand - caps[layer], 0)[caps[layer] == 0].sum())])
    rows.append(["total", "", *(sum(r[i] for r in rows) for i in range(2, 6)),
                 percent(100.0 * sum(r[5] for r in rows) / sum(r[4] for r in rows)),
                 *(sum(r[i] for r in rows) for i in range(7, 11))])
    out += ["Whole die (free tracks: before the adjustment; separate boxes: demand where the net holds both gcells "
            "by two boxes, as the via stacks next to pins do; one box: a guide that spans the edge; closed: overflow "
            "on edges without capacity):", "",
            table(["layer", "direction", "edges", "free tracks", "capacity", "demand", "use %", "separate boxes",
                   "one box", "overflow", "closed"], rows), ""]

    if args.router_log:
        analyses, final = router_tables(args.router_log)
        if not final or not analyses:
            out += [f"The router's per-layer tables are not in {args.router_log}.", ""]
        else:
            first = analyses[0]
            rows = []
            for layer, free, capacity, demand in rows_of(signal, tracks, caps, dems):
                original, derated = first.get(layer, (None, None))
                resource, used = final.get(layer, (None, None))
                rows.append([layer, free, original, difference(free, original), capacity, derated,
                             difference(capacity, derated), demand, used, difference(demand, used)])
            out += [f"Against the router's tables in {args.router_log}: its first resources analysis (original "
                    "and derated) and its final demand; difference as ours less the router's, in % of the "
                    "router's:", "",
                    table(["layer", "free tracks", "router", "diff %", "capacity", "router", "diff %", "demand",
                           "router", "diff %"], rows), ""]
            later = [f"{layer} {first[layer][1]} to {values[1]}" for layer, values in analyses[-1].items()
                     if layer in first and values != first[layer]]
            if later:
                out += ["The router raised derated resources in a later pass (off the tracks): " + ", ".join(later)
                        + f"; its final resources: " + ", ".join(f"{l} {final[l][0]}" for l in signal if l in final)
                        + ".", ""]

    text = "\n".join(out)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
