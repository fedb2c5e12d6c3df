#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

# the cluster's derate on the view's clock-to-output arcs
LATE_DERATE = 1.05
EARLY_DERATE = 0.95

# Conditions that the ports are timed at (scripts/port_timing.tcl): the pin
# table's loads at an ideal input slew, the sign-off's input driver with 16
# and 40 fF more on every output, and a 60 ps transition at the clock ports.
CONDITIONS = ("table", "load", "heavy", "clock")
MODES = ("func", "shift")


def fail(message):
    print(f"HANDOFF VIEWS FAIL: {message}")
    sys.exit(1)


# The model is written without the driving cells and with scan_in timed
# for setup, so that it has the setup arcs of shift mode.
def model_sdc(flow_sdc, output):
    try:
        lines = Path(flow_sdc).read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {flow_sdc}: {error}")
    kept = []
    dropped_drivers = 0
    dropped_scan = 0
    index = 0
    while index < len(lines):
        block = [lines[index]]
        while block[-1].endswith("\\") and index + 1 < len(lines):
            index += 1
            block.append(lines[index])
        index += 1
        text = "\n".join(block)
        if text.startswith("set_driving_cell"):
            dropped_drivers += 1
        elif text.startswith("set_false_path -setup") and "scan_in[" in text and "-to" not in text:
            if re.findall(r"get_ports \{(?!scan_in\[)", text):
                fail(f"{flow_sdc}: the scan_in setup exception also names other ports")
            dropped_scan += 1
        else:
            kept.extend(block)
    if not dropped_drivers:
        fail(f"{flow_sdc} has no set_driving_cell")
    if dropped_scan != 1:
        fail(f"{flow_sdc} has {dropped_scan} setup exceptions from scan_in, not one")
    Path(output).write_text("\n".join(kept))
    print(f"model SDC: {dropped_drivers} set_driving_cell lines and the scan_in setup exception left out, {output}")


def read_table(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or set(rows[0]) != {"port", "direction", "clock", "setup", "hold", "late", "early", "load"}:
        fail(f"{path} is not a port table")
    table = {}
    for row in rows:
        key = (row["port"], row["clock"])
        if key in table:
            fail(f"{path} lists {key[0]} against {key[1]} twice")
        figures = {}
        for figure in ("setup", "hold", "late", "early"):
            text = row[figure]
            if text == "-":
                continue
            try:
                figures[figure] = float(text)
            except ValueError:
                fail(f"{path}: cannot read {text!r} for {key[0]} {figure}")
        if row["direction"] == "output":
            try:
                figures["load"] = float(row["load"])
            except ValueError:
                fail(f"{path}: cannot read the load {row['load']!r} of {key[0]}")
        table[key] = figures
    return table


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


# Flat less raw for each port, clock and figure, in each condition. The
# worst mode binds: largest setup, hold and late, smallest early.
def changes(raw_prefix, flat_prefix):
    result = {}
    loads = {}
    for condition in CONDITIONS:
        raw, flat = {}, {}
        for prefix, tables in ((raw_prefix, raw), (flat_prefix, flat)):
            for mode in MODES:
                for key, figures in read_table(f"{prefix}_{condition}_{mode}.tsv").items():
                    for figure, value in figures.items():
                        if figure == "load":
                            if loads.setdefault((*key, condition), value) != value:
                                fail(f"{key[0]} is timed at two loads in condition {condition}")
                            continue
                        tables.setdefault((*key, figure), []).append(value)
        one_sided = sorted(set(raw) ^ set(flat))
        for port, clock, figure in one_sided[:20]:
            side = "the view" if (port, clock, figure) in raw else "flat timing"
            print(f"  {port} against {clock}, {figure}: timed in {side} only ({condition})")
        if one_sided:
            fail(f"{len(one_sided)} port figures are timed on one side only in condition {condition}")
        for key in raw:
            if len(raw[key]) != len(flat[key]):
                fail(f"{key[0]} {key[2]} is timed in {len(raw[key])} modes in the view and {len(flat[key])} flat")
            differences = [f - r for r, f in zip(raw[key], flat[key])]
            worst = min(differences) if key[2] == "early" else max(differences)
            result.setdefault(key, {})[condition] = worst
    for key, by_condition in result.items():
        if set(by_condition) != set(CONDITIONS):
            fail(f"{key[0]} {key[2]} is not timed in every condition")
    return result, loads


# A setup or hold check is scalar in the view, so it takes the largest change
# of the conditions. A clock-to-output table moves by a line in the load: its
# slope runs from the table condition to the heavy one, and it is raised (late)
# or lowered (early) until no condition's change lies beyond it, so that the
# view is no kinder than flat timing in any condition.
def paddings(change, loads):
    padding = {}
    for (port, clock, figure), by_condition in change.items():
        if figure in ("setup", "hold"):
            padding[(port, clock, figure)] = (max(by_condition.values()), 0.0, None)
            continue
        load = {condition: loads.get((port, clock, condition)) for condition in CONDITIONS}
        if None in load.values():
            fail(f"{port} has a clock to output but no load")
        if load["heavy"] <= load["table"]:
            fail(f"{port}: the heavy load is not above the table load")
        slope = (by_condition["heavy"] - by_condition["table"]) / (load["heavy"] - load["table"])
        beyond = [by_condition[c] - (by_condition["table"] + slope * (load[c] - load["table"])) for c in CONDITIONS]
        lift = max(beyond) if figure == "late" else min(beyond)
        padding[(port, clock, figure)] = (by_condition["table"] + lift, slope, load["table"])
    return padding


def pad(raw_lib, corner, padding, late_lib, early_lib):
    try:
        lines = Path(raw_lib).read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {raw_lib}: {error}")
    # output pin capacitance of the view: a clock-to-output table is indexed
    # by the pin's capacitance and the external load together
    capacitance = {}
    pin = None
    for line in lines:
        match = re.match(r'^\s*pin\("([^"]+)"\) \{$', line)
        if match:
            pin = match[1]
        # a bus has a capacitance line of its own before its pins
        if re.match(r'^\s*bus\("([^"]+)"\) \{$', line):
            pin = None
        match = re.match(r"^\s*capacitance : ([0-9.eE+-]+);$", line)
        if match and pin is not None:
            capacitance[pin] = float(match[1])
    # table shift of each arc in the late and the early view, as a function
    # of the table's index (total output capacitance)
    shift = {"late": {}, "early": {}}
    for (port, clock, figure), (change, slope, load) in padding.items():
        if figure in ("setup", "hold"):
            for side in shift:
                shift[side][(port, clock, figure)] = (change, 0.0, 0.0)
            continue
        if port not in capacitance:
            fail(f"{raw_lib} gives no capacitance of the output {port}")
        derate = LATE_DERATE if figure == "late" else EARLY_DERATE
        side = "late" if figure == "late" else "early"
        shift[side][(port, clock, "delay")] = (change / derate, slope / derate, capacitance[port] + load)

    for side, path in (("late", late_lib), ("early", early_lib)):
        output = []
        used = set()
        pin = related = arc = None
        library_named = False
        for number, line in enumerate(lines, 1):
            match = re.match(r"^library \((\w+)\) \{$", line)
            if match and not library_named:
                output.append(f"library (skarn_mle_{corner}_{side}) {{")
                library_named = True
                continue
            match = re.match(r'^\s*pin\("([^"]+)"\) \{$', line)
            if match:
                pin, related, arc = match[1], None, None
            match = re.match(r'^\s*related_pin : "(\w+)";$', line)
            if match:
                related = match[1]
            match = re.match(r"^\s*timing_type : (\w+);$", line)
            if match:
                arc = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "delay"}.get(match[1])
            if re.match(r"^\s*timing\(\) \{$", line):
                related, arc = None, None
            match = re.match(r'^(\s*values\(")([^"]*)("\);)$', line)
            index = re.match(r'^\s*index_1\("([^"]*)"\);$', output[-1]) if output else None
            previous = output[-1] if output else ""
            table = re.match(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", previous) or (
                re.match(r"^\s*index_1\(", previous)
                and len(output) > 1
                and re.match(r"^\s*(cell_rise|cell_fall)\(", output[-2]))
            if match and table and arc:
                key = (pin, related, arc)
                if key not in shift[side]:
                    fail(f"{raw_lib}:{number}: no flat figure for the {arc} arc of {pin} from {related}")
                change, slope, origin = shift[side][key]
                try:
                    values = [float(value) for value in match[2].split(",")]
                    if arc == "delay":
                        if not index:
                            fail(f"{raw_lib}:{number}: a clock-to-output table of {pin} without its index")
                        points = [float(value) for value in index[1].split(",")]
                        if len(points) != len(values):
                            fail(f"{raw_lib}:{number}: {len(values)} values for {len(points)} loads")
                    else:
                        points = [origin] * len(values)
                except ValueError:
                    fail(f"{raw_lib}:{number}: cannot read {match[2]!r}")
                values = [value + change + slope * (point - origin) for value, point in zip(values, points)]
                output.append(match[1] + ",".join(f"{value:.5f}" for value in values) + match[3])
                used.add(key)
                continue
            output.append(line)
        if not library_named:
            fail(f"{raw_lib} has no library line")
        unused = sorted(set(shift[side]) - used)
        for key in unused[:10]:
            print(f"  {key[0]} against {key[1]}: the view has no {key[2]} arc to pad")
        if unused:
            fail(f"{len(unused)} port figures have no arc in {raw_lib}")
        Path(path).write_text("\n".join(output))
        print(f"{side} view: {len(used)} arcs padded, {path}")


def summary(corner, padding):
    classes = {}
    for (port, clock, figure), (change, slope, load) in padding.items():
        classes.setdefault((group(port), figure), []).append((change, slope))
    print(f"{corner}: padding of the port figures over the raw view at the pin table's loads, "
          f"flat less raw (ps), and its slope over the load (ps/fF)")
    print(f"  {'ports':<12} {'figure':<6} {'count':>5} {'min':>8} {'max':>8} {'slope min':>9} {'slope max':>9}")
    for (name, figure), entries in sorted(classes.items()):
        changes = [entry[0] for entry in entries]
        slopes = [entry[1] for entry in entries]
        print(f"  {name:<12} {figure:<6} {len(changes):>5} {min(changes):>8.1f} {max(changes):>8.1f} "
              f"{min(slopes):>9.3f} {max(slopes):>9.3f}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "sdc":
        model_sdc(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 9 and sys.argv[1] == "pad":
        corner, raw_lib, raw_prefix, flat_prefix, late_lib, early_lib, padding_path = sys.argv[2:9]
        change, loads = changes(raw_prefix, flat_prefix)
        padding = paddings(change, loads)
        summary(corner, padding)
        pad(raw_lib, corner, padding, late_lib, early_lib)
        Path(padding_path).write_text(
            "port\tclock\tfigure\tpadding\tslope\n"
            + "".join(f"{port}\t{clock}\t{figure}\t{change:.3f}\t{slope:.4f}\n"
                      for (port, clock, figure), (change, slope, load) in sorted(padding.items())))
    else:
        fail("usage: handoff_views.py sdc FLOW.sdc MODEL.sdc | "
             "pad CORNER RAW.lib RAW_PREFIX FLAT_PREFIX LATE.lib EARLY.lib PADDING.tsv "
             "(port tables PREFIX_CONDITION_MODE.tsv, conditions table, load and heavy, modes func and shift)")


if __name__ == "__main__":
    main()
