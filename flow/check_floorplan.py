# Floorplan and scan check

import re
import sys

import odb

DIE_WIDTH = 368280
DIE_HEIGHT = 184140
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.015
HALO = 2000
PIN_CHANNEL = 10000
FENCE_MARGIN = 2000
STACK_GAP = 528
CHAINS = 8
SIGNAL_TOP = "M7"
SUPPLY_TOP = "M9"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def center_x(box):
    return (box.xMin() + box.xMax()) / 2


def center_y(box):
    return (box.yMin() + box.yMax()) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Read the placed design
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
die = block.getDieArea()
core = block.getCoreArea()
print(f"Checking {sys.argv[1]}")

# Outline and utilization
# The die is the outline fixed at RTL freeze, and the netlist must fit it at the target utilization.
if die.xMin() != 0 or die.yMin() != 0 or die.dx() != DIE_WIDTH or die.dy() != DIE_HEIGHT:
    fail(f"die is {die.dx() / 1000:.2f} x {die.dy() / 1000:.2f} um, not the frozen "
         f"{DIE_WIDTH / 1000:.2f} x {DIE_HEIGHT / 1000:.2f} um")
starting = odb.dbDoubleProperty.find(block, "starting_utilization")
if starting is None:
    fail("the floorplan recorded no starting utilization")
elif starting.getValue() > UTILIZATION + UTILIZATION_TOLERANCE:
    fail(f"starting utilization {100 * starting.getValue():.1f}%, above the {100 * UTILIZATION:.0f}% "
         "that the frozen outline allows")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
macro_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in macros)
cell_area = sum(inst.getBBox().getDX() * inst.getBBox().getDY() for inst in cells)
core_area = core.dx() * core.dy()
print(f"Die {die.dx() / 1000:.2f} x {die.dy() / 1000:.2f} um, starting utilization "
      f"{100 * starting.getValue() if starting else 0:.1f}%, placed {100 * (cell_area + macro_area) / core_area:.1f}%")

# Macro orientation, edges and pin channels
engine_edge = {"0": core.yMax(), "1": core.yMin()}
slots = {"0": [], "1": []}
for macro in macros:
    name = macro.getName()
    box = macro.getBBox()
    found = re.match(r"u_engine([01])/u_(slot|bank|context_store)\d*/u_macro$", name)
    if not found:
        fail(f"macro {name} belongs to no engine")
        continue
    engine, kind = found.groups()
    if macro.getOrient() not in ("R0", "MY"):
        fail(f"macro {name} is at {macro.getOrient()}")
    if kind == "slot":
        slots[engine].append(box)

    # Stand flush with the engine's edge, or on a macro that does
    column = [other.getBBox() for other in macros
              if other is not macro and other.getBBox().xMin() == box.xMin()]
    edge = box.yMax() if engine == "0" else box.yMin()
    stacked = any(0 <= (other.yMin() - box.yMax() if engine == "0" else box.yMin() - other.yMax()) <= STACK_GAP
                  for other in column)
    if abs(edge - engine_edge[engine]) > 48 and not stacked:
        fail(f"macro {name} is not flush with engine {engine}'s edge")

    # Face a pin channel free of other macros
    pin_side = box.xMin() if macro.getOrient() == "R0" else box.xMax()
    for other in macros:
        other_box = other.getBBox()
        if other is macro or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
            continue
        gap = pin_side - other_box.xMax() if macro.getOrient() == "R0" else other_box.xMin() - pin_side
        if 0 <= gap < PIN_CHANNEL:
            fail(f"macro {name} has {gap / 1000:.1f} um of pin channel towards {other.getName()}")
for upper in slots["0"]:
    for lower in slots["1"]:
        if upper.xMin() < lower.xMax() and lower.xMin() < upper.xMax():
            fail("the codeword pairs of the two engines stand above each other")

# Keep-outs around macros and in channels
keep_outs = []
for macro in macros:
    box = macro.getBBox()
    keep_outs.append((macro.getName(), (box.xMin() - HALO, box.yMin() - HALO, box.xMax() + HALO, box.yMax() + HALO)))
for blockage in block.getBlockages():
    keep_outs.append(("channel or mouth blockage", corners(blockage.getBBox())))
intruders = 0
for cell in cells:
    box = corners(cell.getBBox())
    for name, keep_out in keep_outs:
        if overlaps(box, keep_out):
            intruders += 1
            if intruders <= 5:
                print(f"  {cell.getName()} lies in the keep-out of {name}")
            break
if intruders:
    fail(f"{intruders} cells in keep-outs")
# Each engine row has two channels between macro columns, each blocked with its mouth
if len(block.getBlockages()) != 8:
    fail(f"{len(block.getBlockages())} channel and mouth blockages, 8 expected")

# Engine fences
# Placement records each engine's fence as a block property when it removes the fences before
# legalization. A cell may stand outside its fence by the legalizer's move from the fence's edge.
# Buffers and tie cells are added after global placement, outside every group, and those on nets
# that leave an engine stand outside its fence, so they are left out.
for engine in ("0", "1"):
    name = f"engine{engine}"
    fence = odb.dbStringProperty.find(block, f"fence_{name}")
    if fence is None:
        fail(f"the placed design records no fence {name}")
        continue
    left, bottom, right, top = (int(value) for value in fence.getValue().split())
    left, bottom, right, top = left - FENCE_MARGIN, bottom - FENCE_MARGIN, right + FENCE_MARGIN, top + FENCE_MARGIN
    members = [inst for inst in cells if inst.getName().startswith(f"u_engine{engine}/")
               and not inst.getMaster().getName().startswith(("BUF", "TIE"))]
    outside = [inst for inst in members
               if not (left <= inst.getBBox().xMin() and bottom <= inst.getBBox().yMin()
                       and inst.getBBox().xMax() <= right and inst.getBBox().yMax() <= top)]
    print(f"Fence {name}: {len(members)} cells without buffers and ties, {len(outside)} beyond {FENCE_MARGIN / 1000:.1f} um of the fence")
    if outside:
        fail(f"{len(outside)} cells of {name} lie outside its fence, such as {outside[0].getName()}")

# Pin sides
half_x = (die.xMin() + die.xMax()) / 2
half_y = (die.yMin() + die.yMax()) / 2
sides = [
    (r"tb_", "west", None),
    (r"(cb|cw)_", "north", lambda box: center_x(box) <= half_x),
    (r"uci_", "north", lambda box: center_x(box) >= half_x),
    (r"mod0_", "east", lambda box: center_y(box) >= half_y),
    (r"mod1_", "east", lambda box: center_y(box) <= half_y),
    (r"(grant_|s_axi_|scan_|rst_n$|reg_clk_phase$)", "south", None),
    (r"clk$", "south", lambda box: center_x(box) <= die.xMin() + 10000),
]
for port in block.getBTerms():
    name = port.getName()
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    rule = next((rule for rule in sides if re.match(rule[0], name)), None)
    if rule is None:
        fail(f"port {name} has no side")
        continue
    pins = port.getBPins()
    if not pins:
        fail(f"port {name} is not placed")
        continue
    box = pins[0].getBoxes()[0]
    side = {die.xMin(): "west", die.xMax(): "east"}.get(box.xMin() if box.xMin() == die.xMin() else box.xMax())
    if box.yMin() <= die.yMin():
        side = "south"
    elif box.yMax() >= die.yMax():
        side = "north"
    if side != rule[1] or (rule[2] and not rule[2](box)):
        fail(f"port {name} is on the {side} side, outside its place on the {rule[1]} side")
    layer = pins[0].getBoxes()[0].getTechLayer()
    if layer.getRoutingLevel() > tech.findLayer(SIGNAL_TOP).getRoutingLevel():
        fail(f"port {name} is on {layer.getName()}, above {SIGNAL_TOP}")

# Routing layers
if block.getMaxRoutingLayer() != tech.findLayer(SIGNAL_TOP).getRoutingLevel():
    fail(f"signals may route to routing level {block.getMaxRoutingLayer()}, not {SIGNAL_TOP}")
for net in (block.findNet("VDD"), block.findNet("VSS")):
    top = max(box.getTechLayer().getRoutingLevel() for wire in net.getSWires() for box in wire.getWires()
              if box.getTechLayer() is not None)
    if top != tech.findLayer(SUPPLY_TOP).getRoutingLevel():
        fail(f"{net.getName()} does not reach {SUPPLY_TOP}")
    pin_layers = {box.getTechLayer().getName() for port in net.getBTerms() for pin in port.getBPins() for box in pin.getBoxes()}
    if pin_layers != {SUPPLY_TOP}:
        fail(f"{net.getName()} block pins are on {sorted(pin_layers)}, not {SUPPLY_TOP}")


# Scan chains
def is_buffer(inst):
    return re.match(r"BUFx", inst.getMaster().getName()) is not None


def scan_loads(net, seen):
    """Scan inputs and scan outputs that a net reaches through buffers."""
    found = []
    for pin in net.getITerms():
        inst = pin.getInst()
        if pin.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDFH"):
            found.append(pin)
        elif pin.isInputSignal() and is_buffer(inst) and inst not in seen:
            seen.add(inst)
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            if output.getNet():
                found += scan_loads(output.getNet(), seen)
    for port in net.getBTerms():
        if port.getName().startswith("scan_out"):
            found.append(port)
    return found


def source_port(net, seen):
    """The port that drives a net through buffers, or None."""
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port
    for pin in net.getITerms():
        inst = pin.getInst()
        if pin.isOutputSignal() and is_buffer(inst) and inst not in seen:
            seen.add(inst)
            data = next(term for term in inst.getITerms() if term.isInputSignal())
            return source_port(data.getNet(), seen) if data.getNet() else None
    return None


flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
others = [inst.getName() for inst in block.getInsts()
          if re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", inst.getMaster().getName())]
if others:
    fail(f"{len(others)} registers are not scan flops, such as {others[0]}")
chained = set()
lengths = []
for index in range(CHAINS):
    start = block.findBTerm(f"scan_in[{index}]")
    net = start.getNet() if start else None
    length = 0
    last = None
    while net is not None:
        loads = scan_loads(net, set())
        if len(loads) != 1:
            fail(f"chain {index} branches or breaks after {length} flops")
            break
        load = loads[0]
        if isinstance(load, odb.dbBTerm):
            if load.getName() != f"scan_out[{index}]":
                fail(f"chain {index} ends at {load.getName()}")
            break
        flop = load.getInst()
        if flop.getName() in chained:
            fail(f"chain {index} loops at {flop.getName()}")
            break
        chained.add(flop.getName())
        length += 1
        last = flop
        net = next(term for term in flop.getITerms() if term.getMTerm().getName() == "QN").getNet()
    lengths.append(length)
    if last is not None:
        data = next(term for term in last.getITerms() if term.getMTerm().getName() == "D").getNet()
        if (data and source_port(data, set())) or "sync" in last.getName().lower():
            fail(f"chain {index} ends on {last.getName()}, which captures a port")
        enable = next(term for term in last.getITerms() if term.getMTerm().getName() == "SE").getNet()
        if enable is None or source_port(enable, set()) is None or source_port(enable, set()).getName() != "scan_en":
            fail(f"the scan enable of {last.getName()} does not come from scan_en")
print(f"Scan chains {lengths}, each inverting at every flop")
if len(chained) != len(flops):
    fail(f"{len(flops) - len(chained)} scan flops are in no chain")
if lengths and max(lengths) - min(lengths) > 1:
    fail(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")

if failures:
    print(f"Floorplan check: {len(failures)} failed")
    sys.exit(1)
print("Floorplan check: all passed")
