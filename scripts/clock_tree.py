import argparse
import sys
import tempfile
from pathlib import Path

from clock_slew import measure, session_arguments

# Every register and SRAM clock pin of a clock, and through each hardened block's pin every
# register inside it, must lie within this share of the period of the mean arrival at the level's
# own registers. It is the window that sign-off gives the port registers within one level on
# ASAP7, since the port budgets count from the mean arrival at each level.
WINDOW_PCT = 5.0


def read_table(path):
    sources, sinks = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["source"]:
            if len(words) != 5:
                sys.exit(f"clock_tree: {path} line {number} is not 'source CLOCK PORT PERIOD ARRIVAL'")
            sources[words[1]] = (words[2], float(words[3]))
        elif words[:1] == ["sink"]:
            if len(words) != 6:
                sys.exit(f"clock_tree: {path} line {number} is not 'sink PIN CLOCK CELL KIND ARRIVAL'")
            sinks.append((words[1], words[2], words[3], words[4], float(words[5])))
    if not sources:
        sys.exit(f"clock_tree: {path} names no clock")
    return sources, sinks


def read_insertions(paths):
    """Each block's registers against its clock pin, by corner and pin: mean, earliest and latest."""
    insertions = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            sys.exit(f"clock_tree: cannot read the block's clock report {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if words[:1] == ["insertion"]:
                insertions[(words[1], words[2])] = tuple(float(word) for word in words[3:6])
    return insertions


def judge(corner, sources, sinks, insertions):
    lines, problems, figures = [], [], []
    for clock, (port, period) in sorted(sources.items()):
        own = [sink for sink in sinks if sink[1] == clock]
        registers = [arrival for _, _, _, kind, arrival in own if kind == "register"]
        if not registers:
            problems.append(f"{corner} {clock}: no register clock pins")
            continue
        mean = sum(registers) / len(registers)
        window = period * WINDOW_PCT / 100
        figures.append(f"insertion {corner} {port} {mean:.2f} {min(registers):.2f} {max(registers):.2f}")

        # Pins of this level, then each block's registers seen through its pin
        seen = [(pin, arrival) for pin, _, _, kind, arrival in own if kind in ("register", "memory")]
        memories = [arrival for _, _, _, kind, arrival in own if kind == "memory"]
        others = [pin for pin, _, _, kind, _ in own if kind == "other"]
        summary = (f"{corner} {clock}: {len(registers)} registers {min(registers):.1f} to {max(registers):.1f} ps, "
                   f"mean {mean:.1f} ps, window {window:.1f} ps")
        if memories:
            summary += f"; {len(memories)} SRAM clock pins {min(memories):.1f} to {max(memories):.1f} ps"
        lines.append(summary)
        for pin, _, _, kind, arrival in own:
            if kind != "block":
                continue
            inside = insertions.get((corner, pin.split("/")[-1]))
            if inside is None:
                problems.append(f"{corner} {clock}: no insertion of the block behind {pin}")
                continue
            block_mean, earliest, latest = inside
            seen += [(f"{pin} to its earliest register", arrival + earliest), (f"{pin} to its latest register", arrival + latest)]
            lines.append(f"  {pin} at {arrival:.1f} ps, its registers {arrival + earliest:.1f} to {arrival + latest:.1f} ps "
                         f"(mean {arrival + block_mean:.1f}, {arrival + block_mean - mean:+.1f} ps from the level's mean)")
        for pin in others:
            lines.append(f"  not judged: {pin} ends the {clock} network but is no clock pin of a register or SRAM")

        outside = sorted(((arrival - mean, pin) for pin, arrival in seen if abs(arrival - mean) > window),
                         key=lambda item: -abs(item[0]))
        for offset, pin in outside[:10]:
            problems.append(f"{corner} {clock}: {pin} is {offset:+.1f} ps from the mean (at most {window:.1f})")
        if len(outside) > 10:
            problems.append(f"{corner} {clock}: and {len(outside) - 10} more pins outside the window")
        lines.append(f"  skew {max(a for _, a in seen) - min(a for _, a in seen):.1f} ps over {len(seen)} pins, "
                     f"{len(outside)} outside the window")
    return lines, problems, figures


def main():
    parser = argparse.ArgumentParser(prog="clock_tree")
    session_arguments(parser)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--block-report", action="append", default=[], help="a hardened block's own clock report")
    parser.add_argument("--table", action="append", default=[], metavar="CORNER=FILE",
                        help="judge a table already measured, in place of a session")
    args = parser.parse_args()

    insertions = read_insertions(args.block_report)
    tables = dict(item.split("=", 1) for item in args.table)
    lines, problems, figures = [], [], []
    with tempfile.TemporaryDirectory() as folder:
        for corner in args.corners:
            table = tables.get(corner)
            if table is None:
                table = str(Path(folder) / f"{corner}_{args.mode}.txt")
                measure(args, corner, args.mode, table)
            sources, sinks = read_table(table)
            section, failed, measured = judge(corner, sources, sinks, insertions)
            lines += section
            problems += failed
            figures += measured

    verdict = [f"FAIL clock_tree: {problem}" for problem in problems] or ["PASS clock_tree"]
    Path(args.report).write_text("\n".join(lines + figures + verdict) + "\n")
    print("\n".join(lines + verdict))
    print(f"clock_tree: {0 if problems else 1} passed, {1 if problems else 0} failed")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
