"""Kit's main and extra DRC rules on windows of a GDS, where a level's own shapes meet a macro's."""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
DECKS = {
    "main": os.path.join(DRC_DIR, "ihp-sg13g2.drc"),
    "extra": os.path.join(DRC_DIR, "rule_decks", "sg13g2_maximal.drc"),
}


def windows(layout, top, macro, margin_um):
    """West and east edges of each placed macro, west to east, margin_um either side, the macro's height."""
    found = []
    macro_index = layout.cell_by_name(macro) if layout.has_cell(macro) else None
    if macro_index is None:
        sys.exit(f"FAIL: no cell {macro} in the layout")
    dbu = layout.dbu
    margin = int(round(margin_um / dbu))
    boxes = sorted((inst.bbox() for inst in top.each_inst() if inst.cell_index == macro_index),
                   key=lambda box: box.left)
    for index, box in enumerate(boxes):
        for name, x in (("west", box.left), ("east", box.right)):
            found.append((f"{macro}_{index}_{name}", db.Box(x - margin, box.bottom, x + margin, box.top)))
    if not found:
        sys.exit(f"FAIL: {top.name} places no {macro}")
    return found


def clip(layout, top, name, box, out_dir):
    """One window as a flat GDS of its own, so that every marker is in the top's coordinates."""
    clipped = layout.clip(top.cell_index(), box)
    cell = layout.cell(clipped)
    cell.flatten(True)
    cell.name = f"win_{name}"
    path = os.path.join(out_dir, f"{name}.gds")
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(path, options)
    return path, cell.name


def run_deck(deck, gds, topcell, report, log, threads):
    command = ["klayout", "-b", "-r", DECKS[deck], "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={topcell}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=7200)
    return result.returncode


def markers(report, box_um, edge_um):
    """Markers per rule, those within edge_um of a cut window's border aside (the cut makes them)."""
    if not os.path.exists(report):
        sys.exit(f"FAIL: no report {report}")
    root = ET.parse(report).getroot()
    counts = {}
    places = {}
    items = root.find("items")
    if items is None:
        return counts, places
    for item in items.findall("item"):
        rule = item.findtext("category", "").strip("'")
        text = " ".join(value.text or "" for value in item.iter("value"))
        points = []
        for token in text.replace("(", " ").replace(")", " ").replace(";", " ").split():
            if "," in token:
                try:
                    x, y = (float(part) for part in token.split(",")[:2])
                except ValueError:
                    sys.exit(f"FAIL: unread marker {text!r} in {report}")
                points.append((x, y))
        if not points:
            sys.exit(f"FAIL: unread marker {text!r} in {report}")
        if box_um is not None:
            left, bottom, right, top = box_um
            if any(x < left + edge_um or x > right - edge_um or y < bottom + edge_um or y > top - edge_um
                   for x, y in points):
                continue
        counts[rule] = counts.get(rule, 0) + 1
        places.setdefault(rule, points[0])
    return counts, places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro", help="window the edges of this macro's placements; without it, the whole GDS")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--edge", type=float, default=2.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--decks", default="main,extra")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    decks = args.decks.split(",")
    if not decks or any(deck not in DECKS for deck in decks):
        sys.exit(f"FAIL: decks are {', '.join(DECKS)}")

    os.makedirs(args.out, exist_ok=True)
    for deck in DECKS.values():
        if not os.path.exists(deck):
            sys.exit(f"FAIL: no deck {deck}")
    layout = db.Layout()
    layout.read(args.gds)
    if not layout.has_cell(args.top):
        sys.exit(f"FAIL: no cell {args.top} in {args.gds}")
    top = layout.cell(args.top)
    jobs = []
    if args.macro:
        for name, box in windows(layout, top, args.macro, args.margin):
            path, cell = clip(layout, top, name, box, args.out)
            box_um = (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
            jobs.append((name, path, cell, box_um))
    else:
        jobs.append((args.top, args.gds, args.top, None))

    tasks = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, path, cell, box_um in jobs:
            for deck in decks:
                report = os.path.join(args.out, f"{name}.{deck}.lyrdb")
                log = os.path.join(args.out, f"{name}.{deck}.log")
                if os.path.exists(report):
                    os.remove(report)
                tasks.append((name, deck, report, box_um,
                              pool.submit(run_deck, deck, path, cell, report, log, args.threads)))
    failed = 0
    for name, deck, report, box_um, future in tasks:
        if future.result() != 0:
            print(f"FAIL {name} {deck}: the deck stopped (log {report[:-6]}.log)")
            failed += 1
            continue
        counts, places = markers(report, box_um, args.edge)
        for rule in sorted(counts):
            x, y = places[rule]
            print(f"FAIL {name} {deck} {rule}: {counts[rule]} markers, first at ({x:.3f}, {y:.3f}) um")
            failed += 1
        if not counts:
            print(f"pass {name} {deck}")
    print(f"windows {len(jobs)}, decks {', '.join(decks)}")
    if failed:
        print(f"KIT DRC FAIL: {failed} findings")
        sys.exit(1)
    print("KIT DRC PASS")


if __name__ == "__main__":
    main()
