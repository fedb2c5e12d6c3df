#!/usr/bin/env python3
import csv
import re
import sys
from pathlib import Path

# the delivered SDC writes its delays to 0.0001 ps, and slack is read to 0.001 ps
SDC_TOLERANCE = 0.005
VIEW_TOLERANCE = 10.0


def fail(message):
    print(f"PORT COMPARE FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no ports")
    return {row["port"]: row for row in rows}


def value(text):
    if text in ("-", "INF"):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read the figure {text!r}")


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def compare_sdc(signoff_path, delivered_path):
    signoff, delivered = read(signoff_path), read(delivered_path)
    if set(signoff) != set(delivered):
        fail(f"{signoff_path} and {delivered_path} list different ports")
    worst = 0.0
    differences = []
    for port, row in signoff.items():
        for figure in ("setup", "hold"):
            a, b = value(row[figure]), value(delivered[port][figure])
            if (a is None) != (b is None):
                differences.append(f"{port} {figure}: {row[figure]} with the sign-off SDC, {delivered[port][figure]} delivered")
            elif a is not None:
                worst = max(worst, abs(a - b))
                if abs(a - b) > SDC_TOLERANCE:
                    differences.append(f"{port} {figure}: {a} with the sign-off SDC, {b} delivered")
    name = Path(delivered_path).stem.replace("_delivered", "")
    for line in differences[:20]:
        print(f"  {line}")
    if differences:
        fail(f"{name}: {len(differences)} port figures differ by more than {SDC_TOLERANCE} ps")
    print(f"SDC AGREE: {name}, {len(signoff)} ports, largest difference {worst:.3f} ps")


def compare_views(liberty_path, flat_path):
    liberty, flat = read(liberty_path), read(flat_path)
    if set(liberty) != set(flat):
        fail(f"{liberty_path} and {flat_path} list different ports")
    corner = Path(liberty_path).stem.replace("liberty_", "")
    groups = {}
    over = []
    for port in liberty:
        for figure in ("setup", "hold", "late", "early"):
            a, b = value(liberty[port][figure]), value(flat[port][figure])
            entry = groups.setdefault((group(port), liberty[port]["direction"], figure), [0, 0, 0.0, 0.0, 0])
            if a is None and b is None:
                continue
            if (a is None) != (b is None):
                entry[4] += 1
                over.append((port, figure, liberty[port][figure], flat[port][figure], None))
                continue
            difference = a - b
            entry[0] += 1
            entry[1] += abs(difference) > VIEW_TOLERANCE
            entry[2] = min(entry[2], difference) if entry[0] > 1 else difference
            entry[3] = max(entry[3], difference) if entry[0] > 1 else difference
            if abs(difference) > VIEW_TOLERANCE:
                over.append((port, figure, a, b, difference))
    print(f"{corner}: Liberty view against flat timing, liberty minus flat (ps)")
    print(f"  {'ports':<12} {'dir':<6} {'figure':<6} {'count':>5} {'over':>5} {'min':>8} {'max':>8} {'one-sided':>9}")
    for (name, direction, figure), (count, count_over, low, high, one_sided) in sorted(groups.items()):
        if count or one_sided:
            print(f"  {name:<12} {direction:<6} {figure:<6} {count:>5} {count_over:>5} {low:>8.1f} {high:>8.1f} {one_sided:>9}")
    for port, figure, a, b, difference in over:
        if difference is None:
            print(f"  over: {port} {figure} timed on one side only (Liberty {a}, flat {b})")
        else:
            print(f"  over: {port} {figure} Liberty {a:.1f} flat {b:.1f} difference {difference:+.1f}")
    one_sided = sum(1 for entry in over if entry[4] is None)
    name = f"{corner} against {Path(flat_path).stem}"
    if one_sided:
        fail(f"{name}: {one_sided} port figures are timed on one side only")
    print(f"VIEWS {name}: {len(liberty)} ports, {len(over)} figures differ by more than {VIEW_TOLERANCE:.0f} ps")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("sdc", "views"):
        fail("usage: compare_ports.py sdc SIGNOFF.tsv DELIVERED.tsv | views LIBERTY.tsv FLAT.tsv")
    if sys.argv[1] == "sdc":
        compare_sdc(sys.argv[2], sys.argv[3])
    else:
        compare_views(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    main()
