#!/usr/bin/env python3
# ============================================================================
# shp_trace_compare.py
# First difference of two output traces
# ============================================================================

import sys

PORTS = ["qm_desc_ready", "qm_grant_valid", "qm_grant_data", "mac_gate",
         "ring_out_valid", "ring_out_data", "scan_out", "end"]


def read_lines(name):
    try:
        with open(name) as trace:
            for line in trace:
                cycle, port, *value = line.split()
                yield int(cycle), port, value[0] if value else ""
    except FileNotFoundError:
        return


def main():
    reference_name, variant_name, label = sys.argv[1:4]
    reference = read_lines(reference_name)
    variant = read_lines(variant_name)
    reference_state = {}
    variant_state = {}
    lines = 0

    while True:
        left = next(reference, None)
        right = next(variant, None)
        if left == right:
            if left is None:
                break
            reference_state[left[1]] = left[2]
            variant_state[right[1]] = right[2]
            lines += 1
            continue

        # The earlier of the two lines marks the first differing cycle
        candidates = [line for line in (left, right) if line is not None]
        cycle, port, _ = min(candidates, key=lambda line: (line[0], PORTS.index(line[1])))
        for state, line in ((reference_state, left), (variant_state, right)):
            if line is not None and line[0] == cycle and line[1] == port:
                state[port] = line[2]
        if lines == 0 and left is None:
            print(f"{label}: the reference trace {reference_name} is missing or empty")
        elif lines == 0 and right is None:
            print(f"{label}: the trace {variant_name} is missing or empty")
        elif right is None:
            print(f"{label}: the trace {variant_name} stops before cycle {left[0]}, with no end line")
        elif left is None:
            print(f"{label}: the reference trace {reference_name} stops before cycle {right[0]}, with no end line")
        elif port == "end":
            ended = "the reference" if left is not None and left[1] == "end" else "this run"
            print(f"{label}: traces differ from cycle {cycle}, where {ended} ends")
        else:
            print(f"{label}: traces differ from cycle {cycle} at {port}: "
                  f"{reference_state.get(port, '-')} in the reference, {variant_state.get(port, '-')} here")
        return 1

    if lines == 0:
        print(f"{label}: both traces are missing or empty")
        return 1
    print(f"{label}: trace identical to the reference, {lines} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
