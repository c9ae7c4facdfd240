import os
import re
import sys

# Under plain python3 the script runs itself again inside OpenROAD, which
# provides the odb module.
try:
    import odb
except ImportError:
    if os.environ.get("CHECK_FLOORPLAN_IN_OPENROAD"):
        print("check_floorplan: openroad -python provides no odb module")
        sys.exit(1)
    os.environ["CHECK_FLOORPLAN_IN_OPENROAD"] = "1"
    try:
        os.execvp("openroad", ["openroad", "-no_init", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:])
    except OSError as error:
        print(f"check_floorplan: cannot start openroad: {error}")
        sys.exit(1)

CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "config.mk")

# Each design's macro rows from the south, and the side that their pins
# face, by instance name. VARIANT names the design, tnr by default.
DESIGNS = {
    "tnr": [
        (r"lb_cur_[0-3]", "north"),
        (r"lb_ref_[0-3]", "south"),
        (r"label_row|merge_table|region_stats", "north"),
        (r"label_map_[01]|ghost_mask", "south"),
    ],
    "tnr_sp": [
        (r"lb_cur_[0-2]", "south"),
        (r"lb_ref_[0-2]", "north"),
        (r"lb_cur_3|lb_ref_3", "south"),
        (r"label_row|merge_table|region_stats", "north"),
        (r"label_map_[01]|ghost_mask", "south"),
    ],
}
VARIANT = os.environ.get("VARIANT", "tnr")
if VARIANT not in DESIGNS:
    print(f"check_floorplan: no design {VARIANT}")
    sys.exit(1)
MACRO_PINS = dict(DESIGNS[VARIANT])
MACRO_ROWS = [pattern for pattern, _ in DESIGNS[VARIANT]]
MACRO_COUNT = 14


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def stream(name, width):
    return bus(f"{name}_tdata", width) + [f"{name}_tvalid", f"{name}_tready",
                                          f"{name}_tlast", f"{name}_tuser"]


SOUTH_ORDER = stream("s_pix", 24) + stream("s_ref", 32) + stream("m_wb", 32) + stream("m_dm", 24)
NORTH_PINS = (["ring_in_valid", "ring_in_ready", "ring_out_valid", "ring_out_ready"]
              + bus("ring_in_data", 32) + bus("ring_out_data", 32)
              + ["scan_en", "scan_mode"] + bus("scan_in", 9) + bus("scan_out", 9))
WEST_PINS = ["clk_core", "rst_core_n", "clk_ring", "rst_ring_n"]
CHAINS = {"clk_core": 8, "clk_ring": 1}
RING_CHAIN = 8


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def macro_key(inst, table):
    for pattern in table:
        if re.search(rf"(^|[./])({pattern})[./](g_[a-z0-9_]+[./])?u_macro$", inst.getName()):
            return pattern
    return None


def clock_source(net, memo):
    """The clock port behind a clock net, through buffers, inverters, delay cells and gates."""
    if net is None:
        return None
    name = net.getName()
    if name in memo:
        return memo[name]
    source = None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            source = bterm.getName()
    if source is None:
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            cell = inst.getMaster().getName()
            if re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell):
                source = clock_source(inst.findITerm("A").getNet(), memo)
            elif re.match(r"sg13g2_s?lgcp", cell):
                source = clock_source(inst.findITerm("CLK").getNet(), memo)
    memo[name] = source
    return source


def is_buffer(inst):
    """Repair buffers and the hold repair's delay cells, which pass the chain on unchanged."""
    return re.match(r"sg13g2_(buf_\d+|dlygate4sd[123]_1)$", inst.getMaster().getName()) is not None


def origin(net):
    """The net behind a chain of buffers, as repair and port buffering leave it."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not is_buffer(drivers[0].getInst()):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def reached_ports(net, depth=0):
    """Output ports that a net reaches through buffers."""
    if net is None or depth > 20:
        return set()
    ports = {bterm.getName() for bterm in net.getBTerms()}
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            ports |= reached_ports(iterm.getInst().findITerm("X").getNet(), depth + 1)
    return ports


def main():
    if len(sys.argv) != 2:
        print("usage: openroad -python scripts/check_floorplan.py DATABASE.odb")
        return 1
    settings = read_settings(CONFIG)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    if db.getChip() is None:
        print(f"check_floorplan: {sys.argv[1]} holds no design")
        return 1
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDbUnitsPerMicron()
    check = Check()

    die = block.getDieArea()
    core = block.getCoreArea()
    insts = block.getInsts()
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts
             if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() != "NONE"]

    # utilization: cells without fill or decap, plus macros, over the core
    def area(inst):
        return inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit ** 2

    target = float(settings["CORE_UTILIZATION"])
    used = sum(area(inst) for inst in insts
               if inst.getMaster().isBlock() or inst.getMaster().getType() == "CORE")
    utilization = 100 * used / (core.dx() * core.dy() / unit ** 2)
    check.expect(abs(utilization - target) <= 2.0,
                 f"utilization {utilization:.2f}% is outside {target:.0f} +- 2 points")

    # die aspect
    aspect = float(settings["DIE_ASPECT_RATIO"])
    ratio = die.dx() / die.dy()
    check.expect(abs(ratio / aspect - 1) <= 0.02,
                 f"die aspect {ratio:.3f} is more than 2% from {aspect}")

    # pins
    def edge(bterm):
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() == "NONE":
            return None, None
        box = pins[0].getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if box.yMin() <= die.yMin():
            return "south", x
        if box.yMax() >= die.yMax():
            return "north", x
        if box.xMin() <= die.xMin():
            return "west", y
        if box.xMax() >= die.xMax():
            return "east", y
        return "inside", None

    stated = {name: "south" for name in SOUTH_ORDER}
    stated.update({name: "north" for name in NORTH_PINS})
    stated.update({name: "west" for name in WEST_PINS})
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, position = edge(bterm)
        places[name] = position
        if check.expect(name in stated, f"port {name} has no stated edge"):
            check.expect(side == stated[name], f"port {name} is on the {side} edge, not the {stated[name]}")
    for name in stated:
        check.expect(name in places, f"port {name} is missing")
    south = [places.get(name) for name in SOUTH_ORDER]
    if None not in south:
        for west, east, position_west, position_east in zip(SOUTH_ORDER, SOUTH_ORDER[1:], south, south[1:]):
            check.expect(position_west < position_east, f"south pin {east} is not east of {west}")

    # macro placement
    manufacturing_grid = tech.getManufacturingGrid()
    check.expect(len(macros) == MACRO_COUNT, f"{len(macros)} macros, expected {MACRO_COUNT}")
    boxes = []
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        boxes.append((name, box))
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"macro {name} is not fixed ({inst.getPlacementStatus()})")
        check.expect(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                     and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(),
                     f"macro {name} is not inside the core")
        x, y = inst.getLocation()
        check.expect(x % manufacturing_grid == 0 and y % manufacturing_grid == 0,
                     f"macro {name} is off the manufacturing grid")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            overlap = (box.xMin() < other_box.xMax() and other_box.xMin() < box.xMax()
                       and box.yMin() < other_box.yMax() and other_box.yMin() < box.yMax())
            check.expect(not overlap, f"macros {name} and {other} overlap")

    # orientation: the signal pins face the stated band
    for inst in macros:
        key = macro_key(inst, MACRO_PINS)
        if not check.expect(key is not None, f"macro {inst.getName()} matches no row of the floorplan"):
            continue
        pin_y = [(term.getBBox().yMin() + term.getBBox().yMax()) / 2 for term in inst.getITerms()
                 if term.getSigType() == "SIGNAL" and term.getMTerm().getMPins()]
        box = inst.getBBox()
        middle = (box.yMin() + box.yMax()) / 2
        facing = "north" if sum(pin_y) / len(pin_y) > middle else "south"
        check.expect(facing == MACRO_PINS[key],
                     f"macro {inst.getName()} ({inst.getOrient()}) has its pins to the {facing}, "
                     f"not the {MACRO_PINS[key]}")

    # row order from the south
    rows = []
    for pattern in MACRO_ROWS:
        members = [inst.getBBox() for inst in macros if macro_key(inst, [pattern]) == pattern]
        if members:
            rows.append((pattern, min(box.yMin() for box in members), max(box.yMax() for box in members)))
    for (lower, _, lower_top), (upper, upper_bottom, _) in zip(rows, rows[1:]):
        check.expect(lower_top <= upper_bottom, f"macro row {upper} does not lie north of {lower}")

    # halos
    halo = int(float(settings["MACRO_HALO"]) * unit)
    cell_boxes = []
    for cell in cells:
        cell_box = cell.getBBox()
        cell_boxes.append((cell.getName(), cell_box.xMin(), cell_box.yMin(), cell_box.xMax(), cell_box.yMax()))
    for inst in macros:
        box = inst.getBBox()
        left, bottom = box.xMin() - halo, box.yMin() - halo
        right, top = box.xMax() + halo, box.yMax() + halo
        for name, x_min, y_min, x_max, y_max in cell_boxes:
            if x_max > left and x_min < right and y_max > bottom and y_min < top:
                check.expect(False, f"cell {name} lies within {halo / unit:g} um of {inst.getName()}")
                break

    # routing layers for signals
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getType() == "ROUTING"}
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layer = settings.get(key)
        if check.expect(layer in levels, f"{key} is {layer}, not a routing layer"):
            check.expect(levels["Metal1"] <= levels[layer] <= levels["Metal5"],
                         f"{key} is {layer}, outside Metal1 to Metal5")

    # scan chains, once the registers are placed and stitched
    scan_note = "not judged: no placed cells yet, so the chains are not stitched"
    if cells:
        chains = block.getDft().getScanChains()
        count = {clock: 0 for clock in CHAINS}
        memo = {}
        lengths = []
        check.expect(len(chains) == sum(CHAINS.values()),
                     f"{len(chains)} scan chains declared, expected {sum(CHAINS.values())}")
        for chain in chains:
            partitions = chain.getScanPartitions()
            clock = partitions[0].getName() if partitions else None
            members = [scan_inst.getInst() for partition in partitions
                       for scan_list in partition.getScanLists() for scan_inst in scan_list.getScanInsts()]
            if not check.expect(clock in CHAINS and members, f"scan chain for '{clock}' is not declared with registers"):
                continue
            count[clock] += 1
            first = origin(members[0].findITerm("SCD").getNet())
            ports = [bterm.getName() for bterm in first.getBTerms()] if first else []
            match = re.fullmatch(r"scan_in\[(\d+)\]", ports[0]) if ports else None
            if not check.expect(match is not None, f"a {clock} chain does not start at a scan_in port"):
                continue
            index = int(match.group(1))
            check.expect(chain.getName() == f"chain_{index}",
                         f"chain '{chain.getName()}' starts at scan_in[{index}]")
            check.expect((index == RING_CHAIN) == (clock == "clk_ring"),
                         f"scan_in[{index}] drives a {clock} chain; the constraints put chain {RING_CHAIN} on clk_ring")
            previous = first
            for inst in members:
                scan_in = origin(inst.findITerm("SCD").getNet())
                if not check.expect(scan_in is not None and previous is not None
                                    and scan_in.getId() == previous.getId(),
                                    f"chain {index} is not stitched at {inst.getName()}"):
                    break
                source = clock_source(inst.findITerm("CLK").getNet(), memo)
                check.expect(source == clock, f"{inst.getName()} in chain {index} is clocked by {source}, not {clock}")
                previous = inst.findITerm("Q").getNet()
            check.expect(f"scan_out[{index}]" in reached_ports(previous), f"chain {index} does not end at scan_out[{index}]")
            lengths.append(f"{index}:{clock}:{len(members)}")
        for clock, expected in CHAINS.items():
            check.expect(count[clock] == expected, f"{count[clock]} scan chains on {clock}, expected {expected}")
        scan_note = "chains " + " ".join(sorted(lengths, key=lambda text: int(text.split(":")[0])))

    print(f"check_floorplan: {VARIANT}, {sys.argv[1]}")
    print(f"  utilization {utilization:.2f}%, die aspect {ratio:.3f}, {len(macros)} macros, "
          f"{len(cells)} placed cells")
    print(f"  scan: {scan_note}")
    if check.failures:
        for failure in check.failures[:50]:
            print(f"  FAIL {failure}")
        if len(check.failures) > 50:
            print(f"  ... and {len(check.failures) - 50} more")
        print(f"check_floorplan: {len(check.failures)} failures")
        return 1
    print("check_floorplan: pass")
    return 0


sys.exit(main())
