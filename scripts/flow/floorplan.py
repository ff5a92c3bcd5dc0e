# nextpnr-ecp5 --pre-place script: the multipliers of each FFT engine and its
# accumulator go to one half of one multiplier row.
#
# Band A sits on the left half and band B on the right. Each receive engine
# takes the multiplier row at tile row 10 or 58 and the reference engine the
# row at 34. An engine and its accumulator need 24 multipliers (20 for a
# reference engine) and a half row holds 26, which leaves the rest of the
# device's 156 for the PIM synthesizers and detectors.
#
# Only the multipliers are bound. Binding every cell of an engine to a box
# made HeAP give up when seeding cells into a box that unconstrained cells
# had already filled, so the fabric logic is left to follow its multipliers.

LEFT = (0, 62)
RIGHT = (63, 126)
ROWS = {"top": 10, "middle": 34, "bottom": 58}

REGIONS = {
    0: (LEFT, "top"),        # A0
    4: (LEFT, "middle"),     # RA
    1: (LEFT, "bottom"),     # A1
    2: (RIGHT, "top"),       # B0
    5: (RIGHT, "middle"),    # RB
    3: (RIGHT, "bottom"),    # B1
}

counts = {}
prefixes = []
for engine, ((x0, x1), row) in REGIONS.items():
    name = f"engine{engine}"
    ctx.createRectangularRegion(name, x0, ROWS[row], x1, ROWS[row])
    counts[name] = 0
    prefixes.append((f"u_dsp.g_engine[{engine}].", name))
    prefixes.append((f"u_dsp.g_accumulator[{engine}].", name))

for name, cell in ctx.cells:
    if cell.type != "MULT18X18D":
        continue
    for prefix, region in prefixes:
        if name.startswith(prefix):
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1
            break

for region, count in sorted(counts.items()):
    print(f"floorplan: {region} holds {count} multipliers")

if any(count == 0 for count in counts.values()):
    raise RuntimeError("floorplan: a region holds no multiplier")
if any(count > 26 for count in counts.values()):
    raise RuntimeError("floorplan: a half row holds 26 multipliers")
