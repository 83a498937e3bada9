"""Instance boxes of a placed database by unit, for the placement picture."""

import argparse
import re
import sys

import odb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(sys.argv[1:])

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
