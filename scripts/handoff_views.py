#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

# the cluster's derate on the view's clock-to-output arcs
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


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
    if not rows or set(rows[0]) != {"port", "direction", "clock", "setup", "hold", "late", "early"}:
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
        table[key] = figures
    return table


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


# flat less raw for each port, clock and figure
def paddings(raw_paths, flat_paths):
    raw, flat = {}, {}
    for paths, tables in ((raw_paths, raw), (flat_paths, flat)):
        for path in paths:
            for key, figures in read_table(path).items():
                for figure, value in figures.items():
                    tables.setdefault((*key, figure), []).append(value)
    one_sided = sorted(set(raw) ^ set(flat))
    for port, clock, figure in one_sided[:20]:
        side = "the view" if (port, clock, figure) in raw else "flat timing"
        print(f"  {port} against {clock}, {figure}: timed in {side} only")
    if one_sided:
        fail(f"{len(one_sided)} port figures are timed on one side only")
    padding = {}
    for key in raw:
        if len(raw[key]) != len(flat[key]):
            fail(f"{key[0]} {key[2]} is timed in {len(raw[key])} modes in the view and {len(flat[key])} flat")
        changes = [f - r for r, f in zip(raw[key], flat[key])]
        # the worst mode binds: largest setup, hold and late, smallest early
        padding[key] = min(changes) if key[2] == "early" else max(changes)
    return padding


def pad(raw_lib, corner, padding, late_lib, early_lib):
    try:
        lines = Path(raw_lib).read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {raw_lib}: {error}")
    # table shift of each arc in the late and the early view
    shift = {"late": {}, "early": {}}
    for (port, clock, figure), change in padding.items():
        if figure in ("setup", "hold"):
            for side in shift:
                shift[side][(port, clock, figure)] = change
        elif figure == "late":
            shift["late"][(port, clock, "delay")] = change / LATE_DERATE
        else:
            shift["early"][(port, clock, "delay")] = change / EARLY_DERATE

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
            previous = output[-1] if output else ""
            table = re.match(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(", previous) or (
                re.match(r"^\s*index_1\(", previous)
                and len(output) > 1
                and re.match(r"^\s*(cell_rise|cell_fall)\(", output[-2]))
            if match and table and arc:
                key = (pin, related, arc)
                if key not in shift[side]:
                    fail(f"{raw_lib}:{number}: no flat figure for the {arc} arc of {pin} from {related}")
                try:
                    values = [float(value) + shift[side][key] for value in match[2].split(",")]
                except ValueError:
                    fail(f"{raw_lib}:{number}: cannot read {match[2]!r}")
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
    for (port, clock, figure), change in padding.items():
        classes.setdefault((group(port), figure), []).append(change)
    print(f"{corner}: padding of the port figures over the raw view, flat less raw (ps)")
    print(f"  {'ports':<12} {'figure':<6} {'count':>5} {'min':>8} {'max':>8}")
    for (name, figure), changes in sorted(classes.items()):
        print(f"  {name:<12} {figure:<6} {len(changes):>5} {min(changes):>8.1f} {max(changes):>8.1f}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "sdc":
        model_sdc(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 11 and sys.argv[1] == "pad":
        corner, raw_lib, raw_func, raw_shift, flat_func, flat_shift, late_lib, early_lib = sys.argv[2:10]
        padding = paddings([raw_func, raw_shift], [flat_func, flat_shift])
        summary(corner, padding)
        pad(raw_lib, corner, padding, late_lib, early_lib)
        Path(sys.argv[10]).write_text(
            "port\tclock\tfigure\tpadding\n"
            + "".join(f"{port}\t{clock}\t{figure}\t{change:.3f}\n" for (port, clock, figure), change in sorted(padding.items())))
    else:
        fail("usage: handoff_views.py sdc FLOW.sdc MODEL.sdc | "
             "pad CORNER RAW.lib RAW_FUNC.tsv RAW_SHIFT.tsv FLAT_FUNC.tsv FLAT_SHIFT.tsv LATE.lib EARLY.lib PADDING.tsv")


if __name__ == "__main__":
    main()
