#!/usr/bin/env python3
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:]")


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        if tokens[0] == "module":
            module = modules.setdefault(tokens[1], Module(tokens[1]))
            continue
        if module is None:
            fail(f"{path}: a statement outside a module: {statement.strip()[:80]}")
        if tokens[0] in ("input", "output", "wire"):
            names = tokens[1:]
            bits = None
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in (token for token in names if token != ","):
                if bits is not None:
                    module.vectors[name] = bits
                for net in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                    if tokens[0] != "wire":
                        module.ports[net] = tokens[0]
                        if tokens[0] == "input":
                            module.drivers[net] = ("port", net)
            continue
        if tokens[0] == "assign":
            fail(f"{path}: assign statements are not traced: {statement.strip()[:80]}")
        cell, instance = tokens[0], tokens[1].lstrip("\\")
        if tokens[2] != "(":
            fail(f"{path}: cannot read the instance {statement.strip()[:80]}")
        module.cells[instance] = cell
        module.pins[instance] = connections(path, tokens[3:-1], module)
    return modules


# nets of one connection, most significant first
def net_names(tokens, module):
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            nets.append(f"{token}[{tokens[index + 2]}]")
            index += 4
            continue
        if token in module.vectors:
            nets.extend(f"{token}[{bit}]" for bit in reversed(module.vectors[token]))
        else:
            nets.append(token)
        index += 1
    return nets


def connections(path, tokens, module):
    pins = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != "." or tokens[index + 2] != "(":
            fail(f"{path}: cannot read the connections {' '.join(tokens[index:index + 6])}")
        pin = tokens[index + 1]
        depth, end = 0, index + 2
        while True:
            if tokens[end] == "(":
                depth += 1
            elif tokens[end] == ")":
                depth -= 1
                if not depth:
                    break
            end += 1
        pins[pin] = net_names(tokens[index + 3:end], module)
        index = end + 1
    return pins


# drivers of every net, with the bits of the tile's bus pins
def link(modules, top_name, tile_name):
    for module in modules.values():
        for instance, cell in module.cells.items():
            definition = modules.get(cell)
            for pin, nets in module.pins[instance].items():
                if definition is not None:
                    if pin in definition.vectors:
                        bits = list(reversed(definition.vectors[pin]))
                        if len(bits) != len(nets):
                            fail(f"{instance}.{pin} connects {len(nets)} nets to {len(bits)} bits")
                        names = [f"{pin}[{bit}]" for bit in bits]
                    else:
                        names = [pin]
                    for name, net in zip(names, nets):
                        if definition.ports.get(name) == "output":
                            module.drivers[net] = ("pin", instance, name)
                elif pin in OUTPUT_PINS and len(nets) == 1:
                    module.drivers[nets[0]] = ("pin", instance, pin)
    for name in (top_name, tile_name):
        if name not in modules:
            fail(f"the netlists hold no module {name}")


def pin_net(module, instance, pin):
    nets = module.pins[instance].get(pin)
    if not nets or len(nets) != 1:
        fail(f"{module.name}: {instance} has no single net on {pin}")
    return nets[0]


def tile_pin_net(module, instance, pin, modules):
    base, bit = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin).groups()
    nets = module.pins[instance].get(base)
    if nets is None:
        fail(f"{instance} has no pin {base}")
    if bit is None:
        return nets[0]
    bits = list(reversed(modules[module.cells[instance]].vectors[base]))
    return nets[bits.index(int(bit))]


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


# flops, inverters and tiles from the chain's input port to port
def trace_chain(modules, module, port, prefix=""):
    events = []
    net = port
    for step in range(200000):
        driver = module.drivers.get(net)
        if driver is None:
            fail(f"{module.name}: net {net} on the chain to {port} has no driver")
        if driver[0] == "port":
            events.append(("head", driver[1]))
            return list(reversed(events))
        _, instance, pin = driver
        cell = module.cells[instance]
        if cell in modules:
            inner = trace_chain(modules, modules[cell], pin, f"{prefix}{instance}/")
            head = inner[0][1]
            events.extend(reversed(inner[1:]))
            events.append(("tile", instance, head, pin))
            net = tile_pin_net(module, instance, head, modules)
        elif is_buffer(cell):
            net = pin_net(module, instance, "A")
        elif is_inverter(cell):
            events.append(("invert",))
            net = pin_net(module, instance, "A")
        elif cell.startswith("SDF") and pin in ("Q", "QN"):
            events.append(("flop", f"{prefix}{instance}", pin))
            net = pin_net(module, instance, "SI")
        else:
            fail(f"{module.name}: the chain to {port} meets {cell} {instance} pin {pin}")
    fail(f"{module.name}: the chain to {port} does not end")


# clock port and inversions behind a clock net
def trace_clock(modules, top, cache, module, net, instance_path):
    key = (instance_path, net)
    if key in cache:
        return cache[key]
    inversions = 0
    start = net
    while True:
        driver = module.drivers.get(net)
        if driver is None:
            fail(f"{module.name}: clock net {net} has no driver")
        if driver[0] == "port":
            if module is top:
                result = (driver[1], inversions)
                break
            parent_net = tile_pin_net(top, instance_path, driver[1], modules)
            port, more = trace_clock(modules, top, cache, top, parent_net, "")
            result = (port, inversions + more)
            break
        _, instance, pin = driver
        cell = module.cells[instance]
        if is_buffer(cell):
            net = pin_net(module, instance, "A")
        elif is_inverter(cell):
            inversions += 1
            net = pin_net(module, instance, "A")
        elif cell.startswith("ICG") and pin == "GCLK":
            net = pin_net(module, instance, "CLK")
        else:
            fail(f"{module.name}: the clock net {start} meets {cell} {instance} pin {pin}")
    cache[key] = result
    return result


def chains_of(top_netlist, tile_netlist):
    modules = read_netlist(tile_netlist)
    modules.update(read_netlist(top_netlist))
    link(modules, "skarn_mle", "skarn_tile")
    top, tile = modules["skarn_mle"], modules["skarn_tile"]
    outputs = sorted((net for net, direction in top.ports.items() if direction == "output" and net.startswith("scan_out[")),
                     key=lambda net: int(net[9:-1]))
    if not outputs:
        fail(f"{top_netlist} has no scan_out port")
    cache = {}
    chains = []
    for port in outputs:
        number = int(port[9:-1])
        events = trace_chain(modules, top, port)
        if events[0] != ("head", f"scan_in[{number}]"):
            fail(f"{port} is reached from {events[0][1]}, not scan_in[{number}]")
        parity = 0
        flops = []
        segments = []
        for event in events[1:]:
            if event[0] == "invert":
                parity ^= 1
            elif event[0] == "flop":
                flops.append((event[1], parity))
                parity ^= event[2] == "QN"
            elif event[0] == "tile":
                segments.append((event[1], int(event[2][8:-1]), int(event[3][9:-1])))
        clocks = set()
        for name, _ in flops:
            path, _, instance = name.rpartition("/")
            module = tile if path else top
            clocks.add(trace_clock(modules, top, cache, module, pin_net(module, instance, "CLK"), path))
        if len(clocks) != 1:
            fail(f"chain {number} has flops on {sorted(clocks)}")
        clock, inversions = clocks.pop()
        if inversions % 2:
            fail(f"chain {number} shifts on the falling edge of {clock}")
        chains.append({"number": number, "clock": clock, "flops": flops, "inversion": parity, "segments": segments})
    return chains


# flops and inversion at scan_out of each chain in a level's stitch list
def read_stitch(path):
    chains = {}
    ends = {}
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", fields[0]) if len(fields) == 4 else None
        if not match or fields[3] not in ("0", "1"):
            fail(f"{path}:{number}: not a chain line: {line.strip()}")
        chain = int(match[2])
        if match[1] == "in":
            chains.setdefault(chain, []).append((fields[2].replace("\\[", "[").replace("\\]", "]"), int(fields[3])))
        else:
            ends[chain] = (int(fields[1]), int(fields[3]))
    if set(chains) != set(ends) or any(len(chains[chain]) != ends[chain][0] for chain in chains):
        fail(f"{path}: the chain ends do not match their flops")
    return {chain: (chains[chain], ends[chain][1]) for chain in chains}


def compare_stitch(chains, top_stitch, tile_stitch):
    top_lists, tile_lists = read_stitch(top_stitch), read_stitch(tile_stitch)
    matched = 0
    for chain in chains:
        number = chain["number"]
        if not chain["segments"]:
            if number not in top_lists:
                fail(f"chain {number} runs in the top only, and {top_stitch} does not list it")
            expected, inversion = top_lists[number]
            if chain["flops"] != expected or chain["inversion"] != inversion:
                fail(f"chain {number} in the netlist differs from {top_stitch}")
            matched += 1
            continue
        if any(flop[0].count("/") != 1 for flop in chain["flops"]) or number in top_lists:
            fail(f"chain {number} mixes top and tile flops, which neither stitch list describes")
        position = 0
        for instance, head, tail in chain["segments"]:
            if head != tail or head not in tile_lists:
                fail(f"chain {number} enters {instance} at scan_in[{head}] and leaves at scan_out[{tail}]")
            expected, _ = tile_lists[head]
            segment = chain["flops"][position:position + len(expected)]
            if [name for name, _ in segment] != [f"{instance}/{name}" for name, _ in expected]:
                fail(f"chain {number} in {instance} differs from chain {head} of {tile_stitch}")
            offsets = {parity ^ local for (_, parity), (_, local) in zip(segment, expected)}
            if len(offsets) != 1:
                fail(f"chain {number} in {instance}: the inversions differ from {tile_stitch}")
            position += len(expected)
        if position != len(chain["flops"]):
            fail(f"chain {number} has flops outside its tiles")
        matched += 1
    print(f"stitch lists: {matched} chains match {top_stitch} and {tile_stitch}")


def write_chains(chains, path):
    lines = []
    for chain in chains:
        number = chain["number"]
        route = ", ".join(f"{instance} chain {head}" for instance, head, _ in chain["segments"]) or "top"
        lines.append(f"chain {number} scan_in[{number}] scan_out[{number}] clock {chain['clock']} length {len(chain['flops'])} "
                     f"inversion {chain['inversion']} through {route}")
        lines.extend(f"{position} {name} {parity}" for position, (name, parity) in enumerate(chain["flops"]))
    Path(path).write_text("\n".join(lines) + "\n")


def read_chains(path):
    chains = []
    try:
        lines = Path(path).read_text().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        match = re.fullmatch(r"chain (\d+) scan_in\[\1\] scan_out\[\1\] clock (\w+) length (\d+) inversion ([01]) through (.+)", line)
        if match:
            segments = [] if match[5] == "top" else [
                (entry.split()[0], int(entry.split()[2]), int(entry.split()[2])) for entry in match[5].split(", ")]
            chains.append({"number": int(match[1]), "clock": match[2], "length": int(match[3]),
                           "inversion": int(match[4]), "segments": segments, "flops": []})
            continue
        fields = line.split(" ")
        if not chains or len(fields) != 3 or fields[0] != str(len(chains[-1]["flops"])) or fields[2] not in ("0", "1"):
            fail(f"{path}:{number}: not a chain line: {line}")
        chains[-1]["flops"].append((fields[1], int(fields[2])))
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['number']} lists {len(chain['flops'])} flops, not {chain['length']}")
    if not chains:
        fail(f"{path} lists no chain")
    return chains


# consecutive chains of one clock, in the top or through tiles
def groups(chains):
    rows = []
    for chain in chains:
        kind = (chain["clock"], bool(chain["segments"]))
        if rows and rows[-1]["kind"] == kind and rows[-1]["chains"][-1] == chain["number"] - 1:
            rows[-1]["chains"].append(chain["number"])
            rows[-1]["lengths"].add(len(chain["flops"]))
        else:
            rows.append({"kind": kind, "chains": [chain["number"]], "lengths": {len(chain["flops"])}})
    return rows


def chains_text(numbers):
    if len(numbers) == 1:
        return str(numbers[0])
    if len(numbers) == 2:
        return f"{numbers[0]} and {numbers[1]}"
    return f"{numbers[0]} to {numbers[-1]}"


def lengths_text(lengths):
    values = [f"{length:,}" for length in sorted(lengths)]
    if len(values) == 1:
        return values[0]
    if len(values) == 2:
        return f"{values[0]} or {values[1]}"
    return f"{values[0]} to {values[-1]}"


def summary(chains):
    rows = groups(chains)
    print(f"{'chains':<10} {'clock':<9} {'runs':<7} {'flops in each'}")
    for row in rows:
        clock, tiles = row["kind"]
        print(f"{chains_text(row['chains']):<10} {clock:<9} {'tiles' if tiles else 'top':<7} {lengths_text(row['lengths'])}")
    longest = max(len(chain["flops"]) for chain in chains)
    print(f"{len(chains)} chains, {sum(len(chain['flops']) for chain in chains):,} flops, longest {longest:,}")


def doc_table(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("Scan and shift mode\n")
    if start < 0:
        fail(f"{path} has no section Scan and shift mode")
    table = re.search(r"\.\. list-table::\n(?:   :.*\n)+\n((?:   [*\s] .*\n|\s*\n)+)", text[start:])
    if not table:
        fail(f"{path}: no chain table in Scan and shift mode")
    cells = re.findall(r"^   (\*| ) - (.*)$", table[1], re.M)
    rows = []
    for marker, cell in cells:
        if marker == "*":
            rows.append([])
        rows[-1].append(cell.strip())
    if not rows or rows[0] != ["chains", "clock", "flops in each"]:
        fail(f"{path}: the chain table's columns are not chains, clock, flops in each")
    return rows[1:]


def check_doc(chains, path):
    expected = [[chains_text(row["chains"]), row["kind"][0], lengths_text(row["lengths"])] for row in groups(chains)]
    found = doc_table(path)
    differences = 0
    for index in range(max(len(expected), len(found))):
        want = expected[index] if index < len(expected) else None
        have = found[index] if index < len(found) else None
        if want != have:
            print(f"  row {index + 1}: the delivered netlist gives {want}, {path} gives {have}")
            differences += 1
    if differences:
        fail(f"{path}: the chain table differs from the delivered netlist in {differences} rows")
    print(f"chain table of {path} matches the delivered netlist ({len(found)} rows)")


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 6 and arguments[0] == "write":
        top_netlist, tile_netlist, top_stitch, tile_stitch, output = arguments[1:]
        chains = chains_of(top_netlist, tile_netlist)
        compare_stitch(chains, top_stitch, tile_stitch)
        write_chains(chains, output)
        summary(chains)
        print(f"SCAN CHAINS WRITTEN: {len(chains)} chains, {output}")
    elif len(arguments) == 5 and arguments[0] == "check":
        path, top_netlist, tile_netlist, doc = arguments[1:]
        delivered = read_chains(path)
        traced = chains_of(top_netlist, tile_netlist)
        labels = {"number": "chain number", "clock": "clock", "inversion": "inversion at scan_out",
                  "segments": "route through the tiles", "flops": "flop order or inversion"}
        for want, have in zip(traced, delivered):
            for key, label in labels.items():
                if want[key] != have[key]:
                    fail(f"chain {want['number']}: {path} gives another {label} than the delivered netlist")
        if len(traced) != len(delivered):
            fail(f"{path} lists {len(delivered)} chains, the delivered netlist has {len(traced)}")
        summary(traced)
        check_doc(traced, doc)
        print(f"SCAN CHAINS PASS: {len(traced)} chains of {path} match the delivered netlists and the chain table")
    else:
        fail("usage: handoff_chains.py write TOP.v TILE.v TOP_STITCH.txt TILE_STITCH.txt CHAINS.txt | "
             "check CHAINS.txt TOP.v TILE.v INTEGRATION.rst")


if __name__ == "__main__":
    main()
