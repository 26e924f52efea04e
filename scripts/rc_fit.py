import csv
import sys

import numpy

spef_file, lengths_file = sys.argv[1], sys.argv[2]
layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
vias = ["Via1", "Via2", "Via3", "Via4"]
via_ohms = 20.0

# SPEF TOTALS
# Total capacitance from each *D_NET line and the sum of the net's resistors, by the name map
names = {}
capacitance = {}
resistance = {}
net = None
section = None
with open(spef_file) as spef:
    for line in spef:
        if line.startswith("*D_NET"):
            _, index, total = line.split()
            net = names.get(index, index)
            capacitance[net] = float(total) * 1000.0
            resistance[net] = 0.0
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN"):
            section = "net"
        elif line.startswith("*END"):
            net = None
        elif net is None and line[:1] == "*" and line[1:2].isdigit():
            index, name = line.split(None, 1)
            names[index] = name.strip().replace("\\", "")
        elif section == "res" and net is not None:
            fields = line.split()
            if len(fields) != 4:
                sys.exit("unparsed resistor line: " + line.strip())
            resistance[net] += float(fields[3])
if not capacitance:
    sys.exit("no nets in " + spef_file)

# FIT
rows = []
for row in csv.DictReader(open(lengths_file)):
    name = row["net"].replace("\\", "")
    lengths = [float(row[layer]) for layer in layers]
    if name in capacitance and sum(lengths) >= 20.0:
        rows.append((lengths, sum(float(row[via]) for via in vias), capacitance[name], resistance[name]))
if len(rows) < 1000:
    sys.exit("only %d nets matched between the SPEF and the lengths" % len(rows))
lengths = numpy.array([row[0] for row in rows])
via_count = numpy.array([row[1] for row in rows])
net_capacitance = numpy.array([row[2] for row in rows])
wire_resistance = numpy.array([row[3] for row in rows]) - via_ohms * via_count
cap_per_um = numpy.linalg.lstsq(lengths, net_capacitance, rcond=None)[0]
ohm_per_um = numpy.linalg.lstsq(lengths, wire_resistance, rcond=None)[0]
print("%d nets of 20 um or more" % len(rows))
print("%-8s %12s %12s" % ("layer", "fF per um", "ohm per um"))
for layer, cap, ohms in zip(layers, cap_per_um, ohm_per_um):
    print("%-8s %12.4f %12.4f" % (layer, cap, ohms))

# NET CLASSES BY LENGTH
total_length = lengths.sum(axis=1)
print("%-14s %6s %10s %14s %12s" % ("length (um)", "nets", "vias/um", "ohm/um, vias", "fF/um"))
for low, high in ((20, 100), (100, 300), (300, 1000), (1000, 1e9)):
    chosen = (total_length >= low) & (total_length < high)
    span = total_length[chosen].sum()
    print("%-14s %6d %10.3f %14.3f %12.4f" % ("%d-%s" % (low, int(high) if high < 1e9 else "") , chosen.sum(),
          via_count[chosen].sum() / span, (wire_resistance[chosen] + via_ohms * via_count[chosen]).sum() / span,
          net_capacitance[chosen].sum() / span))
