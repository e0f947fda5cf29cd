#!/usr/bin/env python3
"""Stand-in LEF abstract of pgen_lane, made from its RTL ports and the given outline."""

import argparse
import re
from pathlib import Path

SITE_X = 0.054
ROW_Y = 0.27
PIN_LAYER = "M5"
PIN_WIDTH = 0.024
PIN_DEPTH = 0.192
SUPPLY_LAYER = "M6"
SUPPLY_WIDTH = 0.288
SUPPLY_PITCH = 5.4
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def constants(package_text):
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", package_text):
        try:
            values[name] = int(eval(expression, {}, dict(values)))
        except (NameError, SyntaxError, TypeError):
            continue
    return values


def ports(module_text, values):
    """Ports of the module header in declaration order, as (direction, name, width)."""
    header = re.search(r"module\s+pgen_lane\b.*?\((.*?)\);", module_text, re.S)
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", header.group(1), flags=re.S)
    found = []
    for direction, rest in re.findall(r"\b(input|output)\b([^,]*(?:,(?!\s*(?:input|output)\b)[^,]*)*)", body):
        span = re.search(r"\[([^:\]]+):([^\]]+)\]", rest)
        width = 1
        if span:
            high = int(eval(span.group(1), {}, dict(values)))
            low = int(eval(span.group(2), {}, dict(values)))
            width = abs(high - low) + 1
        names = re.sub(r"\[[^\]]*\]", "", rest)
        names = re.sub(r"\b(logic|wire|var|signed|unsigned)\b", "", names)
        for name in re.findall(r"\b([A-Za-z_]\w*)\b", names):
            found.append((direction, name, width))
    return found


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def spread(names, left, right):
    """Centres along an edge, evenly between left and right."""
    step = (right - left) / max(len(names), 1)
    return [(name, round(left + step * (index + 0.5), 3)) for index, name in enumerate(names)]


def on_track(x):
    return round(round((x - 0.012) / 0.048) * 0.048 + 0.012, 3)


def layout(port_list, width):
    """South edge: TX group west of RX group, each clock pin in the middle of its group. North: the rest."""
    table = {name: (direction, size) for direction, name, size in port_list}

    tx = bits("tx_data", table["tx_data"][1])
    tx[len(tx) // 2:len(tx) // 2] = ["tx_fwd"]
    rx = bits("rx_data", table["rx_data"][1])
    rx[len(rx) // 2:len(rx) // 2] = ["rx_rst_n", "rx_clk"]
    south = spread(tx, 1.0, width / 2 - 0.5) + spread(rx, width / 2 + 0.5, width - 1.0)

    taken = {"tx_data", "tx_fwd", "rx_data", "rx_rst_n", "rx_clk"}
    middle = [name for name in ("prog_rd_en", "prog_buf", "prog_addr", "prog_data", "clk_core") if name in table]
    others = [name for _, name, _ in port_list if name not in taken and name not in middle]
    half = len(others) // 2
    north_names = []
    for name in others[:half] + middle + others[half:]:
        north_names += bits(name, table[name][1])
    north = spread(north_names, 0.5, width - 0.5)
    return [(name, on_track(x), "S") for name, x in south] + [(name, on_track(x), "N") for name, x in north], table


def write_lef(path, port_list, width, height):
    placed, table = layout(port_list, width)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO pgen_lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN pgen_lane 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for name, x, edge in placed:
        base = name.split("[")[0]
        direction = table[base][0].upper()
        use = "CLOCK" if base in ("clk_core", "rx_clk") else "SIGNAL"
        low = 0.0 if edge == "S" else height - PIN_DEPTH
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {PIN_LAYER} ;",
                  f"        RECT {x - PIN_WIDTH / 2:.3f} {low:.3f} {x + PIN_WIDTH / 2:.3f} {low + PIN_DEPTH:.3f} ;",
                  "    END", f"  END {name}"]
    for net, use, first in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {SUPPLY_LAYER} ;"]
        y = 2.0 + first * SUPPLY_PITCH / 2
        while y + SUPPLY_WIDTH < height - 2.0:
            lines.append(f"        RECT 1.000 {y:.3f} {width - 1.0:.3f} {y + SUPPLY_WIDTH:.3f} ;")
            y += SUPPLY_PITCH
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in BLOCKED_LAYERS:
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["  END", "END pgen_lane", "", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/pgen_lane.sv")
    parser.add_argument("--package", default="rtl/pgen_pkg.sv")
    parser.add_argument("--width", type=float, default=49.0)
    parser.add_argument("--height", type=float, default=147.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    width = round(args.width / SITE_X) * SITE_X
    height = round(args.height / ROW_Y) * ROW_Y
    values = constants(Path(args.package).read_text())
    write_lef(args.output, ports(Path(args.rtl).read_text(), values), width, height)


if __name__ == "__main__":
    main()
