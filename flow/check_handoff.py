#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# nominal voltage (V) and temperature (C) that the timing model takes from the cell libraries
CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}

# case analysis on the test controls and core clock period (ps) of each mode
MODES = {"func": ("0", 909.0), "shift": ("1", 10000.0)}
TEST_CONTROLS = ("scan_en", "test_mode")

GDS_HEADER = b"\x00\x06\x00\x02"


def view_names(level):
    return ([f"{level}.gds", f"{level}.lef"]
            + [f"{level}_{corner}.lib" for corner in CORNERS]
            + [f"{level}.v", f"{level}.spef"]
            + [f"{level}_{mode}.sdc" for mode in MODES])


def check_gds(path, level):
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            return ["not a GDSII stream"]
    try:
        import klayout.db
    except ImportError:
        return ["can't be read, the klayout Python module is not installed"]
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return [f"can't be read ({str(error).splitlines()[0]})"]
    top_cells = sorted(cell.name for cell in layout.top_cells())
    if level not in top_cells:
        return [f"top cells are {', '.join(top_cells) or 'none'}, none of them {level}"]
    return []


# port bits of the level's module, and the body that follows its header
def netlist_module(text, level):
    match = re.search(rf"^\s*module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^\s*endmodule",
                      text, re.S | re.M)
    if not match:
        return None, None
    body = match.group(2)
    ports = {}
    for msb, lsb, names in re.findall(
            r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports[name] = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports[name] = [name]
    return ports, body


def net_names(expression):
    return [re.sub(r"\s+", "", name)
            for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", expression)]


# output pins of the standard cells, and cells that pass a chain on unchanged or inverted
OUTPUT_PINS = {"Y", "Q", "QN", "L", "H"}
REPEATERS = ("BUF", "INV", "HB")


def check_netlist(path, level):
    text = path.read_text(errors="replace")
    ports, body = netlist_module(text, level)
    if ports is None:
        return ["no module " + level], None
    faults = []

    if not re.search(r"^\s*SDFH\w*\s+\S+\s*\(", text, re.M):
        faults.append("no scan flop (SDFH*)")

    # drivers and loads of every net, by cell and pin, and the nets that assign statements join
    drivers = {}
    loads = {}
    aliases = {}
    for statement in re.sub(r"\(\*.*?\*\)", "", body).split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assign:
            left, right = (re.sub(r"\s+", "", side) for side in assign.groups())
            aliases.setdefault(left, []).append(right)
            aliases.setdefault(right, []).append(left)
            continue
        instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("input", "output", "inout", "wire", "reg"):
            continue
        cell = instance.group(1)
        pins = {pin: net_names(expression) for pin, expression
                in re.findall(r"\.\s*(\\?\S+?)\s*\(([^()]*)\)", instance.group(3))}
        for pin, nets in pins.items():
            table = drivers if pin in OUTPUT_PINS or pin == "scan_out" else loads
            for net in nets:
                table.setdefault(net, []).append((cell, pin, pins))

    # A scan input must reach the SI pin of a scan flop or a partition's scan_in, and a scan output
    # must come from a scan flop or a partition's scan_out, through repeaters at most.
    def reaches(bit, table, ends, onward_pins):
        seen = set()
        todo = [bit]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            todo += aliases.get(net, [])
            for cell, pin, pins in table.get(net, []):
                if ends(cell, pin):
                    return True
                if cell.startswith(REPEATERS):
                    todo += [onward for name in onward_pins for onward in pins.get(name, [])]
        return False

    def scan_input_end(cell, pin):
        return (cell.startswith("SDFH") and pin == "SI") or pin == "scan_in"

    def scan_output_end(cell, pin):
        return (cell.startswith("SDFH") and pin in OUTPUT_PINS) or pin == "scan_out"

    for port, table, ends, onward_pins, wanted in (
            ("scan_in", loads, scan_input_end, ("Y",), "no scan flop reached from"),
            ("scan_out", drivers, scan_output_end, ("A",), "no scan flop drives")):
        if port not in ports:
            faults.append(f"no {port} port")
            continue
        open_bits = [bit for bit in ports[port] if not reaches(bit, table, ends, onward_pins)]
        if open_bits:
            faults.append(f"{wanted} {' '.join(open_bits)}")
    return faults, ports


def check_lef(path, level, ports):
    text = path.read_text(errors="replace")
    match = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$(.*?)^\s*END\s+{re.escape(level)}\s*$",
                      text, re.S | re.M)
    if not match:
        return [f"no MACRO {level}"]
    body = match.group(1)
    faults = []
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size or float(size.group(1)) <= 0 or float(size.group(2)) <= 0:
        faults.append(f"MACRO {level} has no SIZE")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", body, re.M))
    if not pins:
        faults.append(f"MACRO {level} has no PIN")
    elif ports:
        missing = sorted(bit for bits in ports.values() for bit in bits if bit not in pins)
        if missing:
            shown = " ".join(missing[:4]) + (f" and {len(missing) - 4} more" if len(missing) > 4 else "")
            faults.append(f"no PIN for netlist port {shown}")
    return faults


def check_liberty(path, level, corner):
    text = path.read_text(errors="replace")
    faults = []
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text)
    if not cell:
        faults.append(f"no cell {level}")
    elif not re.search(r"\bpin\s*\(", text[cell.end():]) or not re.search(r"\btiming\s*\(", text[cell.end():]):
        faults.append(f"cell {level} has no pin with timing")

    found = []
    for attribute in ("nom_voltage", "nom_temperature"):
        value = re.search(rf"\b{attribute}\s*:\s*([-+\d.eE]+)\s*;", text)
        found.append(float(value.group(1)) if value else None)
    voltage, temperature = CORNERS[corner]
    if None in found:
        faults.append("no nom_voltage or nom_temperature")
    elif abs(found[0] - voltage) > 1e-3 or abs(found[1] - temperature) > 1e-3:
        faults.append(f"nominal {found[0]:g} V and {found[1]:g} C, the {corner} corner is "
                      f"{voltage:g} V and {temperature:g} C")
    return faults


def check_spef(path, level):
    design = None
    has_nets = False
    with open(path, errors="replace") as stream:
        for line in stream:
            if design is None and line.startswith("*DESIGN"):
                design = line[len("*DESIGN"):].strip().strip('"')
            elif line.startswith("*D_NET"):
                has_nets = True
                break
    faults = []
    if design is None:
        faults.append("no *DESIGN")
    elif design != level:
        faults.append(f"design is {design}, expected {level}")
    if not has_nets:
        faults.append("no *D_NET")
    return faults


def check_sdc(path, level, mode):
    text = path.read_text(errors="replace")
    faults = []
    design = re.search(r"^\s*current_design\s+(\S+)", text, re.M)
    if not design or design.group(1) != level:
        faults.append(f"current_design is not {level}")

    case_value, period = MODES[mode]
    clock = re.search(r"^\s*create_clock\s+.*-name\s+core_clk\b.*$", text, re.M)
    if not clock:
        faults.append("no core_clk")
    else:
        clock_period = re.search(r"-period\s+([\d.]+)", clock.group(0))
        if not clock_period or abs(float(clock_period.group(1)) - period) > 1e-3:
            faults.append(f"core_clk period is not {period:g} ps")

    cases = {}
    for value, ports in re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\s*\]",
                                   text, re.M):
        for port in ports.split():
            cases[port] = value
    for port in TEST_CONTROLS:
        if port not in cases:
            faults.append(f"no set_case_analysis {case_value} on {port}")
        elif cases[port] != case_value:
            faults.append(f"set_case_analysis {cases[port]} on {port}, expected {case_value}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("folder", type=Path)
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.folder

    faults = []
    if not folder.is_dir():
        faults.append((str(folder), "missing"))
    else:
        names = view_names(level)
        present = {}
        found = {}
        for name in names:
            path = folder / name
            if not path.is_file():
                found[name] = ["missing"]
            elif path.stat().st_size == 0:
                found[name] = ["empty"]
            else:
                present[name] = path

        # the netlist first, since the abstract's pins are held to its ports
        ports = None
        if f"{level}.v" in present:
            found[f"{level}.v"], ports = check_netlist(present[f"{level}.v"], level)
        for name, path in present.items():
            corner_or_mode = name[len(level) + 1:].rsplit(".", 1)[0]
            if name.endswith(".gds"):
                found[name] = check_gds(path, level)
            elif name.endswith(".lef"):
                found[name] = check_lef(path, level, ports)
            elif name.endswith(".lib"):
                found[name] = check_liberty(path, level, corner_or_mode)
            elif name.endswith(".spef"):
                found[name] = check_spef(path, level)
            elif name.endswith(".sdc"):
                found[name] = check_sdc(path, level, corner_or_mode)
        for name in names:
            faults += [(name, fault) for fault in found.get(name, [])]

        for path in sorted(folder.iterdir()):
            if path.name not in names:
                faults.append((path.name, "not a hand-off view"))

    for name, fault in faults:
        print(f"FAIL {name}: {fault}")
    if faults:
        print(f"HANDOFF {level} FAIL, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {folder}")
        return 1
    print(f"HANDOFF {level} PASS, {len(view_names(level))} views in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
