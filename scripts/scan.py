import argparse
import json
import re
import sys
from collections import defaultdict

import odb

PLAIN_FLOP = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(L|R|SL)")
UNSWAPPABLE = re.compile(r"(DFF|ASYNC|DHL|DLL).*")
CLOCK_THROUGH = {"CLK": "GCLK", "A": "Y"}
CHAIN_END_BUFFER = "BUFx2_ASAP7_75t_R"


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


def swap(block, database):
    masters = {}
    for lib in database.getLibs():
        for master in lib.getMasters():
            masters[master.getName()] = master

    swapped = 0
    refused = []
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        match = PLAIN_FLOP.fullmatch(name)
        if not match:
            if UNSWAPPABLE.fullmatch(name) and not SCAN_FLOP.fullmatch(name):
                refused.append(f"{inst.getName()} ({name})")
            continue
        twin = masters.get(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        if twin is None:
            refused.append(f"{inst.getName()} ({name}, no twin)")
            continue
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
        instance_name = inst.getName()
        group = inst.getGroup()
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, twin, instance_name)
        for pin, net in nets.items():
            scan_flop.findITerm(pin).connect(net)
        if group is not None:
            group.addInst(scan_flop)
        swapped += 1
    if refused:
        sys.exit(f"scan: {len(refused)} flops have no scan twin, first {refused[:5]}")
    return swapped


def clock_source(iterm, limit=16):
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None:
            return None
        through = {v: k for k, v in CLOCK_THROUGH.items()}.get(driver.getMTerm().getName())
        if through is None:
            return None
        upstream = driver.getInst().findITerm(through)
        net = upstream.getNet() if upstream else None
    return None


def free_chain_ports(block):
    free = []
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if not match:
            continue
        net = bterm.getNet()
        if net is None or not any(it.isInputSignal() for it in net.getITerms()):
            free.append(int(match.group(1)))
    return sorted(free)


def synchronizer_units(flops, first_stage):
    # A synchronizer's first stage is kept just ahead of its second stage, so a chain never ends
    # on it and its output reaches no flop outside the synchronizer.
    by_name = {inst.getName(): inst for inst in flops}
    units = []
    paired = set()
    for inst in flops:
        if not re.fullmatch(first_stage, inst.getName()):
            continue
        output = inst.findITerm("QN").getNet()
        nets = [output]
        for iterm in output.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() == "A":
                follow = iterm.getInst().findITerm("Y").getNet()
                if follow is not None:
                    nets.append(follow)
        second = [
            it.getInst()
            for net in nets
            for it in net.getITerms()
            if it.getMTerm().getName() == "D" and it.getInst().getName() in by_name
        ]
        if len(second) != 1:
            sys.exit(f"scan: synchronizer stage {inst.getName()} feeds {len(second)} flops")
        units.append([inst, second[0]])
        paired.update({inst.getName(), second[0].getName()})
    units.extend([inst] for inst in flops if inst.getName() not in paired)
    return units


def location(unit):
    box = unit[0].getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def serpentine(units, row_height, downward):
    bands = defaultdict(list)
    for unit in units:
        bands[int(location(unit)[1] // row_height)].append(unit)
    ordered = []
    for turn, band in enumerate(sorted(bands, reverse=downward)):
        ordered.extend(sorted(bands[band], key=lambda unit: location(unit)[0], reverse=turn % 2 == 1))
    return ordered


def order_by_location(units, count, row_height, from_north):
    # Stripes of equal length from west to east. Each chain walks the west half of its stripe away
    # from the scan ports and comes back up the east half, so both of its ends lie near the ports.
    units = sorted(units, key=lambda unit: location(unit)[0])
    total = sum(len(unit) for unit in units)
    stripes = [[] for _ in range(count)]
    filled = 0
    for unit in units:
        index = min(count - 1, filled * count // total)
        stripes[index].append(unit)
        filled += len(unit)
    chains = []
    for stripe in stripes:
        half = len(stripe) // 2
        chain = serpentine(stripe[:half], row_height, from_north) + serpentine(stripe[half:], row_height, not from_north)
        chains.append([inst for unit in chain for inst in unit])
    return chains


def stitch(block, domains, first_stage):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
    by_domain = defaultdict(list)
    for inst in flops:
        by_domain[clock_source(inst.findITerm("CLK"))].append(inst)
    unknown = [name for name in by_domain if name not in domains]
    if unknown:
        sys.exit(f"scan: flops clocked from {unknown} have no chains")

    ports = free_chain_ports(block)
    wanted = sum(domains.values())
    if len(ports) != wanted:
        sys.exit(f"scan: {wanted} chains wanted, {len(ports)} free scan_in ports {ports}")

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    scan_pins = [bterm.getBBox() for bterm in block.getBTerms() if bterm.getName().startswith("scan_")]
    from_north = sum(box.yMin() for box in scan_pins) / max(len(scan_pins), 1) > (die.yMin() + die.yMax()) / 2
    chains = []
    for clock, count in domains.items():
        units = synchronizer_units(by_domain[clock], first_stage)
        for chain in order_by_location(units, count, 10 * dbu, from_north):
            chains.append((clock, ports.pop(0), chain))

    # The scan enable joins the flops only now, so that global placement does not drag every flop
    # towards its port or spend its buffering passes on a net of ten thousand loads.
    scan_enable = port_net(block, "scan_en")
    for clock, index, chain in chains:
        source = port_net(block, f"scan_in[{index}]")
        # The chain's start is fed through a buffer at its port, since sign-off wants one between
        # each input port and the logic, and the port buffers were made before the chains: on the
        # routed slice of r44 scan_in[0] drove the first flop's scan input directly.
        start = odb.dbInst_create(block, block.getDataBase().findMaster(CHAIN_END_BUFFER), f"scan_in_{index}_buffer")
        for iterm in start.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                iterm.connect(block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))
        start.findITerm("A").connect(source)
        source = odb.dbNet_create(block, f"scan_in_{index}_buffered")
        start.findITerm("Y").connect(source)
        port_box = block.findBTerm(f"scan_in[{index}]").getBBox()
        core = block.getCoreArea()
        start.setLocation(min(max(port_box.xCenter(), core.xMin()), core.xMax() - 1000),
                          min(max(port_box.yCenter(), core.yMin()), core.yMax() - 1000))
        start.setPlacementStatus("PLACED")
        for inst in chain:
            # A synchronizer's inner net is held from repair buffers, and odb refuses a new pin on
            # a held net, so the hold is lifted for the second stage's scan input alone.
            held = source.isDoNotTouch()
            source.setDoNotTouch(False)
            inst.findITerm("SI").connect(source)
            source.setDoNotTouch(held)
            inst.findITerm("SE").connect(scan_enable)
            source = inst.findITerm("QN").getNet()
            if source is None:
                source = odb.dbNet_create(block, f"{inst.getName()}_scan")
                inst.findITerm("QN").connect(source)
        # The chain's end reaches its pin through a buffer beside the last flop. Without it that
        # flop's QN drove up to 110 um of wire to the pin, and where it was also an output port's
        # register, the port lost 50 to 100 ps.
        buffer = odb.dbInst_create(block, block.getDataBase().findMaster(CHAIN_END_BUFFER), f"scan_out_{index}_buffer")
        for iterm in buffer.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                iterm.connect(block.findNet("VDD" if iterm.getSigType() == "POWER" else "VSS"))
        buffer.findITerm("A").connect(source)
        source = odb.dbNet_create(block, f"scan_out_{index}_buffered")
        buffer.findITerm("Y").connect(source)
        x, y = chain[-1].getLocation()
        buffer.setLocation(x, y)
        buffer.setPlacementStatus("PLACED")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        old = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(source)
        # A port tied off in the RTL may share its constant net with other loads. That net keeps them
        # and loses the port's name, or a netlist written later joins it to the chain's end.
        if old is not None and not old.getITerms() and not old.getBTerms():
            odb.dbNet_destroy(old)
        elif old is not None:
            old.rename(f"scan_out_{index}_tie")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["swap", "stitch"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--chains", default="clk=8", help="clock=count,...")
    parser.add_argument("--first-stage", default=r".*sync_meta.*")
    parser.add_argument("--report")
    args = parser.parse_args()

    database, block = load(args.input)
    if args.step == "swap":
        count = swap(block, database)
        print(f"scan: {count} flops swapped for scan flops")
    else:
        domains = {}
        for item in args.chains.split(","):
            clock, count = item.split("=")
            domains[clock] = int(count)
        stitched = stitch(block, domains, args.first_stage)
        summary = [f"{'chain':>5s} {'clock':10s} {'length':>6s}  first / last"]
        chains = {}
        for clock, index, chain in sorted(stitched, key=lambda item: item[1]):
            summary.append(f"{index:5d} {clock:10s} {len(chain):6d}  {chain[0].getName()} / {chain[-1].getName()}")
            chains[index] = {"clock": clock, "flops": [inst.getName() for inst in chain]}
        text = "\n".join(summary) + "\n"
        print(text, end="")
        if args.report:
            with open(args.report, "w") as file:
                file.write(text)
            with open(re.sub(r"\.txt$", ".json", args.report), "w") as file:
                json.dump(chains, file, indent=1)
    odb.write_db(database, args.output)


if __name__ == "__main__":
    main()
