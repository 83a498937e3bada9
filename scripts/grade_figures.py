#!/usr/bin/env python3
"""Figures of the 1.2 GHz grade's integration notes: port budgets and margins, synchronizer MTBF, supply current, scan chains.

Inputs: the grade files of both grades (periods and port budgets, ps), the grade_figures.tcl results of
the grade at SS, TT and FF and of the released database at SS, sign-off's report.json and power table,
the limits files that give the macro power added for the IR-drop analysis, and the chain files.

The mean time between failures of one synchronizer is

    MTBF = exp(t_r / tau) / (T_w * f_c * f_d)

with the resolution time t_r = T_c - (clock to output, reset gate and wires) - setup, taken on the
worst bit of each synchronizer at SS with sign-off's derates, T_c and f_c the capture clock's period and rate, f_d the rate
at which the pointer can change (once a cycle of the launching clock), T_w the aperture and tau the
flop's time constant. Both are assumed, since the kit has no metastability data. The clock skew
between the two flops of a pair is left out, as in the usual form.
"""
import argparse
import json
import math
import re
import sys

SUPPLY_V = 0.7
YEAR_S = 365.25 * 86400

PORT_CLASSES = [
    ("tx_in", "tx_in_data, tx_in_valid", "tx_in_budget"),
    ("pt_in", "pt_in_data, pt_in_valid", "pt_in_budget"),
    ("dac_out", "dac_out_data, dac_out_valid", "dac_out_budget"),
    ("pt_out", "pt_out_data, pt_out_valid", "pt_out_budget"),
    ("obs_in", "obs_in_data, obs_in_valid", "obs_in_budget"),
    ("axi_in", "AXI4-Lite inputs", "axi_budget"),
    ("axi_out", "AXI4-Lite outputs and irq", "axi_budget"),
]

# Synchronizer, what crosses, launching clock, capturing clock
SYNCHRONIZERS = [
    ("u_obs_fifo/u_wr_pointer_sync", "write pointer", "clk_obs", "clk_div2"),
    ("u_obs_fifo/u_rd_pointer_sync", "read pointer", "clk_div2", "clk_obs"),
]

failures = []


def fail(text):
    print(f"FAIL {text}")
    failures.append(text)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"inputs: cannot read {path}: {error}")
        return None


def grade_file(path):
    text = read_text(path)
    values = {}
    if text is None:
        return values
    for match in re.finditer(r"^set (\w+) ([0-9.]+)\s*$", text, re.M):
        values[match.group(1)] = float(match.group(2))
    for name in ["root_period", "obs_period"] + [budget for _, _, budget in PORT_CLASSES]:
        if name not in values:
            fail(f"inputs: {path} has no {name}")
    return values


def result(path):
    """Lines of one grade_figures.tcl result, which must end with its end line"""
    text = read_text(path)
    if text is None:
        return None
    lines = [line.split("\t") for line in text.strip().split("\n")]
    if not lines or lines[-1] != ["end"] or lines[0][0] != "session":
        fail(f"inputs: {path} is not a complete grade_figures result")
        return None
    found = {"session": lines[0], "port": {}, "sync": {}}
    for line in lines[1:-1]:
        if line[0] == "port" and len(line) == 7:
            found["port"][line[1]] = {"setup": float(line[3]), "setup_port": line[4],
                                      "hold": float(line[5]), "hold_port": line[6]}
        elif line[0] == "sync" and len(line) == 10:
            found["sync"][line[1]] = {"bits": int(line[2]), "launch": line[3], "capture": line[4],
                                      "clock_to_output": float(line[5]), "data": float(line[6]),
                                      "setup": float(line[7]), "skew": float(line[8]), "start": line[9]}
        elif line[0] != "clock":
            fail(f"inputs: unread line in {path}: {' '.join(line)}")
    for name, _, _ in PORT_CLASSES:
        if name not in found["port"]:
            fail(f"inputs: {path} has no port class {name}")
    for name, _, _, _ in SYNCHRONIZERS:
        if name not in found["sync"]:
            fail(f"inputs: {path} has no synchronizer {name}")
    return found


def macro_power(path, instances):
    """Macro power added for the IR-drop analysis (mW): each macro type's figure times its instances"""
    text = read_text(path)
    if text is None:
        return None
    figures = dict((name, float(value)) for name, value in
                   re.findall(r"^macro_mw\.(\w+)\s*=\s*([0-9.]+)", text, re.M))
    if not figures:
        fail(f"inputs: {path} gives no macro power")
        return None
    total = 0.0
    for name, count in instances.items():
        if name not in figures:
            fail(f"inputs: {path} gives no power for macro {name}")
            continue
        total += count * figures[name]
    return total


def macro_instances(path):
    text = read_text(path)
    counts = {}
    if text is None:
        return counts
    for line in text.split("\n")[1:]:
        fields = line.split("\t")
        if len(fields) >= 2 and fields[1].startswith("fake"):
            counts[fields[1]] = counts.get(fields[1], 0) + 1
    if not counts:
        fail(f"inputs: {path} lists no macro instance")
    return counts


def chains(path):
    text = read_text(path)
    found = {}
    if text is None:
        return found
    for line in text.split("\n"):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"inputs: unread chain line in {path}: {line}")
            continue
        chain = found.setdefault(int(fields[0]), {"domain": fields[3], "order": []})
        if fields[3] != chain["domain"]:
            fail(f"inputs: chain {fields[0]} of {path} spans {chain['domain']} and {fields[3]}")
        if int(fields[1]) != len(chain["order"]):
            fail(f"inputs: chain {fields[0]} of {path} skips position {len(chain['order'])}")
        chain["order"].append(fields[2])
    if sorted(found) != list(range(8)):
        fail(f"inputs: {path} holds the chains {sorted(found)}, want 0 to 7")
    return found


def spoken_time(seconds):
    if seconds < 2 * 86400:
        return f"{seconds / 3600:.3g} hours"
    if seconds < YEAR_S:
        return f"{seconds / 86400:.3g} days"
    years = seconds / YEAR_S
    if years < 1e6:
        return f"{years:,.0f} years" if years >= 100 else f"{years:.3g} years"
    exponent = math.floor(math.log10(years))
    return f"{years / 10 ** exponent:.1f}e{exponent} years"


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--grade-file", required=True)
    parser.add_argument("--released-grade-file", required=True)
    parser.add_argument("--results", nargs=3, required=True, help="grade_figures.tcl results at SS, TT and FF")
    parser.add_argument("--released-result", required=True, help="released database at SS, 1.0625 GHz grade")
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report-limits", required=True, help="limits that the report was judged with")
    parser.add_argument("--limits", required=True, help="the grade's limits")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--released-chains", required=True)
    parser.add_argument("--released-name", default="release 1.1", help="the released level, for the chain table")
    parser.add_argument("--tau", nargs="+", type=float, required=True)
    parser.add_argument("--aperture", type=float, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    grade = grade_file(args.grade_file)
    released = grade_file(args.released_grade_file)
    corners = dict(zip(["SS", "TT", "FF"], [result(path) for path in args.results]))
    released_result = result(args.released_result)
    report_text = read_text(args.report)
    report = json.loads(report_text)["figures"] if report_text else {}
    for name in ["power_mw", "leakage_power_mw", "period_clk_root_ns"]:
        if name not in report:
            fail(f"inputs: {args.report} has no figure {name}")
    instances = macro_instances(args.instances)
    report_macros = macro_power(args.report_limits, instances)
    grade_macros = macro_power(args.limits, instances)
    grade_chains = chains(args.chains)
    released_chains = chains(args.released_chains)
    if failures:
        return 1

    tsv = []
    sections = []

    # Port budgets of both grades, and the grade's setup margin against each
    budget_rows = []
    margin_rows = []
    for name, ports, budget in PORT_CLASSES:
        grade_budget = grade[budget]
        released_budget = released[budget]
        difference = released_budget - grade_budget
        budget_rows.append([ports, f"{released_budget:.2f}", f"{grade_budget:.2f}", f"{difference:.2f}"])
        row = [ports]
        ss = corners["SS"]["port"][name]
        row.append(f"{ss['setup']:+.1f}")
        for corner in ["SS", "TT", "FF"]:
            slack = corners[corner]["port"][name]["setup"]
            margin = slack - difference
            row.append(f"{margin:+.1f}")
            tsv.append(["margin", name, corner, f"{slack:.1f}", f"{margin:.1f}"])
        hold = min(corners[corner]["port"][name]["hold"] for corner in corners)
        row.append(f"{hold:+.1f}")
        margin_rows.append(row)
        print(f"grade_figures: {name} budget {grade_budget:.2f} ps ({released_budget:.2f} ps at 1.0625 GHz), setup at SS "
              f"{ss['setup']:+.1f} ps, {ss['setup'] - difference:+.1f} ps against the 1.0625 GHz budget")
    sections.append(rst_table(["Ports", "1.0625 GHz (ps)", "1.2 GHz (ps)", "Difference (ps)"], budget_rows))
    sections.append(rst_table(["Ports", "Setup, SS", "At 1.0625 GHz budget, SS", "TT", "FF", "Hold, worst"],
                              margin_rows))

    # Synchronizers
    mtbf_rows = []
    grades = [("1.0625 GHz", released, released_result), ("1.2 GHz", grade, corners["SS"])]
    for label, values, figures in grades:
        periods = {"clk_obs": values["obs_period"], "clk_div2": 2 * values["root_period"]}
        rates = []
        for name, what, launch, capture in SYNCHRONIZERS:
            sync = figures["sync"][name]
            if (sync["launch"], sync["capture"]) != (capture, capture):
                fail(f"{name}: its flops are on {sync['launch']} and {sync['capture']}, want {capture}")
                continue
            resolution = periods[capture] - sync["data"] - sync["setup"]
            clock_rate = 1e12 / periods[capture]
            data_rate = 1e12 / periods[launch]
            row = [label, f"{what} ({launch} to {capture})", f"{periods[capture]:.1f}",
                   f"{sync['data']:.1f}", f"{sync['setup']:.1f}", f"{resolution:.1f}"]
            rate = []
            for tau in args.tau:
                seconds = math.exp(resolution / tau) / (args.aperture * 1e-12 * clock_rate * data_rate)
                rate.append(1 / seconds)
                row.append(spoken_time(seconds))
                tsv.append(["mtbf", label, name, f"{resolution:.1f}", f"{tau:g}", f"{seconds:.4g}"])
            rates.append(rate)
            mtbf_rows.append(row)
            print(f"grade_figures: {label} {what}: t_r {resolution:.1f} ps, MTBF "
                  + ", ".join(f"{cell} at tau {tau:g} ps" for cell, tau in zip(row[6:], args.tau)))
        if len(rates) == len(SYNCHRONIZERS):
            both = [1 / sum(column) for column in zip(*rates)]
            mtbf_rows.append([label, "both pointers", "", "", "", ""] + [spoken_time(seconds) for seconds in both])
    sections.append(rst_table(["Grade", "Crossing", "T_c (ps)", "Launch to D (ps)", "Setup (ps)", "t_r (ps)"]
                              + [f"tau {tau:g} ps" for tau in args.tau], mtbf_rows))

    # Supply current at the grade's clock. A report at another clock is scaled: the dynamic power by the
    # clock ratio, the macro power added for the IR-drop analysis replaced by the grade's, leakage kept.
    power = report["power_mw"]
    leakage = report["leakage_power_mw"]
    report_period = report["period_clk_root_ns"] * 1000
    ratio = report_period / grade["root_period"]
    if abs(ratio - 1) < 1e-4:
        grade_power = power
        basis = "sign-off's power at the grade's clock"
    else:
        grade_power = leakage + (power - leakage - report_macros) * ratio + grade_macros
        basis = (f"sign-off's power at {report_period:.3f} ps scaled by {ratio:.4f}, macro power "
                 f"{report_macros:.2f} mW replaced by {grade_macros:.2f} mW")
    power_rows = [["Sign-off power, TT, workload", f"{power:.1f} mW at clk_root {report_period:.3f} ps"],
                  ["Macro power added for IR drop", f"{report_macros:.2f} mW in the report, {grade_macros:.2f} mW "
                                                    f"at the grade"],
                  ["Power at 1.2 GHz", f"{grade_power:.1f} mW"],
                  ["Current at 0.7 V", f"{grade_power / SUPPLY_V:.1f} mA"]]
    tsv.append(["power", f"{power:.2f}", f"{report_period:.3f}", f"{grade_power:.2f}", f"{grade_power / SUPPLY_V:.2f}"])
    print(f"grade_figures: power {grade_power:.1f} mW, {grade_power / SUPPLY_V:.1f} mA at 0.7 V ({basis})")
    sections.append(rst_table(["Figure", "Value"], power_rows))

    # Scan chains against the released order
    chain_rows = []
    for number in range(8):
        chain = grade_chains[number]
        before = released_chains[number]
        length = len(chain["order"])
        if chain["order"] == before["order"]:
            change = "same order"
        elif sorted(chain["order"]) == sorted(before["order"]):
            change = "same registers, new order"
        else:
            change = f"{length - len(before['order']):+d} registers, new order"
        chain_rows.append([str(number), chain["domain"], f"{length:,}", "inverted" if length % 2 else "true", change])
        tsv.append(["chain", str(number), chain["domain"], str(length), change])
    sections.append(rst_table(["Chain", "Domain", "Length", "scan_out against scan_in", f"Against {args.released_name}"],
                              chain_rows))
    print("grade_figures: chains " + ", ".join(f"{row[0]} {row[2]}" for row in chain_rows))

    if failures:
        return 1
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(f".. Generated by make grade-figures (scripts/grade_figures.py) from {args.source}; do not edit.\n\n")
            handle.write(f"Power basis: {basis}.\n\n")
            handle.write("\n\n".join(sections) + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("".join("\t".join(line) + "\n" for line in tsv))
    return 0


if __name__ == "__main__":
    sys.exit(main())
