"""Setup and hold of the flat top in each mode and corner, from the flat timing sessions."""

import argparse
import collections
import os
import re
import sys

# Classes of driver without parasitics that have no wire in the layout
WIRELESS = {"no_net": "pins without a net", "no_load": "nets without a load"}
FAILING = {"load": "net with a load", "port": "net to a lane port", "partial": "partly annotated net",
           "unknown": "pin not in the netlist"}
ROUTING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


def read_results(folder):
    figures = {}
    with open(os.path.join(folder, "results.txt")) as reader:
        for line in reader:
            match = re.fullmatch(r"(\w+) (-?[0-9.]+)\s*", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    for key in ("setup_wns_ps", "hold_wns_ps"):
        if key not in figures:
            raise ValueError("%s/results.txt has no %s" % (folder, key))

    # Parasitics of nets that the netlist lacks come from another run of the level
    with open(os.path.join(folder, "session.log")) as reader:
        strangers = sum(1 for line in reader if "STA-1650" in line)
    if strangers:
        raise ValueError("%d nets of the parasitics are not in the netlists; they come from different runs" % strangers)
    return figures


def read_port_paths(folder):
    """Port references and the worst port paths under each, as the session wrote them."""
    tables = {}
    for name in ("port_references", "port_paths"):
        with open(os.path.join(folder, name + ".tsv")) as reader:
            header = reader.readline().rstrip("\n").split("\t")
            tables[name] = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in reader if line.strip()]
    references = {(row["clock"], row["reference"]): row for row in tables["port_references"]}
    for clock in ("clk_core", "pclk"):
        for reference in ("own", "all"):
            if (clock, reference) not in references:
                raise ValueError("port_references.tsv has no %s reference of %s" % (reference, clock))
    worst = {}
    for row in tables["port_paths"]:
        key = row["check"]
        if key not in worst or float(row["slack_own_ps"]) < float(worst[key]["slack_own_ps"]):
            worst[key] = row
    for check in ("setup", "hold"):
        if check not in worst:
            raise ValueError("port_paths.tsv lists no %s path from or to a budgeted port" % check)
    return references, worst


def read_drivers(folder, figures):
    """Drivers without parasitics as the session classed them."""
    with open(os.path.join(folder, "unannotated.tsv")) as reader:
        header = reader.readline().rstrip("\n").split("\t")
        drivers = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in reader if line.strip()]
    if "unannotated_drivers" not in figures:
        raise ValueError("%s/results.txt has no count of drivers without parasitics" % folder)
    if len(drivers) < figures["unannotated_drivers"]:
        raise ValueError("unannotated.tsv lists %d of %d drivers without parasitics" % (
            len(drivers), figures["unannotated_drivers"]))
    return drivers


def plain(name):
    return name.replace("\\", "")


def def_wiring(path, wanted):
    """For each wanted (instance, pin) of a DEF: its net, the number of pins on it and whether it is routed."""
    found = {}
    with open(path) as reader:
        for line in reader:
            if line.startswith("NETS "):
                break
        net = None
        for line in reader:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = {"name": text.split()[1], "pins": [], "routed": False}
                heading = True
            if net is None:
                continue
            if heading:
                connections = text.split(" + ")[0] if text.startswith("- ") else text
                if connections.startswith("+"):
                    heading = False
                else:
                    net["pins"].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
            if any(word in text for word in ROUTING) or text.startswith("NEW "):
                net["routed"] = True
                heading = False
            elif " + " in text:
                heading = False
            if text.endswith(";"):
                for instance, pin in net["pins"]:
                    key = (plain(instance), pin)
                    if key in wanted:
                        found[key] = net
                net = None
    return found


def check_wiring(sessions, layouts):
    """Names of drivers without parasitics whose net is routed in its level's layout."""
    wanted = collections.defaultdict(set)
    for drivers in sessions:
        for driver in drivers:
            if driver["class"] in WIRELESS:
                wanted[driver["level"]].add((plain(driver["instance"]), driver["pin"]))
    failures = []
    for level, keys in sorted(wanted.items()):
        if level not in layouts:
            failures.append("no layout of %s is given to look up %d drivers without parasitics" % (level, len(keys)))
            continue
        found = def_wiring(layouts[level], keys)
        for key in sorted(keys):
            net = found.get(key)
            if net and (net["routed"] or len(net["pins"]) > 1):
                failures.append("%s/%s of %s drives net %s, which has %d pins%s in %s but no parasitics" % (
                    key[0], key[1], level, net["name"], len(net["pins"]), " and a wire" if net["routed"] else "",
                    layouts[level]))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "FOLDER"))
    parser.add_argument("--layout", nargs=2, action="append", default=[], metavar=("LEVEL", "DEF"))
    arguments = parser.parse_args()
    layouts = dict(arguments.layout)

    failed = False
    sessions = []
    ports = []
    print("%-11s %-6s %12s %12s %12s %12s" % ("mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS"))
    for mode, corner, folder in arguments.session:
        try:
            figures = read_results(folder)
            drivers = read_drivers(folder, figures)
            references, worst = read_port_paths(folder)
        except (OSError, ValueError) as error:
            print("FAIL flat_timing %s %s: %s" % (mode, corner, error))
            failed = True
            continue
        sessions.append(drivers)
        ports.append((mode, corner, references, worst))
        classes = collections.Counter(driver["class"] for driver in drivers)
        print("%-11s %-6s %9.2f ps %9.2f ps %9.2f ps %9.2f ps   %d drivers without parasitics: %s" % (
            mode, corner, figures["setup_wns_ps"], figures.get("setup_tns_ps", float("nan")),
            figures["hold_wns_ps"], figures.get("hold_tns_ps", float("nan")), len(drivers),
            ", ".join("%d %s" % (count, WIRELESS.get(name, FAILING.get(name, name)))
                      for name, count in sorted(classes.items())) or "none"))
        if figures["setup_wns_ps"] < 0 or figures["hold_wns_ps"] < 0:
            failed = True
            print("FAIL flat_timing %s %s: setup %.2f ps, hold %.2f ps (see %s/paths.rpt)" % (
                mode, corner, figures["setup_wns_ps"], figures["hold_wns_ps"], folder))
        for driver in drivers:
            if driver["class"] not in WIRELESS:
                failed = True
                print("FAIL flat_timing %s %s: %s has no parasitics (%s, %s loads, net %s)" % (
                    mode, corner, driver["driver"], FAILING.get(driver["class"], driver["class"]),
                    driver["loads"], driver["net"]))

    # Port budgets count from the mean clk_core and pclk arrival at the top's own registers; the
    # slack against the mean over every register of the flat top is shown beside it
    print()
    print("Worst port paths: slack with the top's own registers as the reference (with every register's)")
    for mode, corner, references, worst in ports:
        own = references[("clk_core", "own")]
        every = references[("clk_core", "all")]
        print("%-11s %-6s clk_core reference %s of %s own registers (%s of %s)" % (
            mode, corner, own["pin"], own["registers"], every["pin"], every["registers"]))
        for check in ("setup", "hold"):
            row = worst[check]
            print("%-11s %-6s %-5s %s -> %s: %s ps (%s ps)" % (
                mode, corner, check, row["startpoint"], row["endpoint"], row["slack_own_ps"], row["slack_all_ps"]))

    # The layout must agree that the rest have no wire
    try:
        wired = check_wiring(sessions, layouts)
    except OSError as error:
        wired = ["layout unreadable: %s" % error]
    for failure in wired:
        failed = True
        print("FAIL flat_timing: %s" % failure)

    if failed:
        print("FAIL flat_timing: negative slack, a routed net without parasitics or a session without results")
        return 1
    print("PASS flat_timing: no negative setup or hold slack in %d sessions (func and scan_shift, SS and FF), "
          "and every routed net has parasitics" % len(arguments.session))
    return 0


if __name__ == "__main__":
    sys.exit(main())
