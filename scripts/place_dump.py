"""Instance boxes of a placed database by unit, for the placement picture."""

import argparse
import re
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--new-from", help="start database of an ECO; cells not in it are drawn as kind eco")
    args = parser.parse_args(sys.argv[1:])

    start_names = None
    if args.new_from:
        start = odb.read_db(odb.dbDatabase.create(), args.new_from)
        start_names = {inst.getName() for inst in start.getChip().getBlock().getInsts()}

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    with open(args.out, "w") as out:
        die = block.getDieArea()
        out.write(f"die {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                kind = "macro"
            elif master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER", "CORE_ANTENNACELL"):
                continue
            else:
                kind = re.split(r"[/.]", inst.getName(), maxsplit=1)[0] if "/" in inst.getName() else "top"
                if start_names is not None and inst.getName() not in start_names:
                    kind = "eco"
            box = inst.getBBox()
            out.write(f"{kind} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            out.write(f"blockage {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = bterm.getBBox()
            out.write(f"pin {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")


if __name__ == "__main__":
    main()
