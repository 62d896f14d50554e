import argparse
import os

import odb

PIN_LAYER = "M5"
PIN_DEPTH = 0.24
PIN_WIDTH = 0.024
CELL = "INVx1_ASAP7_75t_R"
FAST_CELL = "INVx1_ASAP7_75t_SL"
TAG_MACRO = "fakeram7_64x28"
WITHDRAWN_MACRO = "fakeram7_256x128"

# SLICE STAND-IN
SLICE_WIDTH = 20.0
SLICE_HEIGHT = 30.0
SLICE_PINS = {"ch_req_valid": 5.0, "ch_rsp_valid": 10.0}


class Case:
    def __init__(self, platform, name):
        self.database = odb.dbDatabase.create()
        lef = os.path.join(platform, "lef")
        odb.read_lef(self.database, os.path.join(lef, "asap7_tech_1x_201209.lef"))
        for library in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", f"{TAG_MACRO}.lef"):
            odb.read_lef(self.database, os.path.join(lef, library))
        self.tech = self.database.getTech()
        self.dbu = self.tech.getDbUnitsPerMicron()
        self.own = odb.dbLib_create(self.database, "cases", self.tech, ",")
        chip = odb.dbChip_create(self.database, self.tech)
        self.block = odb.dbBlock_create(chip, name)
        self.layer = self.tech.findLayer(PIN_LAYER)

    def units(self, *values):
        return [int(round(value * self.dbu)) for value in values]

    def outline(self, width, height, margin=1.0):
        self.width, self.height = width, height
        self.block.setDieArea(odb.Rect(*self.units(0, 0, width, height)))
        self.block.setCoreArea(odb.Rect(*self.units(margin, margin, width - margin, height - margin)))

    def block_master(self, name, width, height, pins=None):
        master = odb.dbMaster_create(self.own, name)
        master.setType("BLOCK")
        master.setWidth(self.units(width)[0])
        master.setHeight(self.units(height)[0])
        for pin, x in (pins or {}).items():
            term = odb.dbMTerm_create(master, pin, "INPUT", "SIGNAL")
            shape = odb.dbMPin_create(term)
            odb.dbBox_create(shape, self.layer, *self.units(x - PIN_WIDTH / 2, 0, x + PIN_WIDTH / 2, PIN_DEPTH))
        master.setFrozen()
        return master

    def place(self, master_name, name, x, y):
        master = self.database.findMaster(master_name) or self.own.findMaster(master_name)
        inst = odb.dbInst_create(self.block, master, name)
        inst.setLocation(*self.units(x, y))
        inst.setPlacementStatus("PLACED")
        return inst

    def pin(self, name, edge, position, direction="INPUT"):
        net = odb.dbNet_create(self.block, name)
        term = odb.dbBTerm_create(net, name)
        term.setIoType(direction)
        shape = odb.dbBPin_create(term)
        half = PIN_WIDTH / 2
        box = {
            "south": (position - half, 0, position + half, PIN_DEPTH),
            "north": (position - half, self.height - PIN_DEPTH, position + half, self.height),
            "west": (0, position - half, PIN_DEPTH, position + half),
            "east": (self.width - PIN_DEPTH, position - half, self.width, position + half),
        }[edge]
        odb.dbBox_create(shape, self.layer, *self.units(*box))
        shape.setPlacementStatus("FIRM")

    def write(self, folder, name):
        odb.write_db(self.database, os.path.join(folder, f"{name}.odb"))


# SLICES
# The good slice holds one tag macro and four cells at 53%. The bad one is at about 20%, has one
# channel pin on the north edge, a bus in reverse order, the response group west of the request
# group, three SLVT cells of five instances and a withdrawn macro.
def make_slice(platform, folder, bad):
    case = Case(platform, "ite_slice")
    tag = case.database.findMaster(TAG_MACRO)
    cells = 4 * 0.162 * 0.27
    macro = tag.getWidth() * tag.getHeight() / case.dbu ** 2
    core_width = 16.0
    core_height = (macro + cells) / (0.20 if bad else 0.53) / core_width
    case.outline(core_width + 2.0, core_height + 2.0)
    case.place(TAG_MACRO, "u_tag", 1.0, 1.0)
    for index in range(4):
        fast = index < 3 if bad else index == 0
        case.place(FAST_CELL if fast else CELL, f"u_cell{index}", 1.0 + index * 0.162, core_height + 0.73)
    if bad:
        case.block_master(WITHDRAWN_MACRO, 2.0, 2.0)
        case.place(WITHDRAWN_MACRO, "u_old_data", 10.0, 1.0)

    case.pin("ch_req_valid", "north" if bad else "south", 2.0)
    for bit in range(3):
        case.pin(f"ch_req_op[{bit}]", "south", 4.0 + (2 - bit if bad else bit))
    case.pin("ch_rsp_valid", "south", 1.5 if bad else 9.0, "OUTPUT")
    case.pin("xo_req_valid", "north", 4.0, "OUTPUT")
    case.pin("clk", "north", 9.0)
    case.pin("pad_req_valid", "north", 14.0, "OUTPUT")
    case.write(folder, "bad_slice" if bad else "good_slice")

    macro_line = f"  {WITHDRAWN_MACRO} u_old_data ();\n" if bad else ""
    with open(os.path.join(folder, "bad_slice.v" if bad else "good_slice.v"), "w") as file:
        file.write(f"module ite_slice (clk);\n  input clk;\n  {TAG_MACRO} u_tag ();\n{macro_line}endmodule\n")


# TOPS
# The good top is 2:1 with 6 um channels and every channel pin under its slice's pin. The bad one
# is 1.3:1, has a 20 um channel, one channel pin 1 um off its slice's pin, the mesh input on the
# east edge, five SLVT cells of eleven instances and a withdrawn macro.
def make_top(platform, folder, bad, scan_fault=None):
    case = Case(platform, "ite_top")
    case.block_master("ite_slice", SLICE_WIDTH, SLICE_HEIGHT, SLICE_PINS)
    channels = [6.0, 20.0, 6.0] if bad else [6.0, 6.0, 6.0]
    width = 7.0 + 4 * SLICE_WIDTH + sum(channels) + 7.0
    case.outline(width, width / (1.3 if bad else 2.0))
    x = 7.0
    for index in range(4):
        case.place("ite_slice", f"u_slice{index}", x, 3.0)
        for pin, offset in SLICE_PINS.items():
            shift = 1.0 if bad and index == 2 and pin == "ch_rsp_valid" else 0.0
            case.pin(pin.replace("ch_", f"ch{index}_"), "south", x + offset + shift)
        x += SLICE_WIDTH + (channels[index] if index < 3 else 0.0)
    for index in range(6 if bad else 3):
        case.place(FAST_CELL if bad and index < 5 else CELL, f"u_cell{index}", 2.0 + index * 0.162, 40.0)
    if bad:
        case.block_master(WITHDRAWN_MACRO, 2.0, 2.0)
        case.place(WITHDRAWN_MACRO, "u_old_store", 2.0, 45.0)

    middle = width / 2
    case.pin("pad_req_valid", "north", middle - 10.0, "OUTPUT")
    case.pin("clk", "north", middle)
    case.pin("scan_en", "north", middle + 10.0)
    case.pin("mesh_in_valid", "east" if bad else "west", case.height - 5.0)
    case.pin("mesh_out_valid", "east", case.height - 4.0, "OUTPUT")
    scan_pins(case, middle, scan_fault)
    name = f"bad_top_{scan_fault}" if scan_fault else "bad_top" if bad else "good_top"
    case.write(folder, name)

    macro_line = f"  {WITHDRAWN_MACRO} u_old_store ();\n" if bad else ""
    with open(os.path.join(folder, f"{name}.v"), "w") as file:
        file.write(f"module ite_top (clk);\n  input clk;\n  ite_slice u_slice0 ();\n{macro_line}endmodule\n")


# SCAN PORTS OF THE TOP
# Every top has the mesh chains' ports (bits 36 and 37) at the two north corners and the ports of
# two core chains east of the clock. Each scan fault moves one port, or swaps two bits.
SCAN_FAULTS = ("core_at_corner", "mesh_in_core_group", "bits_swapped")


def scan_pins(case, middle, fault):
    places = {"scan_in[36]": 4.0, "scan_out[36]": 5.0,
              "scan_in[37]": case.width - 5.0, "scan_out[37]": case.width - 4.0}
    for bit in range(2):
        places[f"scan_in[{bit}]"] = middle + 12.0 + bit
        places[f"scan_out[{bit}]"] = middle + 14.0 + bit
    if fault == "core_at_corner":
        places["scan_in[1]"] = 6.0
    elif fault == "mesh_in_core_group":
        places["scan_in[37]"] = middle + 13.5
    elif fault == "bits_swapped":
        places["scan_in[0]"], places["scan_in[1]"] = places["scan_in[1]"], places["scan_in[0]"]
    for name, position in places.items():
        case.pin(name, "north", position, "OUTPUT" if name.startswith("scan_out") else "INPUT")


# PIN FILE
# A small slice with its pins where tests/cases/pins/small_slice.pins puts them, each on its M5
# track, and one with ch_req_op[1] a track east of its place.
PIN_FILE_PLACES = [("ch_req_valid", "south", 1.980), ("ch_req_op[0]", "south", 3.996), ("ch_req_op[1]", "south", 5.004),
                   ("ch_req_op[2]", "south", 6.012), ("ch_rsp_valid", "south", 9.036), ("clk", "north", 9.036)]


def make_pin_file_slice(platform, folder, moved):
    case = Case(platform, "ite_slice")
    case.outline(18.0, 12.0)
    for name, edge, position in PIN_FILE_PLACES:
        shift = 0.048 if moved and name == "ch_req_op[1]" else 0.0
        case.pin(name, edge, position + shift, "OUTPUT" if name == "ch_rsp_valid" else "INPUT")
    case.write(folder, "pins_moved" if moved else "pins_good")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for bad in (False, True):
        make_slice(args.platform, args.out, bad)
        make_top(args.platform, args.out, bad)
    for fault in SCAN_FAULTS:
        make_top(args.platform, args.out, False, fault)
    for moved in (False, True):
        make_pin_file_slice(args.platform, args.out, moved)
    print(f"make_cases: good and bad databases of both levels, {len(SCAN_FAULTS)} tops with a scan fault and two "
          f"slices for the pin file in {args.out}")


if __name__ == "__main__":
    main()
