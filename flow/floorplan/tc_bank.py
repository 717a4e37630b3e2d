import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plan import Design, Outline, ROW_HEIGHT, SITE_WIDTH, Script, arguments, snap  # noqa: E402

PIN_CHANNEL = 10.0
MACRO_MARGIN_Y = 2.16

options = arguments("bank partition floorplan")
design = Design(options.odb)
outline = Outline("tc_bank")
script = Script(options.out, outline)

# macros, two to a pair by name order
macros = design.macros("fakeram_256x128")
if len(macros) != 4:
    raise SystemExit("expected four fakeram_256x128 in tc_bank, found %d" % len(macros))
macro_width, macro_height = design.size(macros[0])
channel = snap(PIN_CHANNEL, SITE_WIDTH)
row_width = 4 * macro_width + 2 * channel

# frozen outline, which the scan netlist must fit at the utilization target
faults = outline.misfits(design)
if faults:
    raise SystemExit("tc_bank does not fit its frozen outline: " + "; ".join(faults))
if outline.core_height < macro_height + 2 * MACRO_MARGIN_Y or outline.core_width < row_width + 20.0:
    raise SystemExit("the macro row does not fit the frozen core of tc_bank")
cell_area, cells, flops = design.cell_area()
macro_area = design.macro_area()
die_width, die_height = outline.die_width, outline.die_height
core_x, core_y = outline.core_x, outline.core_y
core_width, core_height = outline.core_width, outline.core_height
script.outline(outline.die(), outline.core())

# macro row in the middle, the left macro of each pair mirrored so both face the channel
row_x = snap(core_x + (core_width - row_width) / 2, SITE_WIDTH)
row_y = snap(core_y + (core_height - macro_height) / 2, ROW_HEIGHT)
script.macro_comment("two back-to-back pairs, pins facing each pair's channel")
for pair in range(2):
    left = macros[2 * pair]
    right = macros[2 * pair + 1]
    pair_x = row_x + pair * (2 * macro_width + channel)
    script.place_macro(left.getName(), pair_x, row_y, "MY")
    script.place_macro(right.getName(), pair_x + macro_width + channel, row_y, "R0")

# pins by interface
low = core_y
high = core_y + core_height
west_unit = design.ports(r"^rd0_", r"^rq0_")
east_unit = design.ports(r"^rd1_", r"^rq1_")
fill = design.ports(r"^fill_")
clock = design.ports(r"^clk$")
test = design.ports(r"^rst_n$", r"^test_mode$", r"^scan_")
script.pins("left", low, high, west_unit, "unit 0 reads and returns")
script.pins("right", low, high, east_unit, "unit 1 reads and returns")
script.pins("top", core_x, core_x + core_width, fill, "fills from the top's fill buffer")
clock_x = row_x + macro_width + channel / 2
script.pins("bottom", clock_x - 1, clock_x + 1, clock, "clock under the first pair's channel, where the tree's root sits")
script.pins("bottom", core_x, core_x + core_width, test, "reset and scan")
leftover = design.unassigned_ports(west_unit + east_unit + fill + test + clock)
if leftover:
    raise SystemExit("ports without a side: " + " ".join(leftover))

script.write([
    ("cells", cells),
    ("flops", flops),
    ("cell area um2 (scan)", "%.1f" % cell_area),
    ("macro area um2", "%.1f" % macro_area),
    ("die um", "%.3f x %.3f" % (die_width, die_height)),
    ("core um", "%.3f x %.3f" % (core_width, core_height)),
    ("macro row um", "%.3f x %.3f" % (row_width, macro_height)),
    ("utilization at floorplan", "%.3f" % ((cell_area + macro_area) / (core_width * core_height))),
])
