#!/usr/bin/env python3
# ============================================================================
# run_topmetal2_space.py  Cases of the wide TopMetal2 space rule
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DECK = Path(__file__).resolve().parents[2] / "flow" / "rules" / "topmetal2_space.drc"
DRAWN = (134, 0)
FILL = (134, 22)

# Name, markers expected, shapes as (layer, x0, y0, x1, y1) in um. Each case
# is laid out in its own 300 um column. Two wide lines too close give one
# marker from each side.
CASES = [
    ("wide pair 2 um apart",        2, [(DRAWN, 0, 0, 100, 8), (DRAWN, 0, 10, 100, 18)]),
    ("wide pair 4.9 um apart",      2, [(DRAWN, 0, 0, 100, 8), (DRAWN, 0, 12.9, 100, 20.9)]),
    ("wide pair 5 um apart",        0, [(DRAWN, 0, 0, 100, 8), (DRAWN, 0, 13, 100, 21)]),
    ("5 um lines 2 um apart",       0, [(DRAWN, 0, 0, 100, 5), (DRAWN, 0, 7, 100, 12)]),
    ("wide line beside a strap",    1, [(DRAWN, 0, 0, 100, 6.5), (DRAWN, 0, 9.5, 100, 11.7)]),
    ("run of 50 um",                0, [(DRAWN, 0, 0, 50, 8), (DRAWN, 0, 10, 50, 18)]),
    ("run of 51 um",                2, [(DRAWN, 0, 0, 51, 8), (DRAWN, 0, 10, 51, 18)]),
    ("fill tiles beside wide line", 0, [(DRAWN, 0, 0, 100, 8)]
                                       + [(FILL, x, 10.5, x + 5, 15.5) for x in range(0, 100, 8)]),
    ("wide fill beside drawn line", 1, [(FILL, 0, 0, 100, 8), (DRAWN, 0, 10, 100, 12.2)]),
    ("upright wide pair",           2, [(DRAWN, 0, 0, 8, 100), (DRAWN, 10, 0, 18, 100)]),
]
COLUMN = 300.0


def write_layout(path, cases):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("cases")
    for index, (_, _, shapes) in enumerate(cases):
        for (layer, datatype), x0, y0, x1, y1 in shapes:
            box = db.DBox(x0 + index * COLUMN, y0, x1 + index * COLUMN, y1)
            top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(str(path))


def run_deck(layout, report):
    report.unlink(missing_ok=True)
    subprocess.run(["klayout", "-b", "-r", str(DECK), "-rd", f"input={layout}",
                    "-rd", "top_cell=cases", "-rd", f"report={report}"], check=True)
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            found.append((category, value))
    return found


def markers(found):
    counts = [0] * len(CASES)
    for category, value in found:
        if category != "TM2.bR" or not value.is_edge_pair():
            raise SystemExit(f"unexpected marker: {category} {value}")
        centre = value.edge_pair().bbox().center()
        counts[int(centre.x // COLUMN)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/drc_cases")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    write_layout(out / "cases.gds", CASES)
    found = markers(run_deck(out / "cases.gds", out / "cases.lyrdb"))
    results = [(name, expected, count) for (name, expected, _), count in zip(CASES, found)]

    # A layout with Metal1 alone must not pass unseen
    write_layout(out / "empty.gds", [("", 0, [((8, 0), 0, 0, 100, 8)])])
    empty = run_deck(out / "empty.gds", out / "empty.lyrdb")
    results.append(("no TopMetal2 at all", 1, sum(category == "TM2.bR.input" for category, _ in empty)))

    failed = 0
    for name, expected, count in results:
        verdict = "pass" if count == expected else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {name:30s} expected {expected}, found {count}")
    print(f"{len(results) - failed} of {len(results)} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
