#!/usr/bin/env python3
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK_GATE_MODEL = ROOT / "tests/models/ICGx2_ASAP7_75t_R.sv"
CASES = ROOT / "tests/cases/reset_domains"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
RESET_OF_CLOCK = {"core_clk": "core_rst_n", "ring_clk": "ring_rst_n"}
ASYNC_PINS = {"ARST", "SET", "CLR", "ALOAD", "AD"}
REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}
UNSUPPORTED_TYPES = {"$ff", "$sr", "$fsm", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}


class CheckError(Exception):
    pass


def design_inputs(argument, top=None):
    if argument is None:
        argument = ROOT / "design.json"
    path = Path(argument).resolve()

    # an rtl folder takes the project's file list by file name
    if path.is_dir():
        design = json.loads((ROOT / "design.json").read_text())
        files = [path / Path(name).name for name in design["files"]]
    else:
        design = json.loads(path.read_text())
        files = [path.parent / name for name in design["files"]]

    macros = design.get("macros", [])
    for macro in macros:
        model = FLOW_HOME / "platforms" / design.get("platform", "") / "verilog" / f"{macro}.v"
        if model.is_file():
            files.append(model)
    files.append(CLOCK_GATE_MODEL)
    for file in files:
        if not file.is_file():
            raise CheckError(f"missing {file}")
    return top or design["top"], files, macros


def run_yosys(top, files, macros, work):
    netlist = work / "netlist.json"
    log = work / "yosys.log"
    blackboxes = " ".join(f"--blackboxed-module {macro}" for macro in macros)
    sources = " ".join(str(file) for file in files)
    script = (
        f"read_slang --keep-hierarchy --top {top} {blackboxes} {sources}; "
        f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}"
    )
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                                capture_output=True, text=True, timeout=900)
    except FileNotFoundError:
        raise CheckError("yosys not found")
    except subprocess.TimeoutExpired:
        raise CheckError("yosys ran past 900 s")
    if result.returncode != 0 or not netlist.is_file():
        tail = log.read_text().splitlines()[-15:] if log.is_file() else [result.stderr]
        raise CheckError(f"yosys exited with {result.returncode}:\n  " + "\n  ".join(tail))
    return json.loads(netlist.read_text())["modules"][top]


def register_name(cell, q_bits, netnames):
    path = cell.replace("$flatten\\", "").replace("\\", "")
    scope, _, local = path.rpartition(".")
    if local.startswith("$driver$"):
        return f"{scope}.{local[8:]}" if scope else local[8:]
    for name, net in netnames.items():
        if not net["hide_name"] and net["bits"] == q_bits and name.rpartition(".")[0] == scope:
            return name
    return path


def check(argument=None, top=None):
    top, files, macros = design_inputs(argument, top)
    with tempfile.TemporaryDirectory() as work:
        module = run_yosys(top, files, macros, Path(work))
    netnames = module["netnames"]

    # ports and drivers
    port_of_bit = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                port_of_bit[bit] = name
    for name in list(RESET_OF_CLOCK) + list(RESET_OF_CLOCK.values()):
        if name not in module["ports"]:
            raise CheckError(f"{top} has no port {name}")

    driver = {}
    registers = {}
    scopes = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind == "$scopeinfo":
            scopes[cell["attributes"]["hdlname"].replace(" ", ".")] = cell["attributes"]["module"].split("$")[0]
            continue
        if kind in UNSUPPORTED_TYPES or kind.startswith("$_"):
            raise CheckError(f"cell {name} of type {kind} is not handled")
        if not kind.startswith("$") and kind not in macros:
            raise CheckError(f"cell {name} is an instance of the unknown module {kind}")
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    driver[bit] = name
        if kind in REGISTER_TYPES:
            registers[name] = cell

    def is_leaf(bit):
        cell = driver.get(bit)
        return cell is None or cell in registers or not module["cells"][cell]["type"].startswith("$")

    def cone(bits, stop=()):
        leaves = set()
        seen = set()
        pending = [bit for bit in bits if isinstance(bit, int)]
        while pending:
            bit = pending.pop()
            if bit in seen or bit in stop:
                continue
            seen.add(bit)
            if is_leaf(bit):
                leaves.add(bit)
                continue
            cell = module["cells"][driver[bit]]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    pending.extend(bit for bit in cell["connections"][pin] if isinstance(bit, int))
        return leaves

    def pins(cell, names):
        return [bit for pin in names if pin in cell["connections"] for bit in cell["connections"][pin]]

    # names, owning modules and clocks
    info = {}
    untraced = []
    for name, cell in registers.items():
        q_bits = cell["connections"]["Q"]
        register = register_name(name, q_bits, netnames)
        scope = register.rpartition(".")[0]
        while scope and scope not in scopes:
            scope = scope.rpartition(".")[0]
        clock_pin = "EN" if "latch" in cell["type"] else "CLK"
        clocks = {port_of_bit.get(bit) for bit in cone(cell["connections"][clock_pin])} & set(RESET_OF_CLOCK)
        if len(clocks) != 1:
            untraced.append(f"{register} (clock reaches {', '.join(sorted(clocks)) or 'no clock port'})")
        sampled = [pin for pin in cell["connections"] if pin not in ASYNC_PINS | {"Q", clock_pin}]
        info[name] = {
            "register": register,
            "scope": scope,
            "module": scopes.get(scope, top),
            "clock": clocks.pop() if len(clocks) == 1 else None,
            "sampled": pins(cell, sampled),
            "async": pins(cell, ASYNC_PINS & set(cell["connections"])),
        }

    # signals that assert asynchronously from each reset port
    asserted_by = {bit: {port} for port in RESET_OF_CLOCK.values() for bit in module["ports"][port]["bits"]}
    changed = True
    while changed:
        changed = False
        for name, entry in info.items():
            ports = set()
            for bit in cone(entry["async"]):
                ports |= asserted_by.get(bit, set())
            for bit in registers[name]["connections"]["Q"]:
                if not ports <= asserted_by.get(bit, set()):
                    asserted_by[bit] = asserted_by.get(bit, set()) | ports
                    changed = True

    def source_name(bit):
        if bit in port_of_bit:
            return f"port {port_of_bit[bit]}"
        return f"register {info[driver[bit]]['register']}"

    # the rule
    # A skarn_sync samples another domain's level on purpose, so its async_in is
    # a boundary of the trace. Its reset input is checked like any other.
    violations = set()
    checked = []
    for name, entry in info.items():
        if entry["module"] == "skarn_reset_sync" or entry["clock"] is None:
            continue
        checked.append(entry["clock"])
        stop = set()
        if entry["module"] == "skarn_sync":
            stop = set(netnames[f"{entry['scope']}.async_in"]["bits"])
        own_reset = RESET_OF_CLOCK[entry["clock"]]
        for bit in cone(entry["sampled"], stop):
            for port in asserted_by.get(bit, set()) - {own_reset}:
                violations.add(f"violation: {entry['register']} on {entry['clock']} samples {source_name(bit)}, "
                               f"asserted asynchronously by {port}")

    for clock in RESET_OF_CLOCK:
        if clock not in checked:
            raise CheckError(f"no register on {clock} outside the reset synchronizers")
    return sorted(violations), untraced, len(checked)


def report(argument=None, top=None):
    try:
        violations, untraced, checked = check(argument, top)
    except CheckError as error:
        print(f"RESET DOMAINS FAIL: {error}")
        return False
    except (OSError, ValueError, KeyError) as error:
        print(f"RESET DOMAINS FAIL: cannot read the design or its netlist ({error!r})")
        return False
    for line in violations:
        print(line)
    for line in untraced:
        print(f"clock not traced to core_clk or ring_clk: {line}")
    if untraced:
        print(f"RESET DOMAINS FAIL: {len(violations)} violations, clock not traced at {len(untraced)} registers")
        return False
    if violations:
        print(f"RESET DOMAINS FAIL: {len(violations)} violations")
        return False
    print(f"RESET DOMAINS PASS: {checked} registers checked")
    return True


def self_test():
    # the bad case must fail with exactly its expected lines
    try:
        expected = sorted((CASES / "bad.expected").read_text().splitlines())
        violations, untraced, _ = check(CASES / "bad.json")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"SELF-TEST FAIL: bad case did not run ({error!r})")
        return False
    if not expected or violations != expected or untraced:
        print("SELF-TEST FAIL: bad case gave")
        for line in violations + untraced:
            print(f"  {line}")
        print("expected")
        for line in expected:
            print(f"  {line}")
        return False
    print("bad case:")
    for line in violations:
        print(line)

    print("good case:")
    if not report(CASES / "good.json"):
        print("SELF-TEST FAIL: good case failed")
        return False
    print("SELF-TEST PASS")
    return True


if __name__ == "__main__":
    # --top names another module of the design's file list as the top, such as skarn_tile
    arguments = sys.argv[1:]
    top = None
    if arguments[:1] == ["--top"] and len(arguments) >= 2:
        top = arguments[1]
        arguments = arguments[2:]
    if len(arguments) > 1 or (top and arguments == ["--self-test"]):
        sys.exit("usage: check_reset_domains.py [--self-test | [--top module] [design.json | rtl folder]]")
    if arguments == ["--self-test"]:
        sys.exit(0 if self_test() else 1)
    sys.exit(0 if report(arguments[0] if arguments else None, top) else 1)
