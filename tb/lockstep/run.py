#!/usr/bin/env python3
"""Lockstep simulation of ric against its gate netlist, from reset under random traffic."""

import argparse
import contextlib
import copy
import io
import json
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tb" / "scan"))

import run_scan  # noqa: E402

TOP = "lockstep_tb"
HARNESS = HERE / "lockstep_tb.sv"
NETLIST_MODULE = "ric_netlist"

# The RTL's clock gate instantiates the kit's cell
RTL_CELLS = [ROOT / "tb" / "scan" / "ICGx1_ASAP7_75t_R.sv"]

PORTS = {"clk_core", "clk_ring", "rst_core_n", "rst_ring_n", "ret_valid", "ret_ready", "ret_first", "ret_count",
         "ret_range", "ret_intensity", "pkt_valid", "pkt_ready", "pkt_data", "pkt_last", "ring_in_valid",
         "ring_in_ready", "ring_in_first", "ring_in_data", "ring_out_valid", "ring_out_ready", "ring_out_first",
         "ring_out_data", "scan_en", "scan_mode", "scan_in", "scan_out"}

# Seeds, with a core reset and a ring reset in the middle of one run each
RUNS = ((1, 0, 0), (2, 1, 0), (3, 0, 1), (4, 0, 0))
COLUMNS = 600

THREADS = 3
TIMEOUT_TOOL = 600
TIMEOUT_BUILD = 1800
TIMEOUT_RUN = 900

SIM_PASS = re.compile(r"^LOCKSTEP-SIM PASS seed (\d+): (\d+) clk_core and (\d+) clk_ring cycles, (\d+) edges compared; "
                      r"(\d+) beams taken in (\d+) columns; (\d+) packets \((\d+) coded, (\d+) uncoded, "
                      r"(\d+) restart words\), (\d+) words; (\d+) ring frames sent, (\d+) received$")
SIM_FAIL = re.compile(r"^LOCKSTEP-SIM FAIL .*$")
FIGURES = ("seed", "core_cycles", "ring_cycles", "edges", "beams", "columns", "packets", "coded", "uncoded",
           "restarts", "words", "frames_sent", "frames_received")


class LockstepError(Exception):
    pass


def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise LockstepError("%s not installed" % ", ".join(missing))


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    absent = [str(path) for path in files if not path.is_file()]
    if absent:
        raise LockstepError("missing RTL files %s" % ", ".join(absent))
    return files, [ROOT / name for name in design.get("inc", [])] + [ROOT / "rtl"]


def renamed_netlist(netlist_path, work):
    text = netlist_path.read_text()
    text, count = re.subn(r"^(\s*)module\s+ric\s*\(", r"\1module %s (" % NETLIST_MODULE, text, count=1,
                          flags=re.MULTILINE)
    if count != 1:
        raise LockstepError("%s has no module ric" % netlist_path)
    renamed = work / "netlist_renamed.v"
    renamed.write_text(text)
    return renamed


def cell_models(netlist, work):
    """Liberty models of the netlist's cells, and our own for those the Liberty reader leaves out."""
    own = dict((path.stem, path) for path in HERE.glob("*_ASAP7_*.sv"))
    covered = dict((name, value) for name, value in netlist.instances.items() if value[0] not in own)
    used_own = sorted(set(value[0] for value in netlist.instances.values()) & set(own))
    remaining = copy.copy(netlist)
    remaining.instances = covered

    report = io.StringIO()
    with contextlib.redirect_stdout(report):
        files = run_scan.write_models(remaining, work)[0]
    summary = report.getvalue().strip().replace("scan:", "lockstep:", 1)
    summary = re.sub(r", ([^,]+) as empty modules$",
                     lambda match: ", %d physical masters as empty modules" % len(match.group(1).split()), summary)
    print("%s; own models: %s" % (summary, " ".join(used_own) or "none"))

    # Unreset registers start at 0 on both sides. The RTL starts from zeros.
    # The kit's flop has only an inverted output, which synthesis turns back
    # with an inverter, so the flop's state starts at 1.
    cells = files[0]
    text, flops = re.subn(r"^(\s*)reg IQN;\n", r"\1reg IQN;\n\1initial IQN = 1'b1;\n", cells.read_text(),
                          flags=re.MULTILINE)
    if flops == 0:
        raise LockstepError("no flop model with an IQN state in %s" % cells)
    cells.write_text(text)
    return files + [own[name] for name in used_own]


def build(sources, includes, work):
    binary_folder = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", TOP,
               "--timescale", "1ns/1ps", "--x-assign", "0", "--x-initial", "0",
               "-Mdir", str(binary_folder), "-o", "lockstep_sim"]
    command += ["-I%s" % path for path in includes]
    command += [str(path) for path in sources]
    # At -O1 the C++ build takes 80 s longer than at -O0 and the simulation runs three times as fast
    command += ["-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    run_scan.run(command, work / "verilator.log", TIMEOUT_BUILD)
    binary = binary_folder / "lockstep_sim"
    if not binary.exists():
        raise LockstepError("Verilator wrote no binary, see %s" % (work / "verilator.log"))
    return binary


def simulate(binary, work, seed, core_reset, ring_reset, columns):
    log = work / ("sim_%d.log" % seed)
    command = [str(binary), "+seed=%d" % seed, "+columns=%d" % columns, "+core_reset=%d" % core_reset,
               "+ring_reset=%d" % ring_reset]
    try:
        run_scan.run(command, log, TIMEOUT_RUN)
    except run_scan.ScanError as error:
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        failed = [line for line in lines if SIM_FAIL.match(line)]
        raise LockstepError(failed[-1] if failed else "seed %d: %s" % (seed, error))
    lines = log.read_text(errors="replace").splitlines()
    failed = [line for line in lines if SIM_FAIL.match(line)]
    if failed:
        raise LockstepError(failed[-1])
    passed = [SIM_PASS.match(line) for line in lines]
    passed = [match for match in passed if match]
    if len(passed) != 1:
        raise LockstepError("seed %d: no verdict in %s" % (seed, log))
    return dict(zip(FIGURES, map(int, passed[0].groups())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="gate-level netlist (.v) or database (.odb) of ric")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "lockstep", help="build folder")
    parser.add_argument("--columns", type=int, default=COLUMNS, help="firing columns a seed")
    arguments = parser.parse_args()

    start = time.monotonic()
    if not arguments.netlist.is_file():
        raise LockstepError("%s is missing" % arguments.netlist)
    if arguments.columns < 4 or arguments.columns % 2:
        raise LockstepError("columns must be even and at least 4")
    netlist_path = arguments.netlist.resolve()
    require_tools(["verilator", "yosys"] + (["openroad"] if netlist_path.suffix == ".odb" else []))
    for path in [HARNESS] + RTL_CELLS:
        if not path.is_file():
            raise LockstepError("%s is missing" % path)
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    if netlist_path.suffix == ".odb":
        netlist_path = run_scan.write_netlist_from_database(netlist_path, work)
    netlist = run_scan.Netlist(netlist_path)
    if set(netlist.ports) != PORTS:
        raise LockstepError("netlist ports differ from the RTL's: %s" % " ".join(sorted(set(netlist.ports) ^ PORTS)))

    sources, includes = rtl_files()
    sources += RTL_CELLS + cell_models(netlist, work) + [HARNESS, renamed_netlist(netlist_path, work)]
    unique = []
    for path in sources:
        if path.resolve() not in [known.resolve() for known in unique]:
            unique.append(path)

    built = time.monotonic()
    binary = build(unique, includes, work)
    built = time.monotonic() - built

    totals = dict((name, 0) for name in FIGURES)
    simulated = time.monotonic()
    for seed, core_reset, ring_reset in RUNS:
        seen = time.monotonic()
        figures = simulate(binary, work, seed, core_reset, ring_reset, arguments.columns)
        print("lockstep: seed %d%s: %d clk_core cycles, %d edges compared, %d beams in %d columns, %d packets "
              "(%d coded, %d uncoded, %d restart words), %d ring frames back, %.0f s" % (
                  seed, " with a core reset" if core_reset else " with a ring reset" if ring_reset else "",
                  figures["core_cycles"], figures["edges"], figures["beams"], figures["columns"], figures["packets"],
                  figures["coded"], figures["uncoded"], figures["restarts"], figures["frames_received"],
                  time.monotonic() - seen))
        for name in FIGURES:
            totals[name] += figures[name]
    simulated = time.monotonic() - simulated

    if totals["coded"] == 0 or totals["uncoded"] == 0 or totals["frames_received"] == 0:
        raise LockstepError("the traffic reached %d coded and %d uncoded packets and %d ring frames back" % (
            totals["coded"], totals["uncoded"], totals["frames_received"]))

    print("LOCKSTEP PASS: %d seeds, %d clk_core cycles, %d edges compared equal; %d beams in %d columns, "
          "%d packets (%d coded, %d uncoded, %d restart words), %d ring frames back; "
          "build %.0f s, simulation %.0f s, total %.0f s" % (
              len(RUNS), totals["core_cycles"], totals["edges"], totals["beams"], totals["columns"],
              totals["packets"], totals["coded"], totals["uncoded"], totals["restarts"], totals["frames_received"],
              built, simulated, time.monotonic() - start))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LockstepError, run_scan.ScanError) as error:
        print("LOCKSTEP FAIL: %s" % error)
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print("LOCKSTEP FAIL: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
