import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plan import Design, Outline, ROW_HEIGHT, SITE_WIDTH, Script, arguments, snap, snap_down  # noqa: E402

# the strips north and south of the partitions carry the return and request bundles that cross
# the tag's column; a trial can widen them by environment
NORTH_STRIP = float(os.environ.get("TOP_NORTH_STRIP", "34.0"))
SIDE_STRIP = 20.0
SOUTH_MARGIN = float(os.environ.get("TOP_SOUTH_MARGIN", "27.0"))
CHANNEL = 11.8
KEEP_OUT = 25.0
PIN_STRIP = 3.0
ROWS_HALO = 1.08
END_CAP = 0.432
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

options = arguments("top floorplan")
design = Design(options.odb)
outline = Outline("mardan_tc")
script = Script(options.out, outline)
EDGE = outline.edge

# hardened partitions, bank k by the number in its instance name
banks = {}
for inst in design.macros("tc_bank"):
    number = re.search(r"(\d+)$", inst.getName())
    banks[int(number.group(1))] = inst
tags = design.macros("tc_tag")
if sorted(banks) != [0, 1, 2, 3] or len(tags) != 1:
    raise SystemExit("expected u_bank0 to u_bank3 and one tc_tag in mardan_tc")
tag = tags[0]
bank_width, bank_height = design.size(banks[0])
tag_width, tag_height = design.size(tag)

# the frozen die holds the partitions' frozen outlines, the strips and the channels, and the
# strips and margins share what is left over
faults = outline.misfits(design)
if faults:
    raise SystemExit("mardan_tc does not fit its frozen outline: " + "; ".join(faults))
span = 2 * bank_height + CHANNEL
width = 2 * SIDE_STRIP + 2 * bank_width + 2 * CHANNEL + tag_width
height = SOUTH_MARGIN + max(span, tag_height) + NORTH_STRIP
die_width, die_height = outline.die_width, outline.die_height
if width > die_width or height > die_height:
    raise SystemExit("the partitions, strips and channels need %.3f x %.3f um, the frozen die is %.3f x %.3f um"
                     % (width, height, die_width, die_height))
side_strip = (die_width - (2 * bank_width + 2 * CHANNEL + tag_width)) / 2
south = SOUTH_MARGIN + (die_height - height) / 2
script.outline(outline.die(), outline.core())

# banks in two columns beside the tag, all in R0
west_x = snap(side_strip, SITE_WIDTH)
tag_x = snap_down(west_x + bank_width + CHANNEL, SITE_WIDTH)
east_x = snap_down(tag_x + tag_width + CHANNEL, SITE_WIDTH)
south_y = snap(south + max(0.0, (tag_height - span) / 2), ROW_HEIGHT)
north_y = snap_down(south_y + bank_height + CHANNEL, ROW_HEIGHT)
tag_y = snap(south_y + (span - tag_height) / 2, ROW_HEIGHT)
script.macro_comment("banks 0 and 2 on unit 0's side, 1 and 3 on unit 1's side")
for number, inst in sorted(banks.items()):
    x = west_x if number % 2 == 0 else east_x
    y = north_y if number < 2 else south_y
    script.place_macro(inst.getName(), x, y, "R0")
script.macro_comment("tag partition in the middle, as far from one unit as from the other")
script.place_macro(tag.getName(), tag_x, tag_y, "R0")

# keep-out for the power team's sensor
keep_out = (die_width - KEEP_OUT, 0.0, die_width, KEEP_OUT)
script.macro_comment("south-east keep-out, clear of cells and signal routing")
script.macro_line("set keep_out {%.3f %.3f %.3f %.3f}" % keep_out)
script.macro_line("set keep_out_layers {%s}" % " ".join(SIGNAL_LAYERS))
# The slot between the keep-out's top edge and bank 3, 2.27 um tall, is the only way from the
# south margin's east end into the east strip. It has no rows, from the keep-out's west edge to
# bank 3's east edge and its rows halo, so that no cell, tap or rail takes its M1 to M3 tracks
# from the wires that pass it.
slot = (keep_out[0], KEEP_OUT, snap(east_x + bank_width + ROWS_HALO, SITE_WIDTH), south_y)
script.macro_comment("slot between the keep-out and bank 3, left without rows")
script.macro_line("set row_free_slot {%.3f %.3f %.3f %.3f}" % slot)
script.macro_line("source $::env(PROJECT_FLOW)/keep_out.tcl")

# The south margin east of bank 3's bottom-edge pins reaches the east strip only through the
# 2.27 um gap between the keep-out and bank 3, since the bank takes every horizontal layer.
# Global placement put 952 of the unit 1 crossbar's cells there, wired to its cells in the east
# strip, and the global route left 1,088 overflowed resources in and beside that gap (run 029).
# A soft placement blockage keeps global placement out of that end of the margin; repair may
# still put wire buffers there, on the few nets that must pass the gap anyway (a hard one left
# 23 of the crossbar's wire buffers that legalization could not move out).
bank3 = banks[3]
bank3_pins_x = max(
    box.xMax()
    for mterm in bank3.getMaster().getMTerms()
    for mpin in mterm.getMPins()
    for box in mpin.getGeometry()
    if box.yMin() == 0
)
corner_x0 = snap(east_x + design.microns(bank3_pins_x) + 5.0, SITE_WIDTH)
corner_block = (corner_x0, 0.0, keep_out[0], south_y)
script.macro_comment("south margin's east end, beside the keep-out, kept clear of global placement")
script.macro_line("set corner_block {%.3f %.3f %.3f %.3f}" % corner_block)
script.macro_line("[odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $corner_block "
                  "{ expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }]] setSoft")

# channels kept for the pin bundles: beside the tag, between the bank rows, and the
# corridors above and below the tag
bank_top = north_y + bank_height
channels = [
    (west_x + bank_width, south_y, tag_x, bank_top),
    (tag_x + tag_width, south_y, east_x, bank_top),
    (west_x, south_y + bank_height, west_x + bank_width, north_y),
    (east_x, south_y + bank_height, east_x + bank_width, north_y),
    (tag_x, south_y, tag_x + tag_width, tag_y),
    (tag_x, tag_y + tag_height, tag_x + tag_width, bank_top),
]
script.macro_comment("channels between the partitions, left to the partitions' pin bundles")
script.macro_line("set channel_boxes {%s}" % " ".join(
    "{%.3f %.3f %.3f %.3f}" % box for box in channels if box[2] > box[0] and box[3] > box[1]))
script.macro_line("source $::env(PROJECT_FLOW)/channel_blockages.tcl")

# Each bank has 269 return-queue pins on M4 along the edge that faces its unit's side strip, most
# of them 0.096 um apart. With the unit 1 crossbar's cells placed against bank 1's edge, the
# detailed router reached 116 of those pins through the bank's obstruction (run 032). A strip
# kept clear of cells along those edges leaves the pins room to escape.
pin_strips = []
for number, inst in sorted(banks.items()):
    x = west_x if number % 2 == 0 else east_x
    y = north_y if number < 2 else south_y
    # the rows end a halo away from the bank with an end cap, which the strip leaves in place
    clear = ROWS_HALO + END_CAP
    if number % 2 == 0:
        pin_strips.append((x - clear - PIN_STRIP, y, x - clear, y + bank_height))
    else:
        pin_strips.append((x + bank_width + clear, y, x + bank_width + clear + PIN_STRIP, y + bank_height))
script.macro_comment("strips beside the banks' return-queue pins, kept clear of cells")
for box in pin_strips:
    script.macro_line("odb::dbBlockage_create [ord::get_db_block] %s" % " ".join(
        "[expr {round(%.3f * [[ord::get_db_block] getDbUnitsPerMicron])}]" % value for value in box))

# ports by interface and side
low = EDGE
high = die_height - EDGE
unit0 = design.ports(r"^u0_")
unit1 = design.ports(r"^u1_")
test = design.ports(r"^clk$", r"^rst_n$", r"^axi_rst_n$", r"^test_mode$", r"^scan_")
north = [name for name in design.ports(r"^l2_", r"^axi_", r"^clk_div_phase$") if name not in test]
script.pins("left", low, high, unit0, "unit 0 requests and texels")
script.pins("right", KEEP_OUT + EDGE, high, unit1, "unit 1 requests and texels, above the keep-out")
script.pins("top", EDGE, die_width - EDGE, north, "L2 miss and fill ports, AXI4-Lite and its phase")
clock_x = tag_x + tag_width / 2
script.pins("bottom", clock_x - 1.0, clock_x + 1.0, ["clk"],
            "clock under the tag's middle, the nearest edge point to the tree's root at the die's centre")
script.pins("bottom", EDGE, corner_block[0] - EDGE, [name for name in test if name != "clk"],
            "resets and scan, west of the keep-out and of the blocked end of the south margin")
leftover = design.unassigned_ports(unit0 + unit1 + north + test)
if leftover:
    raise SystemExit("ports without a side: " + " ".join(leftover))

cell_area, cells, flops = design.cell_area()
script.write([
    ("top cells", cells),
    ("top flops", flops),
    ("top cell area um2 (scan)", "%.1f" % cell_area),
    ("die um", "%.3f x %.3f" % (die_width, die_height)),
    ("bank um", "%.3f x %.3f" % (bank_width, bank_height)),
    ("tag um", "%.3f x %.3f" % (tag_width, tag_height)),
    ("west and east strips um", "%.3f" % side_strip),
    ("south margin um", "%.3f" % south_y),
    ("south margin blocked east of um", "%.3f" % corner_block[0]),
    ("slot without rows um", "%.3f %.3f %.3f %.3f" % slot),
    ("bank pin strips um", "%.3f" % PIN_STRIP),
    ("north strip um", "%.3f" % (die_height - north_y - bank_height)),
    ("corridors above and below tag um", "%.3f %.3f" % (north_y + bank_height - tag_y - tag_height, tag_y - south_y)),
])
