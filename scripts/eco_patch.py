#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py  Netlist patch of a functional ECO
# ==========================================================================
"""Usage: eco_patch.py --base-synth V --eco-synth V --routed V --lef LEF --lib LIB --out DIR

Writes the edits that give a routed netlist the logic that changed between
two synthesized netlists of the same design.
"""
import argparse
import hashlib
import random
import re
import subprocess
import sys
import tempfile
import threading
from collections import defaultdict
from pathlib import Path

MASTER = re.compile(r"^(.*?)x(p?\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BOUNDARY = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
SCAN_PINS = {"SI", "SE"}


# --------------------------------------------------------------------------
# Cell views
# --------------------------------------------------------------------------
def read_lef_pins(paths):
    """Direction of every signal pin, and the block masters."""
    pins = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins, blocks


# Clock inverters and hold buffers have the function of INV and BUF.
ALIASES = {"CKINVDC": "INV", "HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF"}


def function_of(master):
    match = MASTER.match(master)
    function = match.group(1) if match else master
    return ALIASES.get(function, function)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, pins, blocks):
        self.path = path
        self.insts = {}                  # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}                 # net -> (inst, pin) or ("PORT", name)
        self.loads = defaultdict(list)   # net -> [(inst, pin)]
        self.pins = pins
        self.blocks = blocks
        self._read()

    def _read(self):
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        statements = text.split(";")
        for statement in statements:
            words = statement.strip()
            if not words:
                continue
            head = words.split(None, 1)[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", words, re.S)
                names = [name.strip() for name in match.group(5).split(",") if name.strip()]
                bits = None
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                for name in names:
                    name = unescape(name)
                    expanded = [f"{name}[{bit}]" for bit in bits] if bits else [name]
                    if bits:
                        widths[name] = expanded
                    if head == "input":
                        self.inputs += expanded
                    elif head == "output":
                        self.outputs += expanded
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", words, re.S)
            if not match:
                raise SystemExit(f"eco_patch: cannot read '{words[:80]}' in {self.path}")
            master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
            connections = {}
            for pin, expression in split_pins(body):
                nets = expand(expression, widths)
                if len(nets) == 1 and not pin_is_bus(self.pins.get(master, {}), pin):
                    connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.insts[name] = (master, connections)

        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for name, (master, connections) in self.insts.items():
            directions = self.pins.get(master)
            if directions is None:
                raise SystemExit(f"eco_patch: no LEF view of {master} ({name})")
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_boundary(self, name):
        master = self.insts[name][0]
        return master in self.blocks or function_of(master).startswith(BOUNDARY)

    def endpoints(self):
        """Input pins of registers, gates and blocks, and output ports."""
        result = {}
        for name, (master, connections) in self.insts.items():
            if not self.is_boundary(name):
                continue
            for pin, net in connections.items():
                if self.pins[master].get(pin) != "OUTPUT" and pin not in SCAN_PINS:
                    result[(name, pin)] = net
        for port in self.outputs:
            if not port.startswith("scan_out"):
                result[("PORT", port)] = port
        return result


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def pin_is_bus(directions, pin):
    return pin not in directions and any(key.startswith(pin + "[") for key in directions)


def split_pins(body):
    """(pin, expression) pairs of a port map, keeping braces whole."""
    result = []
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth, index = 1, match.end()
        while depth:
            character = body[index]
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        result.append((match.group(1), body[match.end():index - 1].strip()))
    return result


def expand(expression, widths):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        nets = []
        for part in split_top(expression[1:-1]):
            nets += expand(part, widths)
        return nets
    constant = re.match(r"(\d+)'b([01]+)$", expression)
    if constant:
        return [f"CONST{bit}" for bit in constant.group(2)]
    name = unescape(expression)
    if name in widths:
        return widths[name]
    return [name]


def split_top(text):
    parts, depth, start = [], 0, 0
    for index, character in enumerate(text):
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


# --------------------------------------------------------------------------
# Cone signatures
# --------------------------------------------------------------------------
SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ", "MAJI", "FA", "HA")
CONSTANT = {"0": 0, "1": 1}


class Signatures:
    """One integer for each distinct cone, shared by every netlist.

    A cone is its cell functions and pins down to leaves: input ports,
    outputs of registers, clock gates and blocks, and constants. Buffers
    and inverter pairs are looked through, and the inputs of a cell that
    its function lets swap are sorted.
    """

    def __init__(self):
        self.table = {("CONST", "0"): 0, ("CONST", "1"): 1}
        self.inverse = {}

    def key(self, item):
        return self.table.setdefault(item, len(self.table))

    def of(self, netlist, name_of):
        memo = {}

        def net_signature(net):
            if net in memo:
                return memo[net]
            memo[net] = self.key(("LOOP", netlist.path, net))
            if net.startswith("CONST"):
                result = CONSTANT[net[5]]
            else:
                driver = netlist.driver.get(net)
                if driver is None:
                    result = self.key(("FLOAT", netlist.path, net))
                elif driver[0] == "PORT":
                    result = self.key(("PORT", driver[1]))
                elif netlist.is_boundary(driver[0]):
                    result = self.key(("OUT", register_name(name_of(driver[0])), driver[1]))
                else:
                    result = gate_signature(driver[0], driver[1])
            memo[net] = result
            return result

        def gate_signature(name, out_pin):
            master, connections = netlist.insts[name]
            function = function_of(master)
            if function.startswith("TIEHI"):
                return CONSTANT["1"]
            if function.startswith("TIELO"):
                return CONSTANT["0"]
            directions = netlist.pins[master]
            inputs = {pin: net for pin, net in connections.items()
                      if directions.get(pin) != "OUTPUT" and net is not None}
            if function == "BUF":
                return net_signature(next(iter(inputs.values())))
            if function == "INV":
                inner = net_signature(next(iter(inputs.values())))
                if inner in self.inverse:
                    return self.inverse[inner]
                result = self.key(("INV", inner))
                self.inverse[result] = inner
                return result
            groups = defaultdict(list)
            for pin, net in inputs.items():
                if re.sub(r"\d+$", "", function) in SYMMETRIC:
                    group = "all"
                else:
                    group = re.sub(r"\d+$", "", pin)
                groups[group].append(net_signature(net))
            shape = tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
            return self.key((function, out_pin, shape))

        return net_signature


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def leaf_key(netlist, net, name_of):
    """Name of the leaf that drives a net, or None for a gate."""
    if net.startswith("CONST"):
        return ("CONST", net[5])
    driver = netlist.driver.get(net)
    if driver is None:
        return ("FLOAT", netlist.path, net)
    if driver[0] == "PORT":
        return ("PORT", driver[1])
    if netlist.is_boundary(driver[0]):
        return ("OUT", register_name(name_of(driver[0])), driver[1])
    return None


def gate_inputs(netlist, name):
    master, connections = netlist.insts[name]
    return {pin: net for pin, net in connections.items()
            if netlist.pins[master].get(pin) != "OUTPUT" and net is not None}


# --------------------------------------------------------------------------
# Cell functions
# --------------------------------------------------------------------------
def read_liberty_functions(paths):
    """Python code of each output's function, by cell and pin."""
    functions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = to_python(match.group(1))
    return functions


def to_python(expression):
    text = expression.strip()
    if text in ("0", "1"):
        text = "ALL" if text == "1" else "0"
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b(?!ALL\b)([A-Za-z_]\w*)\b", r"v['\1']", text)
    return compile(text.strip(), expression, "eval")


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
# Every leaf takes its values over a fixed set of patterns from its name,
# so that the netlists see the same values. Besides uniform patterns there
# are sparse and dense ones, and some in which every bus bit from a low
# index up is 0, so that comparisons of small numbers are exercised.
SEGMENTS = ("uniform", "sparse", "dense", "below8", "below16", "below20", "uniform")
SEGMENT_BITS = 512
WIDTH = SEGMENT_BITS * len(SEGMENTS)
ALL = (1 << WIDTH) - 1


def leaf_value(key):
    if key[0] == "CONST":
        return ALL if key[1] == "1" else 0
    seed = int.from_bytes(hashlib.sha256(repr(key[:2] if key[0] != "OUT" else key).encode()).digest()[:8], "big")
    draw = random.Random(seed)
    index = re.findall(r"\[(\d+)\]", key[1])
    bit = int(index[-1]) if index else 0
    value = 0
    for position, segment in enumerate(SEGMENTS):
        words = [draw.getrandbits(SEGMENT_BITS) for _ in range(3)]
        if segment == "sparse":
            part = words[0] & words[1] & words[2]
        elif segment == "dense":
            part = words[0] | words[1] | words[2]
        elif segment.startswith("below"):
            part = words[0] if bit < int(segment[5:]) else 0
        else:
            part = words[0]
        value |= part << (position * SEGMENT_BITS)
    return value


# Rounds of building, each refusing the routed nets that failed their proof
ROUNDS = 10

# Levels of logic that a reused routed net may have beyond the new net
DEPTH_ALLOWANCE = 1


# A value that is nearly always 0 or 1 matches too many unlike functions.
def informative(value):
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones) >= SEGMENT_BITS // 4


def simulate(netlist, name_of, functions):
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        memo[net] = 0
        key = leaf_key(netlist, net, name_of)
        if key is not None:
            result = leaf_value(key)
        else:
            name, pin = netlist.driver[net]
            master = netlist.insts[name][0]
            code = functions.get(master, {}).get(pin)
            if code is None:
                raise SystemExit(f"eco_patch: no function of {master}/{pin}")
            values = {input_pin: value(input_net) for input_pin, input_net in gate_inputs(netlist, name).items()}
            result = eval(code, {"ALL": ALL}, {"v": values}) & ALL
        memo[net] = result
        return result

    return value


def logic_depth(netlist):
    """Cells between a net and its leaves, buffers and inverters not counted."""
    memo = {}

    def depth(net):
        if net in memo:
            return memo[net]
        memo[net] = 0
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT" or netlist.is_boundary(driver[0]):
            return 0
        fanin = gate_inputs(netlist, driver[0])
        step = 0 if function_of(netlist.insts[driver[0]][0]) in ("BUF", "INV") else 1
        memo[net] = step + max((depth(input_net) for input_net in fanin.values()), default=0)
        return memo[net]

    return depth


# --------------------------------------------------------------------------
# Proof
# --------------------------------------------------------------------------
def prove_equal(pairs, functions, abc):
    """Keys of the pairs ((netlist, name_of, net), (netlist, name_of, net))
    whose nets ABC's functional reduction proves equal."""
    if not pairs:
        return set()
    lines = []
    inputs = {}
    names = {}
    tables = {}

    def table(master, pin, order):
        key = (master, pin, tuple(order))
        if key not in tables:
            code = functions[master][pin]
            rows = []
            for number in range(1 << len(order)):
                values = {name: (number >> index) & 1 for index, name in enumerate(order)}
                if eval(code, {"ALL": 1}, {"v": values}) & 1:
                    rows.append("".join(str(values[name]) for name in order) + " 1")
            tables[key] = rows
        return tables[key]

    def node(netlist, name_of, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            identity = (id(netlist), current)
            if identity in names and not expanded:
                continue
            key = leaf_key(netlist, current, name_of)
            if key is not None:
                if key not in inputs:
                    inputs[key] = f"i{len(inputs)}"
                    if key[0] == "CONST":
                        lines.append(f".names {inputs[key]}" + ("\n1" if key[1] == "1" else ""))
                names[identity] = inputs[key]
                continue
            name, pin = netlist.driver[current]
            fanin = gate_inputs(netlist, name)
            if not expanded:
                names[identity] = f"n{len(names)}"
                stack.append((current, True))
                for input_net in fanin.values():
                    if (id(netlist), input_net) not in names:
                        stack.append((input_net, False))
                continue
            master = netlist.insts[name][0]
            order = sorted(fanin)
            rows = table(master, pin, order)
            sources = " ".join(names[(id(netlist), fanin[input_pin])] for input_pin in order)
            lines.append(f".names {sources} {names[identity]}")
            lines.extend(rows)
        return names[(id(netlist), net)]

    outputs = []
    for index, (left, right) in enumerate(pairs):
        first = node(*left)
        second = node(*right)
        output = f"o{index}"
        lines.append(f".names {first} {second} {output}\n10 1\n01 1")
        outputs.append(output)

    with tempfile.TemporaryDirectory() as folder:
        miter = Path(folder) / "miter.blif"
        reduced = Path(folder) / "reduced.blif"
        constant_inputs = [name for key, name in inputs.items() if key[0] == "CONST"]
        real_inputs = [name for key, name in inputs.items() if key[0] != "CONST"]
        with open(miter, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(real_inputs) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            handle.write("\n".join(lines) + "\n.end\n")
        script = f"read_blif {miter}; strash; fraig -C 20000; strash; fraig -C 100000; strash; write_blif {reduced}"
        result = subprocess.run([abc, "-c", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0 or not reduced.exists():
            raise SystemExit(f"eco_patch: ABC failed:\n{result.stdout[-2000:]}")
        text = reduced.read_text()
    proved = set()
    for index, output in enumerate(outputs):
        if re.search(rf"^\.names {output}\n 0$", text, re.M):
            proved.add(index)
    return proved


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------
def make_patch(args):
    lefs = [path for group in args.lef for path in group.split()]
    libraries = [path for group in args.lib for path in group.split()]
    pins, blocks = read_lef_pins(lefs)
    functions = read_liberty_functions(libraries)
    base = Netlist(args.base_synth, pins, blocks)
    eco = Netlist(args.eco_synth, pins, blocks)
    routed = Netlist(args.routed, pins, blocks)

    # Boundary cells pair by name, or by name without the register suffix
    routed_names = {}
    for name in routed.insts:
        if routed.is_boundary(name):
            routed_names.setdefault(register_name(name), name)

    def name_in_routed(name):
        if name in routed.insts:
            return name
        return routed_names.get(register_name(name), name)

    def same_name(name):
        return name

    signatures = Signatures()
    base_sig = signatures.of(base, name_in_routed)
    eco_sig = signatures.of(eco, name_in_routed)
    routed_sig = signatures.of(routed, same_name)
    base_value = simulate(base, name_in_routed, functions)
    eco_value = simulate(eco, name_in_routed, functions)
    routed_value = simulate(routed, same_name, functions)

    base_ends = base.endpoints()
    eco_ends = eco.endpoints()
    removed = sorted(end for end in base_ends if end not in eco_ends)
    if removed:
        raise SystemExit(f"eco_patch: {len(removed)} endpoints are gone from the new netlist, such as {removed[0]}")

    # Changed endpoints
    # An endpoint of like structure is unchanged. Of the others, one that
    # simulates otherwise has changed, and one that ABC's functional
    # reduction does not prove equal is taken as changed.
    changed = []
    suspects = []
    unlike = 0
    for end, net in sorted(eco_ends.items()):
        old = base_ends.get(end)
        if old is None:
            changed.append(end)
        elif base_sig(old) != eco_sig(net):
            unlike += 1
            if base_value(old) != eco_value(net):
                changed.append(end)
            else:
                suspects.append(end)
    proved = prove_equal([((base, name_in_routed, base_ends[end]), (eco, name_in_routed, eco_ends[end]))
                          for end in suspects], functions, args.abc)
    unproved = [end for index, end in enumerate(suspects) if index not in proved]
    changed = sorted(changed + unproved)

    # Routed nets by structure and by value
    # A net driven by a gate or register comes first, then one driven by a
    # buffer, so that a port is read behind its own port buffer.
    def rank(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return 2
        return 1 if function_of(routed.insts[driver[0]][0]) == "BUF" else 0

    # With a cone, the ECO may move and resize only the cone's cells, so the
    # new logic reuses only routed nets that registers, blocks, ports, port
    # buffers or cells of the cone drive: a net of a held gate elsewhere
    # would put a cell on the new paths that the repair cannot touch.
    cone = None
    if args.cone:
        cone = {line.split()[0] for line in Path(args.cone).read_text().splitlines()
                if line.strip() and not line.startswith("#")}
        if not cone:
            raise SystemExit(f"eco_patch: the cone list {args.cone} is empty")

    def reusable(net):
        if cone is None:
            return True
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "PORT":
            return True
        name = driver[0]
        if routed.is_boundary(name) or name in cone:
            return True
        master, pins_of = routed.insts[name]
        return any(routed.driver.get(pin_net, ("",))[0] == "PORT"
                   for pin, pin_net in pins_of.items() if pin_net and pins[master].get(pin) != "OUTPUT")

    by_structure = {}
    by_value = defaultdict(list)
    held_nets = 0
    for net in sorted(set(routed.driver) | set(routed.loads), key=lambda net: (rank(net), net)):
        if not reusable(net):
            held_nets += 1
            continue
        by_structure.setdefault(routed_sig(net), net)
        if rank(net) < 2 and informative(routed_value(net)):
            by_value[routed_value(net)].append(net)

    if cone is not None:
        print(f"cone: {len(cone)} cells; {held_nets} routed nets of held gates are not reused")

    # A routed net that is taken for its simulated value alone is proved
    # afterwards, and one that fails is refused in the next round.
    refused = set()
    for round_number in range(ROUNDS):
        plan = build_patch(eco, routed, pins, eco_ends, changed, name_in_routed, eco_sig, eco_value, routed_sig,
                           by_structure, by_value, refused)
        checks = sorted(plan["assumed"].items())
        proved = prove_equal([((eco, name_in_routed, net), (routed, same_name, routed_net))
                              for net, routed_net in checks], functions, args.abc)
        failed = {(net, routed_net) for index, (net, routed_net) in enumerate(checks) if index not in proved}
        print(f"round {round_number + 1}: {len(plan['created'])} new gates, "
              f"{len(checks)} routed nets taken by value, {len(failed)} of them refused")
        if not failed:
            break
        refused |= failed
    else:
        raise SystemExit(f"eco_patch: routed nets taken by value still fail after {ROUNDS} rounds")

    write_patch(args, plan, eco_ends, changed, unlike, suspects, unproved, routed)


def build_patch(eco, routed, pins, eco_ends, changed, name_in_routed, eco_sig, eco_value, routed_sig,
                by_structure, by_value, refused):
    eco_depth = logic_depth(eco)
    routed_depth = logic_depth(routed)
    edits = []
    new_cells = {}
    new_flops = []
    created = []
    assumed = {}
    structure = dict(by_structure)
    taken = {}
    connections = defaultdict(dict)    # routed instance -> pin -> net, after the patch
    for name, (master, pins_of) in routed.insts.items():
        connections[name] = dict(pins_of)

    def new_name(name):
        base_name = "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")
        candidate, count = base_name, 1
        while candidate in routed.insts or candidate in new_cells or candidate in routed.driver:
            count += 1
            candidate = f"{base_name}_{count}"
        new_cells[candidate] = None
        return candidate

    def add_output(cell, master, pins_of):
        for pin, pin_net in pins_of.items():
            if pins[master].get(pin) == "OUTPUT" and pin_net is not None:
                routed_net = new_name(pin_net)
                edits.append(("net", routed_net))
                edits.append(("connect", cell, pin, routed_net))
                taken[pin_net] = routed_net
                structure.setdefault(eco_sig(pin_net), routed_net)
                connections[cell][pin] = routed_net

    # New flops, as scan flops under their own names
    for name in sorted(eco.insts):
        if not eco.is_boundary(name) or name_in_routed(name) in routed.insts:
            continue
        master, pins_of = eco.insts[name]
        if not function_of(master).startswith("DFF"):
            raise SystemExit(f"eco_patch: new {master} {name} is not a plain flop")
        twin = re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", master)
        new_flops.append((name, twin, eco_sig(pins_of["CLK"])))
        new_cells[name] = twin
        edits.append(("cell", name, twin))
        add_output(name, master, pins_of)

    def is_tied(net):
        driver = eco.driver.get(net)
        return net.startswith("CONST") or (driver is not None and driver[0] != "PORT"
                                           and function_of(eco.insts[driver[0]][0]).startswith("TIE"))

    def tie(net):
        value = "1" if eco_value(net) == ALL else "0"
        master = "TIEHIx1_ASAP7_75t_R" if value == "1" else "TIELOx1_ASAP7_75t_R"
        pin = "H" if value == "1" else "L"
        cell = new_name(f"tie_{len(created)}")
        new_cells[cell] = master
        created.append(cell)
        output = new_name(f"{cell}_{pin}")
        edits.extend([("cell", cell, master), ("net", output), ("connect", cell, pin, output)])
        connections[cell][pin] = output
        return output

    def build(net):
        """A routed net with the function of the new netlist's net."""
        if net in taken:
            return taken[net]
        if is_tied(net):
            return tie(net)
        # A routed net deeper than the new one would lengthen the new paths
        # beyond what synthesis timed, so its cone is built anew instead.
        signature = eco_sig(net)
        limit = eco_depth(net) + DEPTH_ALLOWANCE
        if signature in structure and routed_depth(structure[signature]) <= limit:
            taken[net] = structure[signature]
            return taken[net]
        value = eco_value(net)
        for candidate in by_value.get(value, []) if informative(value) else []:
            if (net, candidate) not in refused and routed_depth(candidate) <= limit:
                assumed[net] = candidate
                taken[net] = candidate
                return candidate
        driver = eco.driver.get(net)
        if driver is None or driver[0] == "PORT" or eco.is_boundary(driver[0]):
            raise SystemExit(f"eco_patch: no routed net carries {net}")
        gate = driver[0]
        master, pins_of = eco.insts[gate]
        if function_of(master) == "BUF":
            taken[net] = build(next(iter(gate_inputs(eco, gate).values())))
            return taken[net]
        cell = new_name(gate)
        new_cells[cell] = master
        created.append(cell)
        edits.append(("cell", cell, master))
        # The inputs are built before the output is offered for reuse, so
        # that no net in the gate's own fan-in can take its output (a double
        # inversion has the signature of the net it inverts twice).
        sources = {pin: build(pin_net) for pin, pin_net in gate_inputs(eco, gate).items()}
        add_output(cell, master, pins_of)
        for pin, source in sources.items():
            edits.append(("connect", cell, pin, source))
            connections[cell][pin] = source
        return taken[net]

    rewired = []
    for inst, pin in changed:
        net = eco_ends[(inst, pin)]
        if inst == "PORT":
            raise SystemExit(f"eco_patch: output port {pin} changed; ports are not patched")
        target = name_in_routed(inst)
        if pin in ("CLK", "GCLK"):
            if target in routed.insts:
                raise SystemExit(f"eco_patch: the clock of {inst} changed")
            continue
        source = build(net)
        if target in routed.insts:
            rewired.append((target, pin, routed.insts[target][1].get(pin), source))
        edits.append(("connect", target, pin, source))
        connections[target][pin] = source

    # Dead gates of the old cones
    def master_of(name):
        return routed.insts[name][0] if name in routed.insts else new_cells[name]

    load_count = defaultdict(int)
    for name, pins_of in connections.items():
        for pin, net in pins_of.items():
            if net is not None and pins[master_of(name)].get(pin) != "OUTPUT":
                load_count[net] += 1
    for port in routed.outputs:
        load_count[port] += 1
    removed = []
    candidates = sorted({routed.driver[net][0] for _, _, net, _ in rewired
                         if net in routed.driver and routed.driver[net][0] != "PORT"})
    while candidates:
        following = set()
        for name in candidates:
            if name in removed or name not in routed.insts or routed.is_boundary(name):
                continue
            master, pins_of = routed.insts[name]
            outputs = [net for pin, net in pins_of.items() if pins[master].get(pin) == "OUTPUT" and net]
            if any(load_count[net] for net in outputs):
                continue
            removed.append(name)
            for pin, net in pins_of.items():
                if net and pins[master].get(pin) != "OUTPUT":
                    load_count[net] -= 1
                    driver = routed.driver.get(net)
                    if load_count[net] == 0 and driver and driver[0] != "PORT":
                        following.add(driver[0])
        candidates = sorted(following)
    edits.extend(("remove", name) for name in removed)

    # Clock peers of the new flops
    peers = defaultdict(list)
    wanted = {clock for _, _, clock in new_flops}
    for name, (master, pins_of) in routed.insts.items():
        if function_of(master).startswith("SDF") and routed_sig(pins_of.get("CLK", "")) in wanted:
            peers[routed_sig(pins_of["CLK"])].append(name)
    return {"edits": edits, "new_cells": new_cells, "new_flops": new_flops, "created": created,
            "assumed": assumed, "rewired": rewired, "removed": removed, "peers": peers}


def write_patch(args, plan, eco_ends, changed, unlike, suspects, unproved, routed):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "patch.tcl", "w") as handle:
        handle.write("# eco_patch.py: edits of the routed netlist\n")
        for edit in plan["edits"]:
            handle.write("eco_" + edit[0] + " " + " ".join("{" + word + "}" for word in edit[1:]) + "\n")
        for name, _, clock in plan["new_flops"]:
            handle.write(f"eco_flop {{{name}}} {{{' '.join(sorted(plan['peers'][clock]))}}}\n")
    # Start cells that the patch removes and its new flops, for the [frozen]
    # exceptions that scripts/eco_frozen.py writes
    (out / "removed.txt").write_text("".join(f"{name}\n" for name in sorted(plan["removed"])))
    (out / "flops.txt").write_text("".join(f"{name}\n" for name, _, _ in sorted(plan["new_flops"])))
    masters = defaultdict(int)
    for cell in plan["created"]:
        masters[plan["new_cells"][cell]] += 1
    lines = [
        f"base synthesis:    {args.base_synth}",
        f"ECO synthesis:     {args.eco_synth}",
        f"routed netlist:    {args.routed}",
        f"endpoints:         {len(eco_ends)} in the new netlist, {unlike} of unlike structure, "
        f"{len(suspects)} of them proved or tried, {len(unproved)} unproved",
        f"changed endpoints: {len(changed)}",
        f"new flops:         {len(plan['new_flops'])}",
        f"new gates:         {len(plan['created'])}",
        f"rewired endpoints: {len(plan['rewired'])}",
        f"removed gates:     {len(plan['removed'])}",
        "",
        "changed endpoints:",
    ] + [f"  {inst}/{pin}" for inst, pin in changed] + ["", "unproved endpoints:"] + \
        [f"  {inst}/{pin}" for inst, pin in unproved] + ["", "new gates by cell:"] + \
        [f"  {count:5d} {master}" for master, count in sorted(masters.items())] + ["", "removed gates:"] + \
        [f"  {name} {routed.insts[name][0]}" for name in plan["removed"]]
    (out / "patch.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--eco-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cone", help="committed cone whose cells the ECO may move and resize; other gates' nets are not reused")
    args = parser.parse_args()
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    failure = []

    def run():
        try:
            make_patch(args)
        except SystemExit as error:
            failure.append(error)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    if failure:
        raise failure[0]


if __name__ == "__main__":
    main()
