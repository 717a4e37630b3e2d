import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plan import Design, ROW_HEIGHT, SITE_WIDTH, Script, arguments, snap  # noqa: E402

UTILIZATION = 0.54
PIN_CHANNEL = 10.0
MACRO_MARGIN_Y = 2.16
EDGE = 1.08

options = arguments("bank partition floorplan")
design = Design(options.odb)
script = Script(options.out)

# macros, two to a pair by name order
macros = design.macros("fakeram_256x128")
if len(macros) != 4:
    raise SystemExit("expected four fakeram_256x128 in tc_bank, found %d" % len(macros))
macro_width, macro_height = design.size(macros[0])
channel = snap(PIN_CHANNEL, SITE_WIDTH)
row_width = 4 * macro_width + 2 * channel

# outline from the scan netlist and the utilization target
cell_area, cells, flops = design.cell_area()
macro_area = design.macro_area()
core_area = (cell_area + macro_area) / UTILIZATION
core_height = snap(macro_height + 2 * MACRO_MARGIN_Y, ROW_HEIGHT)
core_width = snap(max(core_area / core_height, row_width + 20.0), SITE_WIDTH)
die_width = snap(core_width + 2 * EDGE, SITE_WIDTH)
die_height = snap(core_height + 2 * EDGE, ROW_HEIGHT)
core_x = snap((die_width - core_width) / 2, SITE_WIDTH)
core_y = snap((die_height - core_height) / 2, ROW_HEIGHT)
script.outline((0, 0, die_width, die_height),
               (core_x, core_y, core_x + core_width, core_y + core_height))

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
