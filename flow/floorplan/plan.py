import argparse
import math
import os
import re

import odb

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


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
    def __init__(self, folder):
        self.folder = folder
        self.macro_lines = []
        self.pin_lines = []
        self.make_lines = []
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
        self.pin_lines.append("")
        self.pin_lines.append("# " + label)
        self.pin_lines.append("set_io_pin_constraint -region %s:%.3f-%.3f -pin_names {%s}"
                              % (side, low, high, " ".join(names)))

    def write(self, summary):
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
