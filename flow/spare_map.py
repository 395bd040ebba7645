# ==============================================================================
# spare_map.py: map of spare groups and revision cells
# ==============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--columns", type=int, default=10)
parser.add_argument("--rows", type=int, default=10)
parser.add_argument("--fabric-groups", type=int, default=5)
parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
parser.add_argument("--taken", help="list of the spare cells that a metal fix takes")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Cell sizes
sizes = {}
for lef in arguments.lef:
    master = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None

# Die, core rows and placed components
units = None
die = None
rows = []
components = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(arguments.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("ROW "):
            words = line.split()
            rows.append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = component.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, float(x), float(y), orient))

if units is None or die is None or not rows or not components:
    sys.exit("spare_map.py: the DEF lacks units, die area, rows or placed components")

def box(master, x, y, orient):
    if master not in sizes:
        sys.exit("spare_map.py: no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)

# Groups, revision cells and macros
group_name = re.compile(r"^spare\[(\d+)\]\.u_group\.")
groups = {}
revision = []
macros = []
for name, master, x, y, orient in components:
    match = group_name.match(name)
    if match:
        groups.setdefault(int(match.group(1)), []).append(box(master, x, y, orient))
    elif name.startswith("u_registers.u_revision."):
        revision.append(box(master, x, y, orient))
    elif master.startswith("fake"):
        macros.append((name, box(master, x, y, orient)))

# Spare cells that a fix takes, by the first column of its list
taken = set()
if arguments.taken:
    with open(arguments.taken) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words:
                taken.add(words[0])
    if not taken:
        sys.exit("spare_map.py: no spare cell in " + arguments.taken)
taken_groups = set()
for cell in taken:
    match = group_name.match(cell)
    if not match:
        sys.exit("spare_map.py: %s is no spare cell" % cell)
    taken_groups.add(int(match.group(1)))

if len(groups) == 0 or len(revision) != 16:
    sys.exit("spare_map.py: found %d spare groups and %d revision cells" % (len(groups), len(revision)))

# Grid points on the core that the rows span
row_ys = sorted(set(row[1] for row in rows))
row_height = (row_ys[1] - row_ys[0]) / units
core_left = min(row[0] for row in rows) / units
core_bottom = min(row[1] for row in rows) / units
core_right = max(row[0] + row[2] * row[3] for row in rows) / units
core_top = row_ys[-1] / units + row_height
pitch_x = (core_right - core_left) / arguments.columns
pitch_y = (core_top - core_bottom) / arguments.rows
points = [(core_left + (column + 0.5) * pitch_x, core_bottom + (row + 0.5) * pitch_y)
          for row in range(arguments.rows) for column in range(arguments.columns)]

# Drawing, y up
scale = arguments.scale
width = die[2] / units
height = die[3] / units

def rect(outline, style):
    x0, y0, x1, y1 = outline
    return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" %s/>' % (
        x0 * scale, (height - y1) * scale, max((x1 - x0) * scale, 1.0), max((y1 - y0) * scale, 1.0), style)

lines = [
    '<?xml version="1.0" encoding="UTF-8"?>',
    "<!-- Generated by flow/spare_map.py from the final DEF; do not edit. -->",
    '<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" viewBox="0 0 %d %d">' % (
        width * scale + 170, height * scale, width * scale + 170, height * scale),
    '<rect x="0" y="0" width="%.1f" height="%.1f" fill="#ffffff" stroke="#000000"/>' % (width * scale, height * scale),
    rect((core_left, core_bottom, core_right, core_top), 'fill="#f4f4f4" stroke="#999999"'),
]
for name, outline in macros:
    lines.append(rect(outline, 'fill="#c8c8c8" stroke="#666666"'))
for x, y in points:
    cx, cy = x * scale, (height - y) * scale
    lines.append('<path d="M%.1f %.1f h6 M%.1f %.1f v6" stroke="#555555" stroke-width="1"/>' % (cx - 3, cy, cx, cy - 3))
for group, outlines in sorted(groups.items()):
    x0 = min(outline[0] for outline in outlines)
    y0 = min(outline[1] for outline in outlines)
    x1 = max(outline[2] for outline in outlines)
    y1 = max(outline[3] for outline in outlines)
    colour = "#e07000" if group < arguments.fabric_groups else "#1f5fbf"
    if group in taken_groups:
        colour = "#00a040"
    lines.append(rect((x0, y0 - 0.6, x1, y1 + 0.6), 'fill="%s" stroke="none"' % colour))
    if group in taken_groups:
        lines.append('<text x="%.1f" y="%.1f" font-family="sans-serif" font-size="11" fill="#00a040">%d</text>' % (
            x1 * scale + 3, (height - y1) * scale + 4, group))
x0 = min(outline[0] for outline in revision)
y0 = min(outline[1] for outline in revision)
x1 = max(outline[2] for outline in revision)
y1 = max(outline[3] for outline in revision)
lines.append(rect((x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0), 'fill="#d00000" stroke="none"'))

# Key
key_x = width * scale + 10
entries = [("#c8c8c8", "SRAM macro"), ("#1f5fbf", "spare group"), ("#e07000", "spare group, flop on hclk"),
           ("#d00000", "revision cells"), ("#555555", "grid point")]
if taken:
    entries.insert(3, ("#00a040", "group with cells taken"))
for index, (colour, text) in enumerate(entries):
    y = 20 + index * 22
    lines.append('<rect x="%.1f" y="%d" width="12" height="12" fill="%s"/>' % (key_x, y, colour))
    lines.append('<text x="%.1f" y="%d" font-family="sans-serif" font-size="11">%s</text>' % (key_x + 18, y + 10, text))
lines.append("</svg>")

with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("spare_map.py: %d groups, %d revision cells, %d grid points, %d cells taken in groups %s" % (
    len(groups), len(revision), len(points), len(taken), sorted(taken_groups)))
