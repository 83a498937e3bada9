#!/usr/bin/env python3
"""Summary of the grade timing study sessions (scripts/grade_paths.tcl), and the check of one func
session against the worst slacks of a sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
THRESHOLDS = ("0", "-25", "-50", "-100", "-200")

SAME_CLOCK = ["clk_root>clk_root", "clk_div2>clk_div2", "clk_div4>clk_div4", "clk_obs>clk_obs"]
CROSSINGS = ["clk_root>clk_div2", "clk_div2>clk_root", "clk_root>clk_div4", "clk_div4>clk_root",
             "clk_div2>clk_div4", "clk_div4>clk_div2", "clk_obs>clk_div2", "clk_div2>clk_obs"]
GATES = ["gate:div2_free", "gate:div2_capture", "gate:div4_free", "gate:div4_engine", "gate:east", "gate:west"]
PORTS = ["port:tx_in", "port:pt_in", "port:dac_out", "port:pt_out", "port:obs_in", "port:axi_in",
         "port:axi_out", "port:scan_in", "port:scan_out", "port:reset"]
CLASSES = SAME_CLOCK + CROSSINGS + GATES + PORTS

LABELS = {
    "gate:div2_free": "enable of u_gate_div2_free (clk_div2, axi_aclk)",
    "gate:div2_capture": "enable of u_gate_div2_capture",
    "gate:div4_free": "enable of u_gate_div4_free",
    "gate:div4_engine": "enable of u_gate_div4_engine",
    "gate:east": "enable of the pass-through gate u_gate_east",
    "gate:west": "enable of the pass-through gate u_gate_west",
    "port:tx_in": "tx_in_data, tx_in_valid to registers",
    "port:pt_in": "pt_in_data, pt_in_valid to registers",
    "port:dac_out": "registers to dac_out_data, dac_out_valid",
    "port:pt_out": "registers to pt_out_data, pt_out_valid",
    "port:obs_in": "obs_in_data, obs_in_valid to registers",
    "port:axi_in": "AXI4-Lite inputs (axi_aclk to clk_div2)",
    "port:axi_out": "AXI4-Lite outputs and irq (clk_div2 to axi_aclk)",
    "port:scan_in": "scan_in in func",
    "port:scan_out": "scan_out in func",
    "port:reset": "rst_n, obs_rst_n (max_delay)",
    "clk_obs>clk_div2": "clk_obs to clk_div2 (max_delay)",
    "clk_div2>clk_obs": "clk_div2 to clk_obs (max_delay)",
}

PATH_FIELDS = ["slack", "role", "start", "end", "start_clock", "end_clock", "start_cell", "end_cell", "depth",
               "buffers", "vt", "macros", "launch", "cell", "net", "wire_share", "cells"]


class StudyError(Exception):
    pass


def label(name):
    if name in LABELS:
        return LABELS[name]
    return name.replace(">", " to ")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise StudyError(f"{where}: '{text}' is not a number") from None


def read_session(path, mode, corner):
    """One session's result file: the figures of each check, by class for func."""
    if not path.is_file():
        raise StudyError(f"{path}: missing session {mode} {corner}")
    session = {"mode": mode, "corner": corner, "clocks": {}, "classes": {}, "paths": {}, "modes": {},
               "worst": {}, "endpoints": {}, "macros": {}}
    ended = False
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_of_line}"
        if ended:
            raise StudyError(f"{where}: line after the end of the session")
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session" and len(fields) == 9:
            if fields[1] != mode or fields[2] != corner:
                raise StudyError(f"{where}: session {fields[1]} {fields[2]} in the file of {mode} {corner}")
            session.update(grade=fields[3], odb=fields[4], parasitics=fields[5], parasitics_file=fields[6],
                           annotation=fields[7], clock_mode=fields[8])
        elif kind == "clock" and len(fields) == 3:
            session["clocks"][fields[1]] = number(fields[2], where)
        elif kind == "worst" and len(fields) == 3 and fields[1] in CHECKS:
            session["worst"][fields[1]] = number(fields[2], where)
        elif kind == "endpoints" and len(fields) == 4 and fields[1] in CHECKS:
            total, classified = (int(value) for value in fields[2:4])
            if total != classified:
                raise StudyError(f"{where}: {total - classified} {fields[1]} endpoints in no class")
            session["endpoints"][fields[1]] = total
        elif kind == "class" and len(fields) == 12 and fields[1] in CHECKS:
            if fields[2] not in CLASSES:
                raise StudyError(f"{where}: unknown class '{fields[2]}'")
            session["classes"][(fields[1], fields[2])] = figures(fields[3:11], where) | {"owned": int(fields[11])}
        elif kind == "mode" and len(fields) == 10 and fields[1] in CHECKS:
            session["modes"][fields[1]] = figures(fields[2:10], where)
        elif kind == "path" and len(fields) == 4 + len(PATH_FIELDS) and fields[1] in CHECKS:
            entry = dict(zip(PATH_FIELDS, fields[4:]))
            for key in ("slack", "launch", "cell", "net", "wire_share"):
                entry[key] = number(entry[key], where)
            entry["depth"] = int(entry["depth"])
            entry["buffers"] = int(entry["buffers"])
            session["paths"].setdefault((fields[1], fields[2]), []).append(entry)
        elif kind == "unclassified":
            raise StudyError(f"{where}: unclassified {fields[1]} endpoint {' '.join(fields[2:])}")
        elif kind == "macro" and len(fields) == 6 and fields[1] in CHECKS and fields[2] in ("from", "to"):
            session["macros"][(fields[1], fields[2])] = (number(fields[3], where), fields[4], fields[5])
        elif kind == "runtime" and len(fields) == 2:
            session["runtime"] = number(fields[1], where)
        elif kind == "end" and len(fields) == 1:
            ended = True
        else:
            raise StudyError(f"{where}: unparsed line '{line}'")
    if not ended:
        raise StudyError(f"{path}: the session did not finish (no end line)")
    for key in ("grade", "runtime"):
        if key not in session:
            raise StudyError(f"{path}: no {key} line")
    missing = [f"{check} {direction}" for check in CHECKS for direction in ("from", "to")
               if (check, direction) not in session["macros"]]
    if missing:
        raise StudyError(f"{path}: no macro path figure for {', '.join(missing)}")
    if mode == "func":
        for check in CHECKS:
            if check not in session["worst"] or check not in session["endpoints"]:
                raise StudyError(f"{path}: no worst or endpoint count for {check}")
            missing = [name for name in CLASSES if (check, name) not in session["classes"]]
            if missing:
                raise StudyError(f"{path}: {check} lacks the classes {', '.join(missing)}")
            owned = sum(session["classes"][(check, name)]["owned"] for name in CLASSES)
            if owned != session["endpoints"][check]:
                raise StudyError(f"{path}: {check} classes hold {owned} endpoints of {session['endpoints'][check]}")
    else:
        for check in CHECKS:
            if check not in session["modes"]:
                raise StudyError(f"{path}: no {check} figures")
    return session


def figures(fields, where):
    count = int(fields[0])
    worst = None if fields[1] == "none" else number(fields[1], where)
    if (count == 0) != (worst is None):
        raise StudyError(f"{where}: {count} endpoints with worst slack '{fields[1]}'")
    below = [int(value) for value in fields[3:8]]
    return {"endpoints": count, "worst": worst, "total": number(fields[2], where), "failing": below[0],
            "below": below}


def table(header, rows):
    """A simple reStructuredText table."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "none" if value is None else f"{value:+,.1f}"


def register(pin):
    """RTL name of the register or port at one end of a path."""
    if "/" not in pin:
        return pin
    instance = pin.rsplit("/", 1)[0]
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def summary(arguments):
    folder = Path(arguments.out)
    sessions = {}
    problems = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                sessions[(mode, corner)] = read_session(folder / f"{mode}_{corner}.tsv", mode, corner)
            except StudyError as error:
                problems.append(str(error))
    for session in sessions.values():
        if arguments.grade and session["grade"] != arguments.grade:
            problems.append(f"{session['mode']} {session['corner']}: grade {session['grade']}, want {arguments.grade}")
    if problems:
        raise StudyError("\n".join(problems))

    corners = arguments.corners
    grades = sorted({session["grade"] for session in sessions.values()})
    first = next(iter(sessions.values()))
    text = [f"Generated by scripts/grade_paths.py from the sessions in {folder}; not to be edited by hand.", ""]
    text.append(f"Grade {', '.join(grades)}, database {first['odb']}, parasitics by "
                f"{', '.join(sorted({session['parasitics'] for session in sessions.values()}))} "
                f"({', '.join(sorted({session['annotation'] for session in sessions.values()}))}), "
                f"clocks {', '.join(sorted({session['clock_mode'] for session in sessions.values()}))}. "
                "Slacks are in ps.")
    text.append("")

    text += ["Sessions", "~~~~~~~~", ""]
    rows = []
    for (mode, corner), session in sessions.items():
        periods = ", ".join(f"{name} {value:g}" for name, value in sorted(session["clocks"].items()))
        rows.append([mode, corner, f"{session['runtime']:.0f}", periods])
    text += [table(["Mode", "Corner", "Run time (s)", "Periods (ps)"], rows), ""]

    tsv = ["\t".join(["mode", "corner", "check", "class", "endpoints", "wns_ps", "tns_ps", "failing",
                      *[f"below_{value}" for value in THRESHOLDS], "owned"])]
    func = [corner for corner in corners if ("func", corner) in sessions]
    for check in CHECKS if func else ():
        title = f"Mode func, {check} by class"
        text += [title, "~" * len(title), ""]
        header = ["Class", "Endpoints"]
        for corner in func:
            header += [f"WNS {corner}", f"TNS {corner}", f"Failing {corner}"]
        rows = []
        for name in CLASSES:
            row = [label(name), sessions[("func", func[0])]["classes"][(check, name)]["endpoints"]]
            for corner in func:
                entry = sessions[("func", corner)]["classes"][(check, name)]
                row += [ps(entry["worst"]), f"{entry['total']:,.1f}", entry["failing"]]
            rows.append(row)
        totals = ["all endpoints", sessions[("func", func[0])]["endpoints"][check]]
        for corner in func:
            totals += [ps(sessions[("func", corner)]["worst"][check]), "", ""]
        rows.append(totals)
        text += [table(header, rows), ""]
        text.append("An endpoint is counted in every class that has a path to it, with the class's own worst path. "
                    "Every endpoint's overall worst path lies in exactly one class, and the classes cover all "
                    "endpoints. TNS sums the negative slacks of the endpoints.")
        text.append("")

        rows = []
        for name in CLASSES:
            for corner in func:
                entry = sessions[("func", corner)]["classes"][(check, name)]
                if entry["failing"]:
                    rows.append([label(name), corner, *entry["below"]])
        if rows:
            text += [table(["Class", "Corner", *[f"< {value}" for value in THRESHOLDS]], rows), ""]
        else:
            text += [f"No {check} endpoint of func is below 0 ps at {', '.join(func)}.", ""]

        for corner in func:
            session = sessions[("func", corner)]
            for name in CLASSES:
                entry = session["classes"][(check, name)]
                tsv.append("\t".join(str(item) for item in [
                    "func", corner, check, name, entry["endpoints"], "" if entry["worst"] is None else entry["worst"],
                    entry["total"], entry["failing"], *entry["below"], entry["owned"]]))

    others = [(mode, corner) for (mode, corner) in sessions if mode != "func"]
    if others:
        text += ["Modes shift and capture", "~~~~~~~~~~~~~~~~~~~~~~~", ""]
        rows = []
        for key in others:
            session = sessions[key]
            row = list(key)
            for check in CHECKS:
                entry = session["modes"][check]
                row += [ps(entry["worst"]), f"{entry['total']:,.1f}", entry["failing"]]
                tsv.append("\t".join(str(item) for item in [
                    key[0], key[1], check, "all", entry["endpoints"], "" if entry["worst"] is None else entry["worst"],
                    entry["total"], entry["failing"], *entry["below"], ""]))
            rows.append(row)
        text += [table(["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup failing", "Hold WNS", "Hold TNS",
                        "Hold failing"], rows), ""]

    title = "Paths through the macros (estimates, typical macro views)"
    text += [title, "~" * len(title), ""]
    rows = []
    for (mode, corner), session in sessions.items():
        rows.append([mode, corner, *[ps(session["macros"][(check, direction)][0])
                                     for check in CHECKS for direction in ("from", "to")]])
        for check in CHECKS:
            for direction in ("from", "to"):
                slack, start, end = session["macros"][(check, direction)]
                tsv.append("\t".join(str(item) for item in [
                    mode, corner, check, f"macro_{direction}", "", slack, "", "", *["" for _ in THRESHOLDS], ""]))
    text += [table(["Mode", "Corner", "Setup from a macro", "Setup to a macro", "Hold from a macro",
                    "Hold to a macro"], rows), ""]

    if func:
        title = "Worst paths of the failing classes"
        text += [title, "~" * len(title), ""]
        text.append("Depth counts the cells between the launch register (or input port) and the endpoint. The "
                    "data path runs from the launch register's clock pin or the input port to the endpoint; an arc "
                    "between two pins of one instance is cell delay (the launch clock to output included), and an "
                    "arc from a driver to a load is net delay. Wire share is net delay over the data path. VT counts "
                    "the cells on the path by their R, L and SL suffix.")
        text.append("")
        failing = False
        for check in CHECKS:
            for name in CLASSES:
                for corner in func:
                    session = sessions[("func", corner)]
                    if not session["classes"][(check, name)]["failing"]:
                        continue
                    failing = True
                    caption = f"{label(name)}, {check} at {corner}"
                    text += [caption, "", ]
                    rows = []
                    for rank, path in enumerate(session["paths"].get((check, name), []), 1):
                        rows.append([rank, ps(path["slack"]), register(path["start"]), register(path["end"]),
                                     path["depth"], path["buffers"], path["vt"], path["macros"],
                                     f"{path['launch']:.1f}", f"{path['cell']:.1f}", f"{path['net']:.1f}",
                                     f"{path['wire_share']:.1f}%"])
                    if not rows:
                        raise StudyError(f"func {corner}: {check} class {name} fails but lists no path")
                    text += [table(["#", "Slack", "Start", "End", "Depth", "Buf/inv", "VT", "Macro arcs",
                                    "Clock to Q", "Cell", "Net", "Wire"], rows), ""]
                    cells = {}
                    for path in session["paths"][(check, name)]:
                        for cell in path["cells"].split():
                            family = re.sub(r"x\d+\w*_ASAP7_75t_\w+$", "", cell)
                            cells[family] = cells.get(family, 0) + 1
                    common = sorted(cells.items(), key=lambda item: (-item[1], item[0]))[:8]
                    text += ["Cell types on these paths, most used first: "
                             + ", ".join(f"{family} ({count})" for family, count in common) + ".", ""]
        if not failing:
            text += ["No class of func fails at any corner.", ""]

        title = "Worst path of every class, setup at " + func[0]
        text += [title, "~" * len(title), ""]
        rows = []
        session = sessions[("func", func[0])]
        for name in CLASSES:
            paths = session["paths"].get(("setup", name), [])
            if not paths:
                rows.append([label(name), "none", "", "", "", "", ""])
                continue
            path = paths[0]
            rows.append([label(name), ps(path["slack"]), register(path["start"]), register(path["end"]),
                         path["depth"], path["vt"], f"{path['wire_share']:.1f}%"])
        text += [table(["Class", "Slack", "Start", "End", "Depth", "VT", "Wire"], rows), ""]

    Path(arguments.rst).write_text("\n".join(text).rstrip() + "\n")
    Path(arguments.tsv).write_text("\n".join(tsv) + "\n")
    print(f"grade_paths.py: {len(sessions)} sessions summarized in {arguments.rst} and {arguments.tsv}")


def compare(arguments):
    """Worst func slacks of one session against a sign-off report, within a tolerance in ps."""
    session = read_session(Path(arguments.result), "func", arguments.corner)
    if session["grade"] != arguments.grade:
        raise StudyError(f"{arguments.result}: grade {session['grade']}, want {arguments.grade}")
    report = json.loads(Path(arguments.report).read_text())
    failures = []
    for check, key in (("setup", "setup_slack_func_{}_ns"), ("hold", "hold_slack_func_{}_ns")):
        key = key.format(arguments.corner)
        if key not in report.get("figures", {}):
            raise StudyError(f"{arguments.report}: no figure {key}")
        signoff = report["figures"][key] * 1000.0
        ours = session["worst"][check]
        difference = ours - signoff
        verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"
        print(f"{verdict} {check} {arguments.corner}: {ours:+.3f} ps against sign-off's {signoff:+.3f} ps "
              f"(difference {difference:+.3f} ps, limit {arguments.tolerance} ps)")
        if verdict == "FAIL":
            failures.append(check)
    if failures:
        raise StudyError(f"worst {' and '.join(failures)} slack differs from {arguments.report}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    part = commands.add_parser("summary")
    part.add_argument("--out", required=True, help="folder of the session result files")
    part.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    part.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    part.add_argument("--grade", default="", help="the grade every session must have")
    part.add_argument("--rst", required=True)
    part.add_argument("--tsv", required=True)
    part = commands.add_parser("compare")
    part.add_argument("--result", required=True, help="result file of a func session")
    part.add_argument("--corner", required=True)
    part.add_argument("--grade", required=True)
    part.add_argument("--report", required=True, help="sign-off report.json")
    part.add_argument("--tolerance", type=float, default=0.1)
    arguments = parser.parse_args()
    try:
        if arguments.command == "summary":
            summary(arguments)
        else:
            compare(arguments)
    except (StudyError, OSError, ValueError) as error:
        print(f"grade_paths.py: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
