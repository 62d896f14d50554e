import argparse
import json
import re
import sys
from decimal import Decimal

# The slice's drop and the top's drop at the slice's pins add up, so the rail's limit is held to
# their sum.
LIMIT_PCT = 2.5
PERCENT = re.compile(r"(\d+(?:\.\d+)?(?:e[-+]?\d+)?)\s*%")


def fail(message):
    print(f"FAIL ir_combined: {message}")
    print("ir: 0 passed, 1 failed")
    sys.exit(1)


def level_drops(path):
    """The worst static drop on each supply net, in percent of the supply, from one level's sign-off report."""
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check in {path} is {check.get('status')}, so it gave no drop")

    drops, resolution = {}, {}
    for item in check.get("items", []):
        match = PERCENT.search(item.get("text", ""))
        if match is None:
            fail(f"no drop in percent in the ir item {item.get('name')} of {path}: {item.get('text')!r}")
        net = item.get("name", "").split("/")[-1]
        value = float(match[1])
        if value >= drops.get(net, -1.0):
            drops[net] = value
            resolution[net] = 10.0 ** Decimal(match[1]).as_tuple().exponent
    if not drops:
        fail(f"the ir check in {path} lists no supply net")

    # The worst drop that the items give must be the check's own figure, to the digits shown, so
    # that a percentage read from the wrong place in a line cannot pass.
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"the ir check in {path} has no figure ir_drop_pct")
    worst = max(drops, key=drops.get)
    if abs(drops[worst] - figure) > 0.5 * resolution[worst] + 1e-12:
        fail(f"the items of {path} give {drops[worst]}% on {worst}, but the check's figure is {figure}%")
    return drops


def main():
    parser = argparse.ArgumentParser(prog="check_ir")
    parser.add_argument("slice_report", help="the slice's report.json")
    parser.add_argument("top_report", help="the top's report.json")
    args = parser.parse_args()

    slice_drops = level_drops(args.slice_report)
    top_drops = level_drops(args.top_report)
    if set(slice_drops) != set(top_drops):
        fail(f"the slice reports {sorted(slice_drops)} and the top {sorted(top_drops)}")

    problems, lines = [], []
    for net in sorted(slice_drops):
        total = slice_drops[net] + top_drops[net]
        lines.append(f"{net} {slice_drops[net]:g}% + {top_drops[net]:g}% = {total:.3g}%")
        if total > LIMIT_PCT:
            problems.append(f"{net} drops {total:.3g}% in slice and top together")
    if problems:
        fail("; ".join(problems) + f" (at most {LIMIT_PCT:g}%)")
    print(f"PASS ir_combined: {', '.join(lines)} (at most {LIMIT_PCT:g}% each)")
    print("ir: 1 passed, 0 failed")


if __name__ == "__main__":
    main()
