# Global-route guides for a routed database read back from DEF, which holds none (release 1.3's final
# database). They are copied by net name from an earlier stage's database with the same routing
# (GUIDES_SOURCE); the wires stay. The detailed router reroutes a changed net's neighbours only
# within their guides, so a functional ECO on such a database needs them.
import os

import odb

target_db = odb.dbDatabase.create()
odb.read_db(target_db, os.environ["GUIDES_FROM"] + "/final.odb")
source_db = odb.dbDatabase.create()
odb.read_db(source_db, os.environ["GUIDES_SOURCE"] + "/final.odb")
target = target_db.getChip().getBlock()
source = source_db.getChip().getBlock()
tech = target_db.getTech()

copied = 0
missing = []
for net in target.getNets():
    if net.isSpecial() or len(list(net.getGuides())) > 0:
        continue
    source_net = source.findNet(net.getName())
    if source_net is None:
        missing.append(net.getName())
        continue
    for guide in source_net.getGuides():
        via_layer = guide.getViaLayer()
        odb.dbGuide.create(net, tech.findLayer(guide.getLayer().getName()),
                           tech.findLayer(via_layer.getName()) if via_layer else None,
                           guide.getBox(), guide.isCongested())
    copied += 1

print(f"eco_guides: guides copied for {copied} nets, {len(missing)} nets without a source: {' '.join(sorted(missing))}")
odb.write_db(target_db, os.environ["GUIDES_TO"] + "/final.odb")
