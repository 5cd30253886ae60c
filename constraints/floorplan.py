# Floorplan of lapwing_top for nextpnr-ecp5 --pre-place: the memory-clock
# logic is kept beside the SDRAM pins.
#
# The LFE5U-85F fabric is 127 x 96 tiles (x 0 to 126, y 0 to 95, y = 0 at the
# top). The SDRAM pins of banks 2 and 3 are on the right edge at y = 17 to 83,
# and the PLL that makes clk_mem is at the upper-right corner. The region spans
# the right third of the die over the height of those pins, with six rows of
# slack above and below, and leaves column 126 to the I/O cells:
#
#   x = 84 to 125 (42 columns), y = 11 to 89 (79 rows), 3,318 tiles
#
# What is constrained here takes about 5,200 LUTs and 5,200 flip-flops, a
# fifth of the region's 26,544 of each.

import re

REGION = "memory"
ctx.createRectangularRegion(REGION, 84, 11, 125, 89)

# Units that run on clk_mem alone
WHOLE = ("sdram.", "slot_table.", "capture[0].front_end.u_writer.", "capture[1].front_end.u_writer.")

# Units with a side on another clock, where only the clk_mem side moves
SPLIT = re.compile(r"^(capture\[[01]\]\.front_end\.(u_fifo|u_size_sync)|memory_crossing|host)\.")

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK")


def on_memory_clock(cell):
    for port in CLOCK_PORTS:
        if port in cell.ports and cell.ports[port].net is not None:
            name = cell.ports[port].net.name
            if name.endswith("clk_mem") or name.endswith("$clk_mem"):
                return True
    return False


chosen = set()
split_logic = []
matched = set()
for name, cell in ctx.cells:
    if name.startswith(WHOLE):
        chosen.add(name)
        matched.update(prefix for prefix in WHOLE if name.startswith(prefix))
    elif SPLIT.match(name):
        if on_memory_clock(cell):
            chosen.add(name)
        elif cell.type == "TRELLIS_COMB":
            split_logic.append((name, cell))

# Logic of a split unit follows when everything it drives is already in the
# region. Three passes cover the depth of that logic.
# The netlist iterators of the Python binding work only in plain for loops.
sinks = {}
for _, net in ctx.nets:
    if net.driver.cell is None:
        continue
    driven = sinks.setdefault(net.driver.cell.name, [])
    for user in net.users:
        driven.append(user.cell.name)

for _ in range(3):
    for name, cell in split_logic:
        driven = sinks.get(name, [])
        if name not in chosen and driven and all(sink in chosen for sink in driven):
            chosen.add(name)

for name in sorted(chosen):
    ctx.constrainCellToRegion(name, REGION)

# A unit that was renamed would silently leave the region, so it stops the run.
missing = [prefix for prefix in WHOLE if prefix not in matched]
if missing:
    raise RuntimeError(f"floorplan: no cell under {', '.join(missing)}")

kinds = {}
for name, cell in ctx.cells:
    if name in chosen:
        kinds[cell.type] = kinds.get(cell.type, 0) + 1
summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
print(f"floorplan: {len(chosen)} cells constrained to region '{REGION}' ({summary})")
