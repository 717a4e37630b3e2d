import argparse
import json
import math
import os
import re

import odb

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
OUTLINES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "outlines.json")
EDGE_SIDES = {"left": "west", "right": "east", "top": "north", "bottom": "south"}


class Outline:
    # the level's frozen die, its core inside the edge, and the side of each port group
    def __init__(self, level):
        with open(OUTLINES) as stream:
            figures = json.load(stream)[level]
        self.level = level
        self.die_width, self.die_height = figures["die"]
        self.edge = figures["edge"]
        self.core_x = self.edge
        self.core_y = self.edge
        self.core_width = round(self.die_width - 2 * self.edge, 4)
        self.core_height = round(self.die_height - 2 * self.edge, 4)
        self.utilization = figures.get("utilization")
        self.partitions = figures.get("partitions", {})
        self.sides = {side: [re.compile(pattern) for pattern in patterns]
                      for side, patterns in figures["sides"].items()}

    def die(self):
        return (0.0, 0.0, self.die_width, self.die_height)

    def core(self):
        return (self.core_x, self.core_y, self.core_x + self.core_width, self.core_y + self.core_height)

    def side(self, port):
        found = [side for side, patterns in self.sides.items() if any(regex.match(port) for regex in patterns)]
        return found[0] if len(found) == 1 else None

    def misfits(self, design):
        # what keeps a synthesized netlist out of this outline, or nothing
        faults = []
        if self.utilization is not None:
            cell_area, _, _ = design.cell_area()
            needed = (cell_area + design.macro_area()) / self.utilization
            available = self.core_width * self.core_height
            if needed > available:
                faults.append("needs a core of %.1f um2 at %.0f%%, the frozen core has %.1f um2 (%.3f x %.3f um)"
                              % (needed, 100 * self.utilization, available, self.core_width, self.core_height))
        for master, count in sorted(self.partitions.items()):
            frozen = Outline(master)
            instances = design.macros(master)
            if len(instances) != count:
                faults.append("expected %d %s, found %d" % (count, master, len(instances)))
            for inst in instances:
                width, height = design.size(inst)
                if abs(width - frozen.die_width) > 1e-3 or abs(height - frozen.die_height) > 1e-3:
                    faults.append("%s view is %.3f x %.3f um, its frozen outline %.3f x %.3f um"
                                  % (inst.getName(), width, height, frozen.die_width, frozen.die_height))
        return faults


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--odb", required=True, help="synthesized database")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    return parser.parse_args()


def snap(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


class Design:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def microns(self, value):
        return value / self.dbu

    def macros(self, master_name=None):
        found = []
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not master.isBlock():
                continue
            if master_name is None or master.getName() == master_name:
                found.append(inst)
        return sorted(found, key=lambda inst: inst.getName())

    def size(self, inst):
        master = inst.getMaster()
        return self.microns(master.getWidth()), self.microns(master.getHeight())

    def macro_area(self):
        return sum(w * h for w, h in (self.size(inst) for inst in self.macros()))

    def cell_area(self):
        # flops are counted as their scan twins, which replace them in the floorplan step
        area = 0.0
        flops = 0
        cells = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            twin = SCAN_TWIN.match(master.getName())
            if twin:
                master = self.db.findMaster("SDFHx%s_ASAP7_75t_%s" % twin.groups())
                flops += 1
            cells += 1
            area += self.microns(master.getWidth()) * self.microns(master.getHeight())
        return area, cells, flops

    def ports(self, *patterns):
        names = [bterm.getName() for bterm in self.block.getBTerms()]
        chosen = []
        for pattern in patterns:
            regex = re.compile(pattern)
            chosen += [name for name in names if regex.match(name) and name not in chosen]
        return sorted(chosen, key=port_order)

    def unassigned_ports(self, assigned):
        return [bterm.getName() for bterm in self.block.getBTerms()
                if bterm.getName() not in assigned and bterm.getSigType() not in ("POWER", "GROUND")]


def port_order(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


class Script:
    def __init__(self, folder, outline=None):
        self.folder = folder
        self.frozen = outline
        self.macro_lines = []
        self.pin_lines = []
        self.make_lines = []
        self.wrong_sides = []
        os.makedirs(folder, exist_ok=True)

    def outline(self, die, core):
        self.make_lines.append("export DIE_AREA = %.3f %.3f %.3f %.3f" % die)
        self.make_lines.append("export CORE_AREA = %.3f %.3f %.3f %.3f" % core)

    def place_macro(self, name, x, y, orientation):
        self.macro_lines.append("place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s"
                                % (name, x, y, orientation))

    def macro_comment(self, text):
        self.macro_lines.append("")
        self.macro_lines.append("# " + text)

    def macro_line(self, text):
        self.macro_lines.append(text)

    def pins(self, side, low, high, names, label):
        if not names:
            return
        if self.frozen is not None:
            self.wrong_sides += ["%s:%s" % (name, EDGE_SIDES[side]) for name in names
                                 if self.frozen.side(name) != EDGE_SIDES[side]]
        self.pin_lines.append("")
        self.pin_lines.append("# " + label)
        self.pin_lines.append("set_io_pin_constraint -region %s:%.3f-%.3f -pin_names {%s}"
                              % (side, low, high, " ".join(names)))

    def write(self, summary):
        if self.wrong_sides:
            raise SystemExit("ports off their frozen sides: " + " ".join(self.wrong_sides[:12]))
        # files are rewritten only when their text changes, since the flow judges stages by dates
        def keep(name, text):
            path = os.path.join(self.folder, name)
            if os.path.exists(path):
                with open(path) as stream:
                    if stream.read() == text:
                        return
            with open(path, "w") as stream:
                stream.write(text)

        keep("floorplan.mk", "\n".join(self.make_lines) + "\n")
        keep("macros.tcl", "\n".join(self.macro_lines).lstrip("\n") + "\n")
        keep("pins.tcl", "\n".join(self.pin_lines).lstrip("\n") + "\n")
        keep("summary.txt", "".join("%-28s %s\n" % (key, value) for key, value in summary))
        for key, value in summary:
            print("%-28s %s" % (key, value))
