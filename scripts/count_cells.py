import argparse
import json
import re
import sys
from collections import Counter

THRESHOLD_SUFFIX = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT_LIMIT_PCT = 35.0


def threshold_of(master):
    match = re.search(r"_ASAP7_75t(_L|_R|_SL)$", master)
    return THRESHOLD_SUFFIX[match.group(1)] if match else None


def synthesis_counts(stat_json):
    with open(stat_json) as file:
        stat = json.load(file)
    hierarchy = {name.lstrip("\\") for name in stat["modules"]}
    counts = Counter()
    for master, number in stat["design"]["num_cells_by_type"].items():
        if master.lstrip("\\") not in hierarchy:
            counts[master] += number
    return counts, {}


def instance_counts(block):
    return Counter(inst.getMaster().getName() for inst in block.getInsts())


def threshold_counts(counts):
    """Instances without taps, fill and decap, and how many of them each threshold voltage has."""
    total = sum(number for master, number in counts.items() if not PHYSICAL_ONLY.match(master))
    by_threshold = Counter()
    for master, number in counts.items():
        if threshold_of(master) and not PHYSICAL_ONLY.match(master):
            by_threshold[threshold_of(master)] += number
    return total, by_threshold


def placement_counts(odb_file):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_file)
    block = database.getChip().getBlock()
    counts = instance_counts(block)
    area = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL_ONLY.match(master.getName()):
            area["physical"] += master.getWidth() * master.getHeight()
        else:
            area["macro" if master.isBlock() else "cell"] += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron() ** 2
    figures = {
        "core_area_um2": core.dx() * core.dy() / dbu,
        "cell_area_um2": area["cell"] / dbu,
        "macro_area_um2": area["macro"] / dbu,
        "tap_area_um2": sum(
            inst.getMaster().getWidth() * inst.getMaster().getHeight()
            for inst in block.getInsts()
            if inst.getMaster().getName().startswith("TAPCELL")
        ) / dbu,
    }
    figures["utilization_pct"] = 100.0 * (
        figures["cell_area_um2"] + figures["macro_area_um2"] + figures["tap_area_um2"]
    ) / figures["core_area_um2"]
    figures["free_area_utilization_pct"] = 100.0 * (figures["cell_area_um2"] + figures["tap_area_um2"]) / (
        figures["core_area_um2"] - figures["macro_area_um2"]
    )
    return counts, figures


def summarize(counts, figures, title):
    cells = {m: n for m, n in counts.items() if threshold_of(m) and not PHYSICAL_ONLY.match(m)}
    other = {m: n for m, n in counts.items() if not threshold_of(m) and not PHYSICAL_ONLY.match(m)}
    physical = {m: n for m, n in counts.items() if PHYSICAL_ONLY.match(m)}
    total, by_threshold = threshold_counts(counts)
    flops = sum(n for m, n in cells.items() if m.startswith(("DFF", "SDF")))
    buffers = sum(n for m, n in cells.items() if m.startswith(("BUF", "HB")))
    lines = [title, ""]
    lines.append(f"{'instances (no tap, fill, decap)':40s} {total:8d}")
    lines.append(f"{'standard cells':40s} {sum(cells.values()):8d}")
    lines.append(f"{'macros and blocks':40s} {sum(other.values()):8d}")
    lines.append(f"{'flops':40s} {flops:8d}")
    lines.append(f"{'buffers':40s} {buffers:8d}")
    lines.append(f"{'taps, fill, decap (not counted)':40s} {sum(physical.values()):8d}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_threshold[vt] / total if total else 0.0
        lines.append(f"{vt + ' instances':40s} {by_threshold[vt]:8d}  {share:5.1f}%")
    for name, value in figures.items():
        lines.append(f"{name:40s} {value:10.1f}")
    for master, number in sorted(other.items()):
        lines.append(f"{'  ' + master:40s} {number:8d}")
    slvt_pct = 100.0 * by_threshold["SLVT"] / total if total else 0.0
    verdict = "within" if slvt_pct <= SLVT_LIMIT_PCT else "OVER"
    lines.append(f"SLVT share {slvt_pct:.1f}% {verdict} the {SLVT_LIMIT_PCT:.0f}% limit")
    return "\n".join(lines) + "\n", slvt_pct


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["synth", "place"])
    parser.add_argument("source")
    parser.add_argument("report")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    if args.stage == "synth":
        counts, figures = synthesis_counts(args.source)
    else:
        counts, figures = placement_counts(args.source)
    text, slvt_pct = summarize(counts, figures, args.title or f"{args.stage} {args.source}")
    with open(args.report, "w") as file:
        file.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
