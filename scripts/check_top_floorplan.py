#!/usr/bin/env python3
"""Checks the placed top against its floorplan: lane row, program buffer pairs, fail logs, port sides and layers."""

import argparse
import re
import sys
from pathlib import Path

LANES = 8
LANE_GAP_MAX = 10.0
PORT_BUFFER_STRIP_MAX = 15.0
NORTH_STRIP_MAX = 10.0
LOG_SEAM_MAX = 0.1
TOP_SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_LAYERS = {"M8", "M9"}
PIN_EDGE_WEST = {"N", "FS"}
PIN_EDGE_EAST = {"FN", "S"}

SIDES = [
    ("south", r"(rx_clk|rx_rst_n|rx_data|tx_fwd|tx_data)\d"),
    ("north", r"fill_|clk_core$|rst_core_n$|scan_"),
    ("west", r"fail_|global_start$|pclk$|presetn$|paddr|psel$|penable$|pwrite$|pwdata|prdata|pready$|pslverr$|irq$"),
]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, die, components, pins, layers, nets = 1000, None, {}, {}, set(), {}
    section, pin, net = None, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if place:
                    components[words[1]] = {"master": words[2], "x": int(place[1]) / units,
                                             "y": int(place[2]) / units, "orient": place[3]}
            elif section == "PINS":
                if words[0] == "-":
                    pin = words[1]
                    pins[pin] = {}
                use = re.search(r"\+ USE (\w+)", line)
                if use and pin:
                    pins[pin]["use"] = use[1]
                layer = re.search(r"\+ LAYER (\w+)", line)
                if layer and pin:
                    pins[pin]["layer"] = layer[1]
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if place and pin:
                    pins[pin]["x"], pins[pin]["y"] = int(place[1]) / units, int(place[2]) / units
            elif section == "NETS":
                if words[0] == "-":
                    net = nets.setdefault(words[1], [])
                if net is not None:
                    net += re.findall(r"\( (\S+) (\S+) \)", line.split("+")[0] if words[0] == "-" else line)
                layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", line))
    return die, components, pins, layers, nets


def chain(name, components, nets):
    """The scan flops from the port scan_in[name] to scan_out[name]; buffers and inverters between them are crossed."""
    by_pin = {}
    for net, ends in nets.items():
        for end in ends:
            by_pin[end] = net
    port, flops = ("PIN", f"scan_out[{name}]"), []
    net = by_pin.get(("PIN", f"scan_in[{name}]"))
    while net is not None and len(flops) <= len(components):
        reached, todo, seen = [], [net], set()
        while todo:
            here = todo.pop()
            seen.add(here)
            for inst, pin in nets[here]:
                if (inst, pin) == port or pin == "SI":
                    reached.append((inst, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", components.get(inst, {}).get("master", "")):
                    after = by_pin.get((inst, "Y"))
                    if after is not None and after not in seen:
                        todo.append(after)
        if reached == [port]:
            return flops
        if len(reached) != 1:
            return None
        flops.append(reached[0][0])
        net = by_pin.get((reached[0][0], "QN"))
    return None


def bare(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--place-script", default="flow/top/place.tcl")
    args = parser.parse_args()

    sizes = macro_sizes([args.lane_lef, *args.sram_lef])
    die, components, pins, wire_layers, nets = read_def(args.def_file)
    faults = []

    # Lane row on the south edge, lane 0 west
    lanes = sorted((one for one in components.items() if one[1]["master"] == "pgen_lane"), key=lambda one: one[1]["x"])
    width, height = sizes["pgen_lane"]
    if len(lanes) != LANES:
        faults.append(f"{len(lanes)} lanes placed, not {LANES}")
    order = [int(re.search(r"(\d+)\D*$", bare(name))[1]) for name, _ in lanes]
    if order != sorted(order):
        faults.append(f"lanes from west to east are {order}")
    for name, lane in lanes:
        if lane["orient"] != "N":
            faults.append(f"lane {bare(name)} is turned {lane['orient']}")
        if lane["y"] - die[1] > PORT_BUFFER_STRIP_MAX or lane["y"] != lanes[0][1]["y"]:
            faults.append(f"lane {bare(name)} at y {lane['y']:.2f} is off the south row")
    for (west, left), (east, right) in zip(lanes, lanes[1:]):
        gap = right["x"] - left["x"] - width
        if not 0 <= gap <= LANE_GAP_MAX:
            faults.append(f"{gap:.2f} um between lanes {bare(west)} and {bare(east)}")

    # Program buffer pairs north of their lane, pin edges facing across a channel over the lane
    bank_width, bank_height = sizes["fakeram_256x128"]
    banks = {name: one for name, one in components.items() if one["master"] == "fakeram_256x128"}
    row_bottom, row_top = None, 0.0
    pairs = []
    for index, (name, lane) in zip(order, lanes):
        pair = sorted((one for bank, one in banks.items() if re.search(rf"bank{index}\b", bare(bank))), key=lambda one: one["x"])
        if len(pair) != 2:
            faults.append(f"lane {index} has {len(pair)} program buffers")
            continue
        west, east = pair
        pairs.append((west["x"], east["x"] + bank_width))
        for bank in pair:
            row_top = max(row_top, bank["y"] + bank_height)
            row_bottom = bank["y"] if row_bottom is None else min(row_bottom, bank["y"])
            if bank["y"] < lane["y"] + height:
                faults.append(f"a program buffer of lane {index} at ({bank['x']:.2f}, {bank['y']:.2f}) is not north of its lane")
        channel = (west["x"] + bank_width + east["x"]) / 2
        if not lane["x"] <= channel <= lane["x"] + width:
            faults.append(f"the channel of lane {index}'s program buffers, at x {channel:.2f}, is not over the lane")
        if west["orient"] not in PIN_EDGE_EAST or east["orient"] not in PIN_EDGE_WEST or west["x"] + bank_width > east["x"]:
            faults.append(f"program buffers of lane {index} ({west['orient']}, {east['orient']}) do not face each other")
    if len({one["y"] for one in banks.values()}) > 1:
        faults.append("the program buffers do not stand in one row")
    for (_, west_end), (east_start, _) in zip(pairs, pairs[1:]):
        if east_start < west_end:
            faults.append(f"program buffer pairs overlap at x {east_start:.2f}")

    # Fail logs at the west end of the buffer row, one on the other, pins facing the west edge
    logs = sorted((one for one in components.values() if one["master"] == "fakeram_256x64"), key=lambda one: one["y"])
    log_width, log_height = sizes.get("fakeram_256x64", (16.72, 42.0))
    if len(logs) != 2:
        faults.append(f"{len(logs)} fail logs placed, not 2")
    elif row_bottom is not None:
        if any(log["orient"] not in PIN_EDGE_WEST for log in logs):
            faults.append(f"fail logs ({logs[0]['orient']}, {logs[1]['orient']}) do not face the west edge")
        if logs[0]["x"] != logs[1]["x"] or logs[0]["y"] != row_bottom or not 0 <= logs[1]["y"] - row_bottom - log_height <= LOG_SEAM_MAX:
            faults.append("the fail logs do not stand one on the other at the foot of the buffer row")
        if pairs and logs[0]["x"] + log_width > pairs[0][0]:
            faults.append(f"the fail logs at x {logs[0]['x']:.2f} are not west of the program buffers")
    blocks = [one for one in components.values() if one["master"] in ("fakeram_256x128", "fakeram_256x64", "pgen_lane")]
    north_strip = die[3] - row_top
    if north_strip > NORTH_STRIP_MAX or any(one["y"] >= row_top for one in blocks):
        faults.append(f"{north_strip:.2f} um above the buffer row, or a memory above it")

    # Port sides, PHY ports under their lane, layers
    lane_span = {index: (lane["x"], lane["x"] + width) for index, (_, lane) in zip(order, lanes)}
    for name, pin in pins.items():
        if "x" not in pin:
            continue
        side = ("west" if pin["x"] <= die[0] + 0.5 else "east" if pin["x"] >= die[2] - 0.5
                else "south" if pin["y"] <= die[1] + 0.5 else "north" if pin["y"] >= die[3] - 0.5 else "inside")
        wanted = next((edge for edge, pattern in SIDES if re.match(pattern, bare(name))), None)
        if wanted and side != wanted:
            faults.append(f"port {bare(name)} is on the {side} edge, not the {wanted}")
        phy = re.match(r"(?:rx_clk|rx_rst_n|rx_data|tx_fwd|tx_data)(\d)", bare(name))
        if phy and int(phy[1]) in lane_span:
            low, high = lane_span[int(phy[1])]
            if not low <= pin["x"] <= high:
                faults.append(f"port {bare(name)} at x {pin['x']:.2f} is not under lane {phy[1]}")
        layers = TOP_SIGNAL_LAYERS | SUPPLY_LAYERS if pin.get("use") in ("POWER", "GROUND") else TOP_SIGNAL_LAYERS
        if pin.get("layer") not in layers:
            faults.append(f"port {bare(name)} is on {pin.get('layer')}")
    middle = (die[0] + die[2]) / 2
    for name in ("clk_core", "rst_core_n"):
        if name in pins and abs(pins[name]["x"] - middle) > (die[2] - die[0]) * 0.05:
            faults.append(f"port {name} is {pins[name]['x'] - middle:.1f} um from the middle of the north edge")
    if wire_layers - TOP_SIGNAL_LAYERS:
        faults.append(f"signal wires on {sorted(wire_layers - TOP_SIGNAL_LAYERS)}")

    # Routing layers of the flow and the top's own scan chains
    settings = Path(args.place_script).read_text()
    for kind, top in re.findall(r"set_routing_layers.*?-(signal|clock) M\d-(M\d)", settings):
        if top not in TOP_SIGNAL_LAYERS:
            faults.append(f"{kind} routing reaches {top}")
    lengths = []
    for index in (0, 1):
        flops = chain(index, components, nets)
        if not flops:
            faults.append(f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
        lengths.append(len(flops or []))

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um = {(die[2] - die[0]) * (die[3] - die[1]):,.0f} um2")
    print(f"{len(lanes)} lanes, {len(banks)} program buffers, {len(logs)} fail logs, {len(pins)} ports, "
          f"chains of {lengths[0]} and {lengths[1]} flops: "
          f"{'floorplan holds' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
