import argparse
import math
import re
import sys

import odb

# Track grids of the platform (offset, pitch in um), as make_tracks lays them from the die origin.
TRACKS = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064)}
PIN_DEPTH = 0.24
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032}


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


class Pins:
    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = [die.xMin() / self.dbu, die.yMin() / self.dbu, die.xMax() / self.dbu, die.yMax() / self.dbu]
        self.ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
        self.placed = {}

    def select(self, patterns, taken=None):
        taken = set(self.placed) if taken is None else taken
        chosen = []
        for pattern in patterns:
            group = [name for name in self.ports if re.fullmatch(pattern, bus_key(name)[0]) and name not in taken]
            group.sort(key=lambda name: (natural_key(bus_key(name)[0]), bus_key(name)[1]))
            chosen.extend(group)
            taken.update(group)
        return chosen

    def track(self, layer, value):
        offset, pitch = TRACKS[layer]
        return offset + round((value - offset) / pitch) * pitch

    def add(self, name, edge, layer, position):
        if name in self.placed:
            sys.exit(f"place_pins: {name} placed twice")
        x0, y0, x1, y1 = self.die
        half = PIN_WIDTH[layer] / 2
        centre = self.track(layer, position)
        if edge == "south":
            box = (centre - half, y0, centre + half, y0 + PIN_DEPTH)
        elif edge == "north":
            box = (centre - half, y1 - PIN_DEPTH, centre + half, y1)
        elif edge == "west":
            box = (x0, centre - half, x0 + PIN_DEPTH, centre + half)
        else:
            box = (x1 - PIN_DEPTH, centre - half, x1, centre + half)
        self.placed[name] = (edge, layer, box)

    def spread(self, names, edge, layer, low, high):
        if not names:
            return
        step = (high - low) / len(names)
        if step < TRACKS[layer][1]:
            sys.exit(f"place_pins: {len(names)} pins do not fit {low:.2f} to {high:.2f} on {layer}")
        for index, name in enumerate(names):
            self.add(name, edge, layer, low + (index + 0.5) * step)

    def centred(self, left, middle, right, edge, layer, low, high):
        # The middle pins stand at the centre of the span, one micron apart, and the left and
        # right groups fill the two halves beside them.
        centre = (low + high) / 2
        half = len(middle) / 2 + 1.0
        self.spread(left, edge, layer, low, centre - half)
        self.spread(middle, edge, layer, centre - half + 1.0, centre + half - 1.0)
        self.spread(right, edge, layer, centre + half, high)

    def commit(self):
        for name, (edge, layer, box) in self.placed.items():
            bterm = self.ports[name]
            for old in list(bterm.getBPins()):
                odb.dbBPin_destroy(old)
            pin = odb.dbBPin_create(bterm)
            odb.dbBox_create(pin, self.tech.findLayer(layer), *(int(round(v * self.dbu)) for v in box))
            pin.setPlacementStatus("FIRM")

    def report(self):
        lines = []
        for name in sorted(self.placed, key=lambda n: (self.placed[n][0], self.placed[n][2][0], self.placed[n][2][1])):
            edge, layer, box = self.placed[name]
            lines.append(f"{edge:6s} {layer} {box[0]:9.3f} {box[1]:9.3f} {name}")
        return "\n".join(lines) + "\n"


FLOP = re.compile(r"(DFF|SDF)\w*")
PASSING = re.compile(r"(BUF|INV|HB)\w*")


def port_registers(bterm):
    # The flops that take an input port through buffers alone, or drive an output port so. An
    # input that also feeds logic is not registered at the edge and gets no guide.
    net = bterm.getNet()
    if net is None:
        return []
    if bterm.getIoType() == "OUTPUT":
        for _ in range(3):
            driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
            if driver is None:
                return []
            master = driver.getInst().getMaster().getName()
            if FLOP.match(master):
                return [driver.getInst()]
            if not PASSING.match(master):
                return []
            net = driver.getInst().getFirstInput().getNet() if driver.getInst().getFirstInput() else None
            if net is None:
                return []
        return []
    flops = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if FLOP.match(master) and iterm.getMTerm().getName() == "D":
                flops.append(iterm.getInst())
            elif PASSING.match(master):
                output = iterm.getInst().getFirstOutput()
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                return []
    return flops


def guide_port_registers(pins, block, depth):
    # Each edge's port registers are held in a strip along that edge, over the span of its pins,
    # since the port budgets leave a fifth of the cycle inside the level.
    dbu = pins.dbu
    core = block.getCoreArea()
    x0, y0, x1, y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
    by_edge = {}
    for name, (edge, layer, box) in pins.placed.items():
        flops = port_registers(pins.ports[name])
        if flops:
            entry = by_edge.setdefault(edge, {"flops": set(), "low": None, "high": None})
            entry["flops"].update(flops)
            along = box[0] if edge in ("north", "south") else box[1]
            entry["low"] = along if entry["low"] is None else min(entry["low"], along)
            entry["high"] = along if entry["high"] is None else max(entry["high"], along)
    summary = []
    for edge, entry in sorted(by_edge.items()):
        site, row = (SITE_WIDTH, ROW_HEIGHT) if edge in ("north", "south") else (ROW_HEIGHT, SITE_WIDTH)
        base = x0 if edge in ("north", "south") else y0
        low = base + math.floor((entry["low"] - 2.0 - base) / site) * site
        high = base + math.ceil((entry["high"] + 2.0 - base) / site) * site
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in entry["flops"]) / dbu / dbu
        deep = math.ceil(max(depth, 6.0 * area / (high - low)) / row) * row
        box = {
            "south": (low, y0, high, y0 + deep),
            "north": (low, y1 - deep, high, y1),
            "west": (x0, low, x0 + deep, high),
            "east": (x1 - deep, low, x1, high),
        }[edge]
        region = odb.dbRegion_create(block, f"port_registers_{edge}")
        region.setRegionType("INCLUSIVE")
        odb.dbBox_create(region, *(int(round(v * dbu)) for v in box))
        group = odb.dbGroup_create(region, f"port_registers_{edge}")
        for inst in sorted(entry["flops"], key=lambda inst: inst.getName()):
            group.addInst(inst)
        summary.append(f"guide  {edge:6s} {len(entry['flops']):5d} port registers in {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um")
    return summary


def macro_boxes(block, pattern):
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if re.fullmatch(pattern, inst.getMaster().getName()):
            box = inst.getBBox()
            boxes.append((inst, [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]))
    return sorted(boxes, key=lambda item: natural_key(item[0].getName()))


def arrange_slice(pins, block):
    columns = macro_boxes(block, r"fakeram_256x64")
    low = max(box[2] for _, box in columns if box[0] < pins.die[2] / 2) + 1.0
    high = min(box[0] for _, box in columns if box[0] > pins.die[2] / 2) - 1.0

    # CHANNEL PORT
    south = pins.select([r"ch_req_.*", r"ch_rsp_.*"])
    pins.spread(south, "south", "M5", low, high)

    # TOP PORT
    # The clock takes the middle of the north edge, with the crossbar and ordering pins to its west
    # and the pad, configuration, alarm and scan pins to its east.
    west = pins.select([r"xo_req_.*", r"xo_rsp_.*", r"xi_req_.*", r"xi_rsp_.*", r"ord_.*", r"rst_n", r"slice_id"])
    middle = pins.select([r"clk"])
    east = pins.select([r"pad_.*", r"cfg_.*", r"alarm_.*", r"ready_state", r"scan_.*"])
    pins.centred(west, middle, east, "north", "M5", low, high)


def arrange_top(pins, block):
    slices = macro_boxes(block, r"ite_slice")
    x0, y0, x1, y1 = pins.die
    top_strip = max(box[3] for _, box in slices)
    dbu = pins.dbu

    # CHANNEL LINKS
    # Each channel pin stands under its slice's own pin, so the link runs straight up through the
    # port strip.
    for channel, (inst, box) in enumerate(slices):
        names = pins.select([rf"ch{channel}_req_.*", rf"ch{channel}_rsp_.*"])
        for name in names:
            iterm = inst.findITerm(name.replace(f"ch{channel}_", "ch_", 1))
            if iterm is None:
                sys.exit(f"place_pins: {inst.getName()} has no pin for {name}")
            shapes = iterm.getBBox()
            pins.add(name, "south", "M5", (shapes.xMin() + shapes.xMax()) / 2 / dbu)

    # MESH SEGMENT
    mesh_low = top_strip + 2.0
    mesh_high = y1 - 2.0
    pins.spread(pins.select([r"mesh_in_valid", r"mesh_in_data"]), "west", "M4", mesh_low, mesh_high)
    pins.spread(pins.select([r"mesh_out_valid", r"mesh_out_data"]), "east", "M4", mesh_low, mesh_high)

    # MESH SCAN PORTS
    # The mesh chains run along the west and east ends, where their registers stand, and both ends
    # of each chain come back to its north corner. Their ports stand there, since from the centre
    # the chain's end drove 444 um of wire and missed its output budget by 50 ps.
    pins.add("scan_in[36]", "north", "M5", x0 + 4.0)
    pins.add("scan_out[36]", "north", "M5", x0 + 5.0)
    pins.add("scan_in[37]", "north", "M5", x1 - 5.0)
    pins.add("scan_out[37]", "north", "M5", x1 - 4.0)

    # PAD LINK, CLOCKS AND SCAN
    centre = (x0 + x1) / 2
    west = pins.select([r"pad_req_.*", r"pad_alarm.*", r"pmu_.*"])
    middle = pins.select([r"clk", r"rst_n", r"mesh_clk", r"mesh_rst_n"])
    east = pins.select([r"pad_rsp_.*", r"scan_.*"])
    pins.centred(west, middle, east, "north", "M5", centre - 100.0, centre + 100.0)


def channel_registers(block, channel):
    # The top's registers that take a channel's request ports through logic, and those that drive its
    # ready port so. The same port nets feed the slice's pins, so port_registers finds none of them.
    def cell_outputs(inst):
        return [it.getNet() for it in inst.getITerms() if it.isOutputSignal() and it.getNet() is not None]

    flops = set()
    inputs = [block.findBTerm(name) for name in pins_of(block, rf"ch{channel}_req_.*", "INPUT")]
    front = [(bterm.getNet(), 0) for bterm in inputs if bterm.getNet() is not None]
    seen = set()
    while front:
        net, depth = front.pop()
        if net.getId() in seen or depth > 12:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getMaster().isBlock():
                continue
            if FLOP.match(inst.getMaster().getName()):
                flops.add(inst)
            else:
                front.extend((out, depth + 1) for out in cell_outputs(inst))

    outputs = [block.findBTerm(name) for name in pins_of(block, rf"ch{channel}_req_ready", "OUTPUT")]
    back = [(bterm.getNet(), 0) for bterm in outputs if bterm.getNet() is not None]
    seen = set()
    while back:
        net, depth = back.pop()
        if net.getId() in seen or depth > 12:
            continue
        seen.add(net.getId())
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None or driver.getInst().getMaster().isBlock():
            continue
        inst = driver.getInst()
        if FLOP.match(inst.getMaster().getName()):
            flops.add(inst)
        else:
            back.extend((it.getNet(), depth + 1) for it in inst.getITerms()
                        if it.isInputSignal() and it.getNet() is not None)
    return flops


def pins_of(block, pattern, direction):
    return [bterm.getName() for bterm in block.getBTerms()
            if re.fullmatch(pattern, bus_key(bterm.getName())[0]) and bterm.getIoType() == direction]


def guide_channel_registers(pins, block):
    # Each channel's registers are held in a few rows of the port strip under that channel's request
    # pins. The rows nearest the pins and the slice are left to the port buffers and the gates, since
    # detailed placement keeps every other cell out of a region and a region over the whole strip
    # stalled it.
    dbu = pins.dbu
    core_low = block.getCoreArea().yMin() / dbu
    summary = []
    for channel in range(4):
        flops = channel_registers(block, channel)
        if not flops or len(flops) > 100:
            sys.exit(f"place_pins: {len(flops)} registers found at channel {channel}'s port")
        spans = [pins.placed[name][2][0] for name in pins_of(block, rf"ch{channel}_req_.*", "INPUT")]
        low, high = min(spans) - 2.0, max(spans) + 2.0
        area = sum(inst.getMaster().getWidth() for inst in flops) / dbu
        rows = max(2, math.ceil(3.0 * area / (high - low)))
        bottom = core_low + 3 * ROW_HEIGHT
        box = (low, bottom, high, bottom + rows * ROW_HEIGHT)
        region = odb.dbRegion_create(block, f"channel_registers_{channel}")
        region.setRegionType("INCLUSIVE")
        odb.dbBox_create(region, *(int(round(v * dbu)) for v in box))
        group = odb.dbGroup_create(region, f"channel_registers_{channel}")
        for inst in sorted(flops, key=lambda inst: inst.getName()):
            group.addInst(inst)
        summary.append(f"guide  ch{channel}    {len(flops):5d} channel registers in {box[2] - box[0]:.1f} x {box[3] - box[1]:.2f} um")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.input)
    block = database.getChip().getBlock()
    pins = Pins(block)

    if block.getName() == "ite_slice":
        arrange_slice(pins, block)
    elif block.getName() == "ite_top":
        arrange_top(pins, block)
    else:
        sys.exit(f"place_pins: no pin arrangement for {block.getName()}")

    left = sorted(set(pins.ports) - set(pins.placed), key=natural_key)
    if left:
        sys.exit(f"place_pins: {len(left)} ports have no edge, first {left[:5]}")
    pins.commit()
    # On the top the edge strips and the channel regions together made global placement diverge
    # on the 82.62 um strip (it kept a snapshot at an overflow of 0.19, and detailed placement did
    # not end). With the channel regions alone it converged, so the top keeps only those.
    if block.getName() == "ite_top":
        guides = guide_channel_registers(pins, block)
    else:
        guides = guide_port_registers(pins, block, 6.0)
    with open(args.report, "w") as file:
        file.write(pins.report())
        file.write("\n".join(guides) + "\n")
    print(f"place_pins: {len(pins.placed)} pins placed")
    print("\n".join(guides))
    odb.write_db(database, args.output)


if __name__ == "__main__":
    main()
