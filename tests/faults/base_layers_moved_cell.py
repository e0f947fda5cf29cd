"""Deliberate test bug: moves one standard cell of a built ECO copy by one site, or gives it another
drive strength, in both its DEF and its GDS."""

import argparse
import re
import sys

import klayout.db as db

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:(?!;).)*?)\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
MASTER = re.compile(r"^([A-Z][A-Za-z0-9]*?)x(\w+?)_(ASAP7_75t_\w+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("gds", metavar="GDS")
parser.add_argument("--resize", action="store_true", help="another drive strength instead of a move")
arguments = parser.parse_args()

with open(arguments.def_file) as reader:
    text = reader.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \w+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
instances = {}
for instance in top.each_inst():
    name = instance.property(1)
    if name is not None:
        instances[str(name)] = instance
cells = {cell.name for cell in layout.each_cell()}


def other_drive(master):
    match = MASTER.match(master)
    if not match:
        return None
    family = re.compile(r"^%sx\w+_%s$" % (re.escape(match.group(1)), re.escape(match.group(3))))
    others = sorted(cell for cell in cells if family.match(cell) and cell != master)
    return others[0] if others else None


# A logic cell from the middle of the list, placed in the GDS's top cell
candidates = [match for match in COMPONENT.finditer(text, start, end)
              if "_ASAP7_75t_" in match.group(2) and not PHYSICAL.match(match.group(2))
              and match.group(1) in instances and (not arguments.resize or other_drive(match.group(2)))]
if not candidates:
    sys.exit("no placed standard cell of %s found in %s" % (arguments.def_file, arguments.gds))
victim = candidates[len(candidates) // 2]
name, master = victim.group(1), victim.group(2)
instance = instances[name]

if arguments.resize:
    new_master = other_drive(master)
    text = text[:victim.start(2)] + new_master + text[victim.end(2):]
    instance.cell_index = layout.cell(new_master).cell_index()
    change = "%s to %s" % (master, new_master)
else:
    x = int(victim.group(4)) + site
    text = text[:victim.start(4)] + str(x) + text[victim.end(4):]
    instance.transform(db.Trans(round(site / units / layout.dbu), 0))
    change = "%s moved by one site (%s um) to x %s um" % (master, site / units, x / units)

with open(arguments.def_file, "w") as writer:
    writer.write(text)
layout.write(arguments.gds)
print("%s: %s" % (name, change))
