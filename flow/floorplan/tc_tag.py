import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plan import Design, Outline, ROW_HEIGHT, Script, arguments, snap, snap_down  # noqa: E402

# The frozen outline is lower than the bank column by the two 17 um corridors where the
# return bundles cross the die east-west (the top has no horizontal layer above a partition).
# At the height of the bank column, the top's global route found no room for the 1,226
# crossing nets (68,689 overflow).
MACRO_GAP = 2.16
PIN_GAP = 2.16
MIDDLE_MIN = 12.0

options = arguments("tag partition floorplan")
design = Design(options.odb)
outline = Outline("tc_tag")
script = Script(options.out, outline)

# each unit's tag copy and tag-ahead fifo, unit 0 first by name
copies = design.macros("fakeram7_64x256")
fifos = design.macros("fakeregfile_64x64")
if len(copies) != 2 or len(fifos) != 2:
    raise SystemExit("expected two fakeram7_64x256 and two fakeregfile_64x64 in tc_tag")
copy_width, copy_height = design.size(copies[0])
fifo_width, fifo_height = design.size(fifos[0])

# frozen outline, which the scan netlist must fit at the utilization target
faults = outline.misfits(design)
if faults:
    raise SystemExit("tc_tag does not fit its frozen outline: " + "; ".join(faults))
if outline.core_width < 2 * copy_width + MIDDLE_MIN:
    raise SystemExit("the tag copies and their middle do not fit the frozen core of tc_tag")
cell_area, cells, flops = design.cell_area()
macro_area = design.macro_area()
die_width, die_height = outline.die_width, outline.die_height
core_x, core_y = outline.core_x, outline.core_y
core_width, core_height = outline.core_width, outline.core_height
core_top = core_y + core_height
core_right = core_x + core_width
script.outline(outline.die(), outline.core())

# a column on each unit's edge, tag copy above its fifo, pins turned to the middle
column_height = copy_height + MACRO_GAP + fifo_height
fifo_y = snap_down(core_y + (core_height - column_height) / 2, ROW_HEIGHT)
copy_y = snap(fifo_y + fifo_height + MACRO_GAP, ROW_HEIGHT)
column_top = copy_y + copy_height
script.macro_comment("unit 0 on the west edge, mirrored so that its pins face the middle")
script.place_macro(copies[0].getName(), core_x, copy_y, "MY")
script.place_macro(fifos[0].getName(), core_x, fifo_y, "MY")
script.macro_comment("unit 1 on the east edge")
script.place_macro(copies[1].getName(), core_right - copy_width, copy_y, "R0")
script.place_macro(fifos[1].getName(), core_right - fifo_width, fifo_y, "R0")

# requests enter above the column and dispatches leave below it
upper = (column_top + PIN_GAP, core_top)
lower = (core_y, fifo_y - PIN_GAP)
requests = [design.ports(r"^req%d_" % unit) for unit in range(2)]
dispatches = [design.ports(r"^disp%d_" % unit, r"^event_pop%d$" % unit) for unit in range(2)]
script.pins("left", upper[0], upper[1], requests[0], "unit 0 requests")
script.pins("left", lower[0], lower[1], dispatches[0], "unit 0 dispatches, read credits and returns")
script.pins("right", upper[0], upper[1], requests[1], "unit 1 requests")
script.pins("right", lower[0], lower[1], dispatches[1], "unit 1 dispatches, read credits and returns")
north = design.ports(r"^miss_", r"^done_", r"^ctl_")
clock = design.ports(r"^clk$")
test = design.ports(r"^rst_n$", r"^test_mode$", r"^scan_")
clock_x = (core_x + core_right) / 2
script.pins("top", core_x, core_right, north, "misses, fill completions and control")
script.pins("bottom", clock_x - 1, clock_x + 1, clock, "clock in the middle, between the units' columns")
script.pins("bottom", core_x, core_right, test, "reset and scan")
assigned = sum(requests, []) + sum(dispatches, []) + north + test + clock
leftover = design.unassigned_ports(assigned)
if leftover:
    raise SystemExit("ports without a side: " + " ".join(leftover))

script.write([
    ("cells", cells),
    ("flops", flops),
    ("cell area um2 (scan)", "%.1f" % cell_area),
    ("macro area um2", "%.1f" % macro_area),
    ("die um", "%.3f x %.3f" % (die_width, die_height)),
    ("core um", "%.3f x %.3f" % (core_width, core_height)),
    ("utilization at floorplan", "%.3f" % ((cell_area + macro_area) / (core_width * core_height))),
])
