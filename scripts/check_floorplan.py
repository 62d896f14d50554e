import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import odb

import pin_file

# TARGETS
# The slice aims at 53% once routed. Placement comes before repair, the clock tree and hold
# buffers, so it is held to a window around that.
ROUTED_UTILIZATION = 53.0
PLACED_UTILIZATION = (40.0, 60.0)
DATA_MACRO = "fakeram_256x64"
DATA_COLUMN = 4
CHAINS = {"clk": 8}
SLICE_LAYER = "M6"
TOP_LAYER = "M7"
POWER_LAYERS = ("M8", "M9")

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+")
PLAIN_STORAGE = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_\w+")
REPEATERS = re.compile(r"(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")
UNCOUNTED = re.compile(r"(FILLER|DECAP)\w*")

# PIN RULES
# Each edge lists its groups from the low end (west or south) on. A port belongs to the group with
# a pattern that matches its own name, or else to the first group with one that matches its bus name.
SLICE_PINS = {
    "south": [[r"ch_req_\w+"], [r"ch_rsp_\w+"]],
    "north": [[r"xo_req_\w+", r"xo_rsp_\w+", r"xi_req_\w+", r"xi_rsp_\w+", r"ord_\w+", r"rst_n", r"slice_id"],
              [r"clk"],
              [r"pad_\w+", r"cfg_\w+", r"alarm_\w+", r"ready_state", r"scan_\w+"]],
}
# The mesh chains' scan ports stand at the two north corners beside their registers, apart from
# the core chains' ports east of the clocks.
TOP_PINS = {
    "south": [[r"ch0_\w+"], [r"ch1_\w+"], [r"ch2_\w+"], [r"ch3_\w+"]],
    "north": [[r"scan_in\[36\]", r"scan_out\[36\]"],
              [r"pad_req_\w+", r"pad_alarm\w*", r"pmu_\w+"],
              [r"clk", r"rst_n", r"mesh_clk", r"mesh_rst_n"],
              [r"pad_rsp_\w+", r"scan_\w+"],
              [r"scan_in\[37\]", r"scan_out\[37\]"]],
    "west": [[r"mesh_in_\w+"]],
    "east": [[r"mesh_out_\w+"]],
}


def read_settings(path):
    """The 'set NAME VALUE' lines of a flow settings file, braced lists joined into one line."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_floorplan: cannot read the settings {path}: {error.strerror}")
    found = {}
    for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        found[name] = " ".join(value[1:-1].split()) if value.startswith("{") else value
    return found


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match[1], int(match[2])) if match else (name, None)


class Checks:
    def __init__(self, title="floorplan"):
        self.title = title
        self.results = []

    def record(self, name, problems, detail):
        passed = not problems
        self.results.append(passed)
        shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail if passed else shown}")

    def finish(self):
        failed = self.results.count(False)
        print(f"{self.title.upper()} {'FAIL' if failed else 'PASS'}")
        print(f"{self.title}: {self.results.count(True)} passed, {failed} failed")
        return 1 if failed else 0


class Database:
    def __init__(self, path):
        program = os.path.splitext(os.path.basename(sys.argv[0]))[0]
        # OpenDB aborts on a missing file, so the file is looked for first.
        if not os.path.isfile(path):
            sys.exit(f"{program}: there is no database {path}")
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        chip = self.database.getChip()
        if chip is None or chip.getBlock() is None:
            sys.exit(f"{program}: {path} holds no design")
        self.block = chip.getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.tech = self.database.getTech()

    def um(self, value):
        return value / self.dbu

    def level(self, layer_name):
        layer = self.tech.findLayer(layer_name)
        if layer is None:
            sys.exit(f"check_floorplan: the technology has no layer {layer_name}")
        return layer.getRoutingLevel()


# UTILIZATION
def utilization(design):
    """Cells and taps (no fill or decap) plus macros over the core, in percent."""
    core = design.block.getCoreArea()
    core_area = design.um(core.dx()) * design.um(core.dy())
    cells = macros = 0.0
    for inst in design.block.getInsts():
        master = inst.getMaster()
        area = design.um(master.getWidth()) * design.um(master.getHeight())
        if master.isBlock():
            macros += area
        elif master.isCore() and not master.isFiller() and not UNCOUNTED.match(master.getName()):
            cells += area
    percent = 100 * (cells + macros) / core_area if core_area > 0 else None
    return percent, f"{cells:.0f} um2 of cells and taps, {macros:.0f} um2 of macros, core {core_area:.0f} um2"


def check_utilization(checks, design):
    percent, detail = utilization(design)
    if percent is None:
        return checks.record("utilization", ["the core has no area"], "")
    low, high = PLACED_UTILIZATION
    problems = [] if low <= percent <= high else [f"{percent:.1f}% is outside {low:g} to {high:g}% (routed target {ROUTED_UTILIZATION:g}%)"]
    checks.record("utilization", problems, f"{percent:.1f}% ({detail}; routed target {ROUTED_UTILIZATION:g}%)")


# KEEP-OUTS
def check_keepouts(checks, design, halo):
    margin = int(round(halo * design.dbu))
    zones = []
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    if not zones:
        return checks.record("keepouts", ["the database holds no macro"], "")
    problems = []
    for inst in design.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) lies within {halo:g} um of {name}")
    checks.record("keepouts", problems, f"no standard cell within {halo:g} um of the {len(zones)} macros")


# PIN SIDES AND ORDER
def pin_places(design):
    """Each signal port's edges and its centre along them."""
    die = design.block.getDieArea()
    places, problems = {}, []
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        if not bterm.getBPins():
            problems.append(f"{name} has no pin shape")
            continue
        box = bterm.getBBox()
        gaps = (("south", box.yMin() - die.yMin()), ("north", die.yMax() - box.yMax()),
                ("west", box.xMin() - die.xMin()), ("east", die.xMax() - box.xMax()))
        touching = [side for side, gap in gaps if gap <= design.dbu]
        along = (box.xMin() + box.xMax()) / 2 if touching in (["south"], ["north"]) else (box.yMin() + box.yMax()) / 2
        places[name] = (touching, along)
    return places, problems


def pin_group(rules, name):
    for key in (name, bus_of(name)[0]):
        for edge, edge_groups in rules.items():
            for index, patterns in enumerate(edge_groups):
                if any(re.fullmatch(pattern, key) for pattern in patterns):
                    return edge, index
    return None


def check_pins(checks, design, rules):
    places, problems = pin_places(design)
    groups = {}
    for name, (touching, along) in places.items():
        found = pin_group(rules, name)
        if found is None:
            problems.append(f"{name} belongs to no edge")
            continue
        if touching != [found[0]]:
            problems.append(f"{name} is on the {' and '.join(touching) or 'inside'} edge, not the {found[0]}")
            continue
        groups.setdefault(found, []).append((name, along))

    # Groups follow one another from the low end of each edge, and the bits of a bus that share a
    # group run from the lowest upwards.
    sides, buses = Counter(), defaultdict(list)
    for (edge, index), members in sorted(groups.items()):
        sides[edge] += len(members)
        following = next((groups[(edge, later)] for later in range(index + 1, len(rules[edge])) if (edge, later) in groups), None)
        if following:
            last = max(members, key=lambda member: member[1])
            first = min(following, key=lambda member: member[1])
            if last[1] >= first[1]:
                lower = "west" if edge in ("south", "north") else "south"
                problems.append(f"on the {edge} edge, {last[0]} and its group do not lie wholly {lower} of "
                                f"{first[0]} and its group")
        for name, place in members:
            base, bit = bus_of(name)
            if bit is not None:
                buses[(edge, index, base)].append((bit, place))
    for (edge, _, base), bits in sorted(buses.items()):
        places_in_order = [place for _, place in sorted(bits)]
        if any(b <= a for a, b in zip(places_in_order, places_in_order[1:])):
            problems.append(f"{base} does not run from bit {min(bits)[0]} upwards in its group on the {edge} edge")
    counts = ", ".join(f"{sides[edge]} {edge}" for edge in rules)
    names = {base for _, _, base in buses}
    checks.record("pins", problems, f"{counts}; groups in order along each edge, {len(names)} buses in bit order within each group")


# PIN FILE
def shape_text(layer, box, dbu):
    return f"{layer} ({', '.join(f'{value / dbu:.3f}' for value in box)})"


def check_pin_file(checks, design, path):
    """Every signal port has one shape, on the layer and at the box that the level's pin file gives."""
    try:
        wanted = pin_file.read(path)
    except pin_file.PinFileError as error:
        return checks.record("pin_file", [str(error)], "")
    die = design.block.getDieArea()
    die_um = [design.um(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]
    ports = {bterm.getName(): bterm for bterm in design.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    problems = []
    for name, edge, layer, centre in wanted:
        bterm = ports.get(name)
        if bterm is None:
            problems.append(f"the pin file gives {name}, which {design.block.getName()} does not have")
            continue
        box = tuple(int(round(value * design.dbu)) for value in pin_file.box(die_um, edge, layer, centre))
        shapes = [(shape.getTechLayer().getName() if shape.getTechLayer() else "no layer",
                   (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                  for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if shapes != [(layer, box)]:
            found = ", ".join(shape_text(*shape, design.dbu) for shape in shapes) or "no shape"
            problems.append(f"{name} has {found}, not {shape_text(layer, box, design.dbu)}")
    given = {name for name, *_ in wanted}
    for name in sorted(set(ports) - given, key=lambda name: (bus_of(name)[0], bus_of(name)[1] or 0)):
        problems.append(f"{name} is not in the pin file")
    checks.record("pin_file", problems, f"{len(wanted)} ports each on the layer and at the box that {path} gives")


# MACRO ORIENTATION
def check_macros(checks, design):
    core = design.block.getCoreArea()
    middle = (core.xMin() + core.xMax()) / 2
    columns, problems = Counter(), []
    for inst in design.block.getInsts():
        if inst.getMaster().getName() != DATA_MACRO:
            continue
        box = inst.getBBox()
        side = "west" if (box.xMin() + box.xMax()) / 2 < middle else "east"
        columns[side] += 1
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        facing = "east" if pin_x > (box.xMin() + box.xMax()) / 2 else "west"
        wanted = {"west": ("MY", "east"), "east": ("R0", "west")}[side]
        if (inst.getOrient(), facing) != wanted:
            problems.append(f"{inst.getName()} in the {side} column is {inst.getOrient()} with pins facing {facing}, "
                            f"not {wanted[0]} facing {wanted[1]}")
    for side in ("west", "east"):
        if columns[side] != DATA_COLUMN:
            problems.append(f"the {side} column holds {columns[side]} {DATA_MACRO}, not {DATA_COLUMN}")
    checks.record("macros", problems, f"{DATA_COLUMN} {DATA_MACRO} in each column, the west one mirrored, pins facing the centre")


# SCAN CHAINS
def driver_of(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def source_port(iterm):
    """The input port behind a pin, through buffers, inverters and clock gates."""
    net, seen = iterm.getNet(), set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        inputs = {"GCLK": "CLK"} if CLOCK_GATE.fullmatch(master) else {"Y": "A"} if REPEATERS.fullmatch(master) else {}
        pin = inputs.get(driver.getMTerm().getName())
        if pin is None:
            return None
        net = driver.getInst().findITerm(pin).getNet()
    return None


def successors(net):
    """The scan inputs and scan output ports that a net reaches through buffers and inverters."""
    found, frontier, seen = [], [net], {net.getName()}
    while frontier:
        following = []
        for each in frontier:
            found += [("port", bterm.getName()) for bterm in each.getBTerms() if bterm.getIoType() == "OUTPUT"
                      and bterm.getName().startswith("scan_out")]
            for iterm in each.getITerms():
                if iterm.isOutputSignal():
                    continue
                master = iterm.getInst().getMaster().getName()
                if SCAN_FLOP.fullmatch(master) and iterm.getMTerm().getName() == "SI":
                    found.append(("flop", iterm.getInst()))
                elif REPEATERS.fullmatch(master):
                    output = next((other for other in iterm.getInst().getITerms() if other.isOutputSignal()), None)
                    if output is not None and output.getNet() is not None and output.getNet().getName() not in seen:
                        seen.add(output.getNet().getName())
                        following.append(output.getNet())
        frontier = following
    return found


def check_scan(checks, design):
    problems, scan_flops = [], []
    for inst in design.block.getInsts():
        master = inst.getMaster().getName()
        if SCAN_FLOP.fullmatch(master):
            scan_flops.append(inst)
        elif PLAIN_STORAGE.fullmatch(master):
            problems.append(f"{inst.getName()} is a {master}, not a scan flop")
    for inst in scan_flops:
        if source_port(inst.findITerm("SE")) != "scan_en":
            problems.append(f"{inst.getName()} takes its scan enable from elsewhere than scan_en")

    chains, seen = {}, Counter()
    starts = sorted((bterm for bterm in design.block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda bterm: bus_of(bterm.getName())[1] or 0)
    for bterm in starts:
        name, flops, net, end = bterm.getName(), [], bterm.getNet(), None
        while end is None:
            following = successors(net) if net is not None else []
            if len(following) != 1:
                problems.append(f"the chain from {name} reaches {len(following)} scan inputs or outputs after {len(flops)} flops, not one")
                break
            kind, item = following[0]
            if kind == "port":
                end = item
            elif seen[item.getName()]:
                problems.append(f"the chain from {name} runs into {item.getName()} a second time")
                break
            else:
                seen[item.getName()] += 1
                flops.append(item)
                output = next((iterm for iterm in item.getITerms() if iterm.isOutputSignal()), None)
                net = output.getNet() if output is not None else None
        if end is None:
            continue
        if bus_of(end)[1] != bus_of(name)[1]:
            problems.append(f"the chain from {name} ends at {end}")
        domains = {source_port(flop.findITerm("CLK")) for flop in flops}
        if len(domains) != 1 or None in domains:
            problems.append(f"the chain from {name} has flops clocked from {sorted(map(str, domains))}")
            continue
        chains[name] = (domains.pop(), len(flops))

    missing = [inst.getName() for inst in scan_flops if not seen[inst.getName()]]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {', '.join(sorted(missing)[:3])}")
    counted = Counter(domain for domain, _ in chains.values())
    if dict(counted) != CHAINS:
        problems.append(f"the chains per clock are {dict(counted)}, not {CHAINS}")
    lengths = [length for _, length in chains.values()]
    checks.record("scan", problems, f"{len(scan_flops)} scan flops on {len(chains)} chains {dict(counted)}, "
                                    f"{min(lengths, default=0)} to {max(lengths, default=0)} flops a chain")


# ROUTING LAYERS
def check_layers(checks, design, slice_settings, top_settings):
    problems = []
    for level_name, settings, wanted in (("slice", slice_settings, SLICE_LAYER), ("top", top_settings, TOP_LAYER)):
        given = settings.get("max_routing_layer")
        if given != wanted:
            problems.append(f"the {level_name} settings give max_routing_layer {given}, not {wanted}")
    straps = top_settings.get("upper_straps", "").split()
    strap_layers = set(straps[0::5])
    if not set(POWER_LAYERS) <= strap_layers:
        problems.append(f"the top settings' upper_straps use {sorted(strap_layers)}, without both of {' and '.join(POWER_LAYERS)}")
    if slice_settings.get("upper_straps", "").split():
        problems.append("the slice settings give upper_straps, which would put supply above M6")

    highest = design.level(SLICE_LAYER)
    for bterm in design.block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > highest:
                    problems.append(f"port {bterm.getName()} has a pin on {layer.getName()}")
    for net in design.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > highest:
                    problems.append(f"supply net {net.getName()} has a wire on {layer.getName()}")
                    break
    checks.record("layers", problems, f"signals up to {SLICE_LAYER} in the slice and {TOP_LAYER} in the top, "
                                      f"{' and '.join(POWER_LAYERS)} for supply straps only, nothing in the slice above {SLICE_LAYER}")


SLICE_CHECKS = ("utilization", "keepouts", "pins", "macros", "scan", "layers", "pin_file")


def main():
    parser = argparse.ArgumentParser(prog="check_floorplan")
    parser.add_argument("database")
    parser.add_argument("--slice-settings")
    parser.add_argument("--top-settings")
    parser.add_argument("--pins", help="the level's pin file")
    parser.add_argument("--only", nargs="+", choices=SLICE_CHECKS, help="checks to run")
    args = parser.parse_args()

    # The top takes the pin file check only, the slice every check.
    selected = args.only or list(SLICE_CHECKS)
    if "pin_file" in selected and not args.pins:
        sys.exit("check_floorplan: give the level's pin file with --pins")
    settings_needed = set(selected) - {"pins", "macros", "scan", "pin_file"}
    if settings_needed and not (args.slice_settings and args.top_settings):
        sys.exit(f"check_floorplan: {', '.join(sorted(settings_needed))} need --slice-settings and --top-settings")

    design = Database(args.database)
    level = design.block.getName()
    if level != "ite_slice" and selected != ["pin_file"]:
        sys.exit(f"check_floorplan: {args.database} holds {level}, which takes --only pin_file")
    print(f"check_floorplan: {args.database}")

    checks = Checks()
    if settings_needed:
        slice_settings = read_settings(args.slice_settings)
        top_settings = read_settings(args.top_settings)
    if "utilization" in selected:
        check_utilization(checks, design)
    if "keepouts" in selected:
        halo = slice_settings.get("macro_halo")
        if halo is None or not re.fullmatch(r"[\d.]+", halo):
            sys.exit(f"check_floorplan: {args.slice_settings} gives no macro_halo")
        check_keepouts(checks, design, float(halo))
    if "pins" in selected:
        check_pins(checks, design, SLICE_PINS)
    if "macros" in selected:
        check_macros(checks, design)
    if "scan" in selected:
        check_scan(checks, design)
    if "layers" in selected:
        check_layers(checks, design, slice_settings, top_settings)
    if "pin_file" in selected:
        check_pin_file(checks, design, args.pins)
    sys.exit(checks.finish())


if __name__ == "__main__":
    main()
