#!/usr/bin/env python3
"""Holds a placed lane (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SOUTH_PORTS = re.compile(r"(rx_data|tx_data)\[\d+\]$|rx_clk$|rx_rst_n$|tx_fwd$")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CLOCK_CELLS = re.compile(r"(BUF|INV|CKINVDC|HB\d|ICG)")
BUFFERS = re.compile(r"(BUF|INV|HB\d)")


def settings(path):
    values = {}
    for name, value in re.findall(r"^set\s+(\w+)\s+(.+?)\s*$", Path(path).read_text(), re.M):
        values[name] = value.strip("{}")
    return values


def lef_cells(paths):
    """Size and pin directions of each cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    return cells


def sections(text):
    found = {}
    for name, body in re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|REGIONS|GROUPS) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[name] = [entry.strip() for entry in re.split(r"^\s*- ", body, flags=re.M) if entry.strip()]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    parts = sections(text)
    design = {"units": units, "die": die, "rows": rows, "components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "signal_layers": set(), "regions": {}, "groups": {}}
    for entry in parts.get("COMPONENTS", []):
        words = entry.split()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        design["components"][words[0]] = (words[1], location)
    for entry in parts.get("PINS", []):
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        design["pins"][name] = (use.group(1) if use else "SIGNAL", layers, location)
    for entry in parts.get("NETS", []):
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["signal_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    for entry in parts.get("SPECIALNETS", []):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d)", entry))
    for entry in parts.get("REGIONS", []):
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        design["regions"][entry.split()[0]] = [[int(value) / units for value in box] for box in boxes]
    for entry in parts.get("GROUPS", []):
        words = entry.split("+")[0].replace(";", " ").split()
        region = re.search(r"\+ REGION (\S+)", entry)
        design["groups"][words[0]] = (region.group(1) if region else None, words[1:])
    return design


class Checks:
    def __init__(self):
        self.failed = 0

    def hold(self, condition, label, detail):
        print(f"{'PASS' if condition else 'FAIL'}  {label}: {detail}")
        self.failed += not condition


def chains(design, cells, count):
    """Each chain from scan_in[k] to scan_out[k]: its flops in order, and whether it reaches scan_out[k]."""
    loads = defaultdict(list)
    driver_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = design["components"][instance][0]
            if cells[master][2].get(pin, "INPUT") == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {(instance, pin): net for net, connections in design["nets"].items() for instance, pin in connections}
    port_net = {pin: net for net, connections in design["nets"].items() for instance, pin in connections if instance == "PIN"}

    def reached(net):
        """Scan inputs and nets that a net reaches through buffers and inverters."""
        frontier, inputs, nets = [net], [], set()
        while frontier:
            current = frontier.pop()
            nets.add(current)
            for instance, pin in loads[current]:
                master = design["components"][instance][0]
                if pin == "SI":
                    inputs.append(instance)
                elif BUFFERS.match(master) and pin == "A" and net_of.get((instance, "Y")) not in nets:
                    frontier.append(net_of.get((instance, "Y")))
        return inputs, nets

    found = []
    for index in range(count):
        net, flops, closed = port_net.get(f"scan_in[{index}]"), [], False
        while net is not None and len(flops) <= len(design["components"]):
            inputs, nets = reached(net)
            if len(inputs) != 1:
                closed = not inputs and port_net.get(f"scan_out[{index}]") in nets
                break
            flops.append(inputs[0])
            net = net_of.get((inputs[0], "QN"))
        found.append((flops, closed))
    return found, driver_of, net_of, port_net


def clock_port(design, driver_of, net_of, port_net, instance):
    """The port whose clock reaches this flop, through buffers, inverters and clock gates."""
    by_net = {net: pin for pin, net in port_net.items()}
    net = net_of.get((instance, "CLK"))
    for _ in range(64):
        if net in by_net:
            return by_net[net]
        source = driver_of.get(net)
        if source is None:
            return None
        master = design["components"][source[0]][0]
        if not CLOCK_CELLS.match(master):
            return None
        net = net_of.get((source[0], "CLK" if master.startswith("ICG") else "A"))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    setting = settings(args.settings)
    cells = lef_cells(args.lef)
    design = read_def(args.def_file)
    check = Checks()
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # Outline and utilization
    ratio = height / width
    target_ratio = float(setting["outline_ratio"])
    check.hold(abs(ratio / target_ratio - 1) <= 0.02, "outline", f"{width:.3f} x {height:.3f} um, height over width {ratio:.3f} (target {target_ratio:g})")
    row_height = float(setting["row_height"])
    row_area = sum(int(count) * int(step) / design["units"] * row_height for _, _, count, _, step, _ in design["rows"])
    placed = [(name, master) for name, (master, location) in design["components"].items() if location]
    unplaced = [name for name, (master, location) in design["components"].items() if not location]
    cell_area = sum(cells[master][0] * cells[master][1] for _, master in placed if not master.startswith(("FILLER", "DECAP")))
    utilization = cell_area / row_area
    target = float(setting["target_utilization"])
    band = float(setting["utilization_band"])
    growth = float(setting["placed_growth"])
    low, high = (target - band) / (1 + growth), target + band
    check.hold(not unplaced, "placed", f"{len(placed)} cells placed, {len(unplaced)} not")
    check.hold(low <= utilization <= high, "utilization",
               f"{100 * utilization:.1f}% of {row_area:.0f} um2 of rows; {100 * target:.0f}% +-{100 * band:.0f} routed, with up to "
               f"{100 * growth:.0f}% growth after placement, needs {100 * low:.1f} to {100 * high:.1f}% now")

    # Pins: sides, layers, order
    south, north, other = [], [], []
    for name, (use, layers, location) in design["pins"].items():
        if use in ("POWER", "GROUND") or location is None:
            continue
        x, y = location
        (south if abs(y - y0) < 1 else north if abs(y - y1) < 1 else other).append((x, name))
    misplaced = [name for _, name in south if not SOUTH_PORTS.match(name)] + [name for _, name in north if SOUTH_PORTS.match(name)]
    check.hold(not other and not misplaced, "pin sides",
               f"{len(south)} south, {len(north)} north, off both edges {[name for _, name in other][:4]}, wrong side {misplaced[:4]}")
    pin_layers = {layer for name, (use, layers, _) in design["pins"].items() if use not in ("POWER", "GROUND") for layer in layers}
    supply_layers = {layer for name, (use, layers, _) in design["pins"].items() if use in ("POWER", "GROUND") for layer in layers}
    check.hold(pin_layers == {setting["pin_layer"]}, "pin layer", f"signal pins on {sorted(pin_layers)}")
    check.hold(supply_layers == {setting["supply_pin_layer"]}, "supply pins", f"supply pins on {sorted(supply_layers) or 'none'}")
    south.sort()
    names = [name for _, name in south]
    tx = [index for index, name in enumerate(names) if name.startswith("tx_")]
    rx = [index for index, name in enumerate(names) if name.startswith("rx_")]
    check.hold(bool(tx and rx) and max(tx) < min(rx), "PHY order", "TX group west of the RX group")
    for clock, group in (("tx_fwd", tx), ("rx_clk", rx)):
        if clock in names and group:
            rank = names.index(clock) - min(group)
            middle = (len(group) - 1) / 2
            check.hold(abs(rank - middle) <= 1, f"{clock} place", f"pin {rank} of {len(group)} in its group")
        else:
            check.hold(False, f"{clock} place", "pin missing from the south edge")
    core_clock = design["pins"].get("clk_core", (None, None, None))[2]
    check.hold(core_clock is not None and abs(core_clock[0] - (x0 + x1) / 2) <= 1 and abs(core_clock[1] - y1) < 1,
               "clk_core place", f"at {core_clock}, north middle {(x0 + x1) / 2:.2f}")

    # Routing layers
    top_layer = setting["max_routing_layer"]
    check.hold(top_layer == "M6" and setting["min_routing_layer"] in ("M1", "M2"), "routing layers",
               f"{setting['min_routing_layer']} to {top_layer}")
    wired = sorted(design["signal_layers"])
    check.hold(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer) for layer in wired), "signal wires",
               f"on {wired or 'no layer yet'}")
    above = sorted(layer for layer in design["special_layers"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer))
    check.hold(not above and {"M1", "M2", "M5", "M6"} <= design["special_layers"], "power grid",
               f"supply wires on {sorted(design['special_layers'])}")

    # PHY region
    region = design["regions"].get("phy_region")
    if region:
        top = max(box[3] for box in region)
        share = (top - (y0 + float(setting["core_margin"]))) / (height - 2 * float(setting["core_margin"]))
        members = design["groups"].get("phy_group", (None, []))[1]
        outside = [name for name in members if design["components"].get(name, (None, (0, 1e9)))[1][1] > top]
        check.hold(abs(share - float(setting["phy_region_share"])) < 0.02 and members and not outside, "PHY region",
                   f"southern {100 * share:.0f}% of the core, {len(members)} cells, {len(outside)} outside it")
    else:
        check.hold(False, "PHY region", "no region phy_region")

    # Scan chains
    spares = {name for name, (master, _) in design["components"].items()
              if name.startswith("spare_") and master.startswith(("SDFH", "DFF"))}
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDFH")} - spares
    others = {name for name, (master, _) in design["components"].items() if master.startswith("DFF")} - spares
    wanted = setting["scan_chains"].split()
    found, driver_of, net_of, port_net = chains(design, cells, len(wanted) // 2)
    chained = set()
    for (clock, index), (members, closed) in zip(zip(wanted[0::2], wanted[1::2]), found):
        clocks = {clock_port(design, driver_of, net_of, port_net, name) for name in members}
        check.hold(closed and members and clocks == {clock}, f"scan chain {index}",
                   f"{len(members)} flops from scan_in[{index}] to {'scan_out' if closed else 'a break'}, clocked by {sorted(map(str, clocks))}")
        chained |= set(members)
    check.hold(chained == flops, "scan coverage", f"{len(chained)} of {len(flops)} scan flops in chains")
    check.hold(not others & chained, "synchronizers", f"{len(others)} plain flops (synchronizers) kept out of the chains")
    spare_scan = {name for name in spares if design["components"][name][0].startswith("SDFH")}
    check.hold(len(spare_scan) >= 16 and not spares & chained, "spare flops",
               f"{len(spares)} spare flops ({len(spare_scan)} scan flops, at least 16) kept out of the chains")

    print(f"{'FAIL' if check.failed else 'PASS'}: {check.failed} checks failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
