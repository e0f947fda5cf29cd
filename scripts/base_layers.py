"""Base layers and placement of a level, unchanged between a reference build and its metal-only ECO."""

import argparse
import multiprocessing
import os
import re
import sys
import time
from fractions import Fraction

# The klayout module is missing from some Pythons: run again under the flow's own, once
try:
    import klayout.db as db
except ImportError:
    db = None
    python = os.environ.get("PYTHON_EXE")
    if python and os.access(python, os.X_OK) and not os.environ.get("BASE_LAYERS_REEXEC"):
        os.environ["BASE_LAYERS_REEXEC"] = "1"
        os.execv(python, [python] + sys.argv)

LAYERMAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap")

# Layer names of the kit's map by class. Every purpose of a name (drawing, pin, label, net,
# blockage) is in the class of its name. M1 is a base layer: the router draws no M1 wire
# (routing starts at M2), and its M1 via pads lie inside the cells' pins and the rails.
BASE_NAMES = {"well", "fin", "P_SUB", "Gate", "Dummy", "GCut", "Active", "Nselect", "Pselect",
              "LIG", "LISD", "V0", "M1", "SDT", "SLVT", "LVT", "SRAMVT", "SRAMDRC", "BOUNDARY", "TEXT"}
METAL_NAMES = {"M%d" % number for number in range(2, 10)} | {"V%d" % number for number in range(1, 10)}

# Written by the flow's DEF reader and missing from the kit's map
FLOW_LAYERS = {(235, 0): ("DIEAREA", "base")}

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
SIMPLE = re.compile(r"^\s*-\s+([^\s;#\"]+)\s+([^\s;#\"]+)\s+(?:\+\s+SOURCE\s+\w+\s+)?"
                    r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;\s*$")
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[();]|(?:\\.|[^\s();"\\])+')


class Unreadable(Exception):
    pass


# Layer table
def read_layermap(path):
    table = {}
    try:
        with open(path) as reader:
            lines = reader.readlines()
    except OSError as error:
        raise Unreadable("layer map %s: %s" % (path, error.strerror))
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
            raise Unreadable("layer map %s: cannot read '%s'" % (path, line.strip()))
        name, purpose = words[0], words[1]
        if name in BASE_NAMES:
            kind = "base"
        elif name in METAL_NAMES:
            kind = "metal"
        else:
            raise Unreadable("layer map %s: layer %s is in no class" % (path, name))
        key = (int(words[2]), int(words[3]))
        if key in table and table[key][1] != kind:
            raise Unreadable("layer map %s: %d/%d is both %s and %s" % (path, key[0], key[1], table[key][0], name))
        table[key] = ("%s %s" % (name, purpose), kind)
    for key, entry in FLOW_LAYERS.items():
        table.setdefault(key, entry)
    return table


# GDS
def read_gds(path, name):
    if not os.path.isfile(path):
        raise Unreadable("%s is missing" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable("%s: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(name)
    if top is None:
        raise Unreadable("%s has no cell %s" % (path, name))
    layers = {}
    tree = [layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())]
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in tree):
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def box_text(box, dbu):
    return "(%.3f,%.3f;%.3f,%.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


# Both builds stay in the parent, and the forked workers read them from there
BUILDS = {}


def xor_layer(key):
    """Flat difference of one layer below the top cell: (layer, count, first places)."""
    reference, eco = BUILDS["reference"], BUILDS["eco"]

    # Hierarchical XOR: cells that both builds place alike cancel without being flattened.
    # Labels join their layer as squares of 2 dbu, so that a moved or lost label differs too.
    if "store" not in BUILDS:
        BUILDS["store"] = db.DeepShapeStore()
        BUILDS["store"].threads = 1
        BUILDS["store"].text_enlargement = 1
    store = BUILDS["store"]
    reference_shapes = db.Region(reference[1].begin_shapes_rec(reference[2][key]), store)
    eco_shapes = db.Region(eco[1].begin_shapes_rec(eco[2][key]), store)
    difference = reference_shapes ^ eco_shapes
    if difference.is_empty():
        return key, 0, []
    dbu = reference[0].dbu
    return key, difference.count(), [box_text(polygon.bbox(), dbu) for polygon, _ in zip(difference.each(), range(3))]


def compare_placement(reference_path, eco_path, limit):
    reference = read_components(reference_path)
    eco = read_components(eco_path)
    count, differences = compare_components(reference, eco, limit)
    return count, differences, len(set(reference) | set(eco)), len(reference)


# DEF components
def read_components(path):
    if not os.path.isfile(path):
        raise Unreadable("%s is missing" % path)
    units = declared = None
    components = {}
    statement = []
    section = done = False
    try:
        reader = open(path, errors="replace")
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    with reader:
        for number, line in enumerate(reader, 1):
            if not section:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"] and len(words) > 1:
                    declared = int(words[1])
                    section = True
                continue
            # Most entries sit on one line in the common form, and the tokens handle the rest
            simple = SIMPLE.match(line) if not statement else None
            if simple:
                name = simple.group(1)
                if name in components:
                    raise Unreadable("%s:%d: component %s twice" % (path, number, name))
                components[name] = (simple.group(2), simple.group(3),
                                    (int(simple.group(4)), int(simple.group(5))), simple.group(6))
                continue
            if line.split()[:2] == ["END", "COMPONENTS"]:
                done = True
                break
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                if token != ";":
                    statement.append(token)
                    continue
                name, entry = parse_component(statement, path, number)
                if name in components:
                    raise Unreadable("%s:%d: component %s twice" % (path, number, name))
                components[name] = entry
                statement = []
    if units is None:
        raise Unreadable("%s has no UNITS DISTANCE MICRONS" % path)
    if not done:
        raise Unreadable("%s has no complete COMPONENTS section" % path)
    if statement:
        raise Unreadable("%s: component without its ';' before END COMPONENTS" % path)
    if len(components) != declared:
        raise Unreadable("%s declares %d components and lists %d" % (path, declared, len(components)))
    return {name: (master, status, tuple(Fraction(value, units) for value in location) if location else None, orient)
            for name, (master, status, location, orient) in components.items()}


def parse_component(tokens, path, number):
    if len(tokens) < 3 or tokens[0] != "-":
        raise Unreadable("%s:%d: cannot read component '%s'" % (path, number, " ".join(tokens[:6])))
    name, master = tokens[1], tokens[2]
    status, location, orient = "UNPLACED", None, None
    position = 3
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise Unreadable("%s:%d: cannot read component %s at '%s'" % (path, number, name, tokens[position]))
        keyword = tokens[position + 1]
        position += 2
        if keyword in PLACEMENTS:
            place = tokens[position:position + 5]
            if (len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS
                    or not re.fullmatch(r"-?\d+", place[1]) or not re.fullmatch(r"-?\d+", place[2])):
                raise Unreadable("%s:%d: cannot read the placement of %s" % (path, number, name))
            status, location, orient = keyword, (int(place[1]), int(place[2])), place[4]
            position += 5
        elif keyword == "UNPLACED":
            status = keyword
        else:
            while position < len(tokens) and tokens[position] != "+":
                position += 1
    return name, (master, status, location, orient)


def point_text(location):
    return "(%s,%s)" % tuple(("%.4f" % float(value)).rstrip("0").rstrip(".") for value in location)


def compare_components(reference, eco, limit):
    differences = []
    for name in sorted(set(reference) | set(eco)):
        if name not in eco:
            differences.append("%s missing in the ECO" % name)
            continue
        if name not in reference:
            differences.append("%s added in the ECO (%s)" % (name, eco[name][0]))
            continue
        old, new = reference[name], eco[name]
        if old == new:
            continue
        changes = []
        if old[0] != new[0]:
            changes.append("master %s to %s" % (old[0], new[0]))
        if old[1] != new[1]:
            changes.append("%s to %s" % (old[1], new[1]))
        if old[2] != new[2]:
            changes.append("at %s to %s" % (point_text(old[2]) if old[2] else "none", point_text(new[2]) if new[2] else "none"))
        if old[3] != new[3]:
            changes.append("%s to %s" % (old[3], new[3]))
        differences.append("%s %s" % (name, ", ".join(changes)))
    return len(differences), differences[:limit]


def compare(arguments):
    table = read_layermap(arguments.layermap)
    reference = read_gds(arguments.reference_gds, arguments.name)
    eco = read_gds(arguments.gds, arguments.name)
    failures = []

    # Layers in the table, and base layers in both files
    found = set(reference[2]) | set(eco[2])
    unknown = sorted(key for key in found if key not in table)
    if unknown:
        failures.append("layer %s in no class of the layer table" % ", ".join("%d/%d" % key for key in unknown))
    base = sorted(key for key in found if key in table and table[key][1] == "base")
    metal = sorted(key for key in found if key in table and table[key][1] == "metal")
    for key in base:
        for build, path in ((reference, arguments.reference_gds), (eco, arguments.gds)):
            if key not in build[2]:
                failures.append("base layer %d/%d (%s) is missing from %s" % (key[0], key[1], table[key][0], path))
    common = [key for key in base if key in reference[2] and key in eco[2]]

    # Placement and one layer a job, one thread a worker. The placement job is the longest.
    BUILDS["reference"], BUILDS["eco"] = reference, eco
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        placement = pool.apply_async(compare_placement, (arguments.reference_def, arguments.def_file, arguments.show))
        layers = pool.map(xor_layer, common, chunksize=1)
        count, differences, total, placed = placement.get()

    for key, places, first in layers:
        if places:
            failures.append("base layer %d/%d (%s) differs in %d place%s, first %s um" % (
                key[0], key[1], table[key][0], places, "" if places == 1 else "s", " ".join(first)))
    if count:
        failures.append("%d of %d components differ: %s%s" % (
            count, total, "; ".join(differences), "; ..." if count > len(differences) else ""))

    summary = "%d base layers equal by XOR, %d metal layers not compared, %d components placed alike" % (
        len(common), len(metal), placed)
    return failures, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--reference-gds", required=True)
    parser.add_argument("--reference-def", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layermap", default=LAYERMAP)
    parser.add_argument("--threads", type=int, default=4, help="worker processes of one thread each")
    parser.add_argument("--show", type=int, default=20, help="component differences named")
    arguments = parser.parse_args()
    start = time.time()
    label = "base_layers %s" % arguments.name

    if db is None:
        print("FAIL %s: no klayout module in %s, and PYTHON_EXE gives none" % (label, sys.executable))
        return 2
    try:
        failures, summary = compare(arguments)
    except Unreadable as error:
        print("FAIL %s: %s" % (label, error))
        return 2
    except Exception as error:
        print("FAIL %s: the comparison stopped (%s: %s)" % (label, type(error).__name__, error))
        return 2

    seconds = time.time() - start
    if failures:
        print("FAIL %s: %s (%.0f s)" % (label, "; ".join(failures), seconds))
        return 1
    print("PASS %s: %s (%.0f s)" % (label, summary, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
