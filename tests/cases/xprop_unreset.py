import argparse
import shutil
import sys
from pathlib import Path

# The alarm register loses its reset, so pad_alarm starts unknown and stays so.
TARGET = "ite_top_alarm.sv"
RESET_LINE = "      alarm <= 1'b0;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("out")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.rtl, out)
    path = out / TARGET
    text = path.read_text()
    if text.count(RESET_LINE) != 1:
        sys.exit(f"xprop_unreset: the reset of alarm is not found exactly once in {path}")
    path.write_text(text.replace(RESET_LINE, ""))


if __name__ == "__main__":
    main()
