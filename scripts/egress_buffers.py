#!/usr/bin/env python3
# ==========================================================================
# egress_buffers.py  Each egress port is driven by a lane's port buffer
# ==========================================================================
"""Checks, on the final netlists, that every egress output of the top runs
from its die pin to the same bit of its lane's egress pin and meets nothing
else in the top, and that inside the lane each egress output is driven by a
buffer whose output reaches that port alone. The egress ports then have a
buffer of their own, inside the hardened lane, where the top's layout has no
row within reach of them.

Exits 1 on any port that breaks this, or on a missing or unread netlist.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 8


def fail(message):
    print(f"egress_buffers: FAIL, {message}")
    sys.exit(1)


def module_text(text, name):
    match = re.search(rf"^module {re.escape(name)}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"module {name} not found")
    return match.group(0)


def ports(text):
    """Output ports as bit names, for example egr_data[5]."""
    result = []
    for _, high, low, name in re.findall(r"^\s*(output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                result.append(f"{name}[{bit}]")
        else:
            result.append(name)
    return result


def connections(text):
    """Maps each net bit to the (master, instance, pin bit) that it meets."""
    table = defaultdict(list)
    body = re.sub(r"^\s*(module|input|output|wire|inout)\b.*?;", "", text, flags=re.M | re.S)
    for master, instance, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        for pin, expression in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                for position, net in enumerate(bits):
                    table[net].append((master, instance, f"{pin}[{len(bits) - 1 - position}]"))
            elif expression:
                table[expression].append((master, instance, pin))
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/replay_top/pnr/6_final.v")
    parser.add_argument("--lane-netlist", default="build/replay_lane/pnr/6_final.v")
    args = parser.parse_args()

    for path in (args.top_netlist, args.lane_netlist):
        if not Path(path).is_file():
            fail(f"missing {path}")
    top = module_text(Path(args.top_netlist).read_text(), "replay_top")
    lane = module_text(Path(args.lane_netlist).read_text(), "replay_lane")
    if re.search(r"^\s*assign\b.*\begr", top + lane, re.M):
        fail("an assign statement names an egress port")

    misses = []

    # Top: each egress bit meets only the same bit of its own lane's pin.
    top_table = connections(top)
    top_ports = [port for port in ports(top) if port.startswith("egr")]
    if len(top_ports) != LANES * len([p for p in ports(lane) if p.startswith("egr_")]):
        fail(f"{len(top_ports)} egress ports in the top, not {LANES} times the lane's")
    for port in top_ports:
        lane_index, rest = re.match(r"egr(\d+)_(.*)", port).groups()
        expected = [("replay_lane", f"u_lane{lane_index}", f"egr_{rest}")]
        found = top_table.get(port, [])
        if [(m, i, p) for m, i, p in found] != expected:
            misses.append(f"{port} meets {found or 'nothing'} in the top")

    # Lane: each egress output is driven by a buffer that drives nothing else.
    lane_table = connections(lane)
    lane_ports = [port for port in ports(lane) if port.startswith("egr_")]
    for port in lane_ports:
        found = lane_table.get(port, [])
        if len(found) != 1 or not found[0][0].startswith("BUF") or found[0][2] != "Y":
            misses.append(f"lane output {port} meets {found or 'nothing'}")

    if misses:
        for miss in misses[:10]:
            print(f"egress_buffers: {miss}")
        fail(f"{len(misses)} egress ports without a buffer of their own")
    print(f"egress_buffers: PASS, {len(top_ports)} egress ports each meet one lane pin, "
          f"and the lane's {len(lane_ports)} egress outputs each come from a buffer of their own")


if __name__ == "__main__":
    main()
