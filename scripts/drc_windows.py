# DRC windows drawn by sign-off runs

import glob
import sys

import klayout.db as db

# Tell windows apart by their contents
# Each argument is a sign-off output folder whose drc/windowN.gds holds the shapes near one
# window. Two layouts with the same shapes on every layer are the same window, and a run whose
# windows are not all different stops the count.
seen = {}
for folder in sys.argv[1:]:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        print(f"drc_windows: ERROR {folder}/drc holds no window layout")
        sys.exit(1)
    signatures = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        signature = []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                info = layout.get_info(index)
                signature.append((info.layer, info.datatype, region.count(), region.area(), str(region.bbox())))
        if not signature:
            print(f"drc_windows: ERROR {path} holds no shape")
            sys.exit(1)
        signatures.add(tuple(sorted(signature)))
    if len(signatures) != len(files):
        print(f"drc_windows: ERROR {folder}: {len(files)} windows but {len(signatures)} different contents")
        sys.exit(1)
    for signature in signatures:
        seen.setdefault(signature, []).append(folder)
    print(f"drc_windows: {folder}: {len(files)} windows, {len(seen)} distinct so far", flush=True)
print(f"drc_windows: {len(seen)} distinct windows drawn in {len(sys.argv) - 1} runs")
