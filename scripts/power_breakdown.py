import argparse
import glob
import json
import os
import re
import sys


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


# liberty input pin capacitance in pF, by cell and pin
def read_liberty(path, caps):
    if not os.path.isfile(path):
        fail(f"{path}: no such Liberty file")
    cell = None
    bus = None
    bus_depth = None
    pin = None
    pin_depth = None
    depth = 0
    with open(path) as lines:
        for line in lines:
            found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
            found = re.match(r"\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if found and cell:
                bus = found.group(1)
                bus_depth = depth
            found = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]:]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                pin_depth = depth
            found = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)", line)
            if found and cell:
                value = float(found.group(1))
                if pin:
                    bits = re.match(r"(\w+)\[(\d+):(\d+)\]$", pin)
                    if bits:
                        low, high = sorted((int(bits.group(2)), int(bits.group(3))))
                        for bit in range(low, high + 1):
                            caps.setdefault(cell, {})[f"{bits.group(1)}[{bit}]"] = value
                    else:
                        caps.setdefault(cell, {})[pin] = value
                elif bus:
                    caps.setdefault(cell, {})[bus + "[]"] = value
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if bus is not None and depth <= bus_depth:
                bus = None
    return caps


def pin_capacitance(caps, cell, pin):
    pins = caps.get(cell, {})
    if pin in pins:
        return pins[pin]
    bus = re.sub(r"\[\d+\]$", "[]", pin)
    if bus in pins:
        return pins[bus]
    return None


# nets of the extracted layout: {name: (wire_pf, [(inst, pin, dir, cell)], [port])}
def read_spef(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such SPEF file")
    names = {}
    nets = {}
    section = None
    current = None
    divider = "/"

    def resolve(token):
        if token.startswith("*"):
            key = token[1:]
            if key not in names:
                fail(f"{path}: name map has no entry {token}")
            return names[key]
        return token

    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot read '{line}'")
                current = [number(fields[2], path), [], []]
                nets[resolve(fields[1])] = current
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) != 2:
                    fail(f"{path}: cannot read '{line}'")
                names[fields[0][1:]] = fields[1]
            elif section == "conn" and line.startswith("*I "):
                fields = line.split()
                if len(fields) < 3 or ":" not in fields[1]:
                    fail(f"{path}: cannot read '{line}'")
                inst, pin = fields[1].rsplit(":", 1)
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                current[1].append((resolve(inst).replace(divider, "/").replace("\\", ""), pin, fields[2], cell))
            elif section == "conn" and line.startswith("*P "):
                fields = line.split()
                current[2].append(resolve(fields[1]))
    if not nets:
        fail(f"{path}: no nets")
    return nets


def read_instances(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such power table")
    table = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for index, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{index}: expected 6 fields, got {len(fields)}")
            where = f"{path}:{index}"
            table[fields[0]] = (fields[1], *(number(field, where) for field in fields[2:]))
    if not table:
        fail(f"{path}: no instances")
    return table


def is_buffer(cell):
    return re.match(r"sg13g2_(buf_|inv_|dlygate)", cell) is not None


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dll|dlh)", cell) is not None


# clock nets, traced from the clock ports through buffers, inverters and gates
def clock_nets(nets):
    driver_of = {}
    loads_of = {}
    for name, (wire, pins, ports) in nets.items():
        for inst, pin, direction, cell in pins:
            if direction == "O":
                driver_of[(inst, pin)] = name
            else:
                loads_of.setdefault(name, []).append((inst, pin, cell))
    outputs = {}
    for (inst, pin), name in driver_of.items():
        outputs.setdefault(inst, []).append((pin, name))
    found = set()
    queue = [name for name, (wire, pins, ports) in nets.items() if set(ports) & {"clk_core", "clk_ring"}]
    if not queue:
        fail("no net reaches the ports clk_core or clk_ring")
    while queue:
        name = queue.pop()
        if name in found:
            continue
        found.add(name)
        for inst, pin, cell in loads_of.get(name, []):
            if is_buffer(cell) or (cell.startswith("sg13g2_slgcp") and pin == "CLK"):
                for output, net in outputs.get(inst, []):
                    queue.append(net)
    return found, outputs


TREE_ROLES = [
    ("trunk", r"clkbuf_trunk_"),
    ("macro branch", r"clkbuf_macro_"),
    ("balance padding", r"clkbuf_pad_"),
    ("far and branch buffers", r"clkbuf_(far|branch)_"),
    ("leaf buffers", r"clkbuf_leaf_"),
    ("dummy loads", r"clkload"),
]


def classify(inst, cell, drives_clock, loads_clock):
    base = inst.rsplit("/", 1)[-1] if not inst.startswith("clk") else inst
    if cell.startswith("RM_IHPSG13"):
        return "line memories" if re.match(r"u_lines/lb_", inst) else "other SRAMs"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if is_register(cell):
        return "registers"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill and antenna"
    if drives_clock or (loads_clock and is_buffer(cell)):
        for role, pattern in TREE_ROLES:
            if re.match(pattern, inst):
                return f"tree: {role}"
        if re.match(r"clkbuf_", inst):
            return "tree: builder's other buffers"
        return "tree: repair on clock nets"
    if re.match(r"hold[0-9]", base) or cell.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if re.match(r"(input|output)[0-9]", base):
        return "port buffers"
    if is_buffer(cell) and re.match(r"(place|wire|max_|fanout|load_slew|load|split|rebuffer|rebuf|clone|gate)", base):
        return "repair buffers"
    return "other logic"


def breakdown(run):
    table = read_instances(os.path.join(run, "power", "instances.tsv"))
    nets = read_spef(os.path.join(run, "parasitics", "typ_1p20V_25C.spef"))
    caps = {}
    for path in LIBERTY:
        read_liberty(path, caps)
    clocks, outputs = clock_nets(nets)

    pin_cap = {}
    for name, (wire, pins, ports) in nets.items():
        total = 0.0
        for inst, pin, direction, cell in pins:
            if direction == "O":
                continue
            value = pin_capacitance(caps, cell, pin)
            if value is None:
                fail(f"no Liberty capacitance for {cell}/{pin} on net {name}")
            total += value
        pin_cap[name] = total

    loads_clock = set()
    for name in clocks:
        for inst, pin, direction, cell in nets[name][1]:
            if direction != "O":
                loads_clock.add(inst)

    classes = {}
    for inst, (cell, internal, switching, leakage, total) in table.items():
        driven = [net for pin, net in outputs.get(inst, [])]
        drives_clock = any(net in clocks for net in driven)
        name = classify(inst, cell, drives_clock, inst in loads_clock)
        if name.startswith("tree:") or name == "clock gates":
            name = f"{name} ({cell.replace('sg13g2_', '')})"
        entry = classes.setdefault(name, {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                           "wire_pf": 0.0, "pin_pf": 0.0, "clock": False})
        entry["cells"] += 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{inst}: parts {internal + switching + leakage} differ from total {total}")
        for net in driven:
            entry["wire_pf"] += nets[net][0]
            entry["pin_pf"] += pin_cap[net]
            entry["clock"] = entry["clock"] or net in clocks
    return table, classes


def figures_of(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        fail(f"{path}: no sign-off report")
    with open(path) as file:
        figures = json.load(file).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path}: no power_mw figure")
    return figures


def group(name):
    if name.startswith("tree:") or name.startswith("clock gates"):
        return "clock tree"
    return name


def write(classes, figures, out):
    total = sum(entry["internal"] + entry["switching"] + entry["leakage"] for entry in classes.values())
    if abs(total * 1e3 - figures["power_mw"]) > 0.001 * figures["power_mw"]:
        fail(f"classes add up to {total * 1e3:.3f} mW, the run reports {figures['power_mw']:.3f} mW")
    rows = sorted(classes.items(), key=lambda item: (group(item[0]) != "clock tree", -(item[1]["internal"] + item[1]["switching"])))
    out.write("class\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tdriven_wire_pf\tdriven_pin_pf\n")
    for name, entry in rows:
        out.write(f"{name}\t{entry['cells']}\t{entry['internal'] * 1e3:.3f}\t{entry['switching'] * 1e3:.3f}\t"
                  f"{entry['leakage'] * 1e3:.4f}\t{(entry['internal'] + entry['switching'] + entry['leakage']) * 1e3:.3f}\t"
                  f"{entry['wire_pf']:.3f}\t{entry['pin_pf']:.3f}\n")
    sums = {}
    for name, entry in classes.items():
        key = group(name)
        sums.setdefault(key, [0, 0.0, 0.0])
        sums[key][0] += entry["cells"]
        sums[key][1] += entry["internal"] * 1e3
        sums[key][2] += entry["switching"] * 1e3
    out.write("\nsum\tcells\tinternal_mw\tswitching_mw\n")
    for key, (cells, internal, switching) in sorted(sums.items(), key=lambda item: -(item[1][1] + item[1][2])):
        out.write(f"{key}\t{cells}\t{internal:.3f}\t{switching:.3f}\n")
    out.write(f"total\t{sum(entry['cells'] for entry in classes.values())}\t{total * 1e3:.3f} mW\t"
              f"(run's power_mw {figures['power_mw']:.3f}, workload_ns {figures.get('workload_ns')})\n")


parser = argparse.ArgumentParser()
parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/tnr")
parser.add_argument("--out", help="table file; default: standard output")
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
LIBERTY = [os.path.join(platform, "sg13g2_stdcell_typ_1p20V_25C.lib")] + sorted(glob.glob(os.path.join(sram, "RM_IHPSG13_*_typ_1p20V_25C.lib")))

try:
    figures = figures_of(args.run)
    table, classes = breakdown(args.run)
    if args.out:
        with open(args.out, "w") as out:
            write(classes, figures, out)
    else:
        write(classes, figures, sys.stdout)
except BreakdownError as error:
    print(f"power_breakdown: {error}")
    sys.exit(1)
