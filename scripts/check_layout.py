"""Hold-buffer area, SLVT share and utilization on a sardoal_dpd database after the clock tree."""

import argparse
import json
import re
import sys
from collections import Counter

import odb

# Limits in percent
LIMITS = {
    "hold_buffer_share_pct": 8.0,
    "slvt_share_pct": 28.0,
}

# Start figures of the floorplan, for reference
START_CORE_PCT = 52.0
START_BAND_PCT = 55.0

# The resizer names each buffer it inserts for hold "hold" and a serial number.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")
SLVT_SUFFIX = "_ASAP7_75t_SL"

# Cells without logic: fill and decap (CORE SPACER), taps, end caps and antenna diodes
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, rule, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {rule}: {detail}")
        if not ok:
            self.failures += 1


def read_limits(path):
    limits = dict(LIMITS)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 2 or fields[0] not in limits:
                raise ValueError(f"{path}:{number}: unparsed line: {text}")
            limits[fields[0]] = float(fields[1])
    return limits


def is_physical(master):
    kind = master.getType()
    return kind in PHYSICAL_TYPES or kind.startswith("ENDCAP")


def area(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def standard_cells(block):
    cells = []
    physical = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_physical(master):
            physical[master.getType()] += 1
            continue
        cells.append(inst)
    return cells, physical


def check_hold_buffers(checker, cells, dbu, limit):
    total = sum(area(inst.getMaster(), dbu) for inst in cells)
    named = [inst for inst in cells if HOLD_NAME.search(inst.getName())]
    strays = [inst.getName() for inst in named if not HOLD_MASTER.match(inst.getMaster().getName())]
    masters = Counter(inst.getMaster().getName() for inst in named)
    hold_area = sum(area(inst.getMaster(), dbu) for inst in named)
    listing = ", ".join(f"{name} {count}" for name, count in sorted(masters.items())) or "none"
    print(f"INFO hold buffers: {len(named)} instances named hold<number> by the resizer ({listing})")
    checker.result("hold buffer names", not strays,
                   f"{len(strays)} instances named as hold buffers are not buffers"
                   + (f": {strays[:5]}" if strays else ""))
    share = 100 * hold_area / total
    checker.result("hold buffer area", share < limit,
                   f"{hold_area:.1f} of {total:.1f} um2 standard-cell area, {share:.2f}%, under {limit:g}%")


def check_slvt(checker, cells, physical, limit):
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    excluded = ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items())) or "none"
    print(f"INFO cells counted: {len(cells)} standard cells; left out as physical-only: {excluded}")
    share = 100 * slvt / len(cells)
    checker.result("SLVT share", share <= limit,
                   f"{slvt} of {len(cells)} standard cells, {share:.2f}%, at most {limit:g}%")


def row_area(rows, dbu, low=None, high=None):
    total = 0.0
    for row in rows:
        box = row.getBBox()
        y0, y1 = box.yMin() / dbu, box.yMax() / dbu
        if low is not None:
            y0, y1 = max(y0, low), min(y1, high)
        if y1 > y0:
            total += box.dx() / dbu * (y1 - y0)
    return total


def report_utilization(cells, rows, dbu, plan):
    used = sum(area(inst.getMaster(), dbu) for inst in cells)
    free = row_area(rows, dbu)
    print(f"INFO utilization core: {100 * used / free:.1f}% ({used:.0f} of {free:.0f} um2 free row area, "
          f"{START_CORE_PCT:g}% at start)")
    for band in plan["bands"]:
        low, high = band["y0"], band["y1"]
        band_used = 0.0
        for inst in cells:
            box = inst.getBBox()
            if low <= (box.yMin() + box.yMax()) / 2 / dbu < high:
                band_used += area(inst.getMaster(), dbu)
        band_free = row_area(rows, dbu, low, high)
        print(f"INFO utilization band {band['name']}: {100 * band_used / band_free:.1f}% "
              f"({band_used:.0f} of {band_free:.0f} um2, y {low:.2f} to {high:.2f} um, "
              f"near {START_BAND_PCT:g}% at start)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--limits")
    args = parser.parse_args(sys.argv[1:])

    checker = Checker()
    try:
        limits = read_limits(args.limits) if args.limits else dict(LIMITS)
        with open(args.plan) as handle:
            plan = json.load(handle)
        if not plan.get("bands") or any(key not in band for band in plan["bands"] for key in ("name", "y0", "y1")):
            raise ValueError(f"{args.plan}: no bands with name, y0 and y1")
        with open(args.odb, "rb"):
            pass
        db = odb.read_db(odb.dbDatabase.create(), args.odb)
        if db is None or db.getChip() is None:
            raise ValueError(f"{args.odb}: no design")
        block = db.getChip().getBlock()
        dbu = db.getTech().getDbUnitsPerMicron()
        cells, physical = standard_cells(block)
        rows = list(block.getRows())
        if not cells or not rows:
            raise ValueError(f"{args.odb}: {len(cells)} standard cells and {len(rows)} rows")
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    print(f"INFO database: {args.odb}")
    check_hold_buffers(checker, cells, dbu, limits["hold_buffer_share_pct"])
    check_slvt(checker, cells, physical, limits["slvt_share_pct"])
    report_utilization(cells, rows, dbu, plan)

    if checker.failures:
        print(f"check_layout: {checker.failures} checks failed")
        sys.exit(1)
    print("check_layout: all checks passed")


if __name__ == "__main__":
    main()
