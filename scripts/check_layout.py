import argparse
import os
import re
import sys

from check_floorplan import ROUTED_UTILIZATION, SLICE_PINS, TOP_PINS, Checks, Database, bus_of, check_pins, pin_places, utilization
from count_cells import SLVT_LIMIT_PCT, instance_counts, threshold_counts

# TARGETS
# The outline was sized once from the first placed cell area, and what it could not foresee is the
# growth for the clock tree, repair and hold buffers. The plan adds 20% to the synthesized cell
# area for it, about 4 points of utilization (750 of 19,750 um2), and we hold the routed slice to
# half of that either way.
UTILIZATION_TOLERANCE = 2.0
# The outline is about twice as wide as tall, so 2:1 within 10%.
ASPECT = (1.8, 2.2)
CHANNEL_MAX_UM = 12.0
SLICES = 4
SLICE_MASTER = "ite_slice"
WITHDRAWN = re.compile(r"\w*256x128\w*")
# A channel pin of the top must stand right under its slice's pin, within one M5 track.
UNDER_SLICE_UM = 0.048


def slices_of(design):
    found = [inst for inst in design.block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
    return sorted(found, key=lambda inst: inst.getBBox().xMin())


# SLICE UTILIZATION
def check_routed_utilization(checks, design):
    percent, detail = utilization(design)
    if percent is None:
        return checks.record("utilization", ["the core has no area"], "")
    low, high = ROUTED_UTILIZATION - UTILIZATION_TOLERANCE, ROUTED_UTILIZATION + UTILIZATION_TOLERANCE
    problems = [] if low <= percent <= high else [f"{percent:.1f}% is outside {low:g} to {high:g}% ({detail})"]
    checks.record("utilization", problems, f"{percent:.1f}%, within {low:g} to {high:g}% ({detail})")


# OUTLINE AND CHANNELS
def check_outline(checks, design):
    die = design.block.getDieArea()
    if die.dy() <= 0:
        return checks.record("outline", ["the die has no area"], "")
    aspect = die.dx() / die.dy()
    low, high = ASPECT
    problems = [] if low <= aspect <= high else [f"width over height is {aspect:.2f}, outside {low:g} to {high:g}"]
    checks.record("outline", problems, f"{design.um(die.dx()):.2f} x {design.um(die.dy()):.2f} um, "
                                       f"width over height {aspect:.2f} (within {low:g} to {high:g})")


def check_channels(checks, design):
    slices = slices_of(design)
    problems = []
    if len(slices) != SLICES:
        problems.append(f"the top holds {len(slices)} {SLICE_MASTER} instances, not {SLICES}")
    names = [inst.getName() for inst in slices]
    if names != [f"u_slice{index}" for index in range(len(slices))]:
        problems.append(f"from west to east the slices are {', '.join(names)}")
    rows = {inst.getBBox().yMin() for inst in slices}
    if len(rows) > 1:
        problems.append("the slices do not stand in one row")
    widths = [design.um(east.getBBox().xMin() - west.getBBox().xMax()) for west, east in zip(slices, slices[1:])]
    for (west, east), width in zip(zip(names, names[1:]), widths):
        if not 0 <= width <= CHANNEL_MAX_UM:
            problems.append(f"the channel between {west} and {east} is {width:.3f} um wide, not 0 to {CHANNEL_MAX_UM:g} um")
    shown = ", ".join(f"{width:.3f}" for width in widths)
    checks.record("channels", problems, f"{len(slices)} slices in a row, channels of {shown} um (at most {CHANNEL_MAX_UM:g} um)")


# CHANNEL PINS UNDER THEIR SLICES
def check_channel_pins(checks, design):
    places, problems = pin_places(design)
    slices = slices_of(design)
    checked = 0
    for name, (touching, along) in sorted(places.items()):
        match = re.fullmatch(r"ch(\d)_(\w+)", bus_of(name)[0])
        if not match:
            continue
        channel = int(match[1])
        if channel >= len(slices):
            problems.append(f"{name} has no slice {channel}")
            continue
        iterm = slices[channel].findITerm(name.replace(f"ch{channel}_", "ch_", 1))
        if iterm is None:
            problems.append(f"{slices[channel].getName()} has no pin for {name}")
            continue
        box = iterm.getBBox()
        offset = design.um(abs(along - (box.xMin() + box.xMax()) / 2))
        if offset > UNDER_SLICE_UM:
            problems.append(f"{name} stands {offset:.3f} um off {slices[channel].getName()}/{iterm.getMTerm().getName()}")
        checked += 1
    if not checked:
        problems.append("the top has no channel pins")
    checks.record("channel_pins", problems, f"{checked} channel pins each under its slice's pin (within {UNDER_SLICE_UM} um)")


# THRESHOLD VOLTAGES
def check_slvt(checks, design):
    total, by_threshold = threshold_counts(instance_counts(design.block))
    if not total:
        return checks.record("slvt", ["the database holds no instances"], "")
    share = 100 * by_threshold["SLVT"] / total
    problems = [] if share <= SLVT_LIMIT_PCT else [f"{by_threshold['SLVT']} of {total} instances are SLVT, {share:.1f}% (at most {SLVT_LIMIT_PCT:g}%)"]
    checks.record("slvt", problems, f"{by_threshold['SLVT']} of {total} instances are SLVT, {share:.1f}% (at most {SLVT_LIMIT_PCT:g}%)")


# WITHDRAWN MACRO
def check_withdrawn(checks, design, netlists):
    problems = []
    for inst in design.block.getInsts():
        if WITHDRAWN.fullmatch(inst.getMaster().getName()):
            problems.append(f"{inst.getName()} is a {inst.getMaster().getName()} in the database")
    for path in netlists:
        try:
            text = open(path).read()
        except OSError as error:
            problems.append(f"cannot read the netlist {path}: {error.strerror}")
            continue
        for number, line in enumerate(text.splitlines(), 1):
            match = WITHDRAWN.search(line)
            if match:
                problems.append(f"{path} line {number} names {match[0]}")
    checks.record("withdrawn", problems, f"no 256x128 macro in the database or in {', '.join(netlists)}")


LEVELS = {
    "ite_slice": [("utilization", check_routed_utilization), ("pins", lambda c, d: check_pins(c, d, SLICE_PINS)),
                  ("slvt", check_slvt)],
    "ite_top": [("outline", check_outline), ("channels", check_channels), ("pins", lambda c, d: check_pins(c, d, TOP_PINS)),
                ("channel_pins", check_channel_pins), ("slvt", check_slvt)],
}


def main():
    parser = argparse.ArgumentParser(prog="check_layout")
    parser.add_argument("database")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist of the same level")
    parser.add_argument("--only", nargs="+", help="checks to run")
    args = parser.parse_args()

    design = Database(args.database)
    level = design.block.getName()
    if level not in LEVELS:
        sys.exit(f"check_layout: {args.database} holds {level}, neither ite_slice nor ite_top")
    if not args.netlist:
        sys.exit("check_layout: give the level's netlist with --netlist")
    checks_of_level = LEVELS[level] + [("withdrawn", lambda c, d: check_withdrawn(c, d, args.netlist))]
    names = [name for name, _ in checks_of_level]
    unknown = set(args.only or []) - set(names)
    if unknown:
        sys.exit(f"check_layout: {level} has no check {', '.join(sorted(unknown))}")
    print(f"check_layout: {level} in {args.database}")

    checks = Checks("layout")
    for name, check in checks_of_level:
        if not args.only or name in args.only:
            check(checks, design)
    sys.exit(checks.finish())


if __name__ == "__main__":
    main()
