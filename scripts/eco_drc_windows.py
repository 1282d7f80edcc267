# DRC windows that hold an ECO's cells

import argparse
import glob
import math
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the database the ECO started from")
parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
parser.add_argument("folders", nargs="+", help="sign-off output folders whose drc/window*.gds were drawn")
arguments = parser.parse_args()


# Read the placed cells of a DEF: name, master, place
def read_cells(path):
    cells = {}
    units = None
    die = None
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                found = component.match(line)
                if found:
                    cells[found.group(1)] = (found.group(2), int(found.group(3)), int(found.group(4)))
    if units is None or die is None or not cells:
        print(f"eco_drc_windows: ERROR {path} gives no units, die or placed cells")
        sys.exit(1)
    return cells, units, die


start, units, die = read_cells(arguments.start)
final, _, _ = read_cells(arguments.final)
print(f"eco_drc_windows: {len(start)} cells in {arguments.start}, {len(final)} in {arguments.final}")

# Find the cells that the ECO added, fill aside
added = {name: cell for name, cell in final.items()
         if name not in start and not cell[0].startswith(("FILLER", "DECAP"))}
if not added:
    print("eco_drc_windows: ERROR the final database adds no cell to the start")
    sys.exit(1)

# Split the die into the sign-off's windows of about 10 um
columns = math.ceil(die[0] / units / 10.0)
rows = math.ceil(die[1] / units / 10.0)
width = die[0] / columns
height = die[1] / rows
holding = {}
for name, (master, x, y) in added.items():
    window = (min(int(x / width), columns - 1), min(int(y / height), rows - 1))
    holding.setdefault(window, []).append(name)
print(f"eco_drc_windows: {len(added)} added cells in {len(holding)} of {columns * rows} windows")


# Place each drawn window by the middle of its active and poly shapes
def drawn_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in ((7, 0), (11, 0)):
            box += db.Region(top.begin_shapes_rec(index)).bbox()
    if box.empty():
        print(f"eco_drc_windows: ERROR {path} holds no active or poly shape")
        sys.exit(1)
    middle = box.to_dtype(layout.dbu).center()
    return (int(middle.x * units / width), int(middle.y * units / height))


drawn = set()
for folder in arguments.folders:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        print(f"eco_drc_windows: ERROR {folder}/drc holds no window layout")
        sys.exit(1)
    drawn.update(drawn_window(path) for path in files)
    print(f"eco_drc_windows: {folder}: {len(files)} windows drawn")

# Report the windows with added cells, drawn or not
reached = sorted(window for window in holding if window in drawn)
missed = sorted(window for window in holding if window not in drawn)
for window in reached:
    print(f"eco_drc_windows: drawn     window column {window[0]} row {window[1]}, {len(holding[window])} added cells")
for window in missed:
    print(f"eco_drc_windows: not drawn window column {window[0]} row {window[1]}, {len(holding[window])} added cells")
cells_missed = sum(len(holding[window]) for window in missed)
print(f"eco_drc_windows: {len(reached)} of {len(holding)} windows with added cells drawn; "
      f"{len(missed)} not drawn, holding {cells_missed} of {len(added)} added cells")
