#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# write_lef.py : die abstract with the bond pads opened
# ---------------------------------------------------------------------------

import argparse
import re
import sys

# LEF coordinates are handled in nm, so that cut-outs stay exact
NM = 1000


def nm(text):
    return round(float(text) * NM)


def um(value):
    return f"{value / NM:.3f}".rstrip("0").rstrip(".")


# ===========================================================================
# Reading
# ===========================================================================
def read_abstract(text):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE in the abstract")
    width, height = nm(size.group(1)), nm(size.group(2))

    obs = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    if not obs:
        raise ValueError("no OBS section in the abstract")
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obs.group(2), re.M)
    if not layers:
        raise ValueError("the OBS section names no layer")

    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (nm(word) for word in words[1:5])
                if not (0 <= x1 < x2 <= width and 0 <= y1 < y2 <= height):
                    raise ValueError(f"pin {name} lies outside the die")
                pins.setdefault(layer, []).append((x1, y1, x2, y2))
    if not pins:
        raise ValueError("the abstract has no pin shapes")
    return width, height, layers, pins, obs


# ===========================================================================
# Blockages
# ===========================================================================
def free_rectangles(width, height, openings):
    """The die less the openings, as rectangles in bands of y."""
    edges = sorted({0, height} | {y for _, y1, _, y2 in openings for y in (y1, y2)})
    bands = []
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((x1, x2) for x1, y1, x2, y2 in openings if y1 <= bottom and top <= y2)
        spans, start = [], 0
        for x1, x2 in covered:
            if x1 > start:
                spans.append((start, x1))
            start = max(start, x2)
        if start < width:
            spans.append((start, width))
        # Bands with the same spans are joined upwards
        if bands and bands[-1][2] == spans and bands[-1][1] == bottom:
            bands[-1][1] = top
        else:
            bands.append([bottom, top, spans])
    return [(x1, bottom, x2, top) for bottom, top, spans in bands for x1, x2 in spans]


def blockage_text(indent, width, height, layers, pins):
    lines = [f"{indent}OBS"]
    for layer in layers:
        lines.append(f"{indent}  LAYER {layer} ;")
        for x1, y1, x2, y2 in free_rectangles(width, height, pins.get(layer, [])):
            lines.append(f"{indent}    RECT {um(x1)} {um(y1)} {um(x2)} {um(y2)} ;")
    lines.append(f"{indent}END")
    return "\n".join(lines) + "\n"


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Die abstract with the bond pads opened")
    parser.add_argument("abstract", help="abstract with every used layer blocked over the die")
    parser.add_argument("--out", required=True, help="LEF to write")
    args = parser.parse_args()

    with open(args.abstract) as stream:
        text = stream.read()
    try:
        width, height, layers, pins, obs = read_abstract(text)
    except ValueError as error:
        sys.exit(f"write_lef: {args.abstract}: {error}")

    blockages = blockage_text(obs.group(1), width, height, layers, pins)
    with open(args.out, "w") as stream:
        stream.write(text[:obs.start()] + blockages + text[obs.end():])

    openings = sum(len(shapes) for shapes in pins.values())
    print(f"write_lef: {args.out}: {openings} pin shapes opened on "
          f"{', '.join(sorted(pins))}, {len(layers)} layers blocked")


if __name__ == "__main__":
    main()
