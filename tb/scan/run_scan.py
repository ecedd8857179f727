#!/usr/bin/env python3
"""Scan shift simulation of a ric netlist against the stitcher's chain record."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HARNESS = Path(__file__).resolve().parent
MACRO_MODELS = ROOT / "rtl" / "models"
CLOCK_GATE_MODEL = HARNESS / "ICGx1_ASAP7_75t_R.sv"

CHAINS = 8
SHIFT_PERIOD_NS = 10
PATTERN_SEED = 1

# Verilator has no X. Each run starts from other random register contents,
# so a bit that differs between the runs after the flush depends on state
# that the chain should have replaced.
INITIAL_SEEDS = (1, 2)

# Cycles shifted beyond the longest chain, and the fewest bits a measured
# length must be matched over
MARGIN = 512
MIN_WINDOW = 256

THREADS = 4
TIMEOUT_TOOL = 600
TIMEOUT_BUILD = 3600


class ScanError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise ScanError("%s is not installed" % command[0])
        except subprocess.TimeoutExpired:
            raise ScanError("%s timed out after %d s, see %s" % (command[0], timeout, log))
    if result.returncode != 0:
        raise ScanError("%s exited with %d, see %s" % (command[0], result.returncode, log))


def plain_name(name):
    """An instance name without Verilog or Tcl escapes."""
    return name.lstrip("\\").replace("\\", "")


# Chain record

def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"(\d+) (\d+) (\S+) (\S+)", line)
        if not match:
            raise ScanError("%s:%d: unparsed line %r" % (path, number, line))
        chain, length = int(match.group(1)), int(match.group(2))
        if chain in chains:
            raise ScanError("%s:%d: chain %d listed twice" % (path, number, chain))
        if length == 0:
            raise ScanError("%s:%d: chain %d is empty" % (path, number, chain))
        chains[chain] = (length, plain_name(match.group(3)), plain_name(match.group(4)))
    if sorted(chains) != list(range(CHAINS)):
        raise ScanError("%s lists chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    return chains


# Netlist

class Netlist:
    def __init__(self, path):
        text = path.read_text()
        modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.MULTILINE)
        if modules != ["ric"]:
            raise ScanError("%s holds modules %s, not one flat ric" % (path, modules))
        body = text[re.search(r"^\s*module\b", text, re.MULTILINE).start():text.rindex("endmodule")]

        self.ports = {}
        self.aliases = {}
        self.instances = {}
        statements = re.split(r";[ \t]*\n", body)
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            self.parse(statement, path)

    def parse(self, statement, path):
        port = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", statement)
        if port:
            direction, high, low, name = port.groups()
            width = int(high) - int(low) + 1 if high else 0
            self.ports[name] = (direction, width)
            return
        if re.match(r"wire\b", statement):
            return
        assign = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if assign:
            self.aliases[assign.group(1)] = assign.group(2)
            return
        instance = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.DOTALL)
        if not instance:
            raise ScanError("%s: unparsed statement %r" % (path, statement[:200]))
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S*\s|[^()\\])*)\)", connections):
            pins[pin] = net.strip()
        self.instances[name] = (master, pins)

    def masters(self):
        return {master for master, pins in self.instances.values()}

    def port_bits(self, direction):
        bits = set()
        for name, (port_direction, width) in self.ports.items():
            if port_direction == direction:
                bits.update(["%s[%d]" % (name, bit) for bit in range(width)] if width else [name])
        return bits


# Cell models

def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = sorted(folder.glob("asap7sc7p5t_*_TT_nldm_2*.lib*"))
    if not files:
        raise ScanError("no ASAP7 Liberty files in %s" % folder)
    return files


def module_blocks(text):
    blocks = {}
    for block in re.split(r"(?m)^(?=module )", text):
        match = re.match(r"module\s+(\w+)", block)
        if match:
            blocks[match.group(1)] = block[:block.index("endmodule") + len("endmodule")] + "\n"
    return blocks


def port_directions(text):
    return dict((name, direction) for direction, name in
                re.findall(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))


def write_models(netlist, work):
    """Writes models of the netlist's cells and returns them with each one's pin directions."""
    libraries = liberty_files()
    generated = work / "liberty_cells.v"
    script = "; ".join(["read_liberty -ignore_miss_func %s" % path for path in libraries] +
                       ["write_verilog -noattr %s" % generated])
    run(["yosys", "-q", "-p", script], work / "yosys.log", TIMEOUT_TOOL)
    liberty_models = module_blocks(generated.read_text())

    models = {}
    files = []
    physical = []
    missing = []
    for master in sorted(netlist.masters()):
        own = [HARNESS / ("%s.sv" % master), MACRO_MODELS / ("%s.v" % master)]
        found = [path for path in own if path.exists()]
        if not found and re.fullmatch(r"ICGx\d+_ASAP7_75t_[A-Z]+", master):
            # Every clock gate of the kit works as the x1 one does
            sized = work / ("%s.sv" % master)
            sized.write_text(CLOCK_GATE_MODEL.read_text().replace(CLOCK_GATE_MODEL.stem, master))
            found = [sized]
        if master in liberty_models:
            models[master] = liberty_models[master]
        elif found:
            files.append(found[0])
            models[master] = found[0].read_text()
        elif all(not pins for name_master, pins in netlist.instances.values() if name_master == master):
            # Taps, fillers and decaps have no signal pins
            physical.append(master)
            models[master] = "module %s;\nendmodule\n" % master
        else:
            missing.append(master)
    if missing:
        raise ScanError("no model for %s" % ", ".join(missing))

    cells = work / "cells.v"
    cells.write_text("".join(models[master] for master in sorted(models) if master in liberty_models or master in physical))
    directions = dict((master, port_directions(text)) for master, text in models.items())
    print("scan: %d cells of %d masters; %d modelled from Liberty, %s by own models, %s as empty modules" % (
        len(netlist.instances), len(models), len(models) - len(files) - len(physical),
        " ".join(path.stem for path in files) or "none", " ".join(physical) or "none"))
    return [cells] + files, directions, libraries


# Liberty functions

class Liberty:
    def __init__(self, files):
        # Smallest first, since chains pass through buffers and flops
        self.files = sorted(files, key=lambda path: path.stat().st_size)
        self.texts = {}
        self.cells = {}

    def text(self, path):
        if path not in self.texts:
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as stream:
                self.texts[path] = stream.read()
        return self.texts[path]

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        for path in self.files:
            text = self.text(path)
            start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text)
            if start:
                following = re.compile(r"\bcell\s*\(").search(text, start.end())
                self.cells[name] = self.parse(text[start.end():following.start() if following else len(text)])
                return self.cells[name]
        raise ScanError("%s is in no Liberty file" % name)

    @staticmethod
    def parse(block):
        cell = {"pins": {}, "ff": None}
        pin = None
        for line in block.splitlines():
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin is not None:
                pin["direction"] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None:
                pin["function"] = match.group(1)
                continue
            match = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell["ff"] = [match.group(1), match.group(2), None]
                pin = None
                continue
            match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
            if match and cell["ff"]:
                cell["ff"][2] = match.group(1)
        return cell


def evaluate(expression, values):
    """Value of a Liberty function: inversion first, then XOR, AND and OR."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    if "".join(tokens) != re.sub(r"\s", "", expression):
        raise ScanError("unparsed Liberty function %r" % expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    def both():
        value = exclusive()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def exclusive():
        value = inverted()
        while peek() == "^":
            take()
            value ^= inverted()
        return value

    def inverted():
        if peek() == "!":
            take()
            return 1 - inverted()
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise ScanError("unbalanced Liberty function %r" % expression)
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and token in values:
            value = values[token]
        else:
            raise ScanError("Liberty function %r names %r, which is no input here" % (expression, token))
        while peek() == "'":
            take()
            value = 1 - value
        return value

    value = either()
    if peek() is not None:
        raise ScanError("unparsed Liberty function %r" % expression)
    return value


def stage_sense(liberty, master, output):
    """Input pin that a chain follows back through this cell's output, and whether the cell inverts it."""
    cell = liberty.cell(master)
    function = cell["pins"].get(output, {}).get("function")
    if function is None:
        raise ScanError("%s/%s has no Liberty function" % (master, output))

    if cell["ff"]:
        state, inverse, next_state = cell["ff"]
        if next_state is None or "SI" not in cell["pins"] or "SE" not in cell["pins"]:
            raise ScanError("%s is a register without a scan input" % master)
        senses = set()
        for data in (0, 1):
            shifted = []
            for scan in (0, 1):
                captured = evaluate(next_state, {"D": data, "SE": 1, "SI": scan})
                shifted.append(evaluate(function, {state: captured, inverse: 1 - captured}))
            if shifted[0] == shifted[1]:
                raise ScanError("%s/%s does not follow SI in shift" % (master, output))
            senses.add(shifted[0])
        if len(senses) != 1:
            raise ScanError("%s/%s depends on D in shift" % (master, output))
        return "SI", senses.pop(), True

    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    if len(inputs) != 1:
        raise ScanError("chain passes through %s, which is no buffer, inverter or scan flop" % master)
    values = [evaluate(function, {inputs[0]: level}) for level in (0, 1)]
    if values[0] == values[1]:
        raise ScanError("%s/%s is constant" % (master, output))
    return inputs[0], values[0], False


# Structural trace

def trace_chain(netlist, drivers, liberty, chain):
    """Flops from scan_in to scan_out, and the chain's expected parity.

    The parity counts the inverting stages on the path, each stage's sense
    taken from its Liberty function with SE high.
    """
    target = "scan_in[%d]" % chain
    net = "scan_out[%d]" % chain
    flops = []
    parity = 0
    visited = set()
    while net != target:
        if net in visited:
            raise ScanError("loop at net %s" % net)
        visited.add(net)
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        sources = drivers.get(net, [])
        if len(sources) != 1:
            raise ScanError("net %s has %d drivers" % (net, len(sources)))
        source = sources[0]
        if isinstance(source, str):
            raise ScanError("reaches port %s" % source)
        name, output = source
        master, pins = netlist.instances[name]
        follow, sense, is_flop = stage_sense(liberty, master, output)
        parity ^= sense
        if is_flop:
            flops.append(plain_name(name))
        if follow not in pins or not pins[follow]:
            raise ScanError("%s/%s is not connected" % (plain_name(name), follow))
        net = pins[follow]
    flops.reverse()
    return flops, parity


def trace_chains(netlist, directions, liberty):
    drivers = {}
    for bit in netlist.port_bits("input"):
        drivers.setdefault(bit, []).append(bit)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if net and directions[master].get(pin) == "output":
                drivers.setdefault(net, []).append((name, pin))
    traces = {}
    for chain in range(CHAINS):
        try:
            traces[chain] = trace_chain(netlist, drivers, liberty, chain) + (None,)
        except ScanError as error:
            traces[chain] = (None, None, str(error))
    return traces


# Simulation

def write_netlist_from_database(database, work):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text("read_db %s\nwrite_verilog %s\n" % (database, netlist))
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "openroad.log", TIMEOUT_TOOL)
    if not netlist.exists():
        raise ScanError("openroad wrote no netlist, see %s" % (work / "openroad.log"))
    return netlist


def build(netlist, model_files, work):
    binary_folder = work / "obj"
    sources = [HARNESS / "scan_tb.sv"] + model_files + [netlist]
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_tb",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", str(binary_folder), "-o", "scan_sim"] + [str(path) for path in sources]
    # The compiler's optimization took 216 s of a 372 s build and saved under a second of simulation
    command += ["-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    run(command, work / "verilator.log", TIMEOUT_BUILD)
    return binary_folder / "scan_sim"


def write_pattern(path, cycles):
    generator = random.Random(PATTERN_SEED)
    words = [generator.getrandbits(CHAINS) for cycle in range(cycles)]
    path.write_text("".join("%02x\n" % word for word in words))
    return words


def simulate(binary, pattern, work, seed, cycles):
    trace = work / ("trace_%d.txt" % seed)
    if trace.exists():
        trace.unlink()
    run([str(binary), "+pattern=%s" % pattern, "+trace=%s" % trace,
         "+verilator+rand+reset+2", "+verilator+seed+%d" % seed],
        work / ("sim_%d.log" % seed), TIMEOUT_TOOL)
    if not trace.exists():
        raise ScanError("the simulation wrote no trace")
    lines = trace.read_text().splitlines()
    if len(lines) != cycles + 1:
        raise ScanError("%s has %d lines, not %d" % (trace, len(lines), cycles + 1))
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[01]{%d}" % CHAINS, line):
            raise ScanError("%s:%d: unparsed line %r" % (trace, number, line))
    # bit 0 is the last character
    return ["".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]


# Checks

def measure(sent, received):
    """First lag at which the sent bits come out, whole or inverted, and that parity."""
    inverse = sent.translate(str.maketrans("01", "10"))
    for lag in range(len(received) - MIN_WINDOW + 1):
        window = min(len(received) - lag, len(sent))
        if window < MIN_WINDOW:
            break
        seen = received[lag:lag + window]
        if seen == sent[:window]:
            return lag, 0
        if seen == inverse[:window]:
            return lag, 1
    return None, None


def check_chain(chain, expected, trace, sent, runs):
    length, first, last = expected
    flops, traced_parity, trace_error = trace
    received = runs[0]
    problems = []

    if trace_error:
        problems.append("trace: %s" % trace_error)
    else:
        if len(flops) != length:
            problems.append("%d flops traced" % len(flops))
        elif (flops[0], flops[-1]) != (first, last):
            problems.append("traced ends %s and %s differ from the record" % (flops[0], flops[-1]))

    measured, measured_parity = measure(sent, received)
    if measured is None:
        problems.append("the pattern never comes out")
    elif measured != length:
        problems.append("measured length differs")

    # At the recorded length every bit after the flush must be known and
    # carry one parity
    unknown = 0
    differences = {"0": 0, "1": 0}
    for cycle in range(length, len(received)):
        bits = [bit_run[cycle] for bit_run in runs]
        if len(set(bits)) != 1:
            unknown += 1
        elif cycle - length < len(sent):
            differences["0" if bits[0] == sent[cycle - length] else "1"] += 1
    if unknown:
        problems.append("%d unknown bits after the flush" % unknown)
    if differences["0"] and differences["1"]:
        problems.append("parity changes (%d bits even, %d odd)" % (differences["0"], differences["1"]))
    if not unknown and not problems and measured_parity != traced_parity:
        problems.append("parity differs from the trace")

    line = "chain %d: length %d expected, %s traced, %s measured; parity %s expected, %s measured; %s" % (
        chain, length, "-" if trace_error else len(flops), "-" if measured is None else measured,
        "-" if traced_parity is None else traced_parity, "-" if measured_parity is None else measured_parity,
        "FAIL (%s)" % "; ".join(problems) if problems else "pass")
    return not problems, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="gate-level netlist (.v) or database (.odb) of ric")
    parser.add_argument("chains", type=Path, help="scan_chains.txt written by the stitcher")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "scan", help="build folder")
    arguments = parser.parse_args()

    start = time.monotonic()
    for path in (arguments.netlist, arguments.chains):
        if not path.is_file():
            raise ScanError("%s is missing" % path)
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    chains = read_chains(arguments.chains)
    netlist_path = arguments.netlist.resolve()
    if netlist_path.suffix == ".odb":
        netlist_path = write_netlist_from_database(netlist_path, work)
    netlist = Netlist(netlist_path)
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if netlist.ports.get(port) != (direction, CHAINS):
            raise ScanError("%s is %s, not an %s of %d bits" % (port, netlist.ports.get(port), direction, CHAINS))

    model_files, directions, libraries = write_models(netlist, work)
    traces = trace_chains(netlist, directions, Liberty(libraries))

    longest = max([length for length, first, last in chains.values()] +
                  [len(trace[0]) for trace in traces.values() if trace[0]])
    cycles = longest + MARGIN
    pattern = work / "pattern.hex"
    words = write_pattern(pattern, cycles)

    built = time.monotonic()
    binary = build(netlist_path, model_files, work)
    built = time.monotonic() - built
    simulated = time.monotonic()
    runs = [simulate(binary, pattern, work, seed, cycles) for seed in INITIAL_SEEDS]
    simulated = time.monotonic() - simulated

    failed = []
    for chain in range(CHAINS):
        sent = "".join(str((word >> chain) & 1) for word in words)
        passed, line = check_chain(chain, chains[chain], traces[chain], sent, [run_bits[chain] for run_bits in runs])
        print(line)
        if not passed:
            failed.append(chain)

    flops = sum(length for length, first, last in chains.values())
    print("scan: %d chains, %d flops, %d shift cycles at %d ns, build %.0f s, simulation %.0f s, total %.0f s; %s" % (
        CHAINS, flops, cycles, SHIFT_PERIOD_NS, built, simulated, time.monotonic() - start,
        "FAIL (chains %s)" % " ".join(map(str, failed)) if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print("scan: FAIL (%s)" % error)
        sys.exit(1)
