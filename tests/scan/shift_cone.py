#!/usr/bin/env python3
"""Cut a flat netlist down to the logic that acts in scan shift."""

import argparse
import re
import sys

# Output pins of the kit cells and the macros
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out", "rd_out"}

# Pins whose cones matter in shift, by cell kind. The scan flops take SI while SE is high, so
# their D cones (the whole datapath) only add events.
SHIFT_PINS = [
    (re.compile(r"^SDF[HL]"), {"SI", "SE", "CLK"}),
    (re.compile(r"^ICG"), {"ENA", "SE", "CLK"}),
    (re.compile(r"^(DFF|DHL|DLL)"), {"CLK", "RESETN", "SETN"}),
    (re.compile(r"^fake"), set()),
]

INSTANCE = re.compile(r"^\s*(?!module\b)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;")
PIN = re.compile(r"\.(\w+)\(")
NET = re.compile(r"\\\S+|(?<!')[A-Za-z_][\w$]*(?:\s*\[\d+\])?")


def nets_of(expression):
    return [token.replace(" ", "") if not token.startswith("\\") else token
            for token in NET.findall(expression)]


def parse_pins(text):
    """Pin name to the list of nets on it, from the text between the instance's parentheses."""
    pins = {}
    for match in PIN.finditer(text):
        depth = 1
        index = match.end()
        start = index
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = nets_of(text[start:index - 1])
    return pins


def shift_pins(master, pins):
    for pattern, names in SHIFT_PINS:
        if pattern.match(master):
            return names
    return {pin for pin in pins if pin not in OUTPUT_PINS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", action="append", default=[], help="output port bus whose cones are kept")
    parser.add_argument("--scan-enable", default="scan_en", help="port that must drive every SE pin")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        lines = handle.readlines()

    # Split into the header (ports, wires), statements and the end
    header = []
    statements = []
    index = 0
    while index < len(lines) and not (INSTANCE.match(lines[index]) or ASSIGN.match(lines[index])):
        header.append(lines[index])
        index += 1
    if sum(line.startswith("module ") for line in lines) != 1:
        sys.exit("shift_cone: expected one flat module")
    current = []
    for line in lines[index:]:
        if line.startswith("endmodule"):
            break
        current.append(line)
        if line.rstrip().endswith(";"):
            statements.append("".join(current))
            current = []

    # Drivers of each net
    cells = []
    driver = {}
    for number, text in enumerate(statements):
        assign = ASSIGN.match(text)
        if assign:
            pins = {"Y": nets_of(assign.group(1)), "A": nets_of(assign.group(2))}
            master = "assign"
        else:
            match = INSTANCE.match(text)
            if not match:
                sys.exit(f"shift_cone: cannot read statement: {text[:80]}")
            master = match.group(1)
            pins = parse_pins(text[match.end():])
        cells.append((master, pins))
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    driver[net] = number

    # Walk back from the shift pins of every scan flop and from the chosen ports
    pending = []
    for master, pins in cells:
        if SHIFT_PINS[0][0].match(master):
            for pin in SHIFT_PINS[0][1]:
                pending += pins.get(pin, [])
    width = {}
    for line in header:
        declaration = re.match(r"^\s*output\s+\[(\d+):(\d+)\]\s+(\w+);", line)
        if declaration:
            width[declaration.group(3)] = (int(declaration.group(1)), int(declaration.group(2)))
    for port in arguments.port:
        if port in width:
            high, low = width[port]
            pending += [f"{port}[{bit}]" for bit in range(low, high + 1)]
        else:
            pending.append(port)

    kept = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        number = driver.get(net)
        if number is None or number in kept:
            continue
        kept.add(number)
        master, pins = cells[number]
        for pin in shift_pins(master, pins):
            pending += pins.get(pin, [])
    for number, (master, _) in enumerate(cells):
        if SHIFT_PINS[0][0].match(master):
            kept.add(number)

    # SE of every scan register must follow scan_en, through buffers or pairs of inverters
    unrelated = []
    for master, pins in cells:
        if not SHIFT_PINS[0][0].match(master):
            continue
        net = pins.get("SE", [None])[0]
        inversions = 0
        for _ in range(64):
            number = driver.get(net)
            if number is None:
                break
            source, source_pins = cells[number]
            if source.startswith("INV"):
                inversions += 1
            elif not re.match(r"^(BUF|HB|assign)", source):
                break
            net = source_pins["A"][0]
        if net != arguments.scan_enable or inversions % 2:
            unrelated.append(net)
    if unrelated:
        print(f"shift_cone: ERROR SE of {len(unrelated)} scan registers does not follow "
              f"{arguments.scan_enable} (first traced to {unrelated[0]})")
        sys.exit(1)

    with open(arguments.out, "w") as handle:
        handle.writelines(header)
        for number in sorted(kept):
            handle.write(statements[number])
        handle.write("endmodule\n")
    print(f"shift_cone: {len(kept)} of {len(cells)} cells act in shift, SE follows "
          f"{arguments.scan_enable} on every scan register")


if __name__ == "__main__":
    main()
