#!/usr/bin/env python3
# Per-layer static IR drop and its map
#
# Usage: $PYTHON_EXE scripts/ir_map.py --spice VDD.sp --current VDD.current.csv \
#          --voltage VDD.voltage.csv --net VDD --def final.def --png runs/pictures/wcc_top_ir_VDD.png
# The current file of analyze_power_grid holds magnitudes only, so the node voltages are rebuilt
# by a best-first walk from the feed points over the resistors of write_pg_spice's netlist.

import argparse
import heapq
import re
import struct
import sys
import zlib

import numpy as np
import pandas as pd


def read_spice(path):
    """Resistors between grid nodes; the links to the instance terminals are left out."""
    table = pd.read_csv(path, sep=" ", header=None, names=["name", "a", "b", "r"],
                        comment="*", skip_blank_lines=True, engine="c")
    table = table[table["name"].str.startswith("R", na=False)]
    iterm = table["a"].str.startswith("ITerm") | table["b"].str.startswith("ITerm")
    links = table[iterm & table["a"].str.startswith("ITerm") & table["b"].str.startswith("Node_")]
    read_spice.ties = dict(zip(links["b"].str.slice(5), links["a"].str.slice(10)))
    table = table[~iterm]
    ohms = table["r"].str.slice(2).astype(float).to_numpy()
    # Node_M9_x_y are grid nodes; BPinNode_M9_x_y are the feed points, tied to the grid by 1 mOhm
    def strip(column):
        return column.str.replace(r"^BPinNode_", "BPin_", regex=True).str.replace(r"^Node_", "", regex=True)
    return strip(table["a"]).to_numpy(), strip(table["b"]).to_numpy(), ohms


def read_currents(path):
    table = pd.read_csv(path)
    cols = table.columns
    def key(layer, x, y):
        return (table[layer].astype(str) + "_" + (table[x] * 1000).round().astype(np.int64).astype(str)
                + "_" + (table[y] * 1000).round().astype(np.int64).astype(str))
    a = key(cols[0], cols[1], cols[2])
    b = key(cols[3], cols[4], cols[5])
    return a.to_numpy(), b.to_numpy(), table[cols[6]].to_numpy(dtype=float)


def read_sources(path, net):
    """Feed points of the net from a sources TOML ([power] sources.NET = [["M9", x, y], ...])."""
    text = open(path).read()
    match = re.search(r"sources\.%s\s*=\s*\[(.*?)\]\s*$" % net, text, re.M | re.S)
    if not match:
        sys.exit("no sources.%s in %s" % (net, path))
    points = re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(1))
    return ["%s_%d_%d" % (layer, round(float(x) * 1000), round(float(y) * 1000)) for layer, x, y in points]


def read_def(path):
    """Die area and the slice boxes (um) from a DEF's header and COMPONENTS."""
    die, slices, sizes = None, [], {}
    dbu = 1000.0
    with open(path) as handle:
        in_comp = False
        pending = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                nums = [float(v) for v in re.findall(r"-?\d+", line)]
                die = [nums[0] / dbu, nums[1] / dbu, nums[2] / dbu, nums[3] / dbu]
            elif line.startswith("COMPONENTS"):
                in_comp = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_comp:
                pending += line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+wcc_slice\b.*?(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", pending, re.S)
                    if match:
                        slices.append((match.group(1), float(match.group(3)) / dbu, float(match.group(4)) / dbu))
                    pending = ""
    return die, slices


def solve(nodes_a, nodes_b, steps, seeds):
    """Best-first walk: exact node drops from the resistor steps |I| R (a rail's drop grows away
    from its feed points whether it is VDD or VSS)."""
    names, inverse = np.unique(np.concatenate([nodes_a, nodes_b]), return_inverse=True)
    count = len(steps)
    ia, ib = inverse[:count], inverse[count:]
    order = np.argsort(np.concatenate([ia, ib]), kind="stable")
    heads = np.concatenate([ia, ib])[order]
    tails = np.concatenate([ib, ia])[order]
    edge = np.concatenate([np.arange(count), np.arange(count)])[order]
    start = np.searchsorted(heads, np.arange(len(names) + 1))
    index = pd.Index(names)
    seed_ids = index.get_indexer(seeds)
    missing = int((seed_ids < 0).sum())
    seed_ids = seed_ids[seed_ids >= 0]
    heap = [(0.0, int(i), -1, -1) for i in seed_ids]
    heapq.heapify(heap)
    tails_l, edge_l, start_l, steps_l = tails.tolist(), edge.tolist(), start.tolist(), steps.tolist()
    done_l = [False] * len(names)
    drop_l = [0.0] * len(names)
    parent_l = [-1] * len(names)
    via_l = [-1] * len(names)
    while heap:
        d, node, up, e = heapq.heappop(heap)
        if done_l[node]:
            continue
        done_l[node] = True
        drop_l[node] = d
        parent_l[node] = up
        via_l[node] = e
        for k in range(start_l[node], start_l[node + 1]):
            other = tails_l[k]
            if not done_l[other]:
                heapq.heappush(heap, (d + steps_l[edge_l[k]], other, node, edge_l[k]))
    drop = np.array(drop_l)
    drop[~np.array(done_l)] = np.nan
    return names, drop, np.array(parent_l), np.array(via_l), ia, ib, missing


# A 5 x 7 font for the labels
FONT = {
    "0": "01110100011001110101110011000101110", "1": "00100011000010000100001000010001110",
    "2": "01110100010000100010001000100011111", "3": "11111000100010000010000011000101110",
    "4": "00010001100101010010111110001000010", "5": "11111100001111000001000011000101110",
    "6": "00110010001000011110100011000101110", "7": "11111000010001000100010000100001000",
    "8": "01110100011000101110100011000101110", "9": "01110100011000101111000010001001100",
    ".": "00000000000000000000000000110001100", "%": "11000110010001000100010000100110011",
    " ": "0" * 35, "-": "00000000000000011111000000000000000", ":": "00000011000110000000011000110000000",
    "(": "00010001000100001000010000010000010", ")": "01000001000001000010000100010001000",
    ",": "00000000000000000000001100010001000", "/": "00000000010001000100010001000000000",
}
for letter, rows in {
    "A": "01110100011000111111100011000110001", "B": "11110100011000111110100011000111110",
    "C": "01110100011000010000100001000101110", "D": "11100100101000110001100011001011100",
    "E": "11111100001000011110100001000011111", "F": "11111100001000011110100001000010000",
    "G": "01110100011000010111100011000101111", "H": "10001100011000111111100011000110001",
    "I": "01110001000010000100001000010001110", "K": "10001100101010011000101001001010001",
    "L": "10000100001000010000100001000011111", "M": "10001110111010110101100011000110001",
    "N": "10001100011100110101100111000110001", "O": "01110100011000110001100011000101110",
    "P": "11110100011000111110100001000010000", "R": "11110100011000111110101001001010001",
    "S": "01111100001000001110000010000111110", "T": "11111001000010000100001000010000100",
    "U": "10001100011000110001100011000101110", "V": "10001100011000110001100010101000100",
    "W": "10001100011000110101101011010101010", "X": "10001100010101000100010101000110001",
    "Y": "10001100010101000100001000010000100", "Z": "11111000010001000100010001000011111",
    "J": "00111000100001000010000101001001100", "Q": "01110100011000110001101011001001101",
}.items():
    FONT[letter] = rows


def text(image, x, y, string, colour, scale=2):
    for i, ch in enumerate(string.upper()):
        glyph = FONT.get(ch, FONT[" "])
        for r in range(7):
            for c in range(5):
                if glyph[r * 5 + c] == "1":
                    y0, x0 = y + r * scale, x + (i * 6 + c) * scale
                    image[y0:y0 + scale, x0:x0 + scale] = colour


def colour_map(values):
    """Dark blue through green and yellow to red."""
    anchors = np.array([[0.05, 0.05, 0.35], [0.0, 0.45, 0.85], [0.1, 0.75, 0.45],
                        [0.95, 0.85, 0.1], [0.85, 0.1, 0.1]])
    t = np.clip(values, 0, 1) * (len(anchors) - 1)
    low = np.floor(t).astype(int).clip(0, len(anchors) - 2)
    frac = (t - low)[..., None]
    return ((anchors[low] * (1 - frac) + anchors[low + 1] * frac) * 255).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Per-layer static IR drop and its map")
    parser.add_argument("--spice", required=True, help="write_pg_spice netlist of the net")
    parser.add_argument("--current", required=True, help="analyze_power_grid -em_outfile")
    parser.add_argument("--voltage", required=True, help="analyze_power_grid -voltage_file")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, default=0.63)
    parser.add_argument("--power", type=float, default=0.631, help="the net's power (W) as the analysis reports it")
    parser.add_argument("--sources", help="sources TOML of the run (only compared with the netlist's feed points)")
    parser.add_argument("--def", dest="def_file", help="DEF for the outline and the slices")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--title", default="")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--max-mv", type=float, default=0.0, help="top of the colour scale (0: the worst drop)")
    args = parser.parse_args()

    ground = args.net != "VDD"
    sa, sb, ohms = read_spice(args.spice)
    ca, cb, amps = read_currents(args.current)
    # Join the currents to the resistors: the same node pair, either way round
    spice = pd.DataFrame({"a": sa, "b": sb, "r": ohms})
    spice["k"] = np.where(spice.a < spice.b, spice.a + "|" + spice.b, spice.b + "|" + spice.a)
    cur = pd.DataFrame({"a": ca, "b": cb, "i": amps})
    cur["k"] = np.where(cur.a < cur.b, cur.a + "|" + cur.b, cur.b + "|" + cur.a)
    # Parallel resistors of one pair carry a current each, listed in the same order
    spice["n"] = spice.groupby("k").cumcount()
    cur["n"] = cur.groupby("k").cumcount()
    joined = spice.merge(cur[["k", "n", "i"]], on=["k", "n"], how="left")
    unmatched = int(joined.i.isna().sum())
    joined["i"] = joined.i.fillna(0.0)
    steps = (joined.i * joined.r).to_numpy()
    seeds = sorted(set(n for n in np.concatenate([sa, sb]) if n.startswith("BPin_")))
    if args.sources:
        listed = read_sources(args.sources, args.net)
        print("ir_map: %d feed points in the netlist, %d in %s" % (len(seeds), len(listed), args.sources))
    names, drop, parent, via, ia, ib, missing = solve(joined.a.to_numpy(), joined.b.to_numpy(), steps, seeds)
    plain = [n[5:] if n.startswith("BPin_") else n for n in names]
    layer = np.array([n.split("_")[0] for n in plain])
    xy = np.array([[int(v) for v in n.split("_")[1:3]] for n in plain], dtype=float) / 1000.0
    print("ir_map: %s, %d resistors (%d without a current), %d nodes, %d feed points (%d not found)"
          % (args.net, len(joined), unmatched, len(names), len(seeds), missing))

    # The loads: instance terminals from the analysis (the slices' terminals are their pin centres)
    loads = pd.read_csv(args.voltage)
    loads["drop"] = (loads.Voltage if ground else args.volts - loads.Voltage) * 1e3
    worst_load = loads.loc[loads["drop"].idxmax()]
    # the net's current: what the loads draw, P / V as the analysis counts it
    total_amps = args.power / args.volts

    mv = drop * 1e3
    print("\n%-6s %9s %10s %10s %12s" % ("level", "nodes", "worst mV", "mean mV", "I2R/I mV"))
    ja, jb = joined.a.str.split("_").str[0], joined.b.str.split("_").str[0]
    power = joined.i ** 2 * joined.r
    levels = {}
    for l in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
        sel = layer == l
        share = power[(ja == l) & (jb == l)].sum() / total_amps * 1e3 if total_amps else 0
        if sel.any():
            levels[l] = (sel.sum(), np.nanmax(mv[sel]), np.nanmean(mv[sel]), share)
            print("%-6s %9d %10.2f %10.2f %12.2f" % (l, sel.sum(), np.nanmax(mv[sel]), np.nanmean(mv[sel]), share))
    print("%-6s %9s %10s %10s %12s" % ("via", "cuts", "max step", "", "I2R/I mV"))
    for lo in range(1, 9):
        pair = {"M%d" % lo, "M%d" % (lo + 1)}
        sel = ((ja == "M%d" % lo) & (jb == "M%d" % (lo + 1))) | ((jb == "M%d" % lo) & (ja == "M%d" % (lo + 1)))
        if sel.any():
            share = power[sel].sum() / total_amps * 1e3
            print("%-6s %9d %10.2f %10s %12.2f" % ("V%d" % lo, sel.sum(), (steps[sel.to_numpy()] * 1e3).max(), "", share))
    print("\nloads: worst %.2f mV (%.2f%%) at %s (%.2f, %.2f); %d terminals, mean %.2f mV; feed %.3f A"
          % (worst_load["drop"], worst_load["drop"] / args.volts / 10, worst_load.Instance,
             worst_load["X location"], worst_load["Y location"], len(loads), loads["drop"].mean(), total_amps))

    # The worst grid node and the levels along its path from the feed
    finite = np.where(np.isfinite(mv))[0]
    worst = finite[np.argmax(mv[finite])]
    def path(node):
        by_level = {}
        while parent[node] >= 0:
            e = via[node]
            la, lb = plain[node].split("_")[0], plain[parent[node]].split("_")[0]
            key = la if la == lb else "V%d" % min(int(la[1]), int(lb[1]))
            by_level[key] = by_level.get(key, 0.0) + steps[e] * 1e3
            node = parent[node]
        return "  " + ", ".join("%s %.2f" % (k, v) for k, v in sorted(by_level.items(), key=lambda kv: -kv[1]))
    print("worst grid node %s: %.2f mV; path from the feed, by level:" % (names[worst], mv[worst]))
    print(path(worst))
    # A macro's terminal is tied to many pin nodes, which share its voltage: the path that
    # matters is the one into the pin node that takes the most current.
    ties = [n for n, t in read_spice.ties.items() if t == "M1_%d_%d" % (round(worst_load["X location"] * 1000), round(worst_load["Y location"] * 1000))]
    if len(ties) > 1:
        ids = pd.Index(names).get_indexer(ties)
        ids = ids[ids >= 0]
        amps_in = np.array([joined.i.iat[via[i]] if via[i] >= 0 else 0 for i in ids])
        best = ids[np.argmax(amps_in)]
        print("worst load %s: %d pin nodes, %.2f to %.2f mV, %.2f mA into them through the walk's resistors; the path into %s (%.2f mA):"
              % (worst_load.Instance, len(ids), np.nanmin(mv[ids]), np.nanmax(mv[ids]), amps_in.sum() * 1e3,
                 names[best], amps_in.max() * 1e3))
        print(path(best))

    if not args.png:
        return
    die, slices = read_def(args.def_file) if args.def_file else (None, [])
    if die is None:
        die = [0, 0, xy[:, 0].max(), xy[:, 1].max()]
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    top = args.max_mv or max(np.nanmax(mv), loads["drop"].max())
    panels = [("ALL LEVELS", None)] + [(l, l) for l in ["M9", "M8", "M7", "M6"] if l in levels]
    margin, gap, label = 10, 36, 30
    canvas = np.full((label + len(panels) * (height + gap) + 60, width + 2 * margin, 3), 255, np.uint8)
    text(canvas, margin, 8, ("%s %s  WORST %.1f MV (%.2f%%) AT %s" % (args.title, args.net, worst_load["drop"],
                             worst_load["drop"] / args.volts / 10, worst_load.Instance)).strip(), (0, 0, 0))
    for p, (name, want) in enumerate(panels):
        grid = np.full((height, width), np.nan)
        sel = np.isfinite(mv) & ((layer == want) if want else True)
        # draw each resistor of the level as a line of its end nodes' drops
        esel = sel[ia] & sel[ib] & ((layer[ia] == layer[ib]) if want else True)
        a, b = ia[esel], ib[esel]
        length = np.abs(xy[a] - xy[b]).max(axis=1) * scale
        n = np.ceil(length).astype(int) + 1
        rep = np.repeat(np.arange(len(a)), n)
        t = (np.arange(n.sum()) - np.repeat(np.cumsum(n) - n, n)) / np.maximum(np.repeat(n, n) - 1, 1)
        px = ((xy[a][rep, 0] * (1 - t) + xy[b][rep, 0] * t - die[0]) * scale).astype(int).clip(0, width - 1)
        py = ((xy[a][rep, 1] * (1 - t) + xy[b][rep, 1] * t - die[1]) * scale).astype(int).clip(0, height - 1)
        val = mv[a][rep] * (1 - t) + mv[b][rep] * t
        flat = np.full(height * width, -1.0)
        np.maximum.at(flat, py * width + px, val)
        if want is None:
            lx = ((loads["X location"] - die[0]) * scale).astype(int).clip(0, width - 1)
            ly = ((loads["Y location"] - die[1]) * scale).astype(int).clip(0, height - 1)
            np.maximum.at(flat, (ly * width + lx).to_numpy(), loads["drop"].to_numpy())
        grid = flat.reshape(height, width)[::-1]
        img = colour_map(grid / top)
        img[grid < 0] = (230, 230, 230)
        y0 = label + p * (height + gap) + 16
        canvas[y0:y0 + height, margin:margin + width] = img
        # outline and slices
        canvas[y0, margin:margin + width] = canvas[y0 + height - 1, margin:margin + width] = 0
        canvas[y0:y0 + height, margin] = canvas[y0:y0 + height, margin + width - 1] = 0
        for inst, sx, sy in slices:
            x1, x2 = int((sx - die[0]) * scale), int((sx + 91.26 - die[0]) * scale)
            y1, y2 = height - 1 - int((sy + 135.81 - die[1]) * scale), height - 1 - int((sy - die[1]) * scale)
            for yy in (y1, y2):
                canvas[y0 + yy, margin + x1:margin + x2] = 255
            for xx in (x1, x2):
                canvas[y0 + y1:y0 + y2, margin + xx] = 255
        if want:
            info = levels[want]
            caption = "%s  WORST %.1f MV  MEAN %.1f MV" % (name, info[1], info[2])
        else:
            caption = "ALL LEVELS AND LOADS (MAX DROP PER PIXEL)"
        text(canvas, margin, y0 - 16, caption, (0, 0, 0))
    # colour bar
    y0 = canvas.shape[0] - 40
    bar = colour_map(np.linspace(0, 1, width // 2))[None].repeat(14, axis=0)
    canvas[y0:y0 + 14, margin:margin + width // 2] = bar
    text(canvas, margin, y0 + 18, "0 MV", (0, 0, 0))
    label_top = "%.1f MV (%.2f%%)" % (top, top / args.volts / 10)
    text(canvas, margin + width // 2 - len(label_top) * 12, y0 + 18, label_top, (0, 0, 0))
    write_png(args.png, canvas)
    print("ir_map: wrote %s" % args.png)


if __name__ == "__main__":
    main()
