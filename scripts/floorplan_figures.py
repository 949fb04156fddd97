import os
import sys

import odb

# LIMITS
MAX_PARTITION_UTILIZATION = 58.0  # percent of the free core area
MAX_CHANNEL = 12.0                # um between neighbouring partitions
MAX_SLVT_SHARE = 35.0             # percent of the logic cells at each level
TOP_LAYER = {"sandpoint_link": "M5", "sandpoint": "M7"}
COPIES = 4

failures = []


def check(ok, text):
    print(f"{'PASS' if ok else 'FAIL':5} {text}")
    if not ok:
        failures.append(text)


def load(path, name):
    if not os.path.exists(path):
        print(f"floorplan_figures: {path} not found")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getName() != name:
        print(f"floorplan_figures: {path} holds {block.getName()}, expected {name}")
        sys.exit(1)
    return block


def area(box, dbu):
    return box.dx() / dbu * box.dy() / dbu


def is_logic(master):
    # Fill, decap and taps have no signal pin
    if master.isBlock() or master.isFiller():
        return False
    return any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())


def cell_figures(block):
    dbu = block.getDbUnitsPerMicron()
    logic = slvt = 0
    logic_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = master.getWidth() / dbu * master.getHeight() / dbu
        if master.isBlock():
            macro_area += size
        elif is_logic(master):
            logic += 1
            logic_area += size
            slvt += master.getName().endswith("_ASAP7_75t_SL")
    core = area(block.getCoreArea(), dbu)
    return {"logic": logic, "slvt": slvt, "logic_area": logic_area, "macro_area": macro_area, "core": core,
            "utilization": 100.0 * logic_area / (core - macro_area)}


def layers_used(block):
    # Signal wire length in um per routing level, from the points of each wire path. Vias add none.
    dbu = block.getDbUnitsPerMicron()
    signal = {}
    supply = set()
    decoder = odb.dbWireDecoder()
    new_path = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                odb.dbWireDecoder.VWIRE)
    points = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer and layer.getType() == "ROUTING":
                        supply.add(layer.getRoutingLevel())
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        previous = None
        operation = decoder.next()
        while operation != odb.dbWireDecoder.END_DECODE:
            if operation in new_path:
                previous = None
            elif operation in points:
                x, y = decoder.getPoint()[:2]
                level = decoder.getLayer().getRoutingLevel()
                if previous is not None:
                    signal[level] = signal.get(level, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
            operation = decoder.next()
    return signal, supply


# PARTITION AND TOP
link_path, top_path = sys.argv[1], sys.argv[2]
link = load(link_path, "sandpoint_link")
top = load(top_path, "sandpoint")
link_cells = cell_figures(link)
top_cells = cell_figures(top)

print(f"partition {link_path}")
print(f"top       {top_path}")
print()

# UTILIZATION
print("Utilization: logic cells over the core less macros (fill, decap and taps left out)")
check(link_cells["utilization"] <= MAX_PARTITION_UTILIZATION,
      f"partition   {link_cells['utilization']:5.1f}%  {link_cells['logic_area']:8.1f} um2 of "
      f"{link_cells['core'] - link_cells['macro_area']:8.1f} um2, limit {MAX_PARTITION_UTILIZATION:.0f}%")
print(f"      top         {top_cells['utilization']:5.1f}%  {top_cells['logic_area']:8.1f} um2 of "
      f"{top_cells['core'] - top_cells['macro_area']:8.1f} um2 outside the SRAMs and partitions")
print()

# CHANNELS
dbu = top.getDbUnitsPerMicron()
partitions = sorted((inst for inst in top.getInsts() if inst.getMaster().getName() == "sandpoint_link"),
                    key=lambda inst: inst.getBBox().xMin())
print("Channels between the partitions, west to east")
check(len(partitions) == COPIES, f"{len(partitions)} partitions placed, {COPIES} expected")
for west, east in zip(partitions, partitions[1:]):
    width = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
    overlap = min(west.getBBox().yMax(), east.getBBox().yMax()) - max(west.getBBox().yMin(), east.getBBox().yMin())
    check(0 < width <= MAX_CHANNEL and overlap > 0,
          f"{west.getName()} to {east.getName()}  {width:6.3f} um, limit {MAX_CHANNEL:.0f} um")
print()

# CELL FLAVOURS
print("SLVT cells over all logic cells")
for name, figures in (("partition", link_cells), ("top", top_cells)):
    share = 100.0 * figures["slvt"] / figures["logic"] if figures["logic"] else 100.0
    check(figures["logic"] > 0 and share <= MAX_SLVT_SHARE,
          f"{name:11} {figures['slvt']:6d} of {figures['logic']:6d}  {share:5.1f}%, limit {MAX_SLVT_SHARE:.0f}%")
slvt = top_cells["slvt"] + COPIES * link_cells["slvt"]
logic = top_cells["logic"] + COPIES * link_cells["logic"]
print(f"      whole die   {slvt:6d} of {logic:6d}  {100.0 * slvt / logic:5.1f}%, the top and {COPIES} partitions")
print()

# ROUTING LAYERS
print("Routing layers: signal wire length in um per layer, and the supply's highest layer")
for block in (link, top):
    name = block.getName()
    tech = block.getDataBase().getTech()
    limit = tech.findLayer(TOP_LAYER[name]).getRoutingLevel()
    signal, supply = layers_used(block)
    used = " ".join(f"M{level} {signal[level]:.0f}" for level in sorted(signal) if signal[level] > 0) or "none"
    signal = {level: length for level, length in signal.items() if length > 0}
    highest = max(list(signal) + list(supply), default=0)
    check(bool(signal) and highest <= limit,
          f"{name:15} signal {used}, supply up to M{max(supply, default=0)}, limit {TOP_LAYER[name]}")
print()

if failures:
    print(f"floorplan_figures: FAIL, {len(failures)} over a limit or not measured")
    sys.exit(1)
print("floorplan_figures: PASS")
