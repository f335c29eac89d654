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

# Extended nets: their branch only, to a pin on their own segment
for index, (name, anchor) in enumerate(sorted(changes["extended"].items())):
    net = block.findNet(name)
    if net is None:
        fail(f"no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    new_pins = set(anchor["new_pins"])
    for iterm in list(net.getITerms()):
        if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in new_pins:
            iterm.disconnect()
    for bterm in list(net.getBTerms()):
        fail(f"extended net {name} has a port {bterm.getName()}")
    layer = db_tech.findLayer(anchor["layer"])
    width = layer.getWidth()
    x0, y0, x1, y1 = (int(value) for value in anchor["segment"])
    x, y = (int(round(value)) for value in anchor["point"])
    reach = 2 * width
    if y0 == y1:
        box = (max(min(x0, x1), x - reach), y - width // 2, min(max(x0, x1), x + reach), y + width // 2)
    else:
        box = (x - width // 2, max(min(y0, y1), y - reach), x + width // 2, min(max(y0, y1), y + reach))
    if box[2] - box[0] < width or box[3] - box[1] < width:
        box = (x - width // 2, y - width // 2, x + width // 2, y + width // 2)
    bterm = odb.dbBTerm_create(net, f"eco_ce02_anchor{index}")
    bterm.setIoType("INPUT")
    bterm.setSigType(net.getSigType())
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    print(f"ce02_route: {name} branch to {anchor['layer']} "
          f"({box[0] / 1000:.3f} {box[1] / 1000:.3f}) ({box[2] / 1000:.3f} {box[3] / 1000:.3f})")

# Every other signal net is held
routed = set(changes["new"]) | set(changes["rerouted"]) | set(changes["extended"])
held = 0
for net in block.getNets():
    if net.getName() in routed:
        if net.isSpecial():
            fail(f"changed net {net.getName()} is special")
        continue
    if not net.isSpecial():
        net.setSpecial()
        held += 1
print(f"ce02_route: {held} nets held as special wiring, {len(routed)} to route")

tcl("set_routing_layers -signal M2-M4 -clock M2-M4")
tcl(f"global_route -verbose -congestion_report_file {reports}/7_2_scratch_congestion.rpt")
tcl(f"detailed_route -droute_end_iter {end_iteration} "
    f"-output_drc {reports}/7_2_scratch_drc.rpt -verbose 1")
odb.write_def(block, out_def)

unrouted = [name for name in sorted(routed) if block.findNet(name).getWire() is None
            and len(list(block.findNet(name).getITerms())) + len(list(block.findNet(name).getBTerms())) > 1]
if unrouted:
    fail(f"{len(unrouted)} changed nets have no wiring: {' '.join(unrouted[:10])}")
print(f"ce02_route: {len(routed)} nets routed, DEF {out_def}")
