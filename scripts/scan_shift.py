#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan shift simulation of a final netlist
# ==========================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CHAIN_LINE = re.compile(r"scan_in\[(\d+)\] -> scan_out\[(\d+)\]: (\d+) flops")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def fail(level, message):
    print(f"scan_shift {level}: FAIL, {message}")
    sys.exit(1)


def chain_lengths(report):
    lengths = {}
    for line in report.read_text().splitlines():
        match = CHAIN_LINE.search(line)
        if match and match.group(1) == match.group(2):
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


# The kit ships behavioural models of its RVT cells only. The LVT and SLVT
# cells share their function, so renamed copies stand in for them, and each
# user-defined primitive is kept once.
def write_cell_models(path):
    modules = []
    primitives = {}
    for source in sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v")):
        for block in BLOCK.finditer(source.read_text()):
            if block.group(1) == "primitive":
                primitives.setdefault(block.group(2), block.group(0))
            else:
                modules.append(block.group(0))
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for flavour in ("R", "L", "SL"):
            for text in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text, count=1) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["replay_lane", "replay_top"])
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--netlist")
    parser.add_argument("--lane-netlist", default="build/replay_lane/pnr/6_final.v")
    parser.add_argument("--top-report", default="build/replay_top/reports/3_place_scan.rpt")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--name", help="folder of the run under --out")
    args = parser.parse_args()
    level = args.level

    # Inputs
    netlist = Path(args.netlist or f"build/{level}/pnr/{args.stage}.v")
    lane_report = Path("build/replay_lane/reports/3_place_scan.rpt")
    needed = [netlist, lane_report, Path("sim/fakeregfile_64x64.v"), Path("tests/scan_shift_tb.sv")]
    if level == "replay_top":
        needed += [Path(args.lane_netlist), Path(args.top_report)]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        fail(level, "missing " + " ".join(missing))
    command = os.environ.get("CHECK_SIM_NETLIST")
    if not command:
        fail(level, "CHECK_SIM_NETLIST is not set (make scan-shift-lane sets it)")

    # Expected lengths, with lane chain j as top chain 4K+j
    lengths = chain_lengths(lane_report)
    chains = 4
    if level == "replay_top":
        lane_lengths = lengths
        lengths = chain_lengths(Path(args.top_report))
        for lane in range(8):
            for chain, length in lane_lengths.items():
                lengths[4 * lane + chain] = length
        chains = 40
    absent = [str(chain) for chain in range(chains) if chain not in lengths]
    if absent:
        fail(level, "scan report lists no chain " + " ".join(absent))

    # Simulation
    work = Path(args.out) / (args.name or f"scan_{level}")
    work.mkdir(parents=True, exist_ok=True)
    write_cell_models(work / "cells.v")
    files = ["-v", str(netlist.resolve())]
    if level == "replay_top":
        files += ["-v", str(Path(args.lane_netlist).resolve()), "+define+TOP_LEVEL"]
    files += ["-v", str((work / "cells.v").resolve()), "-v", str(Path("sim/fakeregfile_64x64.v").resolve())]
    files += [str(Path("tests/scan_shift_tb.sv").resolve())]
    files += [f"+length{chain}={lengths[chain]}" for chain in range(chains)]
    log = work / "sim.log"
    with open(log, "w") as out:
        result = subprocess.run(shlex.split(command) + files, cwd=work, stdout=out, stderr=subprocess.STDOUT)

    # Verdict
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("chain ") and "FAIL" in line:
            print(line)
    summary = f"{chains} chains of {min(lengths.values())} to {max(lengths.values())} flops from {netlist}"
    if result.returncode != 0 or "chains shift correctly" not in text:
        broken = re.search(r"(\d+) of \d+ chains broken", text)
        reason = f"{broken.group(1)} broken" if broken else f"simulator exit {result.returncode}, see {log}"
        fail(level, f"{reason}, {summary}")
    print(f"scan_shift {level}: PASS, {summary}")


if __name__ == "__main__":
    main()
