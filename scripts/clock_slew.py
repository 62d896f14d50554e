import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

TIME_SCALE_PS = {"1ps": 1.0, "1ns": 1000.0}
TOKEN = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;\n]+);")


def liberty_limits(path):
    text = Path(path).read_text()
    unit = re.search(r'time_unit\s*:\s*"?(\w+)"?\s*;', text)
    scale = TIME_SCALE_PS[unit.group(1)] if unit else 1.0
    default = None
    limits = {}
    cells = set()
    groups = []
    for match in TOKEN.finditer(text):
        group, name, close, attribute, value = match.groups()
        if group:
            groups.append((group, name.strip().strip('"')))
            if group == "cell":
                cells.add(groups[-1][1])
        elif close:
            if groups:
                groups.pop()
        elif attribute == "default_max_transition":
            default = float(value) * scale
        elif attribute == "max_transition":
            cell = next((name for kind, name in reversed(groups) if kind == "cell"), None)
            pin = next((name for kind, name in reversed(groups) if kind in ("pin", "bus")), None)
            if cell and pin:
                limits[(cell, pin)] = float(value) * scale
    return default, limits, cells


def sdc_limit(words, design, clock):
    value = None
    data_path = False
    objects = []
    for word in words:
        if word == "-data_path":
            data_path = True
        elif word.startswith("-"):
            continue
        elif value is None and re.fullmatch(r"[-+.\deE]+", word):
            value = float(word)
        else:
            objects.append(word)
    if value is None or data_path:
        return None
    if design in objects or f"Clock:{clock}" in objects:
        return value
    return None


def measure(args, corner, mode, table):
    environment = dict(os.environ)
    environment.update(
        DESIGN=args.design,
        CONFIG=args.config,
        SDC_FILE=args.sdc,
        CORNER=corner,
        SIGNOFF_MODE=mode,
        LAYOUT=args.layout,
        PARASITICS=args.parasitics,
        SLEW_TABLE=table,
        THREADS=str(args.threads),
    )
    command = [args.openroad, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", args.tcl]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not Path(table).exists():
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"clock_slew: the {corner} {mode} session failed")


def judge(table, design, library_cache):
    libraries = []
    recorded = []
    pins = []
    for line in Path(table).read_text().splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "library":
            libraries.append(rest)
        elif kind == "sdc":
            recorded.append(rest.split())
        elif kind == "pin":
            name, clock, cell, pin, rise, fall = rest.split()
            pins.append((name, clock, cell, pin, max(float(rise), float(fall))))

    # The first library that holds a cell is the one that the session linked.
    cell_limits = {}
    cell_defaults = {}
    for path in libraries:
        if path not in library_cache:
            library_cache[path] = liberty_limits(path)
        default, limits, cells = library_cache[path]
        for (cell, pin), limit in limits.items():
            cell_limits.setdefault((cell, pin), limit)
        for cell in cells:
            cell_defaults.setdefault(cell, default)

    rows = []
    for name, clock, cell, pin, slew in pins:
        candidates = [cell_limits.get((cell, pin), cell_defaults.get(cell))]
        candidates += [sdc_limit(words, design, clock) for words in recorded]
        candidates = [limit for limit in candidates if limit is not None]
        limit = min(candidates) if candidates else None
        rows.append((name, clock, cell, slew, limit))
    return rows


def summarize(title, rows):
    limited = [row for row in rows if row[4] is not None]
    over = sorted((row for row in limited if row[3] > row[4]), key=lambda row: row[4] - row[3])
    unlimited = [row for row in rows if row[4] is None]
    lines = [f"{title}: {len(rows)} clock pins, {len(over)} over their limit, {len(unlimited)} without one"]
    if limited:
        name, _, cell, slew, limit = max(limited, key=lambda row: row[3] / row[4])
        lines[0] += f"; highest against its limit {slew:.1f} of {limit:.1f} ps at {name} ({cell})"
    for name, clock, cell, slew, limit in over:
        lines.append(f"  over  {name} ({cell}, {clock}) {slew:.1f} ps, limit {limit:.1f} ps")
    for name, clock, cell, slew, _ in unlimited:
        lines.append(f"  no limit  {name} ({cell}, {clock}) {slew:.1f} ps")
    if not rows:
        lines.append("  no clock pins found")
    return lines, len(over) + len(unlimited) + (0 if rows else 1)


def session_arguments(parser):
    """The arguments of the OpenROAD session that measures the clock network."""
    parser.add_argument("layout", help="the final database")
    parser.add_argument("parasitics", help="its extracted SPEF")
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF", "TT"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tcl", default=str(Path(__file__).with_suffix(".tcl")))


def main():
    parser = argparse.ArgumentParser()
    session_arguments(parser)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    lines = []
    failures = 0
    library_cache = {}
    with tempfile.TemporaryDirectory() as folder:
        for corner in args.corners:
            for mode in args.modes:
                table = str(Path(folder) / f"{corner}_{mode}.txt")
                measure(args, corner, mode, table)
                rows = judge(table, args.design, library_cache)
                section, failed = summarize(f"{corner} {mode}", rows)
                lines += section
                failures += failed

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    if failures:
        sys.exit(f"clock_slew: {failures} clock pins fail, see {args.report}")


if __name__ == "__main__":
    main()
