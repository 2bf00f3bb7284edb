#!/usr/bin/env python3
# Deliberate test bug: writes three bad spare layouts from a good DEF. One lacks
# the spare cluster whose absence leaves logic farthest from the others, one
# has a spare output on a signal net that already has a driver, and one has a
# spare flop input taken off its tie.
import os
import re
import sys

import numpy

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL|fakeram)")
LOADED = ("spare_c05_nand2", "Y")

if len(sys.argv) != 4:
    sys.exit("usage: bad_spares.py DEF RECORD OUT_DIR")
design, record, out_dir = sys.argv[1:]
text = open(design).read()
components_start = text.index("\nCOMPONENTS ")
components_end = text.index("\nEND COMPONENTS", components_start)
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
components = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                     text[components_start:components_end], re.M):
    components[name] = (master, int(x) / dbu, int(y) / dbu)

# CLUSTER TO REMOVE
# Each logic cell falls back to its second nearest cluster, and the cluster
# whose cells then reach farthest goes.
members = {}
for line in open(record):
    fields = line.split()
    if fields:
        members.setdefault(fields[2], []).append((float(fields[4]), float(fields[5])))
clusters = sorted(members)
centres = numpy.array([numpy.mean(members[cluster], 0) for cluster in clusters])
logic = numpy.array([(x, y) for name, (master, x, y) in components.items()
                     if not name.startswith("spare_") and not PHYSICAL.match(master)])
distance = numpy.abs(logic[:, None, :] - centres[None, :, :]).sum(2)
ranked = numpy.sort(distance, 1)
nearest = distance.argmin(1)
fallback = numpy.zeros(len(clusters))
numpy.maximum.at(fallback, nearest, ranked[:, 1])
removed = clusters[int(fallback.argmax())]
print(f"bad_spares: removing {removed}, whose logic cells lie up to {fallback.max():.1f} um from the next "
      f"cluster centre")

# NO CLUSTER
components_text = text[components_start:components_end]
kept = [statement for statement in re.findall(r"^\s*- [^;]*;\n?", components_text, re.M)
        if not statement.split()[1].startswith(f"spare_{removed}_")]
header = components_text.lstrip("\n").split("\n", 1)[0]
new_components = f"\nCOMPONENTS {len(kept)} ;\n" + "".join(kept).rstrip("\n")
size = len(members[removed])
if not header.startswith("COMPONENTS ") or len(kept) + size != int(header.split()[1]):
    sys.exit(f"bad_spares: {removed} does not hold {size} of the {header} components")
nets_text = text[nets_start:nets_end]
statements = re.findall(r"^\s*- .*?;[ \t]*$\n?", nets_text, re.M | re.S)
if len(statements) != int(nets_text.lstrip("\n").split()[1]):
    sys.exit(f"bad_spares: read {len(statements)} nets of the {nets_text.lstrip().split()[1]} declared in {design}")
connection = re.compile(rf"\s*\(\s*spare_{removed}_\w+\s+\S+\s*\)")
kept = []
for statement in statements:
    statement = connection.sub("", statement)
    if re.search(r"\(\s*\S+\s+\S+\s*\)", statement.split("+")[0].split(";")[0]):
        kept.append(statement)
new_nets = f"\nNETS {len(kept)} ;\n" + "".join(kept).rstrip("\n")
no_cluster = text[:components_start] + new_components + text[components_end:nets_start] + new_nets + text[nets_end:]
if f"spare_{removed}_" in no_cluster:
    sys.exit(f"bad_spares: spare_{removed}_ still named outside the components and nets")
path = os.path.join(out_dir, "spares_no_cluster.def")
open(path, "w").write(no_cluster)
print(f"bad_spares: {path} without the {size} cells of {removed} and {len(statements) - len(kept)} nets")

# LOADED OUTPUT
# The spare output joins the driven signal net whose driver stands nearest to it
instance, pin = LOADED
if instance not in components:
    sys.exit(f"bad_spares: {design} has no {instance}")
if re.search(rf"\(\s*{instance}\s+{pin}\s*\)", nets_text):
    sys.exit(f"bad_spares: {instance} {pin} is already on a net")
spare_x, spare_y = components[instance][1:]
best = None
for statement in statements:
    head = statement.split("+")[0].split(";")[0]
    if "USE CLOCK" in statement or "spare_" in head:
        continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    drivers = [name for name, other in pins if other == "Y" and name in components]
    if len(pins) < 2 or len(drivers) != 1:
        continue
    x, y = components[drivers[0]][1:]
    if best is None or abs(x - spare_x) + abs(y - spare_y) < best[0]:
        best = (abs(x - spare_x) + abs(y - spare_y), statement, drivers[0])
if best is None:
    sys.exit(f"bad_spares: no driven signal net in {design}")
_, statement, driver = best
name = statement.split()[1]
loaded = statement.replace(f"- {name} ", f"- {name} ( {instance} {pin} ) ", 1)
offset = nets_start + nets_text.index(statement)
path = os.path.join(out_dir, "spares_loaded.def")
open(path, "w").write(text[:offset] + loaded + text[offset + len(statement):])
print(f"bad_spares: {path} with {instance} {pin} on net {name}, driven by {driver} {best[0]:.1f} um away")

# UNTIED FLOP
# A spare flop whose D leaves the tie net is no longer a spare to the scan
# checks, and it is in no chain
flop = instance.replace("_nand2", "_flop0")
tie = next((statement for statement in statements if re.search(rf"\(\s*{flop}\s+D\s*\)", statement)), None)
if tie is None or not tie.split()[1].startswith("spare_"):
    sys.exit(f"bad_spares: {flop} D is not on a spare tie net in {design}")
untied_tie = re.sub(rf"\s*\(\s*{flop}\s+D\s*\)", "", tie, count=1)
untied_net = statement.replace(f"- {name} ", f"- {name} ( {flop} D ) ", 1)
untied = text[:nets_start] + nets_text.replace(tie, untied_tie, 1).replace(statement, untied_net, 1) + text[nets_end:]
path = os.path.join(out_dir, "spares_untied_flop.def")
open(path, "w").write(untied)
print(f"bad_spares: {path} with {flop} D on net {name}")
