import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"views-gds: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--allow-empty", default="", help="pattern of cells that may be empty")
args = parser.parse_args()

# DIE
with open(args.def_file) as def_file:
    for line in def_file:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            dbu = int(units.group(1))
        area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if area:
            die = db.DBox(*(int(value) / dbu for value in area.groups()))
            break

# LAYOUT
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.design]:
    fail(f"top cells {tops}, not {args.design} alone")
top = layout.top_cell()

# The merged GDS must hold a layout for every cell that the block places, except the SRAM stand-ins.
allowed = re.compile(args.allow_empty) if args.allow_empty else None
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if unexpected:
    fail(f"{len(unexpected)} empty cells, first {unexpected[:5]}")

box = top.dbbox()
if not box.contains(die.p1) or not box.contains(die.p2) or box.width() > die.width() + 1 or box.height() > die.height() + 1:
    fail(f"top cell spans {box}, the DEF's die {die}")
placed = sum(1 for _ in top.each_inst())
print(f"views-gds: {args.gds.split('/')[-1]}, top cell {args.design} alone, {placed} placements, {layout.cells()} cells, "
      f"spans {box.width():.3f} x {box.height():.3f} um over the die of {die.width():.3f} x {die.height():.3f} um")
print(f"views-gds: empty cells as allowed: {', '.join(empty) if empty else 'none'}")
