#!/usr/bin/env python3
# =============================================================================
# nmc_top_bank_abstract.py : provisional nmc_bank LEF for the top
# =============================================================================
"""Write a provisional abstract of nmc_bank, so that the top can be
floorplanned before the bank is laid out.

With --def, the outline, the signal pins and the M6 supply straps are taken
from the bank's floorplan DEF. Without it, the pins are spread along the
sides that the bank port table of doc/interface.rst gives, on M5 (north and
south) and M4 (east and west), with M6 straps of the bank's grid.

M1 to M6 are blocked, apart from a margin at the edges for the pins and the
supply straps on M6.
"""

import argparse
import re
import sys

EDGE_MARGIN = 0.3
PIN_PITCH = 0.144
PIN_LENGTH = 0.084
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513

SIDE_ORDER = {
    "south": ["clk", "rst_n", "bank_id", "bist_start", "bist_busy",
              "lane_valid", "lane_unit", "lane_node", "lane_credit",
              "bc_valid", "bc_error", "bc_node", "bc_mask", "bc_data"],
    "north": ["fill_valid", "fill_ready", "fill_addr", "fill_data"],
    "east": ["ring_clk", "ring_rst_n", "ring_in_valid", "ring_in_data",
             "shift_clk", "test_mode", "scan_en", "scan_in"],
    "west": ["ring_out_valid", "ring_out_data", "scan_out"],
}


def read_port_table(path):
    """{name: (direction, width, side)} from the bank port table."""
    text = open(path).read()
    section = re.search(r"\n3 Bank ports\n=+\n(.*?)\n\d+ [A-Z][^\n]*\n=+\n", text, re.S)
    if not section:
        sys.exit(f"{path}: no bank port table")
    rows = re.findall(r"   \* - (.*?)\n     - (\w+)\n     - (.*?)\n     - (\w+)\n",
                      section.group(1))
    ports = {}
    for names, direction, widths, side in rows:
        names = re.findall(r"``(\w+)``", names)
        widths = re.findall(r"\d+", widths)
        if len(widths) == 1:
            widths = widths * len(names)
        for name, width in zip(names, widths):
            ports[name] = ({"in": "INPUT", "out": "OUTPUT"}[direction], int(width), side)
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]


def from_table(path, width, height):
    """Pins and straps of a bank with the given outline, from the port table."""
    ports = read_port_table(path)
    pins = {}
    for side, order in SIDE_ORDER.items():
        names = []
        for port in order:
            if ports.get(port, (None, None, None))[2] != side:
                sys.exit(f"{port}: not a {side} port of nmc_bank in {path}")
            direction = ports[port][0]
            names += [(name, direction) for name in bits(port, ports[port][1])]
        length = width if side in ("south", "north") else height
        start = (length - (len(names) - 1) * PIN_PITCH) / 2
        for index, (name, direction) in enumerate(names):
            along = start + index * PIN_PITCH
            if side == "south":
                box = ("M5", along - 0.012, 0.0, along + 0.012, PIN_LENGTH)
            elif side == "north":
                box = ("M5", along - 0.012, height - PIN_LENGTH, along + 0.012, height)
            elif side == "west":
                box = ("M4", 0.0, along - 0.012, PIN_LENGTH, along + 0.012)
            else:
                box = ("M4", width - PIN_LENGTH, along - 0.012, width, along + 0.012)
            pins[name] = (direction, box)
    straps = []
    y = STRAP_OFFSET
    while y + STRAP_WIDTH + STRAP_SPACING + STRAP_WIDTH < height:
        straps.append(("VDD", y, y + STRAP_WIDTH))
        low = y + STRAP_WIDTH + STRAP_SPACING
        straps.append(("VSS", low, low + STRAP_WIDTH))
        y += STRAP_PITCH
    return pins, straps


def from_def(path):
    """Outline, pins and M6 straps from a floorplan DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in box.groups())
    width, height = (x1 - x0) / units, (y1 - y0) / units

    pins = {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        if "+ SPECIAL" in entry:
            continue
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        layer = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry)
        if not layer or not placed:
            sys.exit(f"{path}: pin {name} has no placed shape with orientation N")
        px, py = int(placed.group(1)), int(placed.group(2))
        lx0, ly0, lx1, ly1 = (int(layer.group(index)) for index in range(2, 6))
        pins[name] = (direction, (layer.group(1), (px + lx0) / units, (py + ly0) / units,
                                  (px + lx1) / units, (py + ly1) / units))

    straps = []
    special = text[text.index("\nSPECIALNETS "):text.index("\nEND SPECIALNETS")]
    for net_text in special.split("\n    - ")[1:]:
        net = net_text.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        for half, y in re.findall(r"M6 (\d+) \+ SHAPE STRIPE \( -?\d+ (-?\d+) \) \( -?\d+ \S+ \)", net_text):
            centre, half = int(y) / units, int(half) / units / 2
            straps.append((net, centre - half, centre + half))
    return width, height, pins, sorted(straps, key=lambda strap: strap[1])


def write_liberty(path, ports, width, height):
    """A pin-only timing view: directions and loads, no arcs."""
    lines = [
        "/* Provisional pin view of nmc_bank, written by scripts/nmc_top_bank_abstract.py. */",
        "library (nmc_bank_provisional) {",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        "  nom_voltage : 0.63;",
        "  nom_temperature : 100;",
    ]
    widths = sorted({width for _d, width, _s in ports.values() if width > 1})
    for bus_width in widths:
        lines += [f"  type (bus{bus_width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {bus_width};", f"    bit_from : {bus_width - 1};", "    bit_to : 0;",
                  "    downto : true;", "  }"]
    lines += ["  cell (nmc_bank) {", f"    area : {width * height:.3f};", "    dont_touch : true;",
              "    dont_use : true;"]
    for port, (direction, port_width, _side) in ports.items():
        body = [f"      direction : {direction.lower()};"]
        if direction == "INPUT":
            body.append("      capacitance : 1.0;")
        if port in ("clk", "ring_clk", "shift_clk"):
            body.append("      clock : true;")
        if port_width == 1:
            lines += [f"    pin ({port}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({port}) {{", f"      bus_type : bus{port_width};"] + body + ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def rect(x0, y0, x1, y1):
    return f"RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--def", dest="def_file", help="bank floorplan DEF")
    parser.add_argument("--width", type=float, default=104.976)
    parser.add_argument("--height", type=float, default=174.150)
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty", help="also write a pin-only timing view here")
    args = parser.parse_args()

    if args.def_file:
        width, height, pins, straps = from_def(args.def_file)
        source = args.def_file
    else:
        width, height = args.width, args.height
        pins, straps = from_table(args.interface, width, height)
        source = args.interface
    missing = set(bits_all(read_port_table(args.interface))) - set(pins)
    if missing:
        sys.exit(f"pins missing from {source}: {sorted(missing)[:5]}")

    lines = [
        f"# Provisional abstract of nmc_bank from {source},",
        "# written by scripts/nmc_top_bank_abstract.py. The bank's own LEF replaces it.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO nmc_bank",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN nmc_bank 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, (direction, (layer, x0, y0, x1, y1)) in sorted(pins.items()):
        use = "CLOCK" if name in ("clk", "ring_clk", "shift_clk") else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {layer} ;", f"        {rect(x0, y0, x1, y1)}",
                  "    END", f"  END {name}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;"]
        lines += [f"        {rect(0, low, width, high)}"
                  for strap_net, low, high in straps if strap_net == net]
        lines += ["    END", f"  END {net}"]

    inner = (EDGE_MARGIN, EDGE_MARGIN, width - EDGE_MARGIN, height - EDGE_MARGIN)
    lines += ["  OBS"]
    for layer in ("M1", "M2"):
        lines += [f"    LAYER {layer} ;", f"      {rect(0, 0, width, height)}"]
    for layer in ("M3", "M4", "M5"):
        lines += [f"    LAYER {layer} ;", f"      {rect(*inner)}"]
    lines += ["    LAYER M6 ;"]
    low = EDGE_MARGIN
    for _net, strap_low, strap_high in straps:
        if strap_low - 0.1 > low:
            lines.append(f"      {rect(inner[0], low, inner[2], strap_low - 0.1)}")
        low = max(low, strap_high + 0.1)
    if inner[3] > low:
        lines.append(f"      {rect(inner[0], low, inner[2], inner[3])}")
    lines += ["  END", "END nmc_bank", "", "END LIBRARY", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    if args.liberty:
        write_liberty(args.liberty, read_port_table(args.interface), width, height)
    print(f"{args.output}: {width:.3f} x {height:.3f} um, {len(pins)} signal pins, "
          f"{len(straps)} supply straps, from {source}")


def bits_all(ports):
    return [name for port, (_d, width, _s) in ports.items() for name in bits(port, width)]


if __name__ == "__main__":
    main()
