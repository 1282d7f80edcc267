# LVS netlist against the layout's cells

import collections
import re
import sys

import pya

# Find the device-holding cells of the layout
# KLayout sets gds and netlist from its -rd options. A transistor is a gate (7/0) over active
# (11/0). A cell with no shape at all is a macro's abstract reference and stays a black box.
print(f"check_lvs_netlist: reading {gds}", flush=True)
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"check_lvs_netlist: FAIL: {gds} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
gate = layout.layer(7, 0)
active = layout.layer(11, 0)
placed = collections.Counter()
for instance in top.each_inst():
    placed[instance.cell.name] += instance.size()
expected = {}
abstract = []
without = collections.Counter()
for name, count in placed.items():
    cell = layout.cell(name)
    if cell.bbox().empty():
        expected[name] = count
        abstract.append(name)
        continue
    gates = pya.Region(cell.begin_shapes_rec(gate)) & pya.Region(cell.begin_shapes_rec(active))
    if gates.is_empty():
        without[name] = count
    else:
        expected[name] = count
print(f"check_lvs_netlist: {top.name} places {sum(expected.values())} device-holding or abstract instances "
      f"of {len(expected)} cells, and {sum(without.values())} without devices", flush=True)

# Read the netlist's module, ports and instances
with open(netlist) as stream:
    text = re.sub(r"//[^\n]*", "", stream.read())
modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
if len(modules) != 1 or modules[0][0] != top.name:
    print(f"check_lvs_netlist: FAIL: {netlist} holds modules {[m[0] for m in modules]}, not {top.name} alone")
    sys.exit(1)
name, ports, body = modules[0]
failures = []
for supply in ("VDD", "VSS"):
    if supply not in re.findall(r"[\w\\\[\]]+", ports) or not re.search(rf"\binout\s+{supply}\s*;", body):
        failures.append(f"no supply port {supply}")
instances = collections.Counter()
unsupplied = 0
for statement in body.split(";"):
    statement = statement.strip()
    if not statement or re.match(r"(input|output|inout|wire|assign|supply0|supply1)\b", statement):
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
    if not match:
        print(f"check_lvs_netlist: FAIL: unparsed statement in {netlist}: {statement[:120]}")
        sys.exit(1)
    master, _, pins = match.groups()
    instances[master] += 1
    if not re.search(r"\.VDD\s*\(\s*VDD\s*\)", pins) or not re.search(r"\.VSS\s*\(\s*VSS\s*\)", pins):
        unsupplied += 1
print(f"check_lvs_netlist: {netlist} has {sum(instances.values())} instances of {len(instances)} cells", flush=True)
if unsupplied:
    failures.append(f"{unsupplied} instances without VDD and VSS on the supply ports")

# Compare the instances by cell
for master in sorted(set(expected) | set(instances)):
    if expected.get(master, 0) != instances.get(master, 0):
        failures.append(f"{master}: {instances.get(master, 0)} in the netlist, {expected.get(master, 0)} "
                        f"device-holding in the layout" + (" (no devices there)" if master in without else ""))

# Report
if failures:
    for failure in failures:
        print(f"check_lvs_netlist: FAIL: {failure}")
    sys.exit(1)
cells = sorted(name for name in without if not name.startswith("VIA_"))
vias = sum(count for name, count in without.items() if name.startswith("VIA_"))
print(f"check_lvs_netlist: PASS: {sum(instances.values())} instances equal the layout's by cell, "
      f"{sum(expected[name] for name in abstract)} of them macros without layout ({', '.join(sorted(abstract))}), "
      f"{sum(without[name] for name in cells)} cells without devices left out ({', '.join(cells)}), "
      f"and {vias} via instances")
