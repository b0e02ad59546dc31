# Detailed routing of an ECO's own nets with every other net held
# (openroad -python)
#
# The router would otherwise walk the whole block, and it moves wires of nets
# that the ECO never touched. Here every routed net is made special for the
# run, with its wire's shapes as special boxes that the router must keep
# clear of, and its wire is detached and put back afterwards unchanged. Only
# the signal nets that the ECO left without a wire are routed.
import argparse
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wire_shapes import read_patches, wire_shapes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="the ECO's database, its own nets unrouted")
parser.add_argument("--def", dest="def_file", required=True, help="the same database as DEF")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, required=True)
parser.add_argument("--signal-layers", required=True, help="for example M2-M7")
parser.add_argument("--clock-layers", required=True)
parser.add_argument("--drc", required=True, help="router's violation report")
parser.add_argument("--nets", required=True, help="list of the nets routed, written here")
parser.add_argument("--iterations", type=int, default=12, help="router iterations at most")
args = parser.parse_args()
started = time.time()


def log(text):
    print(f"route_held: {text}", flush=True)


patches = read_patches(args.def_file)
log(f"{sum(len(v) for v in patches.values())} patches on {len(patches)} nets read from {args.def_file}")

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
db_tech = block.getDb().getTech()

# Held nets
routed = []
held = []
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            routed.append(net)
        else:
            # A net of one pin, such as an unread input port, is held too:
            # the router took a port pin's M5 shape for a min-area miss and
            # would patch it.
            net.setSpecial()
            held.append((net, None, []))
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    # The router reads a special box of shape type NONE as a path with
    # extended ends, half a width longer than the wire at each end, and then
    # took corners of new wires beside those phantom ends for side by side
    # (19 corner spacing misses on route-08's hold ECO). COREWIRE boxes are
    # read as they are.
    for layer, via, x0, y0, x1, y1 in wire_shapes(net, patches):
        if via is not None:
            odb.dbSBox_create(swire, via, x0, y0, "COREWIRE")
        else:
            odb.dbSBox_create(swire, db_tech.findLayer(layer), x0, y0, x1, y1, "COREWIRE")
        shapes += 1
    # The router takes a net with guides for one it must route, so the held
    # nets' guides are kept aside too.
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(),
               guide.isJumper(), guide.isConnectedToTerm()) for guide in net.getGuides()]
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    held.append((net, wire, guides))
log(f"{len(held)} nets held with {shapes} shapes, {len(routed)} nets to route")
with open(args.nets, "w") as f:
    f.write("".join(net.getName() + "\n" for net in sorted(routed, key=lambda n: n.getName())))
if not routed:
    sys.exit("route_held: no net to route")

# Guides above the top layer
# The global router routes again only the nets whose pins changed, so a net
# that an ECO routes again for another reason keeps its old guides, and
# those can reach above the layers that the ECO may use: on route-10 a clock
# leaf net over the revision's groups, routed on M4 and below, had one M5
# box at a via, and the router stopped on it (DRT-0155). Such a box, or its
# via layer, is put on the top layer.
top = db_tech.findLayer(args.signal_layers.split("-")[1])
lowered = 0
for net in routed:
    for guide in list(net.getGuides()):
        layer = guide.getLayer()
        via = guide.getViaLayer()
        high_layer = layer.getRoutingLevel() > top.getRoutingLevel()
        high_via = via is not None and via.getRoutingLevel() > top.getRoutingLevel()
        if not (high_layer or high_via):
            continue
        new = odb.dbGuide.create(net, top if high_layer else layer, top if high_via else via,
                                 guide.getBox(), guide.isCongested())
        new.setIsJumper(guide.isJumper())
        new.setIsConnectedToTerm(guide.isConnectedToTerm())
        odb.dbGuide.destroy(guide)
        lowered += 1
log(f"{lowered} guides of the nets to route lowered to {top.getName()}")

# Pin access
# The router crashed writing its access points over the ones that the
# database kept from the flow's routing (odb::dbITerm::setAccessPoint), so
# those are removed first and found again.
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(point)
for iterm in block.getITerms():
    iterm.clearPrefAccessPoints()

# Routing
# The router reports an error in its output and returns, so its report must
# exist afterwards.
if os.path.exists(args.drc):
    os.remove(args.drc)
design.evalTclString(f"set_thread_count {args.threads}")
design.evalTclString(f"set_routing_layers -signal {args.signal_layers} -clock {args.clock_layers}")
design.evalTclString(f"detailed_route -output_drc {args.drc} -verbose 1 -droute_end_iter {args.iterations}")
if not os.path.exists(args.drc):
    sys.exit("route_held: the router wrote no report, so it did not finish")

# Held nets back as they were
for net, wire, guides in held:
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if wire is not None:
        wire.attach(net)
    for layer, via_layer, box, congested, jumper, connected in guides:
        guide = odb.dbGuide.create(net, layer, via_layer, box, congested)
        guide.setIsJumper(jumper)
        guide.setIsConnectedToTerm(connected)
with open(args.drc) as f:
    violations = sum(1 for line in f if "violation type" in line)
if violations:
    sys.exit(f"route_held: the router left {violations} violations ({args.drc})")
missing = [net.getName() for net in routed if net.getWire() is None]
if missing:
    sys.exit(f"route_held: {len(missing)} nets left without a wire, {missing[:5]}")
odb.write_db(block.getDb(), args.out)
log(f"{len(routed)} nets routed in {time.time() - started:.0f} s, written to {args.out}")
