import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan"))

from plan import Outline  # noqa: E402

UTILIZATION = {"tc_bank": 54.0, "tc_tag": 52.0}
UTILIZATION_TOLERANCE = 5.0
ROUTING_LAYER = {"tc_bank": "M6", "tc_tag": "M6", "mardan_tc": "M7"}
SUPPLY_LAYERS = {"tc_bank": {"M6"}, "tc_tag": {"M6"}, "mardan_tc": {"M8", "M9"}}
PIN_CHANNEL = (9.0, 11.0)
PARTITION_CHANNEL = 12.0
KEEP_OUT = 25.0
CHAINS = 4
SLVT_SHARE = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(S?DF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")

failures = []


def check(name, passed, detail):
    print("%-6s %-28s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures.append(name)


def microns(value):
    return value / dbu


def box_text(box):
    return "(%.2f %.2f) (%.2f %.2f)" % tuple(microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def digit(name):
    found = re.search(r"(\d)", name)
    return int(found.group(1)) if found else -1


def segments(net):
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            previous = None
        elif kind in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if previous is not None:
                layer = decoder.getLayer()
                yield layer, odb.Rect(min(x, previous[0]), min(y, previous[1]), max(x, previous[0]) + 1, max(y, previous[1]) + 1)
            previous = (x, y)


def reach(net, pin):
    loads = []
    ports = set()
    pending = [net] if net is not None else []
    while pending:
        current = pending.pop()
        ports |= {bterm.getName() for bterm in current.getBTerms()}
        for term in current.getITerms():
            master = term.getInst().getMaster().getName()
            if term.getMTerm().getName() == pin:
                loads.append(term)
            elif BUFFER.match(master) and term.isInputSignal():
                output = [other for other in term.getInst().getITerms() if other.isOutputSignal()]
                if output and output[0].getNet() is not None:
                    pending.append(output[0].getNet())
    return loads, ports


def config_value(path, key):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^\s*export\s+%s\s*[:?]?=\s*(\S+)" % key, line)
            if found:
                return found.group(1)
    return None


parser = argparse.ArgumentParser(description="holds a placed level to its floorplan and scan targets")
parser.add_argument("--level", required=True, choices=sorted(ROUTING_LAYER))
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
options = parser.parse_args()
level = options.level

if not os.path.isfile(options.odb):
    print("FAIL   database                     %s is missing" % options.odb)
    sys.exit(1)
db = odb.dbDatabase.create()
try:
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
except Exception as error:
    print("FAIL   database                     %s: %s" % (options.odb, error))
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
grid = db.getTech().getManufacturingGrid()
die = block.getDieArea()
core = block.getCoreArea()
macros = sorted([inst for inst in block.getInsts() if inst.getMaster().isBlock()], key=lambda inst: inst.getName())

# frozen outlines of the level and of the partitions it places
outline = Outline(level)


def same_box(box, figures):
    return all(abs(microns(value) - figure) < 0.5 / dbu + 1e-9 for value, figure in
               zip((box.xMin(), box.yMin(), box.xMax(), box.yMax()), figures))


check("outline", same_box(die, outline.die()),
      "die %s, frozen (%.2f %.2f) (%.2f %.2f)" % ((box_text(die),) + outline.die()))
check("core", same_box(core, outline.core()),
      "core %s, frozen (%.2f %.2f) (%.2f %.2f)" % ((box_text(core),) + outline.core()))
for master_name in sorted(outline.partitions):
    frozen = Outline(master_name)
    sizes = sorted({(microns(inst.getMaster().getWidth()), microns(inst.getMaster().getHeight()))
                    for inst in macros if inst.getMaster().getName() == master_name})
    fits = len(sizes) == 1 and all(abs(a - b) < 1e-3 for a, b in zip(sizes[0], (frozen.die_width, frozen.die_height)))
    check("outline " + master_name, fits, "view %s um, frozen %.3f x %.3f um"
          % (" ".join("%.3f x %.3f" % size for size in sizes) or "missing", frozen.die_width, frozen.die_height))

# placement and utilization
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
check("placement", not unplaced, "%d instances unplaced" % len(unplaced))
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
if level in UTILIZATION:
    target = UTILIZATION[level]
    check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          "%.1f%% of the core, target %.0f%% +- %.0f" % (utilization, target, UTILIZATION_TOLERANCE))
else:
    print("INFO   utilization                  %.1f%% of the core" % utilization)

# threshold voltage mix
logic = [inst.getMaster().getName() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())]
slvt = sum(1 for name in logic if name.endswith("_SL"))
share = 100.0 * slvt / max(1, len(logic))
check("slvt share", share <= SLVT_SHARE, "%d of %d cells, %.1f%%" % (slvt, len(logic), share))

# macros fixed, inside the core, on the grid and apart
for inst in macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check("macro " + inst.getName(), inside and on_grid and fixed,
          "%s %s %s" % (inst.getOrient(), inst.getPlacementStatus(), box_text(box)))
pairs = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(a.getBBox(), b.getBBox())]
check("macro overlaps", not pairs, " ".join("%s/%s" % pair for pair in pairs) or "none")

if level == "tc_bank":
    row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
    orientations = [inst.getOrient() for inst in row]
    check("bank macro orientation", orientations == ["MY", "R0", "MY", "R0"], " ".join(orientations))
    same_row = len({inst.getBBox().yMin() for inst in row}) == 1
    gaps = [microns(row[i + 1].getBBox().xMin() - row[i].getBBox().xMax()) for i in range(len(row) - 1)]
    spacing = (len(gaps) == 3 and PIN_CHANNEL[0] <= gaps[0] <= PIN_CHANNEL[1] and gaps[1] == 0
               and PIN_CHANNEL[0] <= gaps[2] <= PIN_CHANNEL[1])
    check("bank macro spacing", same_row and spacing,
          "one row %s, gaps %s um" % (same_row, " ".join("%.2f" % gap for gap in gaps)))

if level == "tc_tag":
    middle = (die.xMin() + die.xMax()) / 2
    for inst in macros:
        unit = digit(inst.getName())
        box = inst.getBBox()
        if unit == 0:
            placed = box.xMax() <= middle and inst.getOrient() == "MY"
        elif unit == 1:
            placed = box.xMin() >= middle and inst.getOrient() == "R0"
        else:
            placed = False
        check("tag macro side " + inst.getName(), placed, "unit %d %s" % (unit, inst.getOrient()))

if level == "mardan_tc":
    banks = [inst for inst in macros if inst.getMaster().getName() == "tc_bank"]
    tags = [inst for inst in macros if inst.getMaster().getName() == "tc_tag"]
    check("partitions", len(banks) == 4 and len(tags) == 1, "%d banks, %d tags" % (len(banks), len(tags)))
    check("partition orientation", all(inst.getOrient() == "R0" for inst in macros),
          " ".join(inst.getOrient() for inst in macros))
    ratio = die.dx() / die.dy()
    check("die 2:1", abs(ratio - 2.0) <= 0.02, "%.2f x %.2f um" % (microns(die.dx()), microns(die.dy())))
    if len(banks) == 4 and len(tags) == 1:
        tag = tags[0].getBBox()
        centre = (die.xMin() + die.xMax()) / 2 - (tag.xMin() + tag.xMax()) / 2
        check("tag centred", abs(microns(centre)) <= 1.0, "%.2f um off the die's centre line" % microns(centre))
        place = {digit(inst.getName()): inst.getBBox() for inst in banks}
        sides = all(place[k].xMax() <= tag.xMin() if k % 2 == 0 else place[k].xMin() >= tag.xMax() for k in place)
        rows = place.get(0) and place.get(2) and place[0].yMin() >= place[2].yMax() and place[1].yMin() >= place[3].yMax()
        check("bank positions", bool(sides and rows), "banks 0 and 2 west, 1 and 3 east, 0 and 1 north")
        channels = [microns(tag.xMin() - max(place[0].xMax(), place[2].xMax())),
                    microns(min(place[1].xMin(), place[3].xMin()) - tag.xMax()),
                    microns(place[0].yMin() - place[2].yMax()),
                    microns(place[1].yMin() - place[3].yMax())]
        check("partition channels", all(0 < gap <= PARTITION_CHANNEL for gap in channels),
              " ".join("%.2f" % gap for gap in channels) + " um")

    # south-east keep-out
    size = int(KEEP_OUT * dbu)
    corner = odb.Rect(die.xMax() - size, die.yMin(), die.xMax(), die.yMin() + size)
    intruders = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), corner)]
    check("keep-out cells", not intruders, "%d cells inside %s" % (len(intruders), box_text(corner)))
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), corner)]
    check("keep-out rows", not rows, "%d rows cross it" % len(rows))
    covered = any(blockage.getBBox().xMin() <= corner.xMin() and blockage.getBBox().yMax() >= corner.yMax()
                  and not blockage.isSoft() for blockage in block.getBlockages())
    check("keep-out placement blockage", covered, "hard blockage over the corner" if covered else "missing")
    top = ROUTING_LAYER[level]
    signal_layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    signal_layers = signal_layers[:signal_layers.index(top) + 1]
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer() is not None
                  and obstruction.getBBox().xMin() <= corner.xMin() and obstruction.getBBox().yMax() >= corner.yMax()}
    missing = [layer for layer in signal_layers if layer not in obstructed]
    check("keep-out routing blockage", not missing, "unblocked " + (" ".join(missing) or "none"))
    wires = [net.getName() for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND") and any(overlaps(box, corner) for _, box in segments(net))]
    check("keep-out signal wires", not wires, "%d nets cross it" % len(wires))

    # the slot between the keep-out's top edge and bank 3, the only way from the south margin's
    # east end into the east strip, keeps its tracks for the wires that pass it
    bank3 = [inst.getBBox() for inst in banks if digit(inst.getName()) == 3]
    if bank3 and bank3[0].yMin() > corner.yMax() and bank3[0].xMax() > corner.xMin():
        slot = odb.Rect(corner.xMin(), corner.yMax(), bank3[0].xMax(), bank3[0].yMin())
        in_slot = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), slot)
                   and not inst.getMaster().isBlock()]
        check("slot cells", not in_slot, "%d cells inside %s" % (len(in_slot), box_text(slot)))
        rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), slot)]
        check("slot rows", not rows, "%d rows cross it" % len(rows))

# pins on their frozen sides
wrong = []
loose = []
too_high = []
layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
limit = layers.index(ROUTING_LAYER[level])
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = outline.side(name)
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        loose.append(name)
        continue
    box = boxes[0]
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMax() >= die.yMax():
        side = "north"
    elif box.yMin() <= die.yMin():
        side = "south"
    else:
        side = "inside"
    if side != expected:
        wrong.append("%s:%s" % (name, side))
    if layers.index(box.getTechLayer().getName()) > limit:
        too_high.append(name)
check("pins placed", not loose, " ".join(loose[:8]) or "all")
check("pin sides", not wrong, " ".join(wrong[:8]) or "every interface on its side")
check("pin layers", not too_high, " ".join(too_high[:8]) or "at or below " + ROUTING_LAYER[level])

# routing layers in the flow's settings and in the database
setting = config_value(options.config, "MAX_ROUTING_LAYER")
check("routing layer setting", setting == ROUTING_LAYER[level], "MAX_ROUTING_LAYER = %s" % setting)
high_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for layer, _ in segments(net):
        if layer is not None and layers.index(layer.getName()) > limit:
            high_wires.add(net.getName())
            break
check("signal wires", not high_wires, "%d nets above %s" % (len(high_wires), ROUTING_LAYER[level]))
supply_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        supply_layers |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
top_supply = max(supply_layers, key=layers.index) if supply_layers else "none"
check("supply layers", SUPPLY_LAYERS[level] <= supply_layers and top_supply in SUPPLY_LAYERS[level],
      "grid on %s" % " ".join(sorted(supply_layers, key=layers.index)))
pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
              for pin in bterm.getBPins() for box in pin.getBoxes()}
if level != "mardan_tc":
    check("supply pins", pin_layers == {"M6"}, "on " + (" ".join(sorted(pin_layers)) or "none"))

# scan flops, enable and chains
flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
check("scan flops", not plain, "%d flops, %d without a scan twin" % (len(flops), len(plain)))
enable = block.findBTerm("scan_en")
enabled = {term.getInst().getName() for term in reach(enable.getNet() if enable else None, "SE")[0]}
off_enable = [inst.getName() for inst in flops if inst.getName() not in enabled]
check("scan enable", not off_enable, "%d of %d scan flops off scan_en" % (len(off_enable), len(flops)))
visited = set()
lengths = []
broken = []
for chain in range(CHAINS):
    port = block.findBTerm("scan_in[%d]" % chain)
    out = block.findBTerm("scan_out[%d]" % chain)
    net = port.getNet() if port else None
    length = 0
    last = None
    ends = False
    while net is not None:
        loads, ports = reach(net, "SI")
        if out is not None and out.getName() in ports:
            ends = not loads
            break
        if len(loads) != 1 or loads[0].getInst().getName() in visited:
            break
        last = loads[0].getInst()
        visited.add(last.getName())
        length += 1
        net = last.findITerm("QN").getNet()
    if not ends:
        broken.append("%d open after %d" % (chain, length))
    elif last is not None and "sync_stage1" in last.getName():
        broken.append("%d ends on a synchronizer" % chain)
    lengths.append(length)
check("scan chains", not broken and len(visited) == len(flops),
      "%d chains of %s flops, %d of %d flops on a chain %s"
      % (CHAINS, "/".join(str(n) for n in lengths), len(visited), len(flops), " ".join(broken)))
check("chain balance", max(lengths) - min(lengths) <= max(2, max(lengths) // 50),
      "longest %d, shortest %d" % (max(lengths), min(lengths)))

print("check_floorplan %s: %s" % (level, "FAIL " + " ".join(failures) if failures else "PASS"))
sys.exit(1 if failures else 0)
