"""Memory floorplan for nextpnr-ecp5 (--pre-place)."""
import re

# EBR columns of the LFE5U-85F, the same in every EBR row (Y 22, 46, 70, 82)
LEFT = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60]
RIGHT = [120, 118, 116, 114, 111, 109, 107, 105, 102, 100, 98, 96, 93, 91, 89, 87, 84, 82, 80, 78, 75, 73, 71, 69]

# Each lane keeps its memories on the side of its pins, the link FIFO next
# to the pins, the calibration memories inward of it and its queue bank
# towards the middle. The Ethernet buffers sit under the RGMII pins.
GROUPS = [
    (r"lanes\[0\]\.receiver\.", 46, LEFT[0:2]),
    (r"lanes\[0\]\.calibration\.", 46, LEFT[2:18]),
    (r"(queue\.)?bank\[0\]\.", 46, LEFT[18:26]),
    (r"lanes\[1\]\.receiver\.", 82, LEFT[0:2]),
    (r"lanes\[1\]\.calibration\.", 70, LEFT[0:16]),
    (r"(queue\.)?bank\[1\]\.", 70, LEFT[16:24]),
    (r"lanes\[2\]\.receiver\.", 46, RIGHT[0:2]),
    (r"lanes\[2\]\.calibration\.", 46, RIGHT[2:18]),
    (r"(queue\.)?bank\[2\]\.", 46, RIGHT[18:24] + [64, 62]),
    (r"lanes\[3\]\.receiver\.", 82, RIGHT[0:2]),
    (r"lanes\[3\]\.calibration\.", 70, RIGHT[0:16]),
    (r"(queue\.)?bank\[3\]\.", 70, RIGHT[16:24]),
    (r"eth\.", 22, RIGHT[5:23][::-1] + [64, 62, 111]),
]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Find the EBR sites
sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y = (int(part[1:]) for part in bel.split("/")[:2])
        sites[(x, y)] = bel

# Sort the memories into their groups
members = [[] for _ in GROUPS]
for entry in ctx.cells:
    cell = entry.second
    if cell.type != "DP16KD":
        continue
    found = [i for i, (pattern, _, _) in enumerate(GROUPS) if re.match(pattern, cell.name)]
    if len(found) != 1:
        raise SystemExit(f"floorplan: memory {cell.name} matches {len(found)} groups")
    members[found[0]].append(cell)

# Fix every memory on its site, so the placer builds each unit around them
placed = 0
for (pattern, y, columns), cells in zip(GROUPS, members):
    if len(cells) > len(columns):
        raise SystemExit(f"floorplan: {len(cells)} memories for {pattern} but {len(columns)} sites")
    for cell, x in zip(sorted(cells, key=lambda c: natural(c.name)), columns):
        cell.setAttr("BEL", sites[(x, y)])
        placed += 1
print(f"floorplan: {placed} memories fixed in {sum(1 for c in members if c)} groups")
