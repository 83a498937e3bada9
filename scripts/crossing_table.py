"""Write doc/crossings.rst from the per-corner results of scripts/crossing_table.tcl."""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("SS", "FF")
DOMAINS = ("clk_root", "clk_div2", "clk_div4")
GROUPS = [(launch, capture) for launch in DOMAINS for capture in DOMAINS if launch != capture]
BOUNDED = [("clk_obs", "clk_div2"), ("clk_div2", "clk_obs")]

# The 1.2 GHz grade's engine activity register and the divider's clock gates, by their clock pins in
# the pairs of scripts/crossing_table.tcl
ACTIVITY = "u_clocks/engine_active_q"
ACTIVITY_PIN = re.compile(r"^u_clocks/engine_active_q(\$[^/]*)?/CLK$")
GATE_PIN = re.compile(r"^u_clocks/(u_gate_\w+)/u_icg/CLK$")

# Fields after the record's kind
FIELDS = {
    "source": ("odb", "spef", "sdc"),
    "multicycle": ("count",),
    "domain": ("launch", "capture", "endpoints", "scan", "macros", "setup", "setup_window", "setup_start",
               "setup_end", "setup_delta", "setup_macro", "hold", "hold_window", "hold_start", "hold_end",
               "hold_delta", "hold_macro", "pairs", "pair_low", "pair_high", "pair_macros"),
    "reset": ("launch", "capture", "endpoints", "setup", "hold", "start", "end"),
    "port": ("launch", "capture", "endpoints", "setup", "hold", "start", "end"),
    "bounded": ("launch", "capture", "endpoints", "macros", "bound", "setup", "hold_paths", "start", "end"),
    "axi": ("direction", "ports", "timed", "endpoints", "macros", "setup", "hold", "untimed"),
}
NUMBERS = {"endpoints", "scan", "macros", "setup", "setup_window", "setup_delta", "setup_macro", "hold", "hold_window",
           "hold_delta", "hold_macro", "pairs", "pair_low", "pair_high", "pair_macros", "count", "bound",
           "hold_paths", "ports", "timed"}


class Refused(Exception):
    pass


def number(text):
    return float(text) if text != "-" else None


def read_result(corner, path):
    if not os.path.isfile(path):
        raise Refused(f"{corner} result: no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Refused(f"{corner} result: {path} is empty")
    head = lines[0].split("\t")
    if len(head) != 3 or head[0] != "corner" or head[1] != corner:
        raise Refused(f"{corner} result: line 1: unparsed, want 'corner {corner} SECONDS': {lines[0]!r}")
    result = {"seconds": float(head[2]), "domain": {}, "reset": {}, "port": {}, "bounded": {}, "axi": {}}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS or len(fields) != len(FIELDS[kind]) + 1:
            raise Refused(f"{corner} result: line {index}: unparsed: {line!r}")
        record = dict(zip(FIELDS[kind], fields[1:]))
        try:
            for key in NUMBERS & record.keys():
                record[key] = number(record[key])
        except ValueError:
            raise Refused(f"{corner} result: line {index}: unparsed number: {line!r}") from None
        if kind in ("source", "multicycle"):
            result[kind] = record
        elif kind == "axi":
            result["axi"][record["direction"]] = record
        else:
            result[kind][(record["launch"], record["capture"])] = record
    for kind in ("source", "multicycle"):
        if kind not in result:
            raise Refused(f"{corner} result: no {kind} record")
    for group in GROUPS:
        if group not in result["domain"]:
            raise Refused(f"{corner} result: no group {group[0]} -> {group[1]}")
    for group in BOUNDED:
        if group not in result["bounded"]:
            raise Refused(f"{corner} result: no bounded crossing {group[0]} -> {group[1]}")
    for direction in ("input", "output"):
        if direction not in result["axi"]:
            raise Refused(f"{corner} result: no AXI {direction} record")
    if result["multicycle"]["count"]:
        raise Refused(f"{corner} result: {result['multicycle']['count']:.0f} multicycle paths in the constraints")
    return result


def shift_multicycles(path):
    if not os.path.isfile(path):
        raise Refused(f"shift constraints: no file {path}")
    count = 0
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*set_multicycle_path\b", line):
                count += 1
    return count


def read_pairs(corner, path):
    """Launch registers of clk_div2 and clk_div4 at the activity register and at the clock gates."""
    if not os.path.isfile(path):
        raise Refused(f"{corner} pairs: no file {path}")
    found = {launch: {"activity": 0, "gates": set()} for launch in ("clk_div2", "clk_div4")}
    with open(path) as handle:
        for index, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] not in DOMAINS:
                raise Refused(f"{corner} pairs: line {index}: unparsed: {line.rstrip()!r}")
            try:
                float(fields[3]), float(fields[4])
            except ValueError:
                raise Refused(f"{corner} pairs: line {index}: unparsed number: {line.rstrip()!r}") from None
            launch, end = fields[0], fields[2]
            if launch not in found:
                continue
            if ACTIVITY_PIN.match(end):
                found[launch]["activity"] += 1
            gate = GATE_PIN.match(end)
            if gate:
                found[launch]["gates"].add(gate.group(1))
    if not found["clk_div2"]["activity"]:
        raise Refused(f"{corner} pairs: no register pair from clk_div2 ends at {ACTIVITY}")
    return found


def checkout(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", root, "diff", "--quiet", "HEAD", "--", "rtl", "flow"]).returncode != 0
    except (OSError, subprocess.CalledProcessError) as error:
        raise Refused(f"checkout: git does not name the commit: {error}") from None
    return f"``{commit}``" + (" with uncommitted changes in rtl/ or flow/" if dirty else "")


def in_repository(path, root):
    """A path of the inputs, relative to the repository root, as the document names it."""
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(root))
    if relative == ".." or relative.startswith(".." + os.sep):
        raise Refused(f"inputs: {path} lies outside the repository")
    return relative


def ps(value, sign=False):
    if value is None:
        return "none"
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def estimate(text, flag):
    return f"{text} (estimate)" if flag else text


def arrow(group):
    return f"{group[0]} to {group[1]}"


# Why the timer's window is the one the RTL needs, per group
WINDOWS = {
    ("clk_root", "clk_div2"): (
        "One clk_root period, from the clk_root edge just before each clk_div2 edge. The sources change at every "
        "clk_root edge: ``phase`` counts every edge in rtl/dpd_clocks.sv and is read by clk_div2 flops as "
        "``div4_edge`` (``phase[1]``), and the actuator's dac_out register reaches the capture unit as "
        "``ref_data`` (rtl/sardoal_dpd.sv). Each clk_div2 flop must take the value of the edge just before its "
        "own, so one period is the real window, not a pessimistic one. ``divided_rst_n`` is released at "
        "``restart_count == 4 && phase == 2`` in rtl/dpd_clocks.sv, one period before the shared edge. The bench "
        "checks the sampling in ``check_reference`` (tests/tb/bench_flows.svh), which needs the dac_out register "
        "at 512 consecutive clk_div2 edges."),
    ("clk_div2", "clk_root"): (
        "One clk_root period, from a clk_div2 edge to the next clk_root edge, at the enables of the clock gates "
        "``u_gate_div2_capture`` and ``u_gate_div4_engine`` (``capture_active``, the register fields that "
        "``engine_active`` reads, and the CONTROL reset bits). In "
        "rtl/dpd_clocks.sv each enable is ANDed with ``div2_tick`` (``phase[0]``) or ``div4_tick`` "
        "(``phase == 3``). Both are low in the clk_root cycle after a clk_div2 edge, so the gate ignores the "
        "enable at the first clk_root edge and the check is pessimistic by at least one period. Nothing else "
        "holds the shallow logic behind ``active``."),
    ("clk_root", "clk_div4"): (
        "One clk_root period, from the clk_root edge just before each clk_div4 edge. ``divided_rst_n`` is "
        "released at ``restart_count == 4 && phase == 2`` in rtl/dpd_clocks.sv, exactly one period before the "
        "shared edge, so one period is the real window for the engine and engine port resets. ``swap_ack`` "
        "(rtl/dpd_actuator.sv) toggles at the clk_root edge after a clk_div4 edge and so has three periods in "
        "practice, but nothing in the RTL relies on more than one. The bench sweeps rst_n over the four clk_root "
        "cycles of a clk_div4 period in ``test_reset_root`` (tests/tb/bench_flows.svh)."),
    ("clk_div4", "clk_root"): (
        "One clk_root period, from a clk_div4 edge to the next clk_root edge. The actuator compares "
        "``swap_request`` with ``swap_ack`` at every clk_root edge and swaps at the first edge after the toggle "
        "(rtl/dpd_actuator.sv), so one period is the real window for ``swap_ack``, ``bank`` and ``tables_valid``. "
        "At the enable of ``u_gate_div4_engine`` the window is pessimistic, because ``div4_tick`` is low for the "
        "three clk_root edges after a clk_div4 edge."),
    ("clk_div2", "clk_div4"): (
        "Two clk_root periods, from the clk_div2 edge between two shared edges to the next clk_div4 edge. A "
        "clk_div2 register changes at a shared edge or at the edge in between, and the second case leaves two "
        "periods (Clocks and resets, section Crossing timing), so the timer's window is the real one. This "
        "covers the register fields, the host requests to rtl/dpd_engine_port.sv (``host_req``, ``host_op``, "
        "``host_addr``, ``host_wdata``) and the rows from the capture unit (``row_valid``, ``row_data``). The "
        "bench starts rows and table swaps at both clk_div2 phases of the clk_div4 cycle in ``test_rows`` "
        "(tests/tb/bench_flows.svh) and fails unless both phases were met."),
    ("clk_div4", "clk_div2"): (
        "Two clk_root periods, from a shared edge to the next clk_div2 edge. A clk_div4 register changes only at "
        "shared edges, so every clk_div2 flop sees it stable for two periods. Status reads (``engine_busy``, "
        "``swap_pending``) take it at any clk_div2 edge. The handshakes ``row_ready``, ``host_ack`` and "
        "``fit_done`` are acted on only when ``div4_edge`` is set (``row_taken`` in rtl/dpd_capture.sv, "
        "``HOST_WAIT`` and ``fit_event`` in rtl/dpd_regs.sv), so a pulse of one clk_div4 cycle counts once."),
}


def gate_names(gates):
    names = [f"``{gate}``" for gate in sorted(gates)]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def activity_windows(activity):
    """The windows into clk_root where the 1.2 GHz grade's activity register takes engine_active."""
    windows = dict(WINDOWS)
    gates = activity["clk_div2"]["gates"]
    text = "One clk_root period, from a clk_div2 edge to the next clk_root edge. "
    if gates:
        text += (
            f"At the enables of the clock gates {gate_names(gates)} (``capture_active`` and the CONTROL reset "
            "bits) each enable is ANDed with ``div2_tick`` (``phase[0]``) or ``div4_tick`` (``phase == 3``) in "
            "rtl/dpd_clocks.sv. Both are low in the clk_root cycle after a clk_div2 edge, so the gate ignores the "
            "enable at the first clk_root edge and the check is pessimistic there by at least one period. ")
    text += (f"At ``{ACTIVITY}`` the window is exactly one period, from the clk_div2 edge at which ``phase`` goes "
             "from 1 to 2 (section Engine activity register).")
    windows[("clk_div2", "clk_root")] = text

    text = (
        "One clk_root period, from a clk_div4 edge to the next clk_root edge. The actuator compares "
        "``swap_request`` with ``swap_ack`` at every clk_root edge and swaps at the first edge after the toggle "
        "(rtl/dpd_actuator.sv), so one period is the real window for ``swap_ack``, ``bank`` and ``tables_valid``.")
    if activity["clk_div4"]["gates"]:
        text += (
            f" At the enable of {gate_names(activity['clk_div4']['gates'])} the window is pessimistic, because "
            "``div4_tick`` is low for the three clk_root edges after a clk_div4 edge.")
    if activity["clk_div4"]["activity"]:
        text += (f" At ``{ACTIVITY}`` it is three periods, so the check is pessimistic there by two (section Engine "
                 "activity register).")
    windows[("clk_div4", "clk_root")] = text
    return windows


def activity_section(activity, ss):
    lines = [
        "Engine activity register",
        "------------------------",
        "",
        f"In the 1.2 GHz grade the enable of ``u_gate_div4_engine`` takes ``engine_active`` through ``{ACTIVITY}``, "
        "a clk_root register that loads only at the clk_root edge at which ``phase`` goes from 2 to 3 "
        "(rtl/dpd_clocks.sv as the grade patches it). ``engine_active`` is the engine's ``active`` output, which "
        "reads clk_div2 registers and the clk_div4 engine state. A clk_div2 register changes at the edge at "
        "which ``phase`` goes from 1 to 2 or at the shared edge, so in the first case it has exactly one clk_root "
        "period until the load. The timer's window is therefore the real one, and not pessimistic as it is at the "
        "clock gates. A clk_div4 register changes only at shared edges, three periods before the load.",
        "",
    ]
    rows = []
    for launch, periods in (("clk_div2", "one clk_root period"), ("clk_div4", "three clk_root periods")):
        count = activity[launch]["activity"]
        if count:
            rows.append([launch, f"{count}", ps(ss["domain"][(launch, "clk_root")]["setup_window"]), periods])
    lines += table(["Launch clock", "Register pairs", "Timer's window", "Real window"], rows)
    for launch in ("clk_div2", "clk_div4"):
        row = ss["domain"][(launch, "clk_root")]
        if re.match(rf"^{re.escape(ACTIVITY)}(\$[^/]*)?/D$", row["setup_end"]):
            lines += [f"At SS the worst setup path from {launch} into clk_root ends at this register, with "
                      f"{ps(row['setup'])} ps.", ""]
    return lines


def write_document(results, shift_count, origin, root, target, out, activity=None):
    ss, ff = results["SS"], results["FF"]
    source = {key: in_repository(value, root) for key, value in ss["source"].items()}
    ff_spef = in_repository(ff["source"]["spef"], root)
    lines = [
        f".. Generated by make {target} (scripts/crossing_table.tcl at each corner, then scripts/crossing_table.py).",
        f".. Do not edit; run make {target} again after a new routed database.",
        "",
        "Clock crossings of the routed block",
        "===================================",
        "",
        "The block has three synchronous clocks from one tree, clk_root and the gated copies clk_div2 and "
        "clk_div4, and one asynchronous clock, clk_obs. The register file runs on clk_div2 and forwards it as "
        "axi_aclk. This document lists every crossing as the timer sees it on the routed database, at the slow "
        "(SS) and the fast (FF) corner, in the functional mode.",
        "",
        f"The figures come from ``make {target}`` on {origin}, with the database ``{source['odb']}``, "
        f"sign-off's extraction ``{source['spef']}`` (SS) and ``{ff_spef}`` (FF) and the "
        f"constraints ``{os.path.basename(source['sdc'])}``. The sessions took {ss['seconds']:.0f} s (SS) and "
        f"{ff['seconds']:.0f} s (FF). The SRAM macros have a typical Liberty view only, so a figure is marked as "
        "an estimate where its path starts or ends at a macro, and the endpoint counts say how many endpoints "
        "are reached from or at a macro. All times are in ps.",
        "",
        "Synchronous crossings",
        "---------------------",
        "",
        "Each row is one direction between two of the three clocks and holds the register-to-register paths, "
        "with macros counted as registers. Reset release paths and port paths are listed further down. The "
        "window is the time from the launch edge to the capture edge of the worst setup path, "
        "as the timer chose them. The latency difference is the capture register's clock latency minus the "
        "launch register's, both late for setup and both early for hold, so the derates do not count. The "
        "register pairs are every launch register of the launch clock in the fan-in of every endpoint of the "
        "row, and the last column gives the smallest and the largest difference over all of them, late and "
        "early.",
        "",
        "The clock gates sit at the root of the tree, so at their enables (the endpoints of the rows from "
        "clk_div2 and clk_div4 into clk_root) the capture pin is much earlier than the launching registers. "
        "The difference there is negative, which costs setup slack and adds the same amount to hold.",
        "",
    ]
    if activity:
        rows = [arrow((launch, "clk_root")) for launch in ("clk_div2", "clk_div4") if activity[launch]["activity"]]
        lines += [f"In the 1.2 GHz grade the rows {' and '.join(rows)} also end at ``{ACTIVITY}``, a clk_root "
                  "register in the leaves of the tree and not a gate.", ""]
    for corner, result in results.items():
        rows = []
        for group in GROUPS:
            row = result["domain"][group]
            rows.append([
                arrow(group),
                f"{row['endpoints']:.0f}" + (f", {row['macros']:.0f} at macros" if row["macros"] else "")
                + (f", {row['scan']:.0f} SI" if row["scan"] else ""),
                ps(row["setup_window"]),
                estimate(ps(row["setup"]), row["setup_macro"]),
                ps(row["setup_delta"], True),
                estimate(ps(row["hold"]), row["hold_macro"]),
                ps(row["hold_delta"], True),
                f"{row['pairs']:.0f}",
                estimate(f"{ps(row['pair_low'], True)} to {ps(row['pair_high'], True)}", row["pair_macros"]),
            ])
        lines += [f"At {corner}:", ""]
        lines += table(["Crossing", "Endpoints", "Window", "Setup slack", "Difference", "Hold slack", "Difference",
                        "Pairs", "Difference over pairs"], rows)

    rows = []
    for group in GROUPS:
        for check in ("setup", "hold"):
            paths = {}
            for corner, result in results.items():
                row = result["domain"][group]
                paths.setdefault((row[check + "_start"], row[check + "_end"]), []).append(corner)
            for (start, end), corners in paths.items():
                rows.append([arrow(group), check, ", ".join(corners), f"``{start}``", f"``{end}``"])
    lines += ["The worst paths of each row start and end at these pins:", ""]
    lines += table(["Crossing", "Check", "Corners", "Launch clock pin", "Endpoint"], rows, [14, 7, 8, 36, 35])

    lines += [
        "Windows and multicycle paths",
        "----------------------------",
        "",
        "The functional constraints as read by the timer contain no multicycle path, "
        + ("and neither do the shift constraints. " if not shift_count
           else f"and the shift constraints contain {shift_count}. ")
        + "Every crossing is therefore timed by the default relation of the generated clocks. Both divided clocks are declared as copies of clk_root that rise at its edge 0, so "
        "the relation holds only if the first clk_div2 and clk_div4 edges after reset fall on the same clk_root "
        "edge. The immediate assertion at the end of rtl/dpd_clocks.sv checks this after every release in every "
        "bench run. The bench itself sees axi_aclk only, and its monitor in tests/tb/sardoal_dpd_tb.sv fails on "
        "an axi_aclk period under two clk_root periods, a high pulse under half a period, or a restart later "
        "than four clk_root cycles after rst_n. The window of each row follows from the RTL as below.",
        "",
    ]
    windows = activity_windows(activity) if activity else WINDOWS
    rows = [[arrow(group), ps(ss["domain"][group]["setup_window"]), windows[group]] for group in GROUPS]
    lines += table(["Crossing", "Window", "Why the window is right"], rows, [14, 8, 78])
    if activity:
        lines += activity_section(activity, ss)

    lines += [
        "Observation FIFO",
        "----------------",
        "",
        "The clk_obs crossings pass the Gray pointers and the overflow toggle through ``dpd_sync`` and the FIFO "
        "words straight to the capture unit. The constraints bound every path between the two clocks by "
        "set_max_delay without clock latency and make hold false, so the slack is against the bound and no "
        "hold path is timed.",
        "",
    ]
    rows = []
    for group in BOUNDED:
        entry = {corner: result["bounded"][group] for corner, result in results.items()}
        flag = entry["SS"]["macros"] or entry["FF"]["macros"]
        rows.append([arrow(group), f"{entry['SS']['endpoints']:.0f}", ps(entry["SS"]["bound"]),
                     estimate(ps(entry["SS"]["setup"]), flag), estimate(ps(entry["FF"]["setup"]), flag),
                     f"{entry['SS']['hold_paths']:.0f} / {entry['FF']['hold_paths']:.0f}"])
    lines += table(["Crossing", "Endpoints", "Bound", "Slack SS", "Slack FF", "Hold paths SS / FF"], rows)

    lines += [
        "AXI port",
        "--------",
        "",
        "The AXI inputs and outputs and irq are timed against axi_aclk at its pin, inputs into the clk_div2 "
        "registers of ``dpd_regs`` and outputs from them.",
        "",
    ]
    rows = []
    untimed = []
    for direction in ("input", "output"):
        entry = {corner: result["axi"][direction] for corner, result in results.items()}
        flag = entry["SS"]["macros"] or entry["FF"]["macros"]
        rows.append([f"{direction}s", f"{entry['SS']['timed']:.0f} of {entry['SS']['ports']:.0f}",
                     f"{entry['SS']['endpoints']:.0f}"]
                    + [estimate(ps(entry[corner][check]), flag) for corner in CORNERS for check in ("setup", "hold")])
        if entry["SS"]["untimed"]:
            untimed += entry["SS"]["untimed"].split(",")
    lines += table(["Ports", "Timed", "Endpoints", "Setup SS", "Hold SS", "Setup FF", "Hold FF"], rows)
    if untimed:
        names = ", ".join(f"``{name}``" for name in untimed)
        lines += [f"The outputs without a timed path ({names}) are driven by tie cells.", ""]

    lines += [
        "Reset release and port paths",
        "----------------------------",
        "",
        "The same clock pairs also carry recovery and removal paths, where a reset register of one clock reaches "
        "an asynchronous pin of another, and paths from or to ports timed on one of the three clocks (the scan "
        "ports). They are not register-to-register crossings and are left out of the rows above.",
        "",
    ]
    rows = []
    for kind, label in (("reset", "reset release"), ("port", "port")):
        for group in GROUPS:
            entry = {corner: result[kind].get(group) for corner, result in results.items()}
            if not any(entry.values()):
                continue
            cells = [arrow(group), label]
            for corner in CORNERS:
                row = entry[corner]
                cells += [f"{row['endpoints']:.0f}", ps(row["setup"]), ps(row["hold"])] if row else ["0", "", ""]
            rows.append(cells)
    lines += table(["Crossing", "Kind", "Endpoints SS", "Setup SS", "Hold SS", "Endpoints FF", "Setup FF",
                    "Hold FF"], rows)

    text = "\n".join(lines).rstrip() + "\n"
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--result", action="append", default=[], help="CORNER=PATH of a crossing_table.tcl result")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--root", required=True)
    parser.add_argument("--target", default="crossings", help="make target named in the document")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pairs", action="append", default=[], help="CORNER=PATH of the register pairs")
    parser.add_argument("--engine-active-q", action="store_true",
                        help=f"state the windows at {ACTIVITY} of the 1.2 GHz grade, from the pairs")
    args = parser.parse_args()

    try:
        paths = dict(item.split("=", 1) for item in args.result if "=" in item)
        missing = [corner for corner in CORNERS if corner not in paths]
        if missing:
            raise Refused(f"inputs: no result for {', '.join(missing)}")
        results = {}
        failures = []
        for corner in CORNERS:
            try:
                results[corner] = read_result(corner, paths[corner])
            except Refused as error:
                failures.append(str(error))
        if failures:
            for failure in failures:
                print(f"FAIL {failure}")
            return 1
        if results["SS"]["source"]["odb"] != results["FF"]["source"]["odb"]:
            raise Refused("inputs: the corners were timed on different databases")
        activity = None
        if args.engine_active_q:
            pairs = dict(item.split("=", 1) for item in args.pairs if "=" in item)
            missing = [corner for corner in CORNERS if corner not in pairs]
            if missing:
                raise Refused(f"inputs: no pairs for {', '.join(missing)}")
            found = {corner: read_pairs(corner, pairs[corner]) for corner in CORNERS}
            if found["SS"] != found["FF"]:
                raise Refused(f"pairs: SS and FF differ at {ACTIVITY} or the clock gates")
            activity = found["SS"]
        write_document(results, shift_multicycles(args.shift_sdc), checkout(args.root), args.root, args.target, args.out,
                       activity)
    except Refused as error:
        print(f"FAIL {error}")
        return 1
    print(f"crossing_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
