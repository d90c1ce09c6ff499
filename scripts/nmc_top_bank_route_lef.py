#!/usr/bin/env python3
# =============================================================================
# nmc_top_bank_route_lef.py : bank abstract with its signal pins reachable
# =============================================================================
"""Copy the bank's abstract LEF for the top's router, with each signal pin
cut out of the obstruction on its layer.

The bank's abstract covers M1 to M6 with one obstruction, its own edge pins
included, so the router finds no access point on any of them. In the copy a
pin's hole runs from the pin out to the edge of the obstruction, so that a
wire reaches the pin only in the pin's own layer and from outside the bank.
"""

import argparse
import re
import sys

GRID = 1000

# Room around a pin, in nm: the spacing of each layer for long parallel runs,
# so that a wire on the pin keeps clear of the obstruction beside it
CLEARANCE = {"M1": 18, "M2": 18, "M3": 18, "M4": 72, "M5": 40, "M6": 100}


def to_grid(value):
    return int(round(float(value) * GRID))


def read_lef(path):
    """Lines, the size, the signal pin shapes by layer and the OBS block."""
    lines = open(path).read().split("\n")
    size = None
    pins = {}
    obs_start = obs_end = None
    pin = None
    use = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (to_grid(words[1]), to_grid(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin and use not in ("POWER", "GROUND"):
            box = tuple(to_grid(value) for value in words[1:5])
            pins.setdefault(layer, []).append(box)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            obs_start = index
        elif words[0] == "END" and len(words) == 1 and obs_start is not None and obs_end is None:
            obs_end = index
    if size is None or obs_start is None or obs_end is None:
        sys.exit(f"{path}: no SIZE or no OBS block")
    return lines, size, pins, obs_start, obs_end


def read_obs(lines, start, end):
    """{layer: [box]} of the OBS block, in grid units."""
    shapes = {}
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.setdefault(layer, []).append(tuple(to_grid(value) for value in words[1:5]))
    return shapes


def holes(pins, box, size, clearance):
    """Pin shapes with their clearance, stretched out to the obstruction's
    edge beyond the outline."""
    width, height = size
    x0, y0, x1, y1 = box
    result = []
    for px0, py0, px1, py1 in pins:
        px0, py0, px1, py1 = px0 - clearance, py0 - clearance, px1 + clearance, py1 + clearance
        if py0 <= 0:
            py0 = y0
        if py1 >= height:
            py1 = y1
        if px0 <= 0:
            px0 = x0
        if px1 >= width:
            px1 = x1
        result.append((px0, py0, px1, py1))
    return result


def subtract(box, cuts):
    """box less the cuts, as rectangles merged along y."""
    x0, y0, x1, y1 = box
    cuts = [(max(a, x0), max(b, y0), min(c, x1), min(d, y1)) for a, b, c, d in cuts]
    cuts = [cut for cut in cuts if cut[0] < cut[2] and cut[1] < cut[3]]
    ys = sorted({y0, y1} | {cut[1] for cut in cuts} | {cut[3] for cut in cuts})
    bands = []
    for low, high in zip(ys, ys[1:]):
        spans = sorted((cut[0], cut[2]) for cut in cuts if cut[1] < high and cut[3] > low)
        free = []
        start = x0
        for left, right in spans:
            if left > start:
                free.append((start, left))
            start = max(start, right)
        if start < x1:
            free.append((start, x1))
        bands.append((low, high, tuple(free)))
    rects = []
    open_rects = {}
    for low, high, free in bands:
        still = {}
        for span in free:
            if span in open_rects and open_rects[span][1] == low:
                still[span] = (open_rects.pop(span)[0], high)
            else:
                still[span] = (low, high)
        for span, (bottom, top) in open_rects.items():
            rects.append((span[0], bottom, span[1], top))
        open_rects = still
    for span, (bottom, top) in open_rects.items():
        rects.append((span[0], bottom, span[1], top))
    return rects


ABOVE = {"M1": "M2", "M2": "M3", "M3": "M4", "M4": "M5", "M5": "M6"}
WIDTH = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32}


def read_wires(path):
    """{layer: [box]} of the routed wires and via landings of the bank's DEF."""
    shapes = {}
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith(("NETS", "SPECIALNETS")):
                section = True
            elif line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = False
            if not section:
                continue
            for match in re.finditer(r"(M\d) (\d+ )?(?:\+ SHAPE \w+ )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\)(?: \( (\S+) (\S+) (?:-?\d+ )?\))?( \w+)?", line):
                layer, width, x, y, x2, y2, via = match.groups()
                half = int(width) // 2 if width else WIDTH.get(layer, 0) // 2
                x, y = int(x), int(y)
                x2 = x if x2 in (None, "*") else int(x2)
                y2 = y if y2 in (None, "*") else int(y2)
                box = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
                shapes.setdefault(layer, []).append(box)
                if via and via.strip().startswith("VIA"):
                    upper = "M" + via.strip()[4]
                    shapes.setdefault(upper, []).append((x - 40, y - 40, x + 40, y + 40))
    return shapes


def overlaps(box, shapes):
    return any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
               for other in shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the bank's abstract")
    parser.add_argument("--def", dest="def_file", help="the bank's routed DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines, size, pins, start, end = read_lef(args.lef)
    obs = read_obs(lines, start, end)

    # With the routed bank at hand, a pin also gets a hole in the layer above
    # where the bank has no metal there, so that a via can land on it
    if args.def_file:
        wires = read_wires(args.def_file)
        added = {}
        for layer, boxes in pins.items():
            upper = ABOVE.get(layer)
            if upper is None or upper not in obs:
                continue
            clearance = CLEARANCE.get(upper, 0)
            for box in boxes:
                for hole in holes([box], obs[upper][0], size, clearance):
                    grown = (hole[0] - clearance, hole[1] - clearance, hole[2] + clearance, hole[3] + clearance)
                    if not overlaps(grown, wires.get(upper, [])):
                        added.setdefault(upper, []).append(box)
        for layer, boxes in added.items():
            pins.setdefault(layer, []).extend(boxes)
    block = ["  OBS"]
    cut = 0
    for layer, boxes in obs.items():
        block.append(f"    LAYER {layer} ;")
        for box in boxes:
            pieces = subtract(box, holes(pins.get(layer, []), box, size, CLEARANCE.get(layer, 0)))
            cut += len(pieces) - 1
            for x0, y0, x1, y1 in pieces:
                block.append(f"      RECT {x0 / GRID:.3f} {y0 / GRID:.3f} {x1 / GRID:.3f} {y1 / GRID:.3f} ;")
    block.append("  END")

    text = "\n".join(lines[:start] + block + lines[end + 1:])
    with open(args.output, "w") as handle:
        handle.write(text)
    count = sum(len(shapes) for shapes in pins.values())
    print(f"{args.output}: {count} signal pin shapes cut out of the obstructions, {cut} pieces added")


if __name__ == "__main__":
    main()
