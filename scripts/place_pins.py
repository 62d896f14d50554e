import argparse
import math
import re
import sys

import odb

import pin_file

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Pins:
    def __init__(self, block):
        self.block = block
        self.tech = block.getDb().getTech()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = [die.xMin() / self.dbu, die.yMin() / self.dbu, die.xMax() / self.dbu, die.yMax() / self.dbu]
        self.ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
        self.placed = {}

    def add(self, name, edge, layer, position):
        if name in self.placed:
            sys.exit(f"place_pins: {name} placed twice")
        if name not in self.ports:
            sys.exit(f"place_pins: the pin file names {name}, which {self.block.getName()} does not have")
        self.placed[name] = (edge, layer, pin_file.box(self.die, edge, layer, position))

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


def check_channel_pins(pins, block):
    # Each channel pin of the top must stand right under its slice's own pin, so that the link runs
    # straight up through the port strip.
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "ite_slice"),
                    key=lambda inst: natural_key(inst.getName()))
    dbu = pins.dbu
    for name, (edge, layer, box) in sorted(pins.placed.items()):
        match = re.fullmatch(r"ch(\d)_(.*)", name)
        if not match:
            continue
        channel = int(match[1])
        iterm = slices[channel].findITerm(f"ch_{match[2]}") if channel < len(slices) else None
        if iterm is None:
            sys.exit(f"place_pins: no slice pin under {name}")
        shapes = iterm.getBBox()
        if int(round((box[0] + box[2]) / 2 * dbu)) != (shapes.xMin() + shapes.xMax()) // 2:
            sys.exit(f"place_pins: {name} does not stand under {slices[channel].getName()}/{iterm.getMTerm().getName()}")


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
            if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", bterm.getName())) and bterm.getIoType() == direction]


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
    parser.add_argument("--pins", required=True, help="the level's pin file")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.input)
    block = database.getChip().getBlock()
    pins = Pins(block)

    try:
        wanted = pin_file.read(args.pins)
    except pin_file.PinFileError as error:
        sys.exit(f"place_pins: {error}")
    for name, edge, layer, centre in wanted:
        pins.add(name, edge, layer, centre)
    if block.getName() == "ite_top":
        check_channel_pins(pins, block)

    left = sorted(set(pins.ports) - set(pins.placed), key=natural_key)
    if left:
        sys.exit(f"place_pins: {len(left)} ports are not in the pin file, first {left[:5]}")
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
