# Revision 0xCE02 on the routed 1.2 top: the netlist edit
#
# The flag and its previous-request copy are two spare flops, and the rest
# of the change is spare gates of the two south-band groups nearest the
# register access and the direction control. Every existing net that the
# change reads keeps its wiring and gets a branch (an "extended" net, with
# an anchor on one of its own segments for the scratch router to reach).
# Nets that lose a pin (tie nets, the three read-data nets whose flop input
# moves to the new gate) lose their wiring here and are routed again.

import json
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

start = os.environ["START"]
out_odb = os.environ["OUT_ODB"]
out_def = os.environ["OUT_DEF"]
nets_file = os.environ["NETS"]
settings = os.environ["SETTINGS"]
mix_file = os.environ.get("SPARE_MIX", "flow/spare_mix.tcl")


def fail(message):
    print(f"ce02_netlist: ERROR {message}")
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


# Nets of the frozen netlist that the change reads
read_flops = {bit: instance(f"u_register_ring.read_result[{bit}]$_SDFFCE_PN0P_") for bit in (0, 1, 7)}
read_data = {bit: net_of(flop, "D") for bit, flop in read_flops.items()}
reset_flop = instance("register_file_reset_n$_DFF_P_")
reset = net_of(reset_flop, "QN")

# The direction state is one-hot. Its closing and draining flops give the
# switch in progress, as synthesis of the patched RTL takes it.
closing_flop = instance("u_direction_control.closing$_DFF_P_")
draining_flop = instance("draining$_DFF_P_")
closing_n = net_of(closing_flop, "QN")
draining_n = net_of(draining_flop, "QN")


# Synthesis named these, so each is checked by the cell that drives it
def named(name, master_prefix):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    source = driver(net)
    if source is None or not source.getInst().getMaster().getName().startswith(master_prefix):
        fail(f"net {name} is not driven by {master_prefix}")
    return net


read_load = named("_20600_", "AND2")     # perform & !request_write, the read capture
access_write = named("_20437_", "AND2")  # perform & request_write
status_select = named("_20722_", "AND3")  # access_address == 8'h02
identification_other = named("_20609_", "NAND2")  # access_address != 8'h00

# The read capture's inverse, from its own inverter
read_load_n = None
for iterm in read_load.getITerms():
    inst = iterm.getInst()
    if iterm.isInputSignal() and inst.getMaster().getName().startswith("INV"):
        read_load_n = inst.findITerm("Y").getNet()
if read_load_n is None:
    fail(f"no inverter on {read_load.getName()}")

# The request crosses the die as its inverse through a buffer chain; the
# copy is taken from the chain's net with a load nearest the change.
request_flop = instance("requested_uplink$_SDFFE_PN0P_")
chain = []
front = [net_of(request_flop, "QN")]
while front:
    net = front.pop()
    chain.append(net)
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            front.append(inst.findITerm("Y").getNet())

anchor_cells = [read_flops[0], read_flops[1], read_flops[7], closing_flop, draining_flop, reset_flop]
anchor = (sum(center(c)[0] for c in anchor_cells) / len(anchor_cells),
          sum(center(c)[1] for c in anchor_cells) / len(anchor_cells))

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


candidates = []
for index, cells in groups.items():
    x, y = group_center(cells)
    if y < south_band and all(unused(inst) for role, inst in cells.items() if not role.startswith("tie")):
        candidates.append((math.hypot(x - anchor[0], y - anchor[1]), index))
candidates.sort()
if len(candidates) < 2:
    fail("fewer than two unused spare groups in the south band")
near, second = (groups[index] for _, index in candidates[:2])
print(f"ce02_netlist: groups g{candidates[0][1]} and g{candidates[1][1]}, "
      f"{candidates[0][0] / dbu:.1f} and {candidates[1][0] / dbu:.1f} um from the change")

request_copy = min(chain, key=lambda net: min(
    math.hypot(center(i.getInst())[0] - group_center(near)[0], center(i.getInst())[1] - group_center(near)[1])
    for i in net.getITerms() if i.isInputSignal()) if any(i.isInputSignal() for i in net.getITerms()) else math.inf)

# The patch: cell, its inputs, and the net its output drives
new = "eco_ce02_"
patch = [
    # Flag
    (near["flop0"], {"D": request_copy}, "QN", new + "requested_previous"),
    (near["xor0"], {"A": request_copy, "B": new + "requested_previous"}, "Y", new + "request_unchanged"),
    (near["aoi21_0"], {"A1": closing_n, "A2": draining_n, "B": new + "request_unchanged"}, "Y",
     new + "overrun_set"),
    (near["nand0"], {"A": access_write, "B": status_select}, "Y", new + "status_write_n"),
    (near["inv_large0"], {"A": new + "overrun_n"}, "Y", new + "overrun"),
    (near["aoi22_0"], {"A1": new + "overrun_set", "A2": new + "overrun_set",
                       "B1": new + "overrun", "B2": new + "status_write_n"}, "Y", new + "overrun_next_n"),
    (near["nor0"], {"A": reset, "B": new + "overrun_next_n"}, "Y", new + "overrun_d"),
    (near["flop1"], {"D": new + "overrun_d"}, "QN", new + "overrun_n"),
    # STATUS bit 7 into the read result
    (near["nand1"], {"A": read_load, "B": status_select}, "Y", new + "status_read_n"),
    (near["inv_small0"], {"A": read_data[7]}, "Y", new + "read_data7_n"),
    (near["oai21_0"], {"A1": new + "status_read_n", "A2": new + "overrun_n",
                       "B": new + "read_data7_n"}, "Y", new + "read_result7_d"),
    # IDENTIFICATION bits 1 and 0, from 0xCE01 to 0xCE02
    (near["nor1"], {"A": read_load_n, "B": identification_other}, "Y", new + "identification_read"),
    (second["nor0"], {"A": read_data[1], "B": new + "identification_read"}, "Y", new + "read_result1_d_n"),
    (second["inv_small0"], {"A": new + "read_result1_d_n"}, "Y", new + "read_result1_d"),
    (second["inv_small1"], {"A": read_data[0]}, "Y", new + "read_data0_n"),
    (second["nor1"], {"A": new + "read_data0_n", "B": new + "identification_read"}, "Y", new + "read_result0_d"),
]
moved_loads = [(read_flops[bit], "D", new + f"read_result{bit}_d") for bit in (0, 1, 7)]
flops = [near["flop0"], near["flop1"]]

# Clock leaf: the core_clk leaf with an M4 segment nearest the two flops
flop_center = ((center(flops[0])[0] + center(flops[1])[0]) / 2, (center(flops[0])[1] + center(flops[1])[1]) / 2)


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


leaves = [net for net in block.getNets() if net.getName().startswith("clknet_leaf_") and net.getSigType() == "CLOCK"]
best = None
for net in leaves:
    for segment in segments(net):
        if segment[0] == "M4":
            gap, point = distance(segment, flop_center)
            if best is None or gap < best[0]:
                best = (gap, net, segment, point)
if best is None:
    fail("no core_clk leaf with an M4 segment")
clock_leaf = best[1]
print(f"ce02_netlist: flops on {clock_leaf.getName()}, its M4 segment {best[0] / dbu:.2f} um away")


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
        if not net.getName().startswith(new):
            extended.setdefault(net.getName(), []).append(f"{inst.getName()}/{pin}")
    inst.findITerm(output).connect(net_named(output_net))
for flop in flops:
    flop.findITerm("CLK").connect(clock_leaf)
    extended.setdefault(clock_leaf.getName(), []).append(f"{flop.getName()}/CLK")
for inst, pin, name in moved_loads:
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(block.findNet(name))

# Nets that lost a pin are routed again from nothing. Their wiring must
# lie below the held layers, or the held masks would change.
rerouted = sorted(touched_ties | {read_data[bit].getName() for bit in (0, 1, 7)})
for name in rerouted:
    net = block.findNet(name)
    high = sorted({segment[0] for segment in segments(net)} & held_from)
    if high:
        fail(f"net {name} loses a pin and has wiring on {' '.join(high)}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if len([i for i in net.getITerms()]) < 2:
        print(f"ce02_netlist: net {name} keeps {len(list(net.getITerms()))} pin and no wiring")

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
    print(f"ce02_netlist: {name} gets {len(pins)} pins, anchor on {choice[1][0]} {choice[0] / dbu:.2f} um away")

new_nets = sorted(net.getName() for net in block.getNets() if net.getName().startswith(new))
design.writeDb(out_odb)
odb.write_def(block, out_def)
json.dump({"new": new_nets, "rerouted": rerouted, "extended": anchors,
           "clock_leaf": clock_leaf.getName(),
           "spares": [inst.getName() for inst, _, _, _ in patch]},
          open(nets_file, "w"), indent=1)
print(f"ce02_netlist: {len(patch)} spares used, {len(new_nets)} new nets, {len(rerouted)} nets to route again, "
      f"{len(anchors)} nets extended")
