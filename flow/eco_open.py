#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_open.py    First mode that a routed database still misses
# ----------------------------------------------------------------------------
# eco_open.py REPORTS STATE
# Reads the rows that the ECO's report sessions wrote for STATE
# (8_eco_STATE_MODE.rows, a row per mode, state, corner, check, WNS, TNS and
# count) and prints the first mode, in the order func, shift, capture, that
# misses setup or hold at a corner, or has a pin over a slew, capacitance
# or fanout limit or a clock sink over the clock slew bound.
# Exit 0: a mode is open (printed). Exit 1: every mode is met.
# Exit 2: a file, a row or a check is missing or a row does not parse.
import os
import sys

MODES = ("func", "shift", "capture")
SLACK_CHECKS = {(corner, check) for corner in ("ss", "ff") for check in ("setup", "hold")}
COUNT_CHECKS = {("ss", check) for check in ("slew", "capacitance", "fanout", "clock_slew")}


def fail(message):
    print(f"eco_open: {message}", file=sys.stderr)
    sys.exit(2)


def mode_open(path, mode, state):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    seen = set()
    missed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[0] != mode or fields[1] != state:
                fail(f"{path}:{number}: unparsed row '{line.strip()}'")
            _, _, corner, check, wns, _, count = fields
            key = (corner, check)
            try:
                if key in SLACK_CHECKS:
                    if wns != "-" and float(wns) < 0.0:
                        missed.append(f"{corner} {check} {wns}")
                elif key in COUNT_CHECKS:
                    if int(count) > 0:
                        missed.append(f"{corner} {check} {count}")
                else:
                    fail(f"{path}:{number}: unknown check '{corner} {check}'")
            except ValueError:
                fail(f"{path}:{number}: unparsed figure in '{line.strip()}'")
            seen.add(key)
    absent = (SLACK_CHECKS | COUNT_CHECKS) - seen
    if absent:
        fail(f"{path}: no row for {', '.join(sorted(' '.join(key) for key in absent))}")
    return missed


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_open.py REPORTS STATE")
    reports, state = sys.argv[1], sys.argv[2]
    first = None
    for mode in MODES:
        missed = mode_open(os.path.join(reports, f"8_eco_{state}_{mode}.rows"), mode, state)
        if missed:
            print(f"eco_open: {mode} after {state}: {'; '.join(missed)}", file=sys.stderr)
            first = first or mode
    if first is None:
        sys.exit(1)
    print(first)


if __name__ == "__main__":
    main()
