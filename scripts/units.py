import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("dump")
parser.add_argument("--cells", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--run", required=True)
arguments = parser.parse_args()

# READ THE DUMP
cells = {}
macros = []
others = []
for line in open(arguments.dump):
    kind, *fields = line.split()
    if kind == "cell":
        name, master, area = fields[0], fields[1], float(fields[2])
        box = tuple(float(value) for value in fields[3:7])
        cells[name] = (master, area, box, [int(net) for net in fields[7:]])
    elif kind == "macro":
        macros.append((fields[0], fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
    elif kind in ("die", "core"):
        others.append(f"{kind} - {' '.join(fields)}\n")
    elif kind == "pin":
        others.append(line)
    else:
        raise SystemExit(f"units.py: unknown line in {arguments.dump}: {line.strip()}")
if not cells or len(macros) != 9:
    raise SystemExit(f"units.py: {len(cells)} cells and {len(macros)} macros in {arguments.dump}")

# NAMED CELLS
# Synthesis keeps the unit in the names of registers and wrapped cells only. The clock tree, with the SRAM clock
# advance and the split leaves, is its own group, and the three reset synchronizers are one.
unit_of = {}
for name in cells:
    if re.match(r"(clkbuf|clkload|clknet|delaybuf|delaynet|sram_clock)", name):
        unit_of[name] = "clock tree"
    elif name.startswith("u_"):
        unit = name.split(".")[0][2:]
        unit_of[name] = "rst_sync" if unit.startswith("rst_") else unit
named = dict(unit_of)

# ATTRIBUTED CELLS
# Every other cell takes the most common unit among the cells that share a net with it, round by round outward
# from the named cells. Nets of more than FANOUT pins (resets, scan enable, clocks) are left out, because they
# cross every unit.
FANOUT = 16
pins_of_net = collections.defaultdict(list)
for name, (master, area, box, nets) in cells.items():
    for net in nets:
        pins_of_net[net].append(name)
neighbours = {}
for name, (master, area, box, nets) in cells.items():
    neighbours[name] = [other for net in nets if len(pins_of_net[net]) <= FANOUT for other in pins_of_net[net]
                        if other != name]

open_cells = sorted(name for name in cells if name not in unit_of)
while open_cells:
    found = {}
    for name in open_cells:
        votes = collections.Counter(unit_of[other] for other in neighbours[name]
                                    if other in unit_of and unit_of[other] != "clock tree")
        if votes:
            found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
    if not found:
        break
    unit_of.update(found)
    open_cells = [name for name in open_cells if name not in found]
# Antenna diodes on clock nets see only the clock tree.
for name in open_cells:
    clock = any(unit_of.get(other) == "clock tree" for other in neighbours[name])
    unit_of[name] = "clock tree" if clock else "unattributed"

# CELLS FOR THE PICTURE
with open(arguments.cells, "w") as handle:
    handle.write(f"run {arguments.run}\n")
    handle.writelines(others)
    for name, master, orientation, box in macros:
        handle.write("macro {} {} {} {} {}\n".format(name, *box))
    for name, (master, area, box, nets) in cells.items():
        handle.write("cell {} {} {} {} {}\n".format(unit_of[name].replace(" ", "_"), *box))

# REPORT
count = collections.Counter()
named_count = collections.Counter()
area = collections.Counter()
for name, (master, cell_area, box, nets) in cells.items():
    count[unit_of[name]] += 1
    area[unit_of[name]] += cell_area
    if name in named:
        named_count[unit_of[name]] += 1
total_area = sum(area.values())

lines = []
for line in others:
    kind, name, *box = line.split()
    if kind in ("die", "core"):
        x0, y0, x1, y1 = (float(value) for value in box)
        lines.append(f"{kind.capitalize()} {x1 - x0:,.2f} x {y1 - y0:,.2f} um at {x0:.2f}, {y0:.2f}")
lines += ["", f"Standard cells by unit, {arguments.run}", "", ".. list-table::", "   :header-rows: 1", "",
         "   * - Unit", "     - Cells", "     - By name", "     - Area (um2)", "     - Share of area"]
for unit in sorted(count, key=lambda unit: -area[unit]):
    lines += [f"   * - {unit}", f"     - {count[unit]:,}", f"     - {named_count[unit]:,}",
              f"     - {area[unit]:,.0f}", f"     - {100 * area[unit] / total_area:.1f}%"]
lines += ["   * - Total", f"     - {len(cells):,}", f"     - {len(named):,}", f"     - {total_area:,.0f}", "     - 100%", ""]

lines += [f"Macros, {arguments.run}", "", ".. list-table::", "   :header-rows: 1", "",
          "   * - Instance", "     - Master", "     - Origin x, y (um)", "     - Orientation", "     - Size (um)"]
for name, master, orientation, (x0, y0, x1, y1) in sorted(macros, key=lambda macro: (-macro[3][1], macro[3][0])):
    lines += [f"   * - {name.removesuffix('.u_macro')}", f"     - {master}", f"     - {x0:,.2f}, {y0:,.2f}",
              f"     - {orientation}", f"     - {x1 - x0:.2f} x {y1 - y0:.2f}"]
with open(arguments.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
