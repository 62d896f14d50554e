#!/usr/bin/env python3
"""Check that a block abstract covers each of its routing layers alike.

The top routes over a slice only on the layers above the slice's own. A routed slice's abstract,
written with write_abstract_lef -bloat_occupied_layers, covers every layer that the slice routes
on with one obstruction over the extent of its shapes (the block less its empty east margin); an
abstract written before routing covers only the layers that already hold shapes. A top routed on
such an abstract would put wires on a layer that the routed slice uses, so an abstract in which
one of the layers is not covered like the others, or whose cover leaves over a tenth of the block
open, fails here.

Usage: check_lef_cover.py LEF --macro NAME --layers M1 M2 ...
Exit status 0 when every layer is covered, 1 when one is not, 2 when the file cannot be read.
"""

import argparse
import re
import sys


def parse(path, macro):
    """Return (width, height, {layer: [rects]}) of the macro's SIZE and OBS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(macro), re.escape(macro)),
                      text, re.S | re.M)
    if not match:
        raise ValueError("no MACRO %s in %s" % (macro, path))
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("MACRO %s has no SIZE" % macro)
    width, height = float(size.group(1)), float(size.group(2))
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    rects = {}
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            line = line.strip()
            if not line:
                continue
            found = re.match(r"LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found and layer is not None:
                rects.setdefault(layer, []).append(tuple(float(v) for v in found.groups()))
                continue
            raise ValueError("unparsed OBS line in %s: %s" % (path, line))
    return width, height, rects


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()
    try:
        width, height, rects = parse(args.lef, args.macro)
    except (OSError, ValueError) as error:
        print("FAIL lef cover: %s" % error)
        return 2
    tolerance = 0.001
    listed = [rect for layer in args.layers for rect in rects.get(layer, [])]
    if not listed:
        print("FAIL lef cover: %s has no obstruction on %s" % (args.lef, " ".join(args.layers)))
        return 1
    x0 = min(rect[0] for rect in listed)
    y0 = min(rect[1] for rect in listed)
    x1 = max(rect[2] for rect in listed)
    y1 = max(rect[3] for rect in listed)
    open_layers = []
    for layer in args.layers:
        covered = any(a <= x0 + tolerance and b <= y0 + tolerance and c >= x1 - tolerance and d >= y1 - tolerance
                      for a, b, c, d in rects.get(layer, []))
        if not covered:
            open_layers.append(layer)
    share = (x1 - x0) * (y1 - y0) / (width * height)
    if open_layers:
        print("FAIL lef cover: %s leaves %s open inside (%.3f %.3f) (%.3f %.3f)"
              % (args.lef, " ".join(open_layers), x0, y0, x1, y1))
        return 1
    if share < 0.9:
        print("FAIL lef cover: %s covers only %.1f%% of the %.3f x %.3f um block"
              % (args.lef, 100 * share, width, height))
        return 1
    print("PASS lef cover: %s covers %s over (%.3f %.3f) (%.3f %.3f), %.1f%% of the block"
          % (args.lef, " ".join(args.layers), x0, y0, x1, y1, 100 * share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
