import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SLACK = re.compile(r"^FLAT_SLACK corner=(\S+) mode=(\S+) setup_wns=(\S+) setup_tns=(\S+) hold_wns=(\S+) hold_tns=(\S+)$")
LEVEL = re.compile(r"^FLAT_LEVEL check=(\S+) level=(\S+) failing=(\d+) wns=(\S+)$")
PORT = re.compile(r"^FLAT_PORT slice=(\S+) group=(\S+) earliest=(-?\d+\.\d+)$")
OUTPUT = re.compile(r"^FLAT_OUTPUT slice=(\S+) group=(\S+) pins=(\d+) untimed=(\d+) "
                    r"required=(-?\d+\.\d+|none) wire=(-?\d+\.\d+|none) ps$")
ERROR = re.compile(r"^(Error|\[ERROR)")
# Slack must not be negative anywhere (ps)
SLACK_LIMIT = 0.0


class CheckError(Exception):
    pass


def netlist_of(design, out, openroad):
    design = Path(design)
    if not design.is_file():
        raise CheckError(f"no file {design}")
    if design.suffix != ".odb":
        return design
    netlist = out / f"{design.parent.name}_{design.stem}.v"
    log = out / f"{netlist.stem}.log"
    environment = dict(os.environ, ODB=str(design), NETLIST=str(netlist))
    with open(log, "w") as file:
        status = subprocess.run([*shlex.split(openroad), "scripts/write_netlist.tcl"], env=environment,
                                stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.is_file():
        raise CheckError(f"writing the netlist of {design} failed, see {log}")
    return netlist


def unannotated(lines, slices_only):
    # Drivers with loads but without parasitics
    names = [line.split()[1] for line in lines if line.startswith("UNANNOTATED ")]
    if slices_only:
        names = [name for name in names if re.match(r"u_slice\d/", name)]
    return names


def session(args, corner, mode, top, slice_, out):
    log = out / f"{corner}_{mode}.log"
    environment = dict(os.environ, PLATFORM_DIR=args.platform, CORNER=corner, SIGNOFF_MODE=mode,
                       TOP_NETLIST=str(top), SLICE_NETLIST=str(slice_), TOP_SPEF=args.top_spef or "",
                       SLICE_SPEF=args.slice_spef, SDC_FILE=args.sdc)
    started = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run([*shlex.split(args.sta), "scripts/flat_timing.tcl"], env=environment,
                                    stdout=file, stderr=subprocess.STDOUT, timeout=args.seconds).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"{corner} {mode}: ran past {args.seconds} s, see {log}")
    seconds = time.time() - started
    lines = log.read_text().splitlines()
    errors = [line for line in lines if ERROR.match(line)]
    if status != 0 or errors:
        raise CheckError(f"{corner} {mode}: status {status}, {errors[:1]}, see {log}")
    results = [SLACK.match(line) for line in lines if line.startswith("FLAT_SLACK")]
    if len(results) != 1 or results[0] is None:
        raise CheckError(f"{corner} {mode}: no slack line, see {log}")
    if "END ANNOTATION" not in lines:
        raise CheckError(f"{corner} {mode}: no annotation report, see {log}")
    missing = unannotated(lines, slices_only=not args.top_spef)
    values = [float(value) for value in results[0].groups()[2:]]
    levels = [LEVEL.match(line) for line in lines if line.startswith("FLAT_LEVEL")]
    if len(levels) != 6 or None in levels:
        raise CheckError(f"{corner} {mode}: no failing endpoints by level, see {log}")
    levels = [(corner, mode, *match.groups()) for match in levels]
    ports = []
    outputs = []
    for line in lines:
        if line.startswith("FLAT_PORT"):
            match = PORT.match(line)
            ports.append((corner, mode, *match.groups()) if match else None)
        elif line.startswith("FLAT_OUTPUT"):
            match = OUTPUT.match(line)
            outputs.append((corner, mode, *match.groups()) if match else None)
        else:
            continue
        if match is None:
            raise CheckError(f"{corner} {mode}: unparsed line '{line}', see {log}")
    return values, missing, seconds, levels, ports, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="database or netlist of ite_top")
    parser.add_argument("--slice", required=True, help="database or netlist of ite_slice")
    parser.add_argument("--top-spef", help="left out only for a top that has not been placed")
    parser.add_argument("--slice-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sta", default="sta -threads 4 -no_init -no_splash -exit")
    parser.add_argument("--openroad", default="openroad -no_init -no_splash -exit")
    parser.add_argument("--seconds", type=int, default=3600)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    levels = []
    ports = []
    outputs = []
    failures = []
    try:
        for path in [args.slice_spef, args.sdc, *([args.top_spef] if args.top_spef else [])]:
            if not Path(path).is_file():
                raise CheckError(f"no file {path}")
        top = netlist_of(args.top, out, args.openroad)
        slice_ = netlist_of(args.slice, out, args.openroad)
        for corner in args.corners:
            for mode in args.modes:
                values, missing, seconds, by_level, by_port, by_output = session(args, corner, mode, top, slice_, out)
                rows.append((corner, mode, *values, len(missing), seconds))
                levels.extend(by_level)
                ports.extend(by_port)
                outputs.extend(by_output)
                print("{:6s} {:6s} {:10.1f} {:12.1f} {:10.1f} {:12.1f} {:12d} {:8.0f}".format(*rows[-1]), flush=True)
                if min(values[0], values[2]) < SLACK_LIMIT:
                    failures.append(f"{corner} {mode}: negative slack")
                if missing:
                    failures.append(f"{corner} {mode}: {len(missing)} drivers without parasitics, first {missing[0]}")
                if corner == "FF" and not by_output:
                    failures.append(f"{corner} {mode}: no hold requirement read at the slices' outputs")
    except CheckError as error:
        failures.append(str(error))

    # REPORT
    scope = "top and slices" if args.top_spef else "slices only (no top SPEF)"
    lines = [f"Flat timing of ite_top: top {args.top}, slice {args.slice}, parasitics of {scope}", "",
             f"{'corner':6s} {'mode':6s} {'setup WNS':>10s} {'setup TNS':>12s} {'hold WNS':>10s} {'hold TNS':>12s} "
             f"{'unannotated':>12s} {'seconds':>8s}"]
    for row in rows:
        lines.append("{:6s} {:6s} {:10.1f} {:12.1f} {:10.1f} {:12.1f} {:12d} {:8.0f}".format(*row))
    lines.extend(["", "Failing endpoints by level (slice: inside one slice, crossing: between a slice and the top)", "",
                  f"{'corner':6s} {'mode':6s} {'check':6s} {'level':9s} {'failing':>8s} {'WNS':>10s}"])
    for corner, mode, check, level, failing, worst in levels:
        lines.append(f"{corner:6s} {mode:6s} {check:6s} {level:9s} {int(failing):8d} {float(worst):10.1f}")
    # The slice's minimum input delay on its north ports rests on these arrivals.
    earliest = {}
    for corner, mode, slice_name, group, time in ports:
        key = (corner, mode, group)
        if key not in earliest or float(time) < earliest[key][0]:
            earliest[key] = (float(time), slice_name)
    lines.extend(["", "Earliest data arrival at the slices' north inputs after the slice's mean register clock (ps)", "",
                  f"{'corner':6s} {'mode':6s} {'port':18s} {'earliest':>9s} {'slice':8s}"])
    for (corner, mode, group), (time, slice_name) in sorted(earliest.items()):
        lines.append(f"{corner:6s} {mode:6s} {group:18s} {time:9.1f} {slice_name:8s}")
    if not earliest:
        lines.append("none measured (no FF session, or no slice ports found)")
    # The slice's minimum output delay on its north ports rests on these requirements.
    required = {}
    for corner, mode, slice_name, group, pins, untimed, time, wire in outputs:
        key = (corner, mode, group)
        entry = required.setdefault(key, [None, "", 0.0, 0, 0])
        if time != "none" and (entry[0] is None or float(time) > entry[0]):
            entry[0:2] = [float(time), slice_name]
        if wire != "none":
            entry[2] = max(entry[2], float(wire))
        entry[3] += int(pins)
        entry[4] += int(untimed)
    lines.extend(["", "Earliest arrival at the slices' north outputs that meets hold in the top, after the slice's mean "
                  "register clock (ps)", "",
                  f"{'corner':6s} {'mode':6s} {'port':18s} {'required':>9s} {'slice':8s} {'wire':>6s} {'pins':>5s} "
                  f"{'untimed':>7s}"])
    for (corner, mode, group), (time, slice_name, wire, pins, untimed) in sorted(required.items()):
        shown = "none" if time is None else f"{time:.1f}"
        lines.append(f"{corner:6s} {mode:6s} {group:18s} {shown:>9s} {slice_name:8s} {wire:6.1f} {pins:5d} {untimed:7d}")
    if not required:
        lines.append("none measured (no FF session, or no slice ports found)")
    lines.append("")
    lines.extend(failures)
    lines.append("FLAT TIMING " + ("FAIL" if failures or not rows else "PASS"))
    (out / "flat_timing.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures or not rows:
        sys.exit(1)


if __name__ == "__main__":
    main()
