import argparse
import re
import sys
from pathlib import Path

# One scan flop in the middle of the netlist gets its scan enable tied low, so it captures its
# functional input while the rest of its chain shifts. The chain still traces, and only the shift
# shows the fault.
SCAN_ENABLE = re.compile(r"(\bSDFHx\d_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SE\()([^)]*)(\))", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    matches = list(SCAN_ENABLE.finditer(text))
    if not matches:
        sys.exit(f"scan_cut_enable: no scan flop in {args.netlist}")
    match = matches[len(matches) // 2]
    print(f"scan_cut_enable: SE of {match.group(1).split()[1]} tied to 1'b0 (was {match.group(2)})")
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
