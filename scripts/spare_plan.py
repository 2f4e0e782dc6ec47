#!/usr/bin/env python3
"""Plans the spare cells of the release 1.2 base on the release 1.1 final layout.

Reads the 1.1 final DEF, the cell LEFs and the 1.1 final setup report, and writes
the spare plan (clusters with their places and windows, cells with their names
and masters) for flow/spares_place.tcl, and a report of the plan's figures.

The plan follows a generic rule by area (doc/plan.rst, Spare cells):
- full clusters of 23 cells (21 gates and flops, a TIELO and a TIEHI) on a
  regular grid of GRID um over the standard-cell rows, outside the macro halos;
- full clusters in the control logic, at the middle of each control unit's
  narrow registers (at most 8 bits);
- small clusters of 6 gates and a tie pair in each pin channel between two
  macros that face each other;
- no cluster in a placement bin that holds a cell of the 1.1 worst setup paths.
"""

import argparse
import math
import re
import sys
from pathlib import Path

VT = "_ASAP7_75t_R"
# kind, master, count
FULL = [
    ("inv", "INVx1", 2), ("buf", "BUFx2", 2), ("nand2", "NAND2x1", 2), ("nor2", "NOR2x1", 2),
    ("nand3", "NAND3x1", 1), ("nor3", "NOR3x1", 1), ("and2", "AND2x2", 1), ("or2", "OR2x2", 1),
    ("aoi21", "AOI21x1", 1), ("oai21", "OAI21x1", 1), ("aoi22", "AOI22x1", 1), ("oai22", "OAI22x1", 1),
    ("ao22", "AO22x1", 1), ("xor2", "XOR2x1", 1), ("xnor2", "XNOR2x1", 1), ("sdfh", "SDFHx1", 2),
]
SMALL = [
    ("inv", "INVx1", 1), ("buf", "BUFx2", 1), ("nand2", "NAND2x1", 1), ("nor2", "NOR2x1", 1),
    ("aoi21", "AOI21x1", 1), ("oai21", "OAI21x1", 1),
]
TIES = [("tielo", "TIELOx1", 1), ("tiehi", "TIEHIx1", 1)]

# Control units: cluster name, instance prefixes, what the plan calls them.
CONTROL = [
    ("cregs", ["u_regs.", "u_ring."], "ring stop and configuration registers (u_ring, u_regs)"),
    ("ctap", ["u_tap."], "TAP controller (u_tap)"),
    ("cmram", ["u_mbist.u_march_ram."], "March sequencer of the stores (u_mbist.u_march_ram)"),
    ("cmrf", ["u_mbist.u_march_rf."], "March sequencer of the banks (u_mbist.u_march_rf)"),
    ("cing", ["u_core.u_ingest."], "ingest control (u_core.u_ingest)"),
    ("cext", ["u_core.u_extract."], "extraction control (u_core.u_extract)"),
    ("cscore", ["u_core.u_score_out."], "score output control (u_core.u_score_out)"),
]
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")


def fail(message):
    sys.exit(f"spare_plan: {message}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path, sizes):
    comps = []
    rows = []
    dbu = None
    die = None
    section = None
    text = Path(path).read_text()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
        elif words[0] == "ROW":
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11]), words[5]))
        elif words[0] == "COMPONENTS":
            section = "comps"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            break
        elif section == "comps" and words[0] == "-":
            name, master = words[1].replace("\\", ""), words[2]
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match:
                continue
            if master not in sizes:
                fail(f"{path}: no LEF size for {master}")
            comps.append((name, master, int(match.group(2)), int(match.group(3)), match.group(4)))
    if dbu is None or die is None or not rows or not comps:
        fail(f"{path} is not a placed DEF")
    return dbu, die, rows, comps


def worst_paths(report, limit):
    """Cells on the setup paths of the report whose slack lies under the limit."""
    cells = set()
    paths = []
    current = []
    start = end = None
    for line in Path(report).read_text().splitlines():
        if line.startswith("Startpoint:"):
            current, start = [], line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        match = re.match(r"\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)/\S+\s+\(", line)
        if match:
            current.append(match.group(1))
        match = re.match(r"\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            slack = float(match.group(1))
            if slack < limit:
                cells.update(current)
                paths.append((slack, start, end))
    if not paths:
        fail(f"{report}: no setup path under {limit} ps")
    return cells, sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setup-report", required=True)
    parser.add_argument("--grid", type=float, default=30.0, help="pitch of the regular grid, um")
    parser.add_argument("--bin", type=float, default=10.0, help="placement bin, um")
    parser.add_argument("--worst-limit", type=float, default=20.0, help="slack of the worst paths, ps")
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--density", type=float, default=0.60, help="cell density of a window with its cluster")
    parser.add_argument("--cluster-density", action="append", default=[], metavar="NAME=D",
                        help="density of one cluster's window, where a route found the default too crowded")
    parser.add_argument("--pad", type=int, default=2, help="free sites kept on either side of a spare")
    parser.add_argument("--min-half", type=float, default=3.0, help="least half-width of a window, um")
    parser.add_argument("--max-half", type=float, default=6.0, help="largest half-width of a window, um")
    parser.add_argument("--spacing", type=float, default=10.0, help="least distance between clusters, um")
    parser.add_argument("--snap", type=float, default=5.0, help="how far a grid point may move to free sites, um")
    parser.add_argument("--free-sites", action="store_true",
                        help="take every empty site as free, for a placed layout that has no fill yet")
    parser.add_argument("--row-segments", action="store_true",
                        help="with --free-sites, clip the free runs of each row segment to the segment")
    parser.add_argument("--no-channels", action="store_true",
                        help="no clusters in the pin channels, which keep their room for the hold buffers to come")
    parser.add_argument("--max-share", type=float, default=None, metavar="PCT",
                        help="drop grid clusters, the one nearest another cluster first, until the spares are "
                             "at most PCT%% of the logic cells")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    for kind, master, _ in FULL + SMALL + TIES:
        if master + VT not in sizes:
            fail(f"the kit has no {master + VT}")
    dbu, die, rows, comps = read_def(args.def_file, sizes)
    site_w = min(row[3] for row in rows) / dbu
    row_h = 0.27
    macros = [(n, m, x / dbu, y / dbu, o) for n, m, x, y, o in comps if m.startswith("fake")]
    boxes = []
    for name, master, x, y, orient in macros:
        w, h = sizes[master]
        boxes.append((name, master, x, y, x + w, y + h, orient))
    logic = [c for c in comps if not FILL.match(c[1]) and not TAP.match(c[1]) and not c[1].startswith("fake")]
    fills = [c for c in comps if FILL.match(c[1])]
    taps = [c for c in comps if TAP.match(c[1])]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[2] * r[3] for r in rows) / dbu, max(r[1] for r in rows) / dbu + row_h)

    # Fill and decap cells, row by row: the only sites that the spares may take.
    row_y = sorted({r[1] for r in rows})
    row_index = {y: i for i, y in enumerate(row_y)}
    fill_rows = [[] for _ in row_y]
    for name, master, x, y, orient in fills:
        if y in row_index:
            fill_rows[row_index[y]].append((x / dbu, x / dbu + sizes[master][0]))
    if args.free_sites:
        # Before fill, the free runs are what the placed cells leave of each row.
        taken_rows = [[] for _ in row_y]
        for name, master, x, y, orient in comps:
            if FILL.match(master):
                continue
            w, h = sizes[master]
            x0, y0 = x / dbu, y / dbu
            for i, ry in enumerate(row_y):
                if ry / dbu + row_h > y0 + 1e-6 and ry / dbu < y0 + h - 1e-6:
                    taken_rows[i].append((x0, x0 + w))
        for r in rows:
            i = row_index[r[1]]
            start, end = r[0] / dbu, (r[0] + r[2] * r[3]) / dbu
            for a, b in sorted(taken_rows[i]):
                # With --row-segments only the cells that overlap this segment
                # count. Without it, a cell past the segment's end adds a run
                # that ends before it starts, which fails every window that
                # holds it, as the 1.3 plan was made.
                if args.row_segments and b <= start + 1e-6:
                    continue
                if args.row_segments and a >= end - 1e-6:
                    break
                if a > start + 1e-6:
                    fill_rows[i].append((start, min(a, end)))
                start = max(start, b)
            if end > start + 1e-6:
                fill_rows[i].append((start, end))
    for intervals in fill_rows:
        intervals.sort()
    row_spans = {}
    for r in rows:
        row_spans.setdefault(row_index[r[1]], []).append((r[0] / dbu, (r[0] + r[2] * r[3]) / dbu))

    def free_gaps(x0, y0, x1, y1):
        """Runs of abutting fill cells that lie wholly inside the box, in um."""
        gaps = []
        for i, y in enumerate(row_y):
            yy = y / dbu
            if yy < y0 or yy + row_h > y1:
                continue
            run = None
            for a, b in fill_rows[i]:
                if a < x0 or b > x1:
                    continue
                if run and abs(a - run[1]) < 1e-6:
                    run[1] = b
                else:
                    if run:
                        gaps.append(run[1] - run[0])
                    run = [a, b]
            if run:
                gaps.append(run[1] - run[0])
        return gaps

    def packs(widths, gaps):
        """First fit of the cells, widest first, into the gaps."""
        room = sorted(gaps, reverse=True)
        for w in sorted(widths, reverse=True):
            for k, g in enumerate(room):
                if g + 1e-6 >= w:
                    room[k] = g - w
                    break
            else:
                return False
        return True

    def in_macro_halo(x, y, margin):
        for _, _, x0, y0, x1, y1, _ in boxes:
            if x0 - args.halo - margin <= x <= x1 + args.halo + margin and y0 - args.halo - margin <= y <= y1 + args.halo + margin:
                return True
        return False

    worst_cells, worst = worst_paths(args.setup_report, args.worst_limit)
    where = {c[0]: (c[2] / dbu + sizes[c[1]][0] / 2, c[3] / dbu + row_h / 2) for c in comps}
    missing = sorted(name for name in worst_cells if name not in where)
    worst_bins = set()
    for name in worst_cells:
        if name in where:
            x, y = where[name]
            worst_bins.add((int(x // args.bin), int(y // args.bin)))

    def cluster_widths(cells):
        """Widths with the placement padding of PAD sites on either side."""
        return [sizes[master + VT][0] + 2 * args.pad * site_w for _, master, count in cells for _ in range(count)]

    full_widths = cluster_widths(FULL + TIES)
    small_widths = cluster_widths(SMALL + TIES)
    full_sites = round(sum(full_widths) / site_w)
    small_sites = round(sum(small_widths) / site_w)

    def row_area(x0, y0, x1, y1):
        area = 0.0
        for i, y in enumerate(row_y):
            yy = y / dbu
            if yy < y0 or yy + row_h > y1:
                continue
            for a, b in row_spans.get(i, []):
                area += max(0.0, min(b, x1) - max(a, x0)) * row_h
        return area

    cluster_density = {}
    for item in args.cluster_density:
        name, _, value = item.partition("=")
        cluster_density[name] = float(value)
    current = {"density": args.density}

    def window(x, y, widths):
        """The smallest square around (x, y) whose whole fill cells take the
        cluster, widest cell first, and that holds no more than DENSITY of
        cells with the cluster in it."""
        half = args.min_half
        while half <= args.max_half:
            box = (x - half, y - half, x + half, y + half)
            gaps = free_gaps(*box)
            rows_area = row_area(*box)
            after = rows_area - sum(gaps) * row_h + sum(widths) * row_h
            if rows_area > 0 and after / rows_area <= current["density"] and packs(widths, gaps):
                return half, sum(gaps) / site_w
            half += 0.5
        return None, 0

    def valid(x, y, widths, bounds=None):
        if not (core[0] + 3 <= x <= core[2] - 3 and core[1] + 3 <= y <= core[3] - 3):
            return None
        if bounds and not (bounds[0] <= x <= bounds[2] and bounds[1] <= y <= bounds[3]):
            return None
        if (int(x // args.bin), int(y // args.bin)) in worst_bins:
            return None
        half, free = window(x, y, widths)
        if half is None or in_macro_halo(x, y, half):
            return None
        return half, free

    def nearest_valid(x, y, widths, reach, bounds=None, taken=()):
        candidates = []
        step = 0.54
        n = int(reach / step)
        for i in range(-n, n + 1):
            for j in range(-n, n + 1):
                px, py = x + i * step, y + j * step
                d = math.hypot(px - x, py - y)
                if d <= reach:
                    candidates.append((d, px, py))
        candidates.sort()
        for d, px, py in candidates:
            if any(math.hypot(px - tx, py - ty) < args.spacing for tx, ty in taken):
                continue
            found = valid(px, py, widths, bounds)
            if found:
                return px, py, found[0], found[1], d
        return None

    clusters = []   # name, type, x, y, half, free, note
    taken = []

    # CONTROL CLUSTERS
    for name, prefixes, note in CONTROL:
        registers = {}
        for cname, master, x, y, orient in comps:
            for p in prefixes:
                if cname.startswith(p) and "." not in cname[len(p):]:
                    base = re.split(r"\[|\$", cname[len(p):])[0]
                    registers.setdefault(base, []).append(where[cname])
        narrow = [pos for base, places in registers.items() if len(places) <= 8 for pos in places]
        if not narrow:
            fail(f"no register of {' '.join(prefixes)} in {args.def_file}")
        cx = sum(p[0] for p in narrow) / len(narrow)
        cy = sum(p[1] for p in narrow) / len(narrow)
        current["density"] = cluster_density.get(name, args.density)
        found = nearest_valid(cx, cy, full_widths, 25.0, taken=taken)
        current["density"] = args.density
        if not found:
            fail(f"no place for the control cluster {name} within 25 um of ({cx:.1f}, {cy:.1f})")
        px, py, half, free, d = found
        nearest = min(math.hypot(px - p[0], py - p[1]) for p in narrow)
        clusters.append((name, "control", px, py, half, free,
                         f"{note}: {len(narrow)} narrow registers about ({cx:.1f}, {cy:.1f}), {d:.1f} um away, "
                         f"the nearest {nearest:.1f} um"
                         + (f", window density {cluster_density[name]:.2f}" if name in cluster_density else "")))
        taken.append((px, py))

    # PIN CHANNELS
    # Two macros face each other where the left one is flipped (FN, pins east)
    # and the right one is not (N, pins west).
    channels = []
    for a in boxes:
        for b in boxes:
            if a[6] == "FN" and b[6] == "N" and b[2] > a[4] and b[2] - a[4] < 20 and min(a[5], b[5]) > max(a[3], b[3]):
                if not any(c[2] > a[4] and c[2] < b[2] and c is not b and min(c[5], a[5]) > max(c[3], a[3]) for c in boxes):
                    channels.append((a, b))
    channels.sort(key=lambda ab: (ab[0][3], ab[0][2]))
    bank_n = store_n = 0
    if args.no_channels:
        channels = []
    for a, b in channels:
        if a[1].startswith("fakeregfile"):
            name = f"pb{bank_n}"
            bank_n += 1
        else:
            name = f"ps{store_n}"
            store_n += 1
        x = (a[4] + b[2]) / 2
        y = (max(a[3], b[3]) + min(a[5], b[5])) / 2
        bounds = (a[4] + args.halo, max(a[3], b[3]), b[2] - args.halo, min(a[5], b[5]))
        found = nearest_valid(x, y, small_widths, 30.0, bounds=bounds, taken=taken)
        if not found:
            fail(f"no place for the channel cluster {name} between {a[0]} and {b[0]}")
        px, py, half, free, d = found
        clusters.append((name, "channel", px, py, half, free, f"pin channel of {a[0]} and {b[0]}"))
        taken.append((px, py))

    # GRID
    # The grid starts half a pitch inside the core. A point is snapped to the
    # nearest valid place within SNAP um; a point further from the rows (in a
    # macro or its halo) gets no cluster.
    grid_n = 0
    gy = core[1] + args.grid / 2
    while gy < core[3]:
        gx = core[0] + args.grid / 2
        while gx < core[2]:
            found = nearest_valid(gx, gy, full_widths, args.snap, taken=taken)
            if found:
                px, py, half, free, d = found
                grid_n += 1
                clusters.append((f"g{grid_n}", "grid", px, py, half, free,
                                 f"grid point ({gx:.1f}, {gy:.1f}), {d:.1f} um away"))
                taken.append((px, py))
            gx += args.grid
        gy += args.grid

    # SHARE
    # With --max-share, grid clusters are dropped until the spares are at most
    # that share of the logic cells. The one dropped first is the grid cluster
    # whose nearest other cluster is closest, so that the rest keep their
    # reach.
    dropped = []
    if args.max_share is not None:
        def spare_count():
            return sum(len(SMALL) + 2 if c[1] == "channel" else sum(n for _, _, n in FULL) + 2 for c in clusters)

        while 100.0 * spare_count() / len(logic) > args.max_share:
            grid = [c for c in clusters if c[1] == "grid"]
            if not grid:
                fail(f"no grid cluster left to drop, and the spares are still over {args.max_share}%")

            def nearest(c):
                return min(abs(c[2] - o[2]) + abs(c[3] - o[3]) for o in clusters if o is not c)

            drop = min(grid, key=lambda c: (nearest(c), c[0]))
            dropped.append((drop[0], nearest(drop)))
            clusters.remove(drop)

    # CELLS
    # Each cell gets a target of its own on a square grid over the inner part
    # of its window, the kinds interleaved, so that the detailed placer
    # spreads the cluster over the window instead of packing it at the centre.
    cells = []
    for name, kind, cx, cy, half, free, note in clusters:
        content = (SMALL if kind == "channel" else FULL) + TIES
        members = []
        for what, master, count in content:
            for n in range(1, count + 1):
                members.append((f"spare_{name}_{what}_{n}", master + VT, name, what))
        members = members[0::2] + members[1::2]
        side = math.ceil(math.sqrt(len(members)))
        pitch = 2 * half * 0.8 / max(side - 1, 1)
        for k, member in enumerate(members):
            tx = cx - half * 0.8 + (k % side) * pitch
            ty = cy - half * 0.8 + (k // side) * pitch
            cells.append(member + (tx, ty))

    with open(args.plan, "w") as plan:
        plan.write("# Spare plan of the release 1.2 base, written by scripts/spare_plan.py.\n")
        plan.write("# cluster NAME TYPE X Y HALF: a cluster placed in the free sites of the square of\n")
        plan.write("# half-width HALF um around (X, Y); cell NAME MASTER CLUSTER KIND X Y: a spare and its target.\n")
        for name, kind, x, y, half, free, note in clusters:
            plan.write(f"cluster\t{name}\t{kind}\t{x:.3f}\t{y:.3f}\t{half:.2f}\n")
        for name, master, cluster, kind, tx, ty in cells:
            plan.write(f"cell\t{name}\t{master}\t{cluster}\t{kind}\t{tx:.3f}\t{ty:.3f}\n")

    by_type = {}
    for c in clusters:
        by_type[c[1]] = by_type.get(c[1], 0) + 1
    by_kind = {}
    for _, master, _, kind, _, _ in cells:
        by_kind[master] = by_kind.get(master, 0) + 1
    full = by_type.get("grid", 0) + by_type.get("control", 0)
    lines = [
        f"# Spare plan, scripts/spare_plan.py on {args.def_file}",
        f"logic cells of 1.1 {len(logic)} (not fill, decap, tap or macro; {len(fills)} fill and decap, {len(taps)} taps, {len(macros)} macros)",
        f"worst setup paths under {args.worst_limit} ps in {args.setup_report}: {len(worst)}, "
        f"{len(worst_cells)} cells in {len(worst_bins)} bins of {args.bin:.0f} um"
        + (f" ({len(missing)} cells not in the DEF)" if missing else ""),
    ]
    for slack, start, end in worst:
        lines.append(f"  worst path {slack:6.1f} ps  {start} -> {end}")
    lines += [
        f"clusters {len(clusters)}: {by_type.get('grid', 0)} full on the {args.grid:.0f} um grid, "
        f"{by_type.get('control', 0)} full in control logic, {by_type.get('channel', 0)} small in pin channels",
        f"full clusters {full}, grid share {100.0 * by_type.get('grid', 0) / max(full, 1):.0f}%",
        f"sites a full cluster {full_sites}, a small cluster {small_sites}",
    ]
    for name, d in dropped:
        lines.append(f"grid cluster {name} dropped for the share of at most {args.max_share}%: "
                     f"another cluster {d:.1f} um away (Manhattan)")
    lines += [
        f"spare cells {len(cells)} ({len(cells) - 2 * len(clusters)} gates and flops, {2 * len(clusters)} ties), "
        f"{100.0 * len(cells) / len(logic):.2f}% of the logic cells",
    ]
    for master in sorted(by_kind):
        lines.append(f"  {master:24s} {by_kind[master]}")
    for name, kind, x, y, half, free, note in clusters:
        lines.append(f"cluster {name:7s} {kind:8s} ({x:7.2f}, {y:7.2f}) window {2 * half:.1f} um, "
                     f"{free:.0f} free sites; {note}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    summary = lines[:3] + lines[3 + len(worst):]
    print("\n".join(summary[:next(k for k, line in enumerate(summary) if line.startswith("spare cells")) + 1]))


if __name__ == "__main__":
    main()
