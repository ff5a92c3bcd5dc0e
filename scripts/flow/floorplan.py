import re

# DEVICE
# Multiplier rows at tile rows 10, 34 and 58, each with 28 sites left of the
# centre and 24 right of it. The site counts are read from the device.
ROWS = {"top": 10, "middle": 34, "bottom": 58}
CENTRE = 64                                 # first column of the right half

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        location = ctx.getBelLocation(bel)
        sites.setdefault((location.x >= CENTRE, location.y), []).append(location.x)

if sorted({y for _, y in sites}) != sorted(ROWS.values()):
    raise RuntimeError("floorplan: multiplier rows %s, expected %s"
                       % (sorted({y for _, y in sites}), sorted(ROWS.values())))

# REGIONS
# One region per half row and one per side. A side region covers all three
# multiplier rows of its half.
capacity = {}
for side, right in (("left", False), ("right", True)):
    x0 = min(min(sites[right, y]) for y in ROWS.values())
    x1 = max(max(sites[right, y]) for y in ROWS.values())
    ctx.createRectangularRegion(side, x0, min(ROWS.values()), x1, max(ROWS.values()))
    capacity[side] = sum(len(sites[right, y]) for y in ROWS.values())
    for row, y in ROWS.items():
        name = f"{side}_{row}"
        ctx.createRectangularRegion(name, x0, y, x1, y)
        capacity[name] = len(sites[right, y])

# GROUPS
# Streams A0 A1 B0 B1 RA RB. Band A takes the left half and band B the right,
# with the reference engine in the middle row. An engine's group holds its
# rotators, its window multiplier and its accumulator. The detectors sit in
# the lower-left corner beside the SRAM controller.
ENGINE_REGIONS = {
    0: "left_top",
    4: "left_middle",
    1: "left_bottom",
    2: "right_top",
    5: "right_middle",
    3: "right_bottom",
}

groups = []
for engine, region in ENGINE_REGIONS.items():
    pattern = (rf"u_dsp\.(g_engine\[{engine}\]|g_accumulator\[{engine}\]"
               rf"|u_segmenter\.g_stream\[{engine}\]\.u_window)\.")
    groups.append((f"engine {engine}", pattern, region, True))

# The carrier squares sit inside the synthesizers until the shared carrier
# unit exists, so that group alone may be empty.
groups += [
    ("synthesizer A", r"u_dsp\.g_band\[0\]\.u_synth\.", "left", True),
    ("synthesizer B", r"u_dsp\.g_band\[1\]\.u_synth\.", "right", True),
    ("carriers", r"u_dsp\.u_carriers\.", "left", False),
    ("detectors", r"u_detectors\.", "left_bottom", True),
]

members = {name: [] for name, _, _, _ in groups}
unmatched = []
for cell_name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    for name, pattern, _, _ in groups:
        if re.match(pattern, cell_name):
            members[name].append(cell_name)
            break
    else:
        unmatched.append(cell_name)

# CHECKS
errors = []
if unmatched:
    errors.append("%d multipliers match no group: %s" % (len(unmatched), ", ".join(sorted(unmatched)[:8])))

used = dict.fromkeys(capacity, 0)
for name, _, region, required in groups:
    count = len(members[name])
    if required and count == 0:
        errors.append(f"{name} holds no multiplier")
    used[region] += count
    side = region.split("_")[0]
    if side != region:
        used[side] += count

print("floorplan: %-14s %-13s %5s" % ("group", "region", "count"))
for name, _, region, _ in groups:
    print("floorplan: %-14s %-13s %5d" % (name, region, len(members[name])))
for region in sorted(capacity):
    print("floorplan: region %-12s %3d of %3d sites" % (region, used[region], capacity[region]))
    if used[region] == 0:
        errors.append(f"region {region} holds no multiplier")
    if used[region] > capacity[region]:
        errors.append(f"region {region} needs {used[region]} multipliers and has {capacity[region]} sites")

if errors:
    raise RuntimeError("floorplan: " + "; ".join(errors))

# BINDING
# Only multipliers are bound. Regions holding every cell of an engine could
# not be legalised (runs/pnr_full_size.md, run 5), so the fabric logic is
# left to follow its multipliers.
for name, _, region, _ in groups:
    for cell_name in members[name]:
        ctx.constrainCellToRegion(cell_name, region)
