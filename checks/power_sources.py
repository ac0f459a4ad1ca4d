#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_sources.py  Sign-off feed points against the routed top
# ------------------------------------------------------------------

import argparse
import sys
import tomllib


def sources(path, table_path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for key in table_path:
        data = data.get(key, {})
    return data.get("sources", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("layout", help="feed points written from the routed top")
    args = parser.parse_args()

    committed = sources(args.config, ["power"])
    routed = sources(args.layout, [])
    if not routed:
        sys.exit(f"FAIL: no feed points in {args.layout}")
    failed = 0
    for net in sorted(set(committed) | set(routed)):
        given = sorted(tuple(point) for point in committed.get(net, []))
        built = sorted(tuple(point) for point in routed.get(net, []))
        missing = [point for point in built if point not in given]
        stale = [point for point in given if point not in built]
        if missing or stale:
            failed += 1
            example = (stale or missing)[0]
            print(f"FAIL: {net}: {len(stale)} feed points of {args.config} are not the routed top's "
                  f"and {len(missing)} of the routed top's are missing, for example {list(example)}")
        else:
            print(f"{net}: {len(built)} feed points match the routed top")
    if failed:
        print(f"write the lists of {args.layout} into {args.config}")
        sys.exit(1)


if __name__ == "__main__":
    main()
