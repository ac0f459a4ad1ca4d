#!/usr/bin/env python3
# ------------------------------------------------------------------
# scale_spef.py  Corner parasitics scaled from the nominal extraction
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

# The slow corner takes maximum and the fast corner minimum RC. The kit
# gives one nominal rule set, so the capacitance is taken 12 % from it,
# the spread that sign-off assumes for this kit's corners. Resistance
# stays nominal, as sign-off keeps it.
CORNER_SCALE = {
    "slow": 1.12,
    "typ": 1.00,
    "fast": 0.88,
}


def scale_line(line, section, factor):
    fields = line.split()
    if section == "*CAP" and len(fields) in (3, 4) and not line.startswith("*"):
        fields[-1] = "%.6g" % (float(fields[-1]) * factor)
        return " ".join(fields) + "\n"
    if line.startswith("*D_NET") and len(fields) == 3:
        fields[2] = "%.6g" % (float(fields[2]) * factor)
        return " ".join(fields) + "\n"
    return line


def scale_file(source, target, factor):
    section = ""
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*"):
                keyword = line.split()[0] if line.strip() else ""
                if keyword in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                    section = keyword
            new_line = scale_line(line, section, factor)
            if new_line is not line:
                scaled += 1
            writer.write(new_line)
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path, help="folder holding nominal.spef")
    parser.add_argument("--scale", type=float, help="one factor for every corner, for test inputs")
    args = parser.parse_args()

    source = args.folder / "nominal.spef"
    if not source.is_file():
        sys.exit(f"FAIL: missing {source}")
    for corner, factor in CORNER_SCALE.items():
        if args.scale is not None:
            factor = args.scale
        target = args.folder / f"{corner}.spef"
        scaled = scale_file(source, target, factor)
        if scaled == 0:
            sys.exit(f"FAIL: no resistance or capacitance found in {source}")
        print(f"{target}: {scaled} values scaled by {factor}")


if __name__ == "__main__":
    main()
