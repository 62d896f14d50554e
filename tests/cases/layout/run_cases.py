import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

CASES = Path(__file__).parent
LAYOUT_CHECKS = {
    "ite_slice": ["utilization", "pins", "slvt", "withdrawn"],
    "ite_top": ["outline", "channels", "pins", "channel_pins", "slvt", "withdrawn"],
}
LEVEL_FILES = {"ite_slice": "slice", "ite_top": "top"}
SCAN_FAULTS = {
    "core_at_corner": "FAIL pins: on the north edge, clk and its group do not lie wholly west of scan_in[1] and its group",
    "mesh_in_core_group": "FAIL pins: on the north edge, scan_out[1] and its group do not lie wholly west of scan_in[37] and its group",
    "bits_swapped": "FAIL pins: scan_in does not run from bit 0 upwards in its group on the north edge",
}


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect(name, command, passes, text):
    status, output = run(command)
    seen = status == 0 if passes else status != 0 and text in output
    if seen:
        print(f"ok   {name}: {'passes' if passes else 'fails'}")
    else:
        print(f"BAD  {name}: exit {status}, expected {'a pass' if passes else repr(text)}\n{output[-1500:]}")
    return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True, help="the folder that make_cases.py wrote")
    parser.add_argument("--openroad-python", required=True, help="the command that runs OpenDB scripts")
    parser.add_argument("--scripts", default="scripts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    built, scripts, out = Path(args.built), Path(args.scripts), Path(args.out)
    openroad = args.openroad_python.split()
    results = []

    # LAYOUT CHECKS
    for level, checks in LAYOUT_CHECKS.items():
        for quality in ("good", "bad"):
            base = built / f"{quality}_{LEVEL_FILES[level]}"
            command = openroad + [str(scripts / "check_layout.py"), f"{base}.odb", "--netlist", f"{base}.v"]
            if quality == "good":
                results.append(expect(f"{level} layout on its good case", command, True, ""))
                continue
            for check in checks:
                results.append(expect(f"{level} {check} on its bad case", command + ["--only", check], False, f"FAIL {check}:"))
    for fault, text in SCAN_FAULTS.items():
        base = built / f"bad_top_{fault}"
        command = openroad + [str(scripts / "check_layout.py"), f"{base}.odb", "--netlist", f"{base}.v", "--only", "pins"]
        results.append(expect(f"ite_top pins on a scan port fault, {fault.replace('_', ' ')}", command, False, text))
    missing = openroad + [str(scripts / "check_layout.py"), str(built / "missing.odb"), "--netlist", "missing.v"]
    results.append(expect("layout on a missing database", missing, False, "there is no database"))
    unread = openroad + [str(scripts / "check_layout.py"), str(built / "good_slice.odb"), "--netlist", str(built / "missing.v")]
    results.append(expect("withdrawn on a missing netlist", unread, False, "FAIL withdrawn: cannot read"))

    # PIN FILE
    def pin_file(database, pins=CASES.parent / "pins" / "small_slice.pins"):
        return openroad + [str(scripts / "check_floorplan.py"), str(built / database), "--pins", str(pins), "--only", "pin_file"]
    results.append(expect("pin_file on its good case", pin_file("pins_good.odb"), True, ""))
    results.append(expect("pin_file on a pin a track off its place", pin_file("pins_moved.odb"), False,
                          "FAIL pin_file: ch_req_op[1] has M5 (5.040"))
    results.append(expect("pin_file on a line it cannot parse", pin_file("pins_good.odb", CASES.parent / "pins" / "unparsed.pins"),
                          False, "FAIL pin_file: " + str(CASES.parent / "pins" / "unparsed.pins") + " line 3: 5 columns"))
    results.append(expect("pin_file on two pins that share a track", pin_file("pins_good.odb", CASES.parent / "pins" / "shared_track.pins"),
                          False, "ch_req_op[2] and ch_rsp_valid fall on one M5 track"))
    results.append(expect("pin_file without its pin file", pin_file("pins_good.odb", built / "missing.pins"), False,
                          "FAIL pin_file: cannot read the pin file"))

    # HAND-OFF VIEWS
    # Each case is a folder of views of one database. A view is good, empty or dated before it.
    def handoff(case, views, missing=()):
        folder = out / "handoff" / case
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "views" / "ite_slice").mkdir(parents=True)
        database = folder / "final.odb"
        database.write_text("database\n")
        for name, kind in views.items():
            view = folder / "views" / "ite_slice" / name
            view.write_text("" if kind == "empty" else "library\n")
            if kind == "old":
                os.utime(view, (1, 1))
        return [sys.executable, str(scripts / "handoff_manifest.py"), str(folder / "views"), "--run", "ite_slice=r0",
                "--commit", "0", "--manifest", str(folder / "manifest.txt")] + \
               [argument for name in list(views) + list(missing) for argument in ("--view", f"ite_slice/{name}={database}")]
    results.append(expect("handoff on its good case", handoff("good", {"a.lib": "good"}), True, ""))
    results.append(expect("handoff on an empty view", handoff("empty", {"a.lib": "good", "b.lib": "empty"}), False,
                          "FAIL handoff: ite_slice/b.lib is empty"))
    results.append(expect("handoff on a view older than its database", handoff("old", {"a.lib": "good", "b.lib": "old"}), False,
                          "FAIL handoff: ite_slice/b.lib is older than"))
    results.append(expect("handoff on a missing view", handoff("missing", {"a.lib": "good"}, ["b.lib"]), False,
                          "FAIL handoff: ite_slice/b.lib is missing"))

    # COMBINED STATIC DROP
    ir = [sys.executable, str(scripts / "check_ir.py"), str(CASES / "ir_slice.json")]
    results.append(expect("ir_combined on its good case", ir + [str(CASES / "ir_top.json")], True, ""))
    results.append(expect("ir_combined over the limit", ir + [str(CASES / "ir_top_over.json")], False, "FAIL ir_combined: VSS drops"))
    results.append(expect("ir_combined on an unparsed item", ir + [str(CASES / "ir_top_unparsed.json")], False,
                          "FAIL ir_combined: no drop in percent"))
    results.append(expect("ir_combined on items that disagree with the figure", ir + [str(CASES / "ir_top_mismatch.json")], False,
                          "but the check's figure is"))
    results.append(expect("ir_combined on a missing report", ir + [str(built / "missing.json")], False, "FAIL ir_combined: cannot read"))

    # CLOCK TREE
    def clock(table, block_report=CASES / "clock_slice.txt"):
        return [sys.executable, str(scripts / "clock_tree.py"), "-", "-", "--design", "ite_top", "--config", "-",
                "--sdc", "-", "--corners", "SS", "--table", f"SS={table}", "--block-report", str(block_report),
                "--report", str(out / "clock_tree.txt")]
    results.append(expect("clock_tree on its good case", clock(CASES / "clock_top.txt"), True, ""))
    results.append(expect("clock_tree on a late slice pin", clock(CASES / "clock_top_skewed.txt"), False,
                          "FAIL clock_tree: SS clk: u_slice2/clk"))
    results.append(expect("clock_tree without the slice's report", clock(CASES / "clock_top.txt", built / "missing.txt"), False,
                          "cannot read the block's clock report"))
    results.append(expect("clock_tree on a table without clocks", clock(CASES / "clock_top_headless.txt"), False,
                          "names no clock"))

    failed = results.count(False)
    print(f"signoff cases: {results.count(True)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
