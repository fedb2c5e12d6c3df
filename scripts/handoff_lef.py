#!/usr/bin/env python3
import re
import sys
import tomllib
from pathlib import Path

BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
SUPPLY_LAYER = "M9"


def fail(message):
    print(f"HANDOFF LEF FAIL: {message}")
    sys.exit(1)


def pin_shapes(text, name):
    match = re.search(rf"^  PIN {name}\n(.*?)^  END {name}\n", text, re.M | re.S)
    if not match:
        return None, []
    shapes = []
    layer = None
    for line in match.group(1).splitlines():
        if m := re.match(r"\s*LAYER (\S+) ;", line):
            layer = m.group(1)
        elif m := re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line):
            shapes.append((layer, *map(float, m.groups())))
    return match.group(1), shapes


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_lef.py FLOW_LEF SIGNOFF_TOML OUT_LEF")
    flow_lef, config, out_lef = map(Path, sys.argv[1:])
    try:
        text = flow_lef.read_text()
        sources = tomllib.loads(config.read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the inputs: {error}")

    # supply pins
    # The flow's abstract gives the M9 straps as the VDD and VSS pins. Every
    # bump site must lie on a strap of its own rail, because the drop was
    # measured with the bumps there.
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        body, shapes = pin_shapes(text, rail)
        if body is None or f"USE {use} ;" not in body:
            fail(f"{flow_lef} has no {rail} pin of use {use}")
        if not shapes or any(shape[0] != SUPPLY_LAYER for shape in shapes):
            fail(f"{rail} has shapes off {SUPPLY_LAYER}: {sorted({shape[0] for shape in shapes})}")
        sites = sources.get(rail, [])
        if not sites:
            fail(f"{config} gives no bump sites for {rail}")
        for layer, x, y in sites:
            if layer != SUPPLY_LAYER or not any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in shapes):
                fail(f"the {rail} bump site at ({x}, {y}) on {layer} is on no {rail} pin shape")
        print(f"{rail}: {len(shapes)} straps on {SUPPLY_LAYER}, {len(sites)} bump sites on them")

    # obstructions
    # The flow blocks every layer that holds a shape, M9 and the implant layers
    # included. M9 is left to the supply pins so that the bumps can reach them,
    # and only the routing layers that the unit uses stay blocked.
    head, separator, tail = text.partition("\n  OBS\n")
    if not separator:
        fail(f"{flow_lef} has no OBS section")
    obstructions = {}
    layer = None
    for line in tail.splitlines():
        if m := re.match(r"\s*LAYER (\S+) ;", line):
            layer = m.group(1)
        elif m := re.match(r"\s*RECT\s+(.*) ;", line):
            obstructions.setdefault(layer, []).append(m.group(1))
        elif line.strip() == "END":
            break
    missing = [name for name in BLOCKED if name not in obstructions]
    if missing:
        fail(f"the flow's abstract blocks none of {missing}")

    lines = [head, "  OBS"]
    for name in BLOCKED:
        lines.append(f"    LAYER {name} ;")
        lines.extend(f"     RECT  {rect} ;" for rect in obstructions[name])
    lines += ["  END", "END skarn_mle", "END LIBRARY", ""]
    out_lef.write_text("\n".join(lines))
    dropped = sorted(set(obstructions) - set(BLOCKED))
    print(f"obstructions on {', '.join(BLOCKED)}; dropped {', '.join(dropped)}")


if __name__ == "__main__":
    main()
