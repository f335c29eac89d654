# Core reset state fix on the routed 0xCE02 top: the netlist edit
#
# The flag that tells the ring side about a core reset becomes a spare
# flop with an asynchronous set, read by a spare flop as the first stage of
# the ring's synchronizer. After the sweep the flag stays set until the ring
# side's synchronized view of it, taken back into core_clk by two spare
# flops, has been seen set. BUSY in a ring answer is masked while the ring
# side sees the core in reset. Everything comes from spare cells of the
# south band: one group, and the second stage of the synchronizer back
# into core_clk from the unused group nearest it, since a group has one
# flop left. Nets are branched, moved or routed again as in the 0xCE02
# change (eco/ce02_netlist.py).

import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

start = os.environ["START"]
previous_file = os.environ["PREVIOUS"]
out_odb = os.environ["OUT_ODB"]
out_def = os.environ["OUT_DEF"]
nets_file = os.environ["NETS"]
settings = os.environ["SETTINGS"]
mix_file = os.environ.get("SPARE_MIX", "flow/spare_mix.tcl")


def fail(message):
    print(f"held_netlist: ERROR {message}")
    sys.exit(1)


def setting(path, name):
    found = re.search(rf"^set {name} (\S+)", open(path).read(), re.M)
    if not found:
        fail(f"no 'set {name}' in {path}")
    return found.group(1)


tech = Tech()
design = Design(tech)
design.readDb(start)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
spare_prefix = setting(mix_file, "spare_prefix")
south_band = float(setting(settings, "south_band_height")) * dbu
held_from = {"M5", "M6", "M7", "M8", "M9"}
previous = json.load(open(previous_file))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def instance(name):
    found = block.findInst(escaped(name))
    if found is None:
        fail(f"no instance {name}")
    return found


def net_of(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return iterm.getNet()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def master(iterm):
    return iterm.getInst().getMaster().getName()


def through(net, prefix):
    """Output nets of the cells of one kind that the net drives."""
    found = []
    for iterm in net.getITerms():
        if iterm.isInputSignal() and master(iterm).startswith(prefix):
            found.append(iterm.getInst().findITerm("Y").getNet())
    return found


def copies(net):
    """The net and every net that repair buffers made of it."""
    found = []
    front = [net]
    while front:
        current = front.pop()
        found.append(current)
        front.extend(through(current, "BUF"))
    return found


def inverse(net):
    nets = through(net, "INV")
    if not nets:
        fail(f"no inverter on {net.getName()}")
    return [copy for found in nets for copy in copies(found)]


def nearest(nets, point):
    """The copy with a load nearest the point."""
    def gap(net):
        loads = [i for i in net.getITerms() if i.isInputSignal()]
        if not loads:
            return math.inf
        return min(math.hypot(center(i.getInst())[0] - point[0], center(i.getInst())[1] - point[1]) for i in loads)
    return min(nets, key=gap)


# Cells of the 0xCE02 top that the change reads or rewires
sweep_reset_flop = instance("sweep_reset_n$_DFF_P_")
sweep_flop = instance("sweep_active$_SDFF_PN1_")
reset_flop = instance("core_reset_n$_DFF_PN0_")
first_stage = instance("u_register_ring.u_sync_core_reset.first_stage$_DFF_P_")
reset_seen_flop = instance("u_register_ring.core_reset_synchronized$_DFF_P_")
busy_flop = instance("u_register_ring.answer_busy$_SDFFE_PN0P_")

# The answer's BUSY flop takes (answer_busy | first_byte) & (!first_byte |
# busy_now) & ring_reset_n from one OA211, as synthesis of 1.2 mapped it.
# Its B input is the OR3 of !first_byte and the two terms of busy_now.
busy_next = net_of(busy_flop, "D")
source = driver(busy_next)
while source is not None and master(source).startswith("BUF"):
    source = driver(net_of(source.getInst(), "A"))
if source is None or not master(source).startswith("OA211"):
    fail(f"the BUSY flop's input is not driven by an OA211")
busy_gate = source.getInst()
busy_term = net_of(busy_gate, "B")
first_byte = net_of(busy_gate, "A2")
or_gate = driver(busy_term)
if or_gate is None or not master(or_gate).startswith("OR3"):
    fail(f"{busy_term.getName()} is not driven by an OR3")
first_byte_n = None
for pin in ("A", "B", "C"):
    net = net_of(or_gate.getInst(), pin)
    inverter = driver(net)
    if inverter is not None and master(inverter).startswith("INV") and \
            net_of(inverter.getInst(), "A") == first_byte:
        first_byte_n = net
if first_byte_n is None:
    fail(f"no input of {or_gate.getInst().getName()} is the inverse of {first_byte.getName()}")

# Spare groups in the south band, nearest first
groups = {}
for inst in block.getInsts():
    found = re.match(rf"{re.escape(spare_prefix)}g(\d+)_(\w+)$", inst.getName())
    if found:
        groups.setdefault(int(found.group(1)), {})[found.group(2)] = inst


def unused(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and len(net.getITerms()) > 1:
                return False
        elif iterm.isInputSignal() and (net is None or not net.getName().startswith(spare_prefix)):
            return False
    return True


def group_center(cells):
    points = [center(inst) for inst in cells.values()]
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


anchor_cells = [sweep_reset_flop, sweep_flop, first_stage, reset_seen_flop, busy_gate]
anchor = (sum(center(c)[0] for c in anchor_cells) / len(anchor_cells),
          sum(center(c)[1] for c in anchor_cells) / len(anchor_cells))
for cell in anchor_cells:
    x, y = center(cell)
    print(f"held_netlist: {cell.getName()} at ({x / dbu:.1f}, {y / dbu:.1f}) um")

candidates = []
for index, cells in groups.items():
    x, y = group_center(cells)
    if y < south_band and all(unused(inst) for role, inst in cells.items() if not role.startswith("tie")):
        candidates.append((math.hypot(x - anchor[0], y - anchor[1]), index))
candidates.sort()
if len(candidates) < 2:
    fail("fewer than two unused spare groups in the south band")
group = groups[candidates[0][1]]
group_point = group_center(group)
print(f"held_netlist: group g{candidates[0][1]}, {candidates[0][0] / dbu:.1f} um from the change")
# The second stage of the synchronizer back into core_clk: a flop of the
# unused group nearest the first, so that the wires between them stay short
near = sorted((math.hypot(group_center(groups[index])[0] - group_point[0],
                          group_center(groups[index])[1] - group_point[1]), index)
              for _, index in candidates[1:])
back = groups[near[0][1]]
print(f"held_netlist: group g{near[0][1]}, {near[0][0] / dbu:.1f} um from the first, for the second stage")

# Nets read, each the copy with a load nearest the group
sweep_reset = nearest(inverse(net_of(sweep_reset_flop, "QN")), group_point)
sweep_active_n = nearest(copies(net_of(sweep_flop, "QN")), group_point)
core_reset_n = nearest(inverse(net_of(reset_flop, "QN")), group_point)
reset_seen_n = nearest(copies(net_of(reset_seen_flop, "QN")), group_point)
tie_high = net_of(group["flop_async0"], "SETN")
if not tie_high.getName().startswith(spare_prefix):
    fail(f"SETN of {group['flop_async0'].getName()} is on {tie_high.getName()}, not a tie")

# The patch: cell, its inputs, and the net its output drives
#
# The synchronizer's first stage takes the sweep flag from a long net with
# wiring on M5, which cannot lose a pin here. A spare flop becomes the first
# stage instead, and the second stage's input moves to it. The old first
# stage is left on the sweep flag, driving nothing.
new = "eco_held_"
patch = [
    # Core reset state: set with the synchronizer, next state
    # !sweep_reset_n | sweep_active | (core_held & !seen), where seen is the
    # ring side's synchronized reset state taken back into core_clk
    (group["nand0"], {"A": sweep_reset, "B": sweep_active_n}, "Y", new + "sweeping"),
    (group["flop1"], {"D": reset_seen_n}, "QN", new + "seen_first"),
    (back["flop0"], {"D": new + "seen_first"}, "QN", new + "seen_n"),
    (group["inv_large0"], {"A": new + "core_held_n"}, "Y", new + "core_held"),
    (group["aoi21_0"], {"A1": new + "core_held", "A2": new + "seen_n", "B": new + "sweeping"}, "Y", new + "next_n"),
    (group["inv_small0"], {"A": new + "next_n"}, "Y", new + "next"),
    (group["flop_async0"], {"D": new + "next", "SETN": core_reset_n, "RESETN": tie_high}, "QN", new + "core_held_n"),
    # First stage of the ring's synchronizer, whose output is core_held again
    (group["flop0"], {"D": new + "core_held_n"}, "QN", new + "first_stage"),
    # BUSY term masked with the synchronized reset state
    (group["oai21_0"], {"A1": first_byte_n, "A2": reset_seen_n, "B": busy_term}, "Y", new + "busy_term_n"),
    (group["inv_small1"], {"A": new + "busy_term_n"}, "Y", new + "busy_term"),
]
moved_loads = [(reset_seen_flop, "D", new + "first_stage"), (busy_gate, "B", new + "busy_term")]
flop = group["flop_async0"]

# Clock: the core_clk leaf with an M4 segment nearest the flop, among the
# leaves of the free-running flops that the flag is made from
leaves = {net_of(cell, "CLK") for cell in (sweep_reset_flop, sweep_flop, reset_flop)}


def segments(net, vias=None):
    """Wire segments of a net as (layer, x0, y0, x1, y1) in database units; the
    vias' places go into vias, by layer, when it is given."""
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None and tuple(point) != last and layer is not None:
                found.append((layer.getName(), last[0], last[1], point[0], point[1]))
            last = tuple(point)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            if vias is not None and last is not None:
                for end in (via.getTopLayer(), via.getBottomLayer()):
                    vias.setdefault(end.getName(), []).append(last)
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
    return found


def distance(segment, point):
    _, x0, y0, x1, y1 = segment
    x = min(max(point[0], min(x0, x1)), max(x0, x1))
    y = min(max(point[1], min(y0, y1)), max(y0, y1))
    return math.hypot(x - point[0], y - point[1]), (x, y)


best = None
for net in leaves:
    if not net.getName().startswith("clknet_leaf_") or net.getSigType() != "CLOCK":
        print(f"held_netlist: {net.getName()} is not a leaf of the clock tree, left out")
        continue
    for segment in segments(net):
        if segment[0] == "M4":
            gap, point = distance(segment, center(flop))
            if best is None or gap < best[0]:
                best = (gap, net)
if best is None:
    fail("no leaf of the flag's flops has an M4 segment")
clock_leaf = best[1]
print(f"held_netlist: flop on {clock_leaf.getName()}, its M4 segment {best[0] / dbu:.2f} um away")


# Edit
def net_named(spec):
    if not isinstance(spec, str):
        return spec
    net = block.findNet(spec)
    return net if net is not None else odb.dbNet_create(block, spec)


touched_ties = set()
extended = {}
for inst, inputs, output, output_net in patch:
    if not unused(inst):
        fail(f"spare {inst.getName()} is in use")
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            touched_ties.add(iterm.getNet().getName())
            iterm.getNet().setDoNotTouch(False)
            iterm.disconnect()
    for pin, spec in inputs.items():
        net = net_named(spec)
        inst.findITerm(pin).connect(net)
        if not net.getName().startswith(new) and not net.getName().startswith(spare_prefix):
            extended.setdefault(net.getName(), []).append(f"{inst.getName()}/{pin}")
    inst.findITerm(output).connect(net_named(output_net))
for clocked in (flop, group["flop1"], back["flop0"]):
    clocked.findITerm("CLK").connect(clock_leaf)
    extended.setdefault(clock_leaf.getName(), []).append(f"{clocked.getName()}/CLK")
ring_leaf = net_of(reset_seen_flop, "CLK")
group["flop0"].findITerm("CLK").connect(ring_leaf)
extended.setdefault(ring_leaf.getName(), []).append(f"{group['flop0'].getName()}/CLK")
print(f"held_netlist: first stage on {ring_leaf.getName()}")
lost = set()
for inst, pin, name in moved_loads:
    iterm = inst.findITerm(pin)
    lost.add(iterm.getNet().getName())
    iterm.disconnect()
    iterm.connect(block.findNet(name))

# Nets that lost a pin are routed again from nothing. Their wiring must
# lie below the held layers, or the held masks would change.
rerouted = sorted(touched_ties | lost)
for name in rerouted:
    net = block.findNet(name)
    high = sorted({segment[0] for segment in segments(net)} & held_from)
    if high:
        fail(f"net {name} loses a pin and has wiring on {' '.join(high)}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if len([i for i in net.getITerms()]) < 2:
        print(f"held_netlist: net {name} keeps {len(list(net.getITerms()))} pin and no wiring")

# Anchor of each extended net: a point on its own segment nearest its new
# pins, on M2 to M4 (M4 for the clock, which the flow routes on M4 and up),
# with room around it for the gap that the scratch session cuts there:
# three wire widths beside a pin two widths long, and 50 nm more to any via.
anchors = {}
for name, pins in sorted(extended.items()):
    if name in rerouted:
        continue
    net = block.findNet(name)
    points = []
    for pin in pins:
        inst_name, pin_name = pin.rsplit("/", 1)
        points.append(center(block.findInst(inst_name)))
    target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    layers = {"M4"} if net.getSigType() == "CLOCK" else {"M2", "M3", "M4"}
    vias = {}
    choice = None
    for segment in segments(net, vias):
        if segment[0] not in layers:
            continue
        width = block.getTech().findLayer(segment[0]).getWidth()
        room = 4 * width + 50
        _, x0, y0, x1, y1 = segment
        horizontal = y0 == y1
        low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        for step in range(low + room, high - room + 1, 9):
            point = (step, y0) if horizontal else (x0, step)
            if any(abs((vx if horizontal else vy) - step) < room and (vy == y0 if horizontal else vx == x0)
                   for vx, vy in vias.get(segment[0], [])):
                continue
            gap = math.hypot(point[0] - target[0], point[1] - target[1])
            if choice is None or gap < choice[0]:
                choice = (gap, segment, point)
    if choice is None:
        fail(f"extended net {name} has no segment on {' '.join(sorted(layers))} with room for a branch")
    anchors[name] = {"layer": choice[1][0], "segment": list(choice[1][1:]), "point": list(choice[2]),
                     "new_pins": pins, "distance_um": round(choice[0] / dbu, 3)}
    print(f"held_netlist: {name} gets {len(pins)} pins, anchor on {choice[1][0]} {choice[0] / dbu:.2f} um away")

new_nets = sorted(net.getName() for net in block.getNets() if net.getName().startswith(new))
added = [inst.getName() for inst, _, _, _ in patch]
design.writeDb(out_odb)
odb.write_def(block, out_def)
json.dump({"new": new_nets, "rerouted": rerouted, "extended": anchors,
           "clock_leaf": clock_leaf.getName(),
           "spares": previous["spares"] + added, "added_spares": added},
          open(nets_file, "w"), indent=1)
print(f"held_netlist: {len(patch)} spares used, {len(new_nets)} new nets, {len(rerouted)} nets to route again, "
      f"{len(anchors)} nets extended")
