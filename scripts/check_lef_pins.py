#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TOLERANCE = 0.0005


def fail(message):
    print(f"LEF PINS FAIL: {message}")
    sys.exit(1)


def expand(name):
    """bits of a port, south to north or low to high: wit_data[63:0] -> wit_data[0] .. wit_data[63]"""
    if m := re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name):
        base, high, low = m.group(1), int(m.group(2)), int(m.group(3))
        return [f"{base}[{bit}]" for bit in range(low, high + 1)]
    if re.fullmatch(r"\w+", name):
        return [name]
    fail(f"cannot read the port name {name!r}")


def rtl_ports(path):
    text = path.read_text()
    match = re.search(r"module\s+skarn_mle\s*\(([^;]*)\);", text)
    if not match:
        fail(f"no port list of skarn_mle in {path}")
    ports = {}
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        m = re.fullmatch(r"\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+),?\s*", line)
        if not m:
            fail(f"cannot read this port of {path}: {line.strip()}")
        direction, high, low, name = m.groups()
        bits = expand(f"{name}[{high}:{low}]") if high else [name]
        for bit in bits:
            ports[bit] = direction.upper()
    return ports


def pin_table(path):
    """rows of the pin table as dicts by header, and the outline"""
    text = path.read_text()
    outline = re.search(r"outline is ([\d.]+) x ([\d.]+) um", text)
    if not outline:
        fail(f"{path} gives no outline")
    start = text.find("   * - edge\n")
    if start < 0:
        fail(f"{path} has no pin table")
    rows = []
    for line in text[start:].splitlines():
        if line.rstrip() == "   * -" or line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.rstrip() == "     -" or line.startswith("     - "):
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and line.strip():
            rows[-1][-1] += " " + line.strip()
        elif line.strip():
            break
    header = rows[0]
    wanted = ["edge", "ports, south to north", "direction", "layer", "y (um)", "pitch (um)"]
    if header[: len(wanted)] != wanted:
        fail(f"the pin table of {path} has the columns {header}, not {wanted} first")
    table = []
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"a row of the pin table has {len(row)} cells, not {len(header)}: {row}")
        table.append(dict(zip(header, row)))
    return table, tuple(map(float, outline.groups()))


def lef_pins(path):
    text = path.read_text()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+) ;", body)
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not direction or not shapes:
            fail(f"pin {name} of {path} has no direction or no shape")
        pins[name] = (direction.group(1), [(layer, *map(float, rect)) for layer, *rect in shapes])
    return pins, tuple(map(float, size.groups()))


def main():
    if len(sys.argv) != 4:
        fail("usage: check_lef_pins.py LEF RTL_TOP INTEGRATION_RST")
    lef, rtl, doc = map(Path, sys.argv[1:])
    for path in (lef, rtl, doc):
        if not path.is_file():
            fail(f"missing {path}")
    ports = rtl_ports(rtl)
    table, outline = pin_table(doc)
    pins, size = lef_pins(lef)
    errors = []

    if any(abs(a - b) > TOLERANCE for a, b in zip(size, outline)):
        errors.append(f"the LEF outline is {size[0]} x {size[1]} um, the document gives {outline[0]} x {outline[1]} um")

    # names and directions against the RTL
    signals = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(set(ports) - set(signals)):
        errors.append(f"{name} is a port of the RTL and no pin of the LEF")
    for name in sorted(set(signals) - set(ports)):
        errors.append(f"{name} is a pin of the LEF and no port of the RTL")
    for name in sorted(set(ports) & set(signals)):
        if signals[name][0] != ports[name]:
            errors.append(f"{name} is {signals[name][0]} in the LEF and {ports[name]} in the RTL")

    # the table against the RTL
    listed = {}
    for row in table:
        row["bits"] = [bit for name in row["ports, south to north"].split(", ") for bit in expand(name)]
        for bit in row["bits"]:
            listed[bit] = listed.get(bit, 0) + 1
            if bit in ports and row["direction"].upper() != ports[bit]:
                errors.append(f"{bit} is {row['direction']} in the pin table and {ports[bit]} in the RTL")
    for name in sorted(set(ports) - set(listed)):
        errors.append(f"{name} is a port of the RTL and not in the pin table")
    for name in sorted(set(listed) - set(ports)):
        errors.append(f"{name} is in the pin table and no port of the RTL")
    for name, count in sorted(listed.items()):
        if count > 1:
            errors.append(f"{name} is {count} times in the pin table")

    # edges, layers and order
    edges = {"west": [], "east": []}
    for name, (_, shapes) in signals.items():
        if len(shapes) != 1:
            errors.append(f"{name} has {len(shapes)} shapes, not one")
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        if abs(x0) < TOLERANCE:
            edge = "west"
        elif abs(x1 - size[0]) < TOLERANCE:
            edge = "east"
        else:
            errors.append(f"{name} is at x {x0} to {x1} um, on neither the west nor the east edge")
            continue
        edges[edge].append(((y0 + y1) / 2, name, layer))
    for edge, found in edges.items():
        found.sort()
        rows = [row for row in table if row["edge"] == edge]
        expected = [bit for row in rows for bit in row["bits"]]
        names = [name for _, name, _ in found]
        if names != expected:
            position = next((i for i, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
            errors.append(
                f"{edge} edge, south to north: pin {position} is "
                f"{names[position] if position < len(names) else 'missing'} in the LEF and "
                f"{expected[position] if position < len(expected) else 'missing'} in the pin table"
            )
        by_name = {name: (y, layer) for y, name, layer in found}
        for row in rows:
            for bit in row["bits"]:
                if bit in by_name and by_name[bit][1] != row["layer"]:
                    errors.append(f"{bit} is on {by_name[bit][1]} in the LEF and on {row['layer']} in the pin table")
        if names != expected:
            continue
        for row in rows:
            ys = [by_name[bit][0] for bit in row["bits"]]
            span = [float(value) for value in row["y (um)"].replace(" and ", " to ").split(" to ")]
            if abs(ys[0] - span[0]) > TOLERANCE or abs(ys[-1] - span[-1]) > TOLERANCE:
                errors.append(f"{row['ports, south to north']}: y {ys[0]:.3f} to {ys[-1]:.3f} um in the LEF, {row['y (um)']} in the pin table")
            if row["pitch (um)"]:
                pitch = float(row["pitch (um)"])
                gaps = [b - a for a, b in zip(ys, ys[1:])]
                if any(abs(gap - pitch) > TOLERANCE for gap in gaps):
                    errors.append(f"{row['ports, south to north']}: pitch {min(gaps):.3f} to {max(gaps):.3f} um in the LEF, {pitch} in the pin table")

    for error in errors:
        print(f"  {error}")
    if errors:
        fail(f"{len(errors)} differences between {lef}, {rtl} and the pin table of {doc}")
    print(f"LEF PINS PASS: {len(signals)} signal pins on the west ({len(edges['west'])}) and east ({len(edges['east'])}) edges match the RTL and the pin table")


if __name__ == "__main__":
    main()
