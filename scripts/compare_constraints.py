#!/usr/bin/env python3
"""Constraints as sign-off read them, compared between two runs of the same configurations."""

import argparse
import pathlib
import sys


def effective_files(folder):
    """Every timing/MODE/CORNER/effective.sdc under a sign-off output folder, by mode and corner."""
    found = {}
    for path in sorted(pathlib.Path(folder).glob("timing/*/*/effective.sdc")):
        found[(path.parent.parent.name, path.parent.name)] = path
    return found


def commands(path):
    """The SDC's commands, comments dropped, as a sorted list.

    write_sdc lists the derates of the macro Liberty cells in an order that changes from session to
    session, so two readings of the same constraints are compared as sorted commands. A command
    that write_sdc continues over several lines is joined first.
    """
    lines = []
    pending = ""
    for line in path.read_text().splitlines():
        if not pending and (line.startswith("#") or not line.strip()):
            continue
        if line.endswith("\\"):
            pending += line[:-1]
            continue
        lines.append(pending + line)
        pending = ""
    if pending:
        raise ValueError(f"{path}: the last command is continued past the end")
    if not lines:
        raise ValueError(f"{path}: no command")
    return sorted(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="sign-off output folder of the first reading")
    parser.add_argument("--after", required=True, help="sign-off output folder of the second reading")
    parser.add_argument("--modes", nargs="+", required=True, help="modes that both readings must hold")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    args = parser.parse_args()

    before = effective_files(args.before)
    after = effective_files(args.after)
    failures = 0
    for mode in args.modes:
        for corner in args.corners:
            key = (mode, corner)
            if key not in before or key not in after:
                side = "before" if key not in before else "after"
                print(f"FAIL {mode} {corner}: no effective.sdc {side}")
                failures += 1
                continue
            old = commands(before[key])
            new = commands(after[key])
            if old == new:
                exact = before[key].read_bytes() == after[key].read_bytes()
                print(f"PASS {mode} {corner}: {len(new)} commands equal" + ("" if exact else ", in another order"))
                continue
            failures += 1
            removed = sorted(set(old) - set(new))
            added = sorted(set(new) - set(old))
            print(f"FAIL {mode} {corner}: {len(removed)} commands only before, {len(added)} only after")
            for line in removed[:5]:
                print(f"  before: {line[:160]}")
            for line in added[:5]:
                print(f"  after:  {line[:160]}")
    extra = sorted(set(before) ^ set(after))
    for mode, corner in extra:
        if mode not in args.modes:
            print(f"FAIL {mode} {corner}: in one reading only")
            failures += 1
    print(f"compare_constraints: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
