# Revision 0xCE02: routing of the changed nets in a scratch session
#
# The session reads the patched top from its DEF (the router crashed when
# it started from the database) and makes every net that the change leaves
# alone special, so that the router keeps its wiring as fixed shapes and
# cannot move it. The changed nets are routed on M2 to M4 only, so M5 and
# above stay as they were. An extended net keeps its wiring in the real
# database; here it loses its wiring and its old pins, and gets a pin on a
# piece of its own segment, so that only the branch to its new pins is
# routed. eco/ce02_splice.py then adds that branch to the real wiring.

import json
import os
import re
import sys

import odb
from openroad import Design, Tech

kit = os.environ["KIT"]
macro_lefs = os.environ["MACRO_LEFS"].split()
patched_def = os.environ["DEF"]
nets_file = os.environ["NETS"]
out_def = os.environ["OUT_DEF"]
reports = os.environ["REPORTS"]
threads = int(os.environ["THREADS"])
end_iteration = int(os.environ.get("END_ITERATION", "20"))
os.makedirs(reports, exist_ok=True)


def fail(message):
    print(f"ce02_route: ERROR {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl(f"set_thread_count {threads}")
lefs = [f"{kit}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{kit}/lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
for lef in lefs + macro_lefs:
    tcl(f"read_lef {lef}")
tcl(f"read_def {patched_def}")
block = design.getBlock()
db_tech = block.getTech()
changes = json.load(open(nets_file))

# Extended nets. Each keeps its wiring, held like the other nets, and its
# new pins move to a branch net of their own. The branch ends on a pin in a
# gap cut out of the held copy of one of the net's own segments, so that
# the router reaches the segment there and nowhere else; in the spliced
# DEF the gap is the segment itself.
gaps = {}
branches = {}
for index, (name, anchor) in enumerate(sorted(changes["extended"].items())):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    for bterm in net.getBTerms():
        fail(f"extended net {name} has a port {bterm.getName()}")
    branch = odb.dbNet_create(block, f"eco_ce02_branch{index}")
    branch.setSigType(net.getSigType())
    new_pins = set(anchor["new_pins"])
    for iterm in list(net.getITerms()):
        if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" in new_pins:
            iterm.disconnect()
            iterm.connect(branch)
    layer = db_tech.findLayer(anchor["layer"])
    width = layer.getWidth()
    x0, y0, x1, y1 = (int(value) for value in anchor["segment"])
    x, y = (int(round(value)) for value in anchor["point"])
    horizontal = y0 == y1
    reach = width
    margin = 3 * width
    if horizontal:
        box = (x - reach, y - width // 2, x + reach, y + width // 2)
        gap = (box[0] - margin, box[1], box[2] + margin, box[3])
    else:
        box = (x - width // 2, y - reach, x + width // 2, y + reach)
        gap = (box[0], box[1] - margin, box[2], box[3] + margin)
    gaps[name] = (layer.getName(), gap, horizontal)
    branches[name] = branch.getName()
    bterm = odb.dbBTerm_create(branch, f"eco_ce02_anchor{index}")
    bterm.setIoType("INPUT")
    bterm.setSigType(net.getSigType())
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    print(f"ce02_route: {name} branch {branch.getName()} to {anchor['layer']} "
          f"({box[0] / 1000:.3f} {box[1] / 1000:.3f}) ({box[2] / 1000:.3f} {box[3] / 1000:.3f})")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def outside_gap(rect, gap, horizontal):
    """The pieces of a segment's rectangle on either side of a gap."""
    x0, y0, x1, y1 = rect
    if horizontal:
        pieces = [(x0, y0, min(x1, gap[0]), y1), (max(x0, gap[2]), y0, x1, y1)]
        return [piece for piece in pieces if piece[2] > piece[0]]
    pieces = [(x0, y0, x1, min(y1, gap[1])), (x0, max(y0, gap[3]), x1, y1)]
    return [piece for piece in pieces if piece[3] > piece[1]]


# Every other signal net is held. The router reads only the special wiring
# of a special net, so each held net's wires and vias are copied to special
# wiring of their own shape. A type other than NONE keeps the router from
# extending a segment past the end of its rectangle.
routed = set(changes["new"]) | set(changes["rerouted"]) | set(branches.values())
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in routed:
        if net.isSpecial():
            fail(f"changed net {net.getName()} is special")
        continue
    if net.isSpecial():
        continue
    net.setSpecial()
    held += 1
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        piece = odb.dbWirePathShape()
        while paths.getNextShape(piece):
            shape = piece.shape
            gap = gaps.get(net.getName())
            if shape.isVia():
                x, y = shape.getViaXY()
                via = shape.getTechVia()
                definition = via if via is not None else shape.getVia()
                ends = {definition.getTopLayer().getName(), definition.getBottomLayer().getName()}
                if gap is not None and gap[0] in ends and overlaps(
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), gap[1]):
                    fail(f"a via of {net.getName()} lies in the gap for its branch")
                if via is not None:
                    odb.dbSBox_create(special, via, x, y, "COREWIRE")
                else:
                    odb.dbSBox_create(special, shape.getVia(), x, y, "COREWIRE")
                shapes += 1
                continue
            rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            pieces = [rect]
            if gap is not None and shape.getTechLayer().getName() == gap[0] and overlaps(rect, gap[1]):
                pieces = outside_gap(rect, gap[1], gap[2])
            for part in pieces:
                odb.dbSBox_create(special, shape.getTechLayer(), *part, "COREWIRE")
                shapes += 1
    odb.dbWire_destroy(wire)
print(f"ce02_route: {held} nets held as {shapes} shapes of special wiring, {len(routed)} to route")

tcl("set_routing_layers -signal M2-M4 -clock M2-M4")
tcl(f"global_route -verbose -congestion_report_file {reports}/7_2_scratch_congestion.rpt")
tcl(f"detailed_route -droute_end_iter {end_iteration} "
    f"-output_drc {reports}/7_2_scratch_drc.rpt -verbose 1")
odb.write_def(block, out_def)
json.dump(branches, open(out_def + ".branches.json", "w"), indent=1)

# The router's own violations. A short between a branch and the held copy
# of its own net is the branch reaching the segment it ends on, so it is
# no short in the spliced DEF; any other violation stops the change.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_violations import ReportError, judge  # noqa: E402

try:
    accepted, others = judge(open(f"{reports}/7_2_scratch_drc.rpt").read(), branches)
except (OSError, ReportError) as error:
    fail(f"router's report: {error}")
if others:
    fail(f"{len(others)} routing violations: {'; '.join(others[:5])}")
print(f"ce02_route: no routing violation but {accepted} shorts of a branch with its own net")

unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None
            and len(list(block.findNet(name).getITerms())) + len(list(block.findNet(name).getBTerms())) > 1]
if unrouted:
    fail(f"{len(unrouted)} changed nets have no wiring: {' '.join(unrouted[:10])}")
print(f"ce02_route: {len(routed)} nets routed, DEF {out_def}")
