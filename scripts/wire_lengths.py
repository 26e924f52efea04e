import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# ROUTED LENGTH AND VIAS PER NET
columns = ["Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"]
with open(sys.argv[2], "w") as out:
    out.write("net," + ",".join(columns) + "\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        totals = dict.fromkeys(columns, 0.0)
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                layer = shape.layer.getName()
                # A via shape carries its upper layer, so Metal3 names Via2.
                if shape.shape.isVia():
                    cut = "Via%d" % (int(layer[-1]) - 1)
                    if cut in totals:
                        totals[cut] += 1
                elif layer in totals:
                    box = shape.shape
                    totals[layer] += abs(box.getDX() - box.getDY()) / 1000.0
        out.write(net.getName() + "," + ",".join("%.3f" % totals[name] for name in columns) + "\n")
