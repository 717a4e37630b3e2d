import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from plan import Design, Outline  # noqa: E402

parser = argparse.ArgumentParser(description="fails when a synthesized level no longer fits its frozen outline")
parser.add_argument("--level", required=True, choices=["tc_bank", "tc_tag", "mardan_tc"])
parser.add_argument("--odb", required=True, help="synthesized database")
options = parser.parse_args()

if not os.path.isfile(options.odb):
    print("FAIL fit %s: %s is missing" % (options.level, options.odb))
    sys.exit(1)
outline = Outline(options.level)
design = Design(options.odb)
faults = outline.misfits(design)
cell_area, cells, _ = design.cell_area()
needed = cell_area + design.macro_area()
for fault in faults:
    print("FAIL fit %s: %s" % (options.level, fault))
if faults:
    sys.exit(1)
share = 100.0 * needed / (outline.core_width * outline.core_height)
print("PASS fit %s: %d cells and macros, %.1f um2 (scan), %.1f%% of the frozen %.3f x %.3f um core"
      % (options.level, cells, needed, share, outline.core_width, outline.core_height))
