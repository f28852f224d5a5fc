# Routing of a few nets on a routed DEF with every other net held in place, for the stages that
# change metal only (flow/spare_cells.tcl, flow/metal_eco.tcl).
#
# The detailed router rips up neighbours around a changed net, and neither a FIXED wire type nor
# dont_touch stops it. So every net that is not to be routed becomes a special net here, with its
# wires and vias as special shapes, which the router treats as fixed. The routed nets are written to
# HELD_OUT and spliced into the stage's DEF by scripts/def_splice.py.
#
#   HELD_IN      DEF with the nets to route unrouted
#   HELD_NETS    file with the names of the nets to route, one a line
#   HELD_OPEN    file with the names of nets that keep their wires and are not held, since their pins
#                changed: the router joins their new pins to the wires they have
#   HELD_ANCHORS file with lines "NET X1 Y1 X2 Y2": the box of an old pin of a held net that a branch
#                net takes as its anchor; the held net's pin vias in the box are left out, so that the
#                branch can reach the pin
#   HELD_OUT     DEF written after routing
#   HELD_LAYERS  routing layers of the routed nets, for example Metal2-Metal3
#   HELD_REPORT  detailed router's violation report
#   HELD_ADJUSTMENTS  global routing layer adjustments, layer and value pairs

import os
import re

import odb
from openroad import Design, Tech

platform_dir = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram"
sram_masters = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

tech = Tech()
tech.readLef(platform_dir + "/lef/sg13g2_tech.lef")
tech.readLef(platform_dir + "/lef/sg13g2_stdcell.lef")
for master in sram_masters:
    tech.readLef(f"{sram_dir}/lef/{master}.lef")
design = Design(tech)
design.readDef(os.environ["HELD_IN"])
block = design.getBlock()

with open(os.environ["HELD_NETS"]) as listing:
    routed = [line.strip() for line in listing if line.strip()]
with open(os.environ["HELD_OPEN"]) as listing:
    opened = [line.strip() for line in listing if line.strip()]
routed_set = set(routed) | set(opened)
for name in routed:
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"held_route: net {name} is not in {os.environ['HELD_IN']}")
    if net.getWire() is not None:
        raise SystemExit(f"held_route: net {name} still has wires")

anchors = {}
with open(os.environ["HELD_ANCHORS"]) as listing:
    for line in listing:
        if line.strip():
            name, x1, y1, x2, y2 = line.split()
            anchors.setdefault(name, []).append((int(x1), int(y1), int(x2), int(y2)))


def at_anchor(name, box, point):
    """A pin via or Metal1 shape of the held net inside one of its anchor boxes"""
    for x1, y1, x2, y2 in anchors.get(name, []):
        if box.isVia():
            bottom = (box.getTechVia() or box.getVia()).getBottomLayer().getName()
            if bottom == "Metal1" and x1 <= point.getX() <= x2 and y1 <= point.getY() <= y2:
                return True
        elif box.getTechLayer().getName() == "Metal1" and box.xMin() >= x1 and box.xMax() <= x2 \
                and box.yMin() >= y1 and box.yMax() <= y2:
            return True
    return False


# Patches of each net's routing (RECT statements of the DEF), which the wire path iterator leaves out
patches = {}
with open(os.environ["HELD_IN"]) as def_file:
    text = def_file.read()
nets_start = text.index("\nNETS ")
nets_text = text[nets_start:text.index("\nEND NETS", nets_start)]
patch_pattern = re.compile(r"(\w+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
for entry in re.finditer(r"^    - (\S+) .*?;$", nets_text, re.S | re.M):
    for layer, x, y, x1, y1, x2, y2 in patch_pattern.findall(entry.group(0)):
        x, y = int(x), int(y)
        patches.setdefault(entry.group(1), []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

# Held nets
held = 0
shape = odb.dbWirePathShape()
path = odb.dbWirePath()
for net in block.getNets():
    if net.isSpecial() or net.getName() in routed_set or net.getWire() is None:
        continue
    wire = net.getWire()
    special = odb.dbSWire.create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if at_anchor(net.getName(), box, shape.point):
                continue
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                odb.dbSBox.create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox.create(special, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox.create(special, block.getDb().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
print(f"held_route: {held} nets held, {len(routed)} to route and {len(opened)} to join on {os.environ['HELD_LAYERS']}")

# Routing
layer_list = os.environ["HELD_ADJUSTMENTS"].split()
for layer, value in zip(layer_list[0::2], layer_list[1::2]):
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {value}")
design.evalTclString(f"set_routing_layers -signal {os.environ['HELD_LAYERS']} -clock {os.environ['HELD_LAYERS']}")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(f"detailed_route -output_drc {os.environ['HELD_REPORT']} -or_seed 1 -verbose 1")
# A branch touches its parent's held wires at the anchor pin. The router reports that as a short,
# but the two are one net once the branch is spliced into its parent.
violations = 0
with open(os.environ["HELD_REPORT"]) as report:
    for entry in report.read().split("violation type:")[1:]:
        sources = set(re.findall(r"net:(\S+)", entry))
        parents = {name[: -len("__branch")] for name in sources if name.endswith("__branch")}
        if not (parents and sources == parents | {parent + "__branch" for parent in parents}):
            violations += 1
if violations:
    raise SystemExit(f"held_route: {violations} routing violations, {os.environ['HELD_REPORT']}")
design.evalTclString(f"write_def {os.environ['HELD_OUT']}")
