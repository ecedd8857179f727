#!/usr/bin/env python3
"""Four-state reset simulation of ric in Icarus Verilog, with its packets checked against the model."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import ric_model as model  # noqa: E402

TOP = "ric_reset_x_tb"
HARNESS = [HERE / "ric_reset_x_tb.sv", HERE / "icg_cell.sv"]

OUTPUTS = ["ret_ready", "pkt_valid", "pkt_last", "pkt_data", "ring_in_ready", "ring_out_valid",
           "ring_out_first", "ring_out_data", "scan_out"]

# Compiler notes that change nothing in this run. Icarus makes a process
# with a constant select sensitive to the whole vector, and warns that
# assertions and loops with variable bounds would not synthesize.
BENIGN_COMPILE = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"warning: System task \(\$error\) cannot be synthesized in an always_ff process\."),
    re.compile(r"warning: A for statement must (have a constant initial value|compare against a constant value)"
               r" to be synthesized in an always_comb process\."),
]

CHECK_LINE = re.compile(r"^CHECK (\S+) +(core|ring|tied) samples +(\d+) in-reset +(\d+) high +(\d+)"
                        r" unknown +(\d+) offered-in-reset +(\d+) (PASS|FAIL)$")
PASS_LINE = re.compile(r"^RESET_X PASS ")
FAIL_LINE = re.compile(r"^RESET_X FAIL")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")
KNOWN_LINES = [re.compile(r"^PHASE \S+ from [0-9.]+ ns$"), re.compile(r"^FAULT "),
               re.compile(r"^CLEAR [0-9.]+ ns phase \S+: \S+$"),
               re.compile(r"^TRAFFIC beams \d+ packet words \d+ block packets \d+ restart words \d+"
                          r" ring bytes returned \d+$")]
BEAM_LINE = re.compile(r"^BEAM (\d+) ([01]) ([0-3]) ([0-9a-f]{12}) ([0-9a-f]{6})$")
WORD_LINE = re.compile(r"^WORD (\d+) ([01]) (\S{16})$")
ASSERTION_LINE = re.compile(r"^(ERROR|WARNING|FATAL|INFO): ")
ASSERTION_PLACE = re.compile(r"^\s+Time: \d+ +Scope: ")

# coded block packets that must arrive whole and equal the model's
CODED_PACKETS_MIN = 3


def design_lanes(root):
    package = root / "rtl" / "ric_pkg.sv"
    found = re.findall(r"^\s*localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", package.read_text(), re.MULTILINE)
    if len(found) != 1:
        raise ValueError(f"{package}: expected one 'localparam int LANES = N;', found {len(found)}")
    return int(found[0])


def sources(root):
    design = json.loads((root / "design.json").read_text())
    files = [root / name for name in design["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise FileNotFoundError("missing design files: " + ", ".join(missing))
    return files


def compile_bench(root, out):
    command_file = out / "reset_x.f"
    image = out / "reset_x.vvp"
    lines = ["+timescale+1ns/1ps"] + [str(name) for name in HARNESS + sources(root)]
    command_file.write_text("\n".join(lines) + "\n")
    if image.exists():
        image.unlink()
    result = subprocess.run(["iverilog", "-g2012", "-s", TOP, "-c", str(command_file), "-o", str(image)],
                            capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    (out / "compile.log").write_text(log)

    problems = []
    benign = 0
    for line in log.splitlines():
        if not line.strip():
            continue
        if any(pattern.search(line) for pattern in BENIGN_COMPILE):
            benign += 1
        else:
            problems.append(line)
    if result.returncode != 0 or not image.is_file():
        problems.append(f"iverilog exit {result.returncode}")
    return problems, benign


def judge(lines, returncode):
    problems = []
    checks = {}
    verdict = None
    finished = False
    assertions = 0

    for index, line in enumerate(lines):
        if not line.strip():
            continue
        check = CHECK_LINE.match(line)
        if check:
            name = check.group(1)
            if name in checks:
                problems.append(f"{name} checked twice")
            checks[name] = check
            continue
        if PASS_LINE.match(line) or FAIL_LINE.match(line):
            if verdict is not None:
                problems.append("two verdict lines")
            verdict = line
            continue
        if FINISH_LINE.match(line):
            finished = True
            continue
        if ASSERTION_LINE.match(line) or ASSERTION_PLACE.match(line):
            if ASSERTION_LINE.match(line):
                assertions += 1
            continue
        if BEAM_LINE.match(line) or WORD_LINE.match(line):
            continue
        if any(pattern.match(line) for pattern in KNOWN_LINES):
            if line.startswith("FAULT"):
                problems.append(line)
            continue
        problems.append(f"unparsed line {index + 1}: {line}")

    if returncode != 0:
        problems.append(f"vvp exit {returncode}")
    if assertions:
        problems.append(f"{assertions} assertion messages")
    if not finished:
        problems.append("the simulation did not reach $finish")
    if verdict is None:
        problems.append("no verdict line: the simulation ended early")
    elif not PASS_LINE.match(verdict):
        problems.append(verdict)
    for name in OUTPUTS:
        check = checks.get(name)
        if check is None:
            problems.append(f"{name} was not checked")
        elif check.group(8) != "PASS" or int(check.group(3)) == 0:
            problems.append(f"{name} failed")
    for name in checks:
        if name not in OUTPUTS:
            problems.append(f"unexpected output {name}")
    return problems


# The words of each core segment must be a prefix of the model's stream for the
# beams of that segment, since a core reset may cut the last packet short.
def compare_with_model(lines, lanes):
    problems = []
    beams = {}
    words = {}
    for line in lines:
        beam = BEAM_LINE.match(line)
        if beam:
            beams.setdefault(int(beam.group(1)), []).append(
                model.Beam.from_port(int(beam.group(2)), int(beam.group(3)), int(beam.group(4), 16),
                                     int(beam.group(5), 16)))
            continue
        word = WORD_LINE.match(line)
        if word:
            words.setdefault(int(word.group(1)), []).append((word.group(3), word.group(2) == "1"))

    coded_packets = 0
    summary = []
    for segment in sorted(set(beams) | set(words)):
        session = model.encode_session(beams.get(segment, []), lanes)
        expected = [(data, last, number, index) for number, packet in enumerate(session.packets)
                    for index, (data, last) in enumerate(packet)]
        received = words.get(segment, [])
        if len(received) > len(expected):
            problems.append(f"segment {segment}: {len(received)} packet words, the model sends {len(expected)}")
        for position, ((data, last), (model_data, model_last, number, index)) in enumerate(zip(received, expected)):
            if data != f"{model_data:016x}" or last != model_last:
                problems.append(f"segment {segment} packet {number} word {index}: last {int(last)} data {data},"
                                f" the model sends last {int(model_last)} data {model_data:016x}")
                received = received[:position]
                break

        whole = 0
        end = 0
        for packet in session.packets:
            end += len(packet)
            if end > len(received):
                break
            whole += 1
            if packet[0][0] & 0xFF == model.KIND_CODED:
                coded_packets += 1
        summary.append(f"segment {segment}: {len(beams.get(segment, []))} beams, {whole} packets whole"
                       f" and {len(received)} words equal to the model")

    if coded_packets < CODED_PACKETS_MIN:
        problems.append(f"{coded_packets} coded packets compared whole with the model, fewer than {CODED_PACKETS_MIN}")
    return problems, summary, coded_packets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=HERE.parent.parent,
                        help="project root whose design.json names the RTL")
    parser.add_argument("--out", type=Path, help="build folder (default ROOT/build/resetdev)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    root = args.root.resolve()
    out = (args.out or root / "build" / "resetdev").resolve()
    out.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"reset_x: FAIL: {tool} is not on PATH")
            return 1
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"{shutil.which('iverilog')}: {version[0] if version else 'no version line'}")

    try:
        problems, benign = compile_bench(root, out)
    except (OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"reset_x: FAIL: compile: {error}")
        return 1
    if problems:
        for line in problems:
            print(line)
        print(f"reset_x: FAIL: compile, {len(problems)} messages (log in {out / 'compile.log'})")
        return 1
    print(f"compiled with {benign} known Icarus notes")

    try:
        result = subprocess.run(["vvp", "-n", str(out / "reset_x.vvp")], capture_output=True, text=True,
                                timeout=args.timeout, cwd=out)
    except subprocess.TimeoutExpired:
        print(f"reset_x: FAIL: the simulation ran over {args.timeout} s")
        return 1
    output = result.stdout + result.stderr
    (out / "simulation.log").write_text(output)
    lines = output.splitlines()
    for line in lines:
        if not (BEAM_LINE.match(line) or WORD_LINE.match(line)):
            print(line)

    problems = judge(lines, result.returncode)
    try:
        compared, summary, coded_packets = compare_with_model(lines, design_lanes(root))
    except (OSError, ValueError, AssertionError) as error:
        compared, summary, coded_packets = [f"model comparison: {error}"], [], 0
    for line in summary:
        print(line)
    problems += compared
    if problems:
        print(f"reset_x: FAIL: {len(problems)} problems")
        for line in problems[:30]:
            print(f"  {line}")
        return 1
    print(f"reset_x: PASS: {len(OUTPUTS)} outputs known after reset, handshakes low in reset,"
          f" {coded_packets} coded packets equal to the model's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
