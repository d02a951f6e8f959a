#!/usr/bin/env python3
# ==========================================================================
# bypass_ready_gate.py  Top netlist copy with one ingress ready port ungated
# ==========================================================================

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/replay_top/pnr/6_final.v")
parser.add_argument("--out", default="build/checks/bypass_ready_gate/replay_top.v")
parser.add_argument("--port", default="ing1_ready")
args = parser.parse_args()

# The port's buffer is fed from the ready input of the AND that gates the
# port with the core reset, instead of from the AND's output, as the port
# was before ready was gated. The AND stays for its other loads, and no
# path from core_rst_n reaches the port.
text = Path(args.netlist).read_text()

def fail(message):
    raise SystemExit(f"bypass_ready_gate: {message} in {args.netlist}")

# Instances as (cell, name, {pin: net}, body span). Names may be escaped.
instance_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((\s*\..*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
instances = []
drivers = {}
for match in instance_re.finditer(text):
    cell, name, body = match.group(1), match.group(2), match.group(3)
    pins = dict(pin_re.findall(body))
    instances.append((cell, name, pins, match.span(3)))
    for pin in ("Y", "Q", "QN"):
        if pin in pins:
            drivers[pins[pin]] = len(instances) - 1

def driver(net):
    index = drivers.get(net)
    return None if index is None else instances[index]

def passes(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None

def source(net):
    """The first driver behind buffers and inverters, as its name."""
    for _ in range(64):
        found = driver(net)
        if found is None:
            return None
        cell, name, pins, _span = found
        if not passes(cell):
            return name
        net = pins.get("A")
    return None

port_buffer = driver(args.port)
if port_buffer is None or not passes(port_buffer[0]) or "A" not in port_buffer[2]:
    fail(f"no buffer drives {args.port}")
gated = port_buffer[2]["A"]
gate = driver(gated)
if gate is None or not gate[0].startswith("AND2"):
    fail(f"{args.port}'s buffer {port_buffer[1]} is not fed by an AND2")

# The AND's reset input comes from a synchronizer's bypass gate.
reset_inputs = [pin for pin in ("A", "B") if "u_bypass" in (source(gate[2][pin]) or "")]
if len(reset_inputs) != 1:
    fail(f"the AND {gate[1]} before {args.port} has {len(reset_inputs)} inputs from a reset bypass gate")
ready_pin = "B" if reset_inputs[0] == "A" else "A"
ready = gate[2][ready_pin]

start, end = port_buffer[3]
body = text[start:end]
new_body, count = re.subn(r"\.A\(\s*" + re.escape(gated) + r"\s*\)", f".A({ready})", body)
if count != 1:
    fail(f"cannot rewire {port_buffer[1]}")
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text[:start] + new_body + text[end:])
print(f"bypass_ready_gate: {port_buffer[1]} A was {gated} from {gate[1]}, now {ready} "
      f"(its {ready_pin} input, reset on {reset_inputs[0]} from {source(gate[2][reset_inputs[0]])}), in {out}")
