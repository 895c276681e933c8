# The kit's DRC decks on windows cut out of the final GDS
#
# Sign-off runs the kit's main deck on the whole die but leaves out the maximal deck
# (sg13g2_maximal.drc, which holds the fill rules such as GFil.j), which had not ended after
# 85 minutes on this die; this check runs the kit's run_drc.py, main deck with its recommended
# rules (TM2.bR among them) and maximal deck, on windows of the final GDS. Each window is cut
# with a margin, and a marker counts when it reaches into the window itself and does not touch
# the cut line, so that shapes cut at the margin's edge count for nothing. Off-grid markers
# wholly inside one of the kit's SRAMs or pad cells are the kit's own drawing (sign-off takes
# those cells as black boxes) and are counted apart. Density rules need the whole die and are left out;
# sign-off runs them. Every marker that counts is listed, and any one fails the check.
#
#   python3 scripts/drc_windows.py GDS OUT_DIR [--jobs N] [--only NAME,...]
#   python3 scripts/drc_windows.py - OUT_DIR --plant     (planted faults; must fail)
#
# A window that does not run (no report, an unread report, a crash) fails the check.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Windows: name, centre x and y (um), side (um), and what the window holds
WINDOWS = [
    ("south_west_corner", 95.0, 95.0, 150.0,
     "seal ring corner, corner pad edge and the fill between them"),
    ("ring_south", 1959.12, 338.6, 150.0,
     "both TopMetal2 sides of the core ring on the south edge, pad inner edges, core margin"),
    ("ring_north", 1959.12, 2084.38, 150.0,
     "both TopMetal2 sides of the core ring on the north edge, the core's top rows"),
    ("margin_north", 1049.5, 2093.2, 150.0,
     "north core margin: ring, fill beside the pads"),
    ("margin_south", 2829.3, 329.9, 150.0,
     "south core margin: ring, fill beside the pads"),
    ("ring_east", 3600.0, 470.0, 150.0,
     "east ring side, its TopMetal2 straps to the supply pads"),
    ("core_centre", 1960.0, 1212.0, 150.0,
     "standard cells, signal routing and metal fill between the TopMetal straps"),
]
MARGIN = 15.0
# A marker that reaches the cut line comes from a shape that the cut made, and counts for nothing
CUT = 0.002
KIT_DRC = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = (("main", "KLayout DRC run for tables 'main' completed"),
         ("sg13g2_maximal", "KLayout DRC run for maximum ruleSet completed"))
PAD_CELL = re.compile(r"^(sg13g2_(IOPad|Corner|Filler)|bondpad)")
KIT_MACRO = re.compile(r"^RM_IHPSG13_")
NUMBER_PAIR = re.compile(r"(-?\d+(?:\.\d*)?(?:e-?\d+)?),(-?\d+(?:\.\d*)?(?:e-?\d+)?)")


def tm2_wide_spacing(layout, cell):
    """TM2.bR over the whole die, as its rule reads: TopMetal2 shapes closer than 5 um beside
    a TopMetal2 line wider than 5 um over a parallel run of more than 50 um. The kit's deck
    compares TopMetal2 against its own wide part, and it finds no pair of two wide lines (in
    a planted case, two 15 um lines 3 um apart), so this measure stands beside it. Pairs with
    both edges inside the kit's pad cells are the kit's own drawing and are only counted."""
    dbu = layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layout.layer(134, 0)))
    metal.merge()
    wide = metal.sized(-int(round(2.5 / dbu))).sized(int(round(2.5 / dbu)))
    wide_edges = wide.sized(1)
    pads = db.Region()
    for instance in cell.each_inst():
        if PAD_CELL.match(instance.cell.name):
            pads.insert(instance.bbox())
    pads.merge()
    pairs = metal.space_check(int(round(5.0 / dbu)), False, db.Metrics.Euclidian, None,
                              int(round(50.0 / dbu)) + 1, None)
    counted = []
    in_pads = 0
    for pair in pairs.each():
        if not any(db.Edges([edge]).inside_part(wide_edges).length() > 0
                   for edge in (pair.first, pair.second)):
            continue
        if db.Edges([pair.first, pair.second]).outside_part(pads).is_empty():
            in_pads += 1
            continue
        box = pair.bbox().to_dtype(dbu)
        counted.append(("own", "TM2.bR", box.left, box.bottom, box.right, box.top))
    return counted, in_pads


def cut(gds, top, windows, out_dir):
    """Write each window with its margin as a GDS of its own; returns the top cell names"""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"drc-windows: ERROR no cell {top} in {gds}")
    names = {}
    for name, x, y, side, _ in windows:
        half = side / 2.0 + MARGIN
        box = db.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu)
        if not cell.bbox().contains(box.p1) or not cell.bbox().contains(box.p2):
            sys.exit(f"drc-windows: ERROR window {name} leaves the die {cell.bbox().to_dtype(layout.dbu)}")
        clipped = layout.cell(layout.clip(cell.cell_index(), box))
        clipped.name = f"window_{name}"
        options = db.SaveLayoutOptions()
        options.add_cell(clipped.cell_index())
        layout.write(os.path.join(out_dir, f"{name}.gds"), options)
        names[name] = clipped.name
    kit_cells = [instance.dbbox() for instance in cell.each_inst()
                 if KIT_MACRO.match(instance.cell.name) or PAD_CELL.match(instance.cell.name)]
    return names, tm2_wide_spacing(layout, cell), kit_cells


def plant(out_dir):
    """A window of planted faults alone: fill cells whose GatPoly bar ends flush with its Activ
    block (GFil.j), and two 15 um TopMetal2 lines 3 um apart over 100 um (TM2.bR)"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window_planted")
    fill = layout.create_cell("planted_fill")
    fill.shapes(layout.layer(1, 22)).insert(db.DBox(0.5, 0.5, 5.1, 5.1))
    fill.shapes(layout.layer(5, 22)).insert(db.DBox(0.5, 1.3, 5.1, 4.3))
    for i in range(3):
        for j in range(3):
            top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(10.0 + 5.6 * i, 10.0 + 5.6 * j)))
    # A 15 um line with a 2 um line 3 um below it (the kit's deck sees this pair) and another
    # 15 um line 3 um above it (only the whole-die measure sees that pair)
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(10.0, 60.0, 110.0, 75.0))
    top.shapes(metal).insert(db.DBox(10.0, 78.0, 110.0, 93.0))
    top.shapes(metal).insert(db.DBox(10.0, 55.0, 110.0, 57.0))
    layout.write(os.path.join(out_dir, "planted.gds"))
    return {"planted": "window_planted"}, tm2_wide_spacing(layout, top), []


def run_window(name, out_dir, topcell):
    """The kit's runner on one window: main deck (recommended rules on) and maximal deck"""
    run_dir = os.path.join(out_dir, name)
    os.makedirs(run_dir, exist_ok=True)
    for old in os.listdir(run_dir):
        if old.endswith(".lyrdb"):
            os.remove(os.path.join(run_dir, old))
    command = [sys.executable, os.path.join(KIT_DRC, "run_drc.py"),
               f"--path={os.path.join(out_dir, name + '.gds')}", f"--topcell={topcell}",
               f"--run_dir={run_dir}", "--no_density", "--mp=1", "--run_mode=flat"]
    start = time.time()
    # Flat mode, so that every marker is in the top cell's coordinates
    with open(os.path.join(run_dir, "run_drc.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode
    return name, status, time.time() - start


def markers(report):
    """Category name and marker boxes (um) of a KLayout report database"""
    root = ElementTree.parse(report).getroot()
    found = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = [(float(a), float(b)) for text in values for a, b in NUMBER_PAIR.findall(text)]
        if not category or not points:
            raise ValueError(f"unread marker in {report}: {category!r} {values!r}")
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        found.append((category, (min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="cocoon")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="")
    parser.add_argument("--plant", action="store_true",
                        help="check a window of planted faults instead of the GDS; it must fail")
    args = parser.parse_args()

    windows = WINDOWS
    if args.plant:
        windows = [("planted", 60.0, 60.0, 120.0 - 2 * MARGIN, "planted GFil.j and TM2.bR faults, no design")]
    elif args.only:
        chosen = args.only.split(",")
        windows = [w for w in WINDOWS if w[0] in chosen]
        if len(windows) != len(chosen):
            sys.exit(f"drc-windows: ERROR unknown window in {args.only}")
    os.makedirs(args.out_dir, exist_ok=True)
    if not args.plant and not os.path.isfile(args.gds):
        sys.exit(f"drc-windows: ERROR no GDS {args.gds}")
    tops, (die_pairs, pad_pairs), kit_cells = plant(args.out_dir) if args.plant else cut(args.gds, args.top, windows, args.out_dir)

    failed = []
    counted_total = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_window, name, args.out_dir, tops[name]) for name, *_ in windows]
        results = {}
        for future in concurrent.futures.as_completed(runs):
            name, status, seconds = future.result()
            results[name] = (status, seconds)

    for name, x, y, side, holds in windows:
        status, seconds = results[name]
        run_dir = os.path.join(args.out_dir, name)
        half = side / 2.0
        inner = (x - half, y - half, x + half, y + half)
        outer = (x - half - MARGIN, y - half - MARGIN, x + half + MARGIN, y + half + MARGIN)
        counted = []
        edge = 0
        at_cut = 0
        kit_grid = 0
        problems = []
        # The runner merges both decks' reports into one; each deck's log must show its end
        for deck, ended in DECKS:
            log = os.path.join(run_dir, f"{name}_{tops[name]}_{deck}.log")
            if not os.path.isfile(log) or ended not in open(log, errors="replace").read():
                problems.append(f"the {deck} deck did not end (see {log})")
        report = os.path.join(run_dir, f"{name}_{tops[name]}_full.lyrdb")
        if not os.path.isfile(report):
            problems.append(f"no report {report}")
        else:
            try:
                for category, (x0, y0, x1, y1) in markers(report):
                    if x1 < inner[0] or x0 > inner[2] or y1 < inner[1] or y0 > inner[3]:
                        edge += 1
                    elif min(abs(x0 - outer[0]), abs(y0 - outer[1]), abs(x1 - outer[2]), abs(y1 - outer[3])) < CUT:
                        at_cut += 1
                    elif "Offgrid" in category and any(box.contains(db.DPoint(x0, y0)) and box.contains(db.DPoint(x1, y1))
                                                       for box in kit_cells):
                        kit_grid += 1
                    else:
                        counted.append(("kit", category, x0, y0, x1, y1))
            except (ElementTree.ParseError, ValueError) as error:
                problems.append(str(error))
        line = (f"drc-windows: {name} ({holds}) at ({x:.2f}, {y:.2f}) um, {side:.0f} um: "
                f"{len(counted)} markers, {edge} in the margin only, {at_cut} on the cut, "
                f"{kit_grid} off-grid points inside the kit's SRAMs and pad cells, {seconds:.0f} s")
        print(line)
        for deck, category, x0, y0, x1, y1 in counted:
            print(f"  {deck} {category} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
        for problem in problems:
            print(f"  ERROR {problem}")
        if problems:
            failed.append(name)
        counted_total += len(counted)
        if counted:
            failed.append(name)

    print(f"drc-windows: TM2.bR over the whole die (own measure): {len(die_pairs)} pairs, "
          f"{pad_pairs} inside the kit's pad cells only")
    for _, category, x0, y0, x1, y1 in die_pairs:
        print(f"  own {category} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    if die_pairs:
        failed.append("whole-die TM2.bR")
        counted_total += len(die_pairs)

    if failed:
        print(f"drc-windows: FAIL {counted_total} markers; failed: {', '.join(sorted(set(failed)))}")
        return 1
    print(f"drc-windows: PASS {len(windows)} windows, no marker of the main deck (recommended rules on) "
          f"or the maximal deck, and no TM2.bR pair over the whole die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
