#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", __file__, *sys.argv[1:]])

# Partition utilization, 5 points either side for repair after placement
PORT_UTILIZATION = 54.0
PORT_UTILIZATION_TOLERANCE = 5.0

# Keep-out of the process monitor and thermal sensor
KEEPOUT_WIDTH = 40.0
KEEPOUT_HEIGHT = 60.0
KEEPOUT_LAYERS = [f"M{n}" for n in range(1, 8)]
KEEPOUT_TOLERANCE = 0.5

# Channels and die centre
CHANNEL_MAX = 12.0
CENTRE_SHARE = 0.1

# Routing and supply pin layers
TOP_LAYER = {"top": "M7", "port": "M5"}
SUPPLY_PIN_LAYER = "M5"

# Slice reach and central region
SLICE_REACH = 150.0
CENTRAL_PREFIXES = ("g_input", "u_allocator/", "u_crossbar/", "u_latency_monitor/")
CENTRAL_SPAN = (160.0, 300.0)
REGION_TOLERANCE = 2.0

# Scan chains
CHAIN_LENGTH_MAX = 1200
PORT_CHAINS = 4
TOP_CHAINS = 18
PORTS = 8


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def result(self, name, passed, detail):
        self.checks += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)

    def note(self, name, detail):
        print(f"INFO  {name}: {detail}", flush=True)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else 0


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def matching(block, pattern):
    expression = re.compile(pattern)
    return [bterm for bterm in block.getBTerms() if expression.fullmatch(bterm.getName())]


def placed_pins(bterms):
    return [bterm for bterm in bterms if bterm.getFirstPinPlacementStatus() != "NONE"]


# Check that each pattern's pins are on their side, listing the first few that are not
def check_sides(report, block, rules):
    wrong = []
    unmatched = []
    counted = 0
    for pattern, side in rules:
        pins = matching(block, pattern)
        if not pins:
            unmatched.append(pattern)
        for bterm in pins:
            counted += 1
            if bterm.getFirstPinPlacementStatus() == "NONE":
                wrong.append(f"{bterm.getName()} is not placed")
            elif pin_side(block, bterm) != side:
                wrong.append(f"{bterm.getName()} on {pin_side(block, bterm)}, expected {side}")
    ruled = [re.compile(pattern) for pattern, _ in rules]
    loose = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")
             and not any(rule.fullmatch(bterm.getName()) for rule in ruled)]
    problems = wrong[:6]
    if len(wrong) > 6:
        problems.append(f"{len(wrong) - 6} more")
    if unmatched:
        problems.append(f"{len(unmatched)} patterns match no pin, first {unmatched[0]}")
    if loose:
        problems.append(f"{len(loose)} pins have no side in the plan, first {loose[0]}")
    detail = f"{counted} pins on their sides" if not problems else "; ".join(problems)
    report.result("pin sides", not problems, detail)


def group_centre(block, pattern, axis):
    pins = placed_pins(matching(block, pattern))
    if not pins:
        return None
    values = [pin_centre(bterm)[axis] for bterm in pins]
    return microns(block, sum(values) / len(values))


def group_span(block, pattern, axis):
    pins = placed_pins(matching(block, pattern))
    values = [microns(block, pin_centre(bterm)[axis]) for bterm in pins]
    return (min(values), max(values)) if values else None


# Check that the groups run from north to south along an edge
def check_order(report, name, block, patterns):
    centres = [group_centre(block, pattern, 1) for pattern in patterns]
    if None in centres:
        report.result(name, False, "a group has no placed pin")
        return
    ordered = all(upper > lower for upper, lower in zip(centres, centres[1:]))
    listed = ", ".join(f"{y:.1f}" for y in centres)
    report.result(name, ordered, f"group centres from north {listed} um")


def check_top_pins(report, block):
    rules = []
    for port in range(PORTS):
        rules += [(f"rx{port}_.*", "west"), (f"mac{port}_clk", "west"), (f"mac{port}_rst_n", "west")]
        rules += [(f"lane{port}_.*", "east")]
        outer = "north" if port < PORTS // 2 else "south"
        chains = "|".join(str(chain) for chain in range(PORT_CHAINS * port, PORT_CHAINS * (port + 1)))
        rules += [(rf"scan_(in|out)\[({chains})\]", outer)]
    top_chains = "|".join(str(chain) for chain in range(PORTS * PORT_CHAINS, PORTS * PORT_CHAINS + TOP_CHAINS))
    rules += [(rf"scan_(in|out)\[({top_chains})\]", "south")]
    rules += [("status_.*", "east")]
    rules += [(name, "south") for name in ("core_clk", "core_rst_n", "test_mode", "scan_en")]
    check_sides(report, block, rules)

    check_order(report, "ingress order", block, [f"rx{port}_.*" for port in range(PORTS)])
    east = [f"lane{port}_.*" for port in range(4)] + ["status_.*"] + [f"lane{port}_.*" for port in range(4, PORTS)]
    check_order(report, "lane and status order", block, east)

    # Check each MAC clock and reset against its port's ingress pins
    apart = []
    for port in range(PORTS):
        span = group_span(block, f"rx{port}_.*", 1)
        for name in (f"mac{port}_clk", f"mac{port}_rst_n"):
            y = group_centre(block, re.escape(name), 1)
            if span is None or y is None or not span[0] - 2.0 <= y <= span[1] + 2.0:
                apart.append(name)
    report.result("MAC clocks beside their ports", not apart,
                  "each within 2 um of its port's ingress pins" if not apart else "apart: " + ", ".join(apart))

    # Check the core clock, reset and test pins at the south centre
    die = block.getDieArea()
    middle = microns(block, (die.xMin() + die.xMax()) / 2)
    reach = CENTRE_SHARE * microns(block, die.dx())
    off = []
    for name in ("core_clk", "core_rst_n", "test_mode", "scan_en"):
        x = group_centre(block, re.escape(name), 0)
        if x is None or abs(x - middle) > reach:
            off.append(name)
    report.result("core pins at the south centre", not off,
                  f"within {reach:.1f} um of x = {middle:.1f} um" if not off else "off centre: " + ", ".join(off))


def check_port_pins(report, block):
    rules = [("rx_.*", "west"), ("mac_clk", "west"), ("mac_rst_n", "west"), ("lane_.*", "east"),
             ("xbi_.*", "south"), ("xbo_.*", "south"), ("qcr_.*", "south"), ("cfg_.*", "south"),
             ("core_clk", "south"), ("core_rst_n", "south"), ("scan_.*", "north"), ("test_mode", "north")]
    check_sides(report, block, rules)

    # Check the halves of the spine side
    die = block.getDieArea()
    width = microns(block, die.dx())
    left = microns(block, die.xMin())
    halves = [("xbi_.*", left, left + width / 2), ("xbo_.*|qcr_.*", left + width / 2, left + width),
              ("cfg_.*|core_clk|core_rst_n", left + width / 4, left + 3 * width / 4)]
    outside = []
    for pattern, low, high in halves:
        span = group_span(block, pattern, 0)
        if span is None or span[0] < low or span[1] > high:
            outside.append(f"{pattern} spans {span} um, expected {low:.1f} to {high:.1f}")
    report.result("spine side order", not outside,
                  "crossbar input west, configuration centre, crossbar output east" if not outside
                  else "; ".join(outside))


def check_utilization(report, block, level):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area if core_area else 0.0
    if level == "port":
        low = PORT_UTILIZATION - PORT_UTILIZATION_TOLERANCE
        high = PORT_UTILIZATION + PORT_UTILIZATION_TOLERANCE
        report.result("utilization", low <= utilization <= high,
                      f"{utilization:.1f}% of {core_area:.0f} um2, target {PORT_UTILIZATION:.0f}% "
                      f"+/- {PORT_UTILIZATION_TOLERANCE:.0f}")
    else:
        report.note("utilization", f"{utilization:.1f}% of {core_area:.0f} um2, cells, taps and partitions; "
                    "the top has no utilization target")


def check_keepout(report, block):
    die = block.getDieArea()
    centre_x = microns(block, die.xMin() + die.dx() / 3)
    centre_y = microns(block, die.yMin() + die.dy() / 2)

    def fits(box):
        return (abs(microns(block, box.getDX()) - KEEPOUT_WIDTH) <= KEEPOUT_TOLERANCE
                and abs(microns(block, box.getDY()) - KEEPOUT_HEIGHT) <= KEEPOUT_TOLERANCE
                and abs(microns(block, (box.xMin() + box.xMax()) / 2) - centre_x) <= KEEPOUT_TOLERANCE
                and abs(microns(block, (box.yMin() + box.yMax()) / 2) - centre_y) <= KEEPOUT_TOLERANCE)

    blockages = [b for b in block.getBlockages() if not b.isSoft() and fits(b.getBBox())]
    wanted = f"{KEEPOUT_WIDTH:.0f} x {KEEPOUT_HEIGHT:.0f} um centred at ({centre_x:.1f}, {centre_y:.1f})"
    if len(blockages) != 1:
        report.result("keep-out", False, f"{len(blockages)} hard placement blockages of {wanted}")
        return
    box = blockages[0].getBBox()
    covered = {o.getBBox().getTechLayer().getName() for o in block.getObstructions()
               if o.getBBox().getTechLayer() is not None and fits(o.getBBox())}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in covered]
    inside = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        cell = inst.getBBox()
        if (cell.xMin() < box.xMax() and cell.xMax() > box.xMin()
                and cell.yMin() < box.yMax() and cell.yMax() > box.yMin()):
            inside.append(inst.getName())
    passed = not missing and not inside
    detail = f"{wanted}, routing blocked on {', '.join(sorted(covered, key=layer_number))}"
    if missing:
        detail += f"; no routing blockage on {', '.join(missing)}"
    if inside:
        detail += f"; {len(inside)} cells inside, first {inside[0]}"
    report.result("keep-out", passed, detail)


def cell_centre(block, inst):
    box = inst.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def is_register(master):
    return master.getName().startswith(("DFF", "SDF", "ICG", "ASYNC_DFF"))


def check_slices(report, block):
    cells = {}
    for inst in block.getInsts():
        match = re.match(r"u_(ingress|lane)(\d+)/", inst.getName())
        if match and is_register(inst.getMaster()):
            cells.setdefault((match.group(1), int(match.group(2))), []).append(inst)
    problems = []
    farthest = 0.0
    keepout_west = microns(block, block.getDieArea().dx()) / 3 - KEEPOUT_WIDTH / 2
    for port in range(PORTS):
        for kind, pins in (("ingress", f"rx{port}_.*"), ("lane", f"lane{port}_.*")):
            slice_cells = cells.get((kind, port), [])
            pin_list = placed_pins(matching(block, pins))
            if not slice_cells or not pin_list:
                problems.append(f"u_{kind}{port} has {len(slice_cells)} registers and {len(pin_list)} placed pins")
                continue
            centres = [cell_centre(block, inst) for inst in slice_cells]
            x = sum(c[0] for c in centres) / len(centres)
            y = sum(c[1] for c in centres) / len(centres)
            pin_x = microns(block, sum(pin_centre(b)[0] for b in pin_list) / len(pin_list))
            pin_y = microns(block, sum(pin_centre(b)[1] for b in pin_list) / len(pin_list))
            distance = ((x - pin_x) ** 2 + (y - pin_y) ** 2) ** 0.5
            farthest = max(farthest, distance)
            if distance > SLICE_REACH:
                problems.append(f"u_{kind}{port} stands {distance:.1f} um from its pins")
            if kind == "ingress" and max(c[0] for c in centres) > keepout_west:
                problems.append(f"u_ingress{port} reaches east of the keep-out's west edge")
    detail = (f"16 slices, the registers of each within {farthest:.1f} um of its pins' centre, "
              f"limit {SLICE_REACH:.0f} um"
              if not problems else "; ".join(problems[:6]))
    report.result("boundary slices", not problems, detail)


def check_central_region(report, block):
    low, high = CENTRAL_SPAN
    central = [inst for inst in block.getInsts()
               if inst.getName().startswith(CENTRAL_PREFIXES) and is_register(inst.getMaster())]
    if not central:
        report.result("central region", False, "no register of the input buffers, allocator, crossbar or monitor")
        return
    outside = []
    for inst in central:
        box = inst.getBBox()
        if microns(block, box.xMin()) < low - REGION_TOLERANCE or microns(block, box.xMax()) > high + REGION_TOLERANCE:
            outside.append(inst.getName())
    detail = (f"{len(central)} registers and clock gates of the input buffers, allocator, crossbar and monitor "
              f"within x {low:.0f} to {high:.0f} um")
    if outside:
        detail = f"{len(outside)} of {len(central)} registers outside x {low:.0f} to {high:.0f} um, first {outside[0]}"
    report.result("central region", not outside, detail)


def partitions_by_index(block):
    found = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"u_port(\d+)", inst.getName())
        if match and inst.getMaster().isBlock():
            found[int(match.group(1))] = inst
    return found


def check_top_macros(report, block):
    partitions = partitions_by_index(block)
    if sorted(partitions) != list(range(PORTS)):
        report.result("partition orientation", False, f"found partitions {sorted(partitions)}, expected 0 to 7")
        report.result("channel width", False, "partitions missing")
        return
    die = block.getDieArea()
    middle = (die.yMin() + die.yMax()) / 2
    wrong = []
    for index, inst in partitions.items():
        box = inst.getBBox()
        north = index < PORTS // 2
        wanted = "R0" if north else "MX"
        if inst.getOrient() != wanted:
            wrong.append(f"{inst.getName()} is {inst.getOrient()}, expected {wanted}")
        if (box.yMin() > middle) != north:
            wrong.append(f"{inst.getName()} is in the wrong row")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    rows = [[partitions[i] for i in range(PORTS // 2)], [partitions[i] for i in range(PORTS // 2, PORTS)]]
    for row in rows:
        xs = [inst.getBBox().xMin() for inst in row]
        if xs != sorted(xs):
            wrong.append(f"{', '.join(inst.getName() for inst in row)} not west to east")
    report.result("partition orientation", not wrong,
                  "north row R0, south row MX, west to east in port order" if not wrong else "; ".join(wrong))

    gaps = []
    for row in rows:
        ordered = sorted(row, key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(ordered, ordered[1:]):
            gaps.append(microns(block, east.getBBox().xMin() - west.getBBox().xMax()))
    passed = all(0 <= gap <= CHANNEL_MAX for gap in gaps)
    spine = microns(block, rows[0][0].getBBox().yMin() - rows[1][0].getBBox().yMax())
    report.result("channel width", passed,
                  f"{min(gaps):.3f} to {max(gaps):.3f} um between partitions, at most {CHANNEL_MAX:.0f}; "
                  f"spine {spine:.1f} um")


def pin_edge(inst):
    # Find the side of the placed macro that holds its signal pins
    master = inst.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                xs.append((box.xMin() + box.xMax()) / 2)
    master_west = sum(xs) / len(xs) < master.getWidth() / 2 if xs else True
    flipped = inst.getOrient() in ("MY", "R180", "MXR90", "R270")
    return "west" if master_west != flipped else "east"


def check_port_macros(report, block):
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                   key=lambda inst: inst.getBBox().xMin())
    tables = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"]
    wrong = []
    if len(banks) != 4:
        wrong.append(f"{len(banks)} queue banks, expected 4")
    else:
        if len({inst.getBBox().yMin() for inst in banks}) != 1:
            wrong.append("queue banks are not in one row")
        core = block.getCoreArea()
        if microns(block, core.yMax() - banks[0].getBBox().yMax()) > 2.0:
            wrong.append("queue banks are not along the outer side")
        edges = [pin_edge(inst) for inst in banks]
        if edges != ["west", "east", "west", "east"]:
            wrong.append(f"queue bank pin edges {edges}, expected two back-to-back pairs facing outward")
        for first, second in (banks[0:2], banks[2:4]):
            if microns(block, second.getBBox().xMin() - first.getBBox().xMax()) > 1.0:
                wrong.append(f"{first.getName()} and {second.getName()} are not back to back")
    if len(tables) != 2:
        wrong.append(f"{len(tables)} tables, expected 2")
    die = block.getDieArea()
    for inst in tables:
        box = inst.getBBox()
        if box.getDY() <= box.getDX():
            wrong.append(f"{inst.getName()} is not upright")
        if pin_edge(inst) != "east":
            wrong.append(f"{inst.getName()} pins face {pin_edge(inst)}, expected east")
        if (box.xMin() + box.xMax()) / 2 > (die.xMin() + die.xMax()) / 2:
            wrong.append(f"{inst.getName()} is not in the west half")
    report.result("macro orientation", not wrong,
                  "banks in two back-to-back pairs facing outward, tables upright facing east" if not wrong
                  else "; ".join(wrong))


def flow_top_layers(files):
    # Collect the highest layer that each routing-layer setting of the flow allows
    found = []
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"set_routing_layers\s+([^\n]*)", text):
            for layers in re.findall(r"-(?:signal|clock)\s+(\S+)", match.group(1)):
                found.append((path, layers.split("-")[-1]))
        for match in re.finditer(r"MAX_(?:CLK_)?ROUTING_LAYER\s*\??=\s*(\S+)", text):
            found.append((path, match.group(1)))
    return found


def check_layers(report, block, level, flow_files):
    limit = layer_number(TOP_LAYER[level])
    problems = []
    settings = flow_top_layers(flow_files)
    if not settings:
        problems.append("the flow files set no routing layers")
    for path, layer in settings:
        if layer_number(layer) > limit or layer_number(layer) == 0:
            problems.append(f"{path} routes up to {layer}")

    for bterm in block.getBTerms():
        net = bterm.getNet()
        supply = net is not None and net.getSigType() in ("POWER", "GROUND")
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                name = box.getTechLayer().getName()
                if supply and level == "port" and name != SUPPLY_PIN_LAYER:
                    problems.append(f"supply pin {bterm.getName()} on {name}")
                elif not supply and layer_number(name) > limit:
                    problems.append(f"pin {bterm.getName()} on {name}")

    # Check the partitions' supply pins as the top sees them
    if level == "top":
        for master in {inst.getMaster() for inst in block.getInsts() if inst.getMaster().isBlock()}:
            for mterm in master.getMTerms():
                if mterm.getSigType() not in ("POWER", "GROUND"):
                    continue
                layers = {box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()}
                if layers != {SUPPLY_PIN_LAYER}:
                    problems.append(f"{master.getName()} supply pin {mterm.getName()} on {sorted(layers)}")

    # Check the routed signal wires, where there are any
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer_number(layer.getName()) > limit:
                problems.append(f"net {net.getName()} routed on {layer.getName()}")
                break
    owner = "partition " if level == "top" else ""
    detail = (f"flow settings, pins and {routed} routed nets within {TOP_LAYER[level]}, "
              f"{owner}supply pins on {SUPPLY_PIN_LAYER}")
    report.result("routing layers", not problems,
                  detail if not problems else f"{len(problems)} wrong: " + "; ".join(problems[:6]))


def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"SI", "SE"} <= names


def single_input_output(master):
    # Buffers, inverters and lockup latches pass a chain along
    inputs = [m for m in master.getMTerms() if m.getIoType() == "INPUT" and m.getSigType() == "SIGNAL"
              and m.getName() not in ("CLK",)]
    outputs = [m for m in master.getMTerms() if m.getIoType() == "OUTPUT"]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0].getName(), outputs[0].getName()
    return None


def trace_chain(block, start):
    # Follow a chain from a scan input to a scan output or a partition's scan input.
    # Search every branch, because a flop's output can also reach its logic through buffers.
    net = start.getNet()
    flops = 0
    seen = set()
    while net is not None:
        frontier = [net]
        net = None
        while frontier and net is None:
            branch = frontier.pop(0)
            if branch is None:
                continue
            if branch.getName() in seen:
                return flops, "a loop"
            seen.add(branch.getName())
            for bterm in branch.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    return flops, bterm.getName()
            for iterm in branch.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock() and pin.startswith("scan_in"):
                    return flops, f"{inst.getName()}/{pin}"
                if is_scan_flop(master) and pin == "SI":
                    flops += 1
                    net = [it for it in inst.getITerms() if it.isOutputSignal()][0].getNet()
                    break
                passing = single_input_output(master)
                if passing and pin == passing[0]:
                    frontier.append(inst.findITerm(passing[1]).getNet())
    return flops, None


def chain_driver(flop):
    # Find the driver of a scan flop's SI, none while SI is tied or looped back
    net = flop.findITerm("SI").getNet()
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if inst.getName() == flop.getName() or master.getName().startswith("TIE"):
            return None
        passing = single_input_output(master)
        if passing is None or is_scan_flop(master):
            return inst.getName()
        net = inst.findITerm(passing[0]).getNet()
    return None


def check_scan(report, block, level):
    inputs = sorted(matching(block, r"scan_in\[\d+\]"), key=lambda b: int(re.search(r"\d+", b.getName()).group()))
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    stitched = [inst for inst in flops if chain_driver(inst) is not None]
    if level == "top":
        own = [b for b in inputs if int(re.search(r"\d+", b.getName()).group()) >= PORTS * PORT_CHAINS]
        wanted = TOP_CHAINS
    else:
        own = inputs
        wanted = PORT_CHAINS
    if not flops or not stitched:
        report.result("scan chains", False,
                      f"not stitched yet: {len(flops)} scan flops, none on a chain; "
                      f"{wanted} chains of at most {CHAIN_LENGTH_MAX} flops are expected")
        return
    lengths = []
    problems = []
    for bterm in own:
        count, end = trace_chain(block, bterm)
        lengths.append(count)
        if end is None or not end.startswith("scan_out"):
            problems.append(f"{bterm.getName()} ends at {end or 'nothing'} after {count} flops")
        elif count > CHAIN_LENGTH_MAX:
            problems.append(f"{bterm.getName()} holds {count} flops")
    if level == "top":
        for bterm in inputs:
            chain = int(re.search(r"\d+", bterm.getName()).group())
            if chain >= PORTS * PORT_CHAINS:
                continue
            count, end = trace_chain(block, bterm)
            wanted_end = f"u_port{chain // PORT_CHAINS}/scan_in[{chain % PORT_CHAINS}]"
            if end != wanted_end:
                problems.append(f"{bterm.getName()} reaches {end}, expected {wanted_end}")
    on_chains = sum(lengths)
    if on_chains != len(flops):
        problems.append(f"{len(flops) - on_chains} of {len(flops)} scan flops on no chain")
    if len(own) != wanted:
        problems.append(f"{len(own)} chains, expected {wanted}")
    detail = (f"{len(own)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
              f"at most {CHAIN_LENGTH_MAX}")
    report.result("scan chains", not problems, detail if not problems else "; ".join(problems[:6]))


def open_block(arguments):
    db = odb.dbDatabase.create()
    if arguments.db:
        db = odb.read_db(db, str(arguments.db))
    else:
        for lef in arguments.lef:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(arguments.def_file))
    chip = db.getChip() if db is not None else None
    return chip.getBlock() if chip is not None else None


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed level and its flow settings to the floorplan and scan targets")
    parser.add_argument("--level", choices=["top", "port"], required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", type=Path, help="placed database")
    source.add_argument("--def", dest="def_file", type=Path, help="placed DEF, with --lef")
    parser.add_argument("--lef", type=Path, nargs="*", default=[])
    parser.add_argument("--flow", type=Path, nargs="+", required=True, help="flow files that set routing layers")
    arguments = parser.parse_args()

    report = Report()
    print(f"check_floorplan: {arguments.level} from {arguments.db or arguments.def_file}", flush=True)
    unreadable = [path for path in [arguments.db, arguments.def_file, *arguments.lef, *arguments.flow]
                  if path is not None and not path.is_file()]
    block = None
    if not unreadable:
        try:
            block = open_block(arguments)
        except Exception as error:
            report.result("read", False, f"{error}")
    if unreadable or block is None:
        report.result("read", False, f"can't read {', '.join(map(str, unreadable)) or 'the layout'}")
        return 2

    report.note("scan", "unstitched chains count as a failure, not as an item left for later")
    check_utilization(report, block, arguments.level)
    if arguments.level == "top":
        check_keepout(report, block)
        check_top_pins(report, block)
        check_top_macros(report, block)
        check_slices(report, block)
        check_central_region(report, block)
    else:
        report.note("keep-out", "the partition has none")
        report.note("channel width", "channels are between partitions, at the top")
        check_port_pins(report, block)
        check_port_macros(report, block)
    check_layers(report, block, arguments.level, arguments.flow)
    check_scan(report, block, arguments.level)

    print(f"check_floorplan: {report.checks} checks, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check_floorplan: stopped on {type(error).__name__}: {error}", flush=True)
        status = 2
    sys.stdout.flush()
    os._exit(status)
