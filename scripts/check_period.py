#!/usr/bin/env python3
"""Checks the period of one clock in a written SDC file.

    check_period.py --sdc FILE --clock clk_root --period 833.333

Each stage of the 1.2 GHz grade writes the SDC that the next stage reads. The check passes only if
the file holds exactly one create_clock for the clock, with the given period (ps) to within 0.01 ps.
A missing file, a missing or repeated clock and a period that differs all fail.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--period", required=True, type=float)
    args = parser.parse_args()

    try:
        text = open(args.sdc).read()
    except OSError as error:
        print(f"FAIL period {args.clock}: cannot read {args.sdc}: {error}")
        return 1
    pattern = re.compile(r"^create_clock\s+(.*)$", re.M)
    periods = []
    for match in pattern.finditer(text):
        words = match.group(1).split()
        if "-name" not in words or "-period" not in words:
            continue
        name = words[words.index("-name") + 1]
        if name != args.clock:
            continue
        try:
            periods.append(float(words[words.index("-period") + 1]))
        except (IndexError, ValueError):
            print(f"FAIL period {args.clock}: unreadable create_clock line in {args.sdc}: {match.group(0)}")
            return 1
    if len(periods) != 1:
        print(f"FAIL period {args.clock}: {len(periods)} create_clock commands in {args.sdc}, expected one")
        return 1
    if abs(periods[0] - args.period) > 0.01:
        print(f"FAIL period {args.clock}: {periods[0]} ps in {args.sdc}, expected {args.period} ps")
        return 1
    print(f"PASS period {args.clock}: {periods[0]} ps in {args.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
