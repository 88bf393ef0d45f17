#!/usr/bin/env python3
# ============================================================================
# netlist_change.py : gate edits from the old to the new synthesis
# ============================================================================

import argparse
import gzip
import hashlib
import subprocess
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
# Within each group the inputs can be swapped without a change of function.
COMMUTATIVE = {
    "AND2": ["AB"], "AND3": ["ABC"], "AND4": ["ABCD"], "AND5": ["ABCDE"],
    "OR2": ["AB"], "OR3": ["ABC"], "OR4": ["ABCD"], "OR5": ["ABCDE"],
    "NAND2": ["AB"], "NAND3": ["ABC"], "NAND4": ["ABCD"], "NAND5": ["ABCDE"],
    "NOR2": ["AB"], "NOR3": ["ABC"], "NOR4": ["ABCD"], "NOR5": ["ABCDE"],
    "XOR2": ["AB"], "XNOR2": ["AB"], "MAJ": ["ABC"], "MAJI": ["ABC"],
}


def fail(message):
    print(f"netlist_change: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Liberty pin directions
# ============================================================================

def read_library(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                if match := re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
                    cell = match[1]
                    directions.setdefault(cell, {})
                    pin = None
                elif match := re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
                    pin = match[2]
                elif match := re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line):
                    if cell is not None and pin is not None:
                        directions[cell][pin] = match[1]
                elif match := re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line):
                    if cell is not None and pin is not None:
                        functions[(cell, pin)] = python_function(match[1])
    return directions, functions


# Liberty's !, * and + become numpy's ~, & and | on words of 64 patterns.
def python_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, text, "eval")


# ============================================================================
# Structural netlist
# ============================================================================

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.read(path, directions)
        self.index()

    # bits of one connection expression
    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            result = []
            for part in split_concat(text[1:-1]):
                result.extend(self.bits(part))
            return result
        if match := re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ]+)", text):
            width = int(match[1])
            value = int(match[3], {"b": 2, "h": 16, "d": 10}[match[2]])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        name = plain(text)
        if match := re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name):
            high, low = int(match[2]), int(match[3])
            step = -1 if high >= low else 1
            return [f"{match[1]}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.widths and not text.endswith("]"):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def read(self, path, directions):
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
        statements = text.split(";")
        # declarations first, so that bus names expand
        for statement in statements:
            if match := re.match(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*$", statement):
                name = plain(match[4])
                if match[2] is not None:
                    self.widths[name] = (int(match[2]), int(match[3]))
                if match[1] in ("input", "output"):
                    target = self.inputs if match[1] == "input" else self.outputs
                    target.update(self.bits(match[4]) if match[2] is not None else [name])
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("module", "input", "output", "inout", "wire", "endmodule"):
                continue
            if head == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                if not match:
                    fail(f"unparsed assign: {statement[:80]}")
                left, right = self.bits(match[1]), self.bits(match[2])
                if len(left) != len(right):
                    fail(f"assign of unequal widths: {statement[:80]}")
                for target, source in zip(left, right):
                    self.alias[target] = source
                continue
            match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
            if not match:
                fail(f"unparsed statement: {statement[:80]}")
            master = match[1]
            if master not in directions:
                fail(f"no Liberty cell {master}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match[3]):
                bits = self.bits(net)
                if bits:
                    pins[pin] = bits
            self.cells[plain(match[2])] = (master, pins)

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    net = self.root(bit)
                    key = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if DIRECTIONS[master].get(pin) == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers")
                        self.driver[net] = (name, key)
                    else:
                        self.loads[net].append((name, key))

    def pin_net(self, name, key):
        master, pins = self.cells[name]
        if key in pins:
            return self.root(pins[key][0])
        match = re.fullmatch(r"(\w+)\[(\d+)\]", key)
        bits = pins[match[1]]
        return self.root(bits[len(bits) - 1 - int(match[2])])

    # every net of the combinational cones that end at the given nets
    def fan_in(self, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            if net in self.driver and not is_sequential(self.cells[self.driver[net][0]][0]):
                gate = self.driver[net][0]
                stack += [self.pin_net(gate, p) for p in self.input_pins(gate)]
        return found

    def input_pins(self, name):
        master, pins = self.cells[name]
        keys = []
        for pin, bits in pins.items():
            if DIRECTIONS[master].get(pin) == "output":
                continue
            keys.extend([pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))])
        return keys


def split_concat(text):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return parts


def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_sequential(master):
    return bool(SEQUENTIAL.match(master)) or master.startswith("fakeregfile")


# ============================================================================
# Functional signatures
# ============================================================================
# Every register output, port and macro output gets random words seeded by its
# name, so both netlists see the same values on the same leaves. Nets of the
# two netlists with equal words are taken as equal; the sign-off proof of the
# final netlist settles it. A third of the words draws ones with a probability
# of 0.1 and a third with 0.9, so that decodes of many bits are exercised.
WORDS = 96


def leaf_words(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = numpy.random.default_rng(seed)
    bits = generator.random((WORDS, 64))
    density = numpy.repeat([0.5, 0.1, 0.9], WORDS // 3)[:, None]
    ones = bits < density
    return numpy.packbits(ones, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)


ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONE = ~ZERO


def compute_signatures(netlist):
    values = {}

    def leaf(net, label):
        values[net] = leaf_words(label)

    order = []
    state = {}
    for start in list(netlist.driver) + list(netlist.loads):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net):
                continue
            state[net] = 1
            stack.append((net, True))
            if net in netlist.driver:
                name, _ = netlist.driver[net]
                if not is_sequential(netlist.cells[name][0]):
                    for pin in netlist.input_pins(name):
                        source = netlist.pin_net(name, pin)
                        if state.get(source) == 1:
                            fail(f"combinational loop through {source}")
                        if not state.get(source):
                            stack.append((source, False))

    for net in order:
        if net == "1'b0":
            values[net] = ZERO
        elif net == "1'b1":
            values[net] = ONE
        elif net not in netlist.driver:
            leaf(net, ("port " if net in netlist.inputs else "undriven ") + net)
        else:
            name, pin = netlist.driver[net]
            master = netlist.cells[name][0]
            if is_sequential(master):
                leaf(net, f"register {register_name(name)} {pin}")
                continue
            function = FUNCTIONS.get((master, pin))
            if function is None:
                fail(f"no Liberty function for {master} {pin}")
            inputs = {p: values[netlist.pin_net(name, p)] for p in netlist.input_pins(name)}
            result = eval(function, {}, {"v": inputs})
            if not isinstance(result, numpy.ndarray):
                result = ONE if result else ZERO
            values[net] = result
    return values, order


# ============================================================================
# Structural keys
# ============================================================================
# Two nets get one key when cells of the same function, without regard to
# drive strength or threshold voltage, on the same pins lead to the same
# registers, ports and constants. Equal keys mean equal functions.

def cell_function(master):
    return re.sub(r"x[0-9p]+_ASAP7_75t_\w+$", "", master)


def compute_keys(netlist, table):
    result = {}
    intern = lambda value: table.setdefault(value, len(table))
    values, order = compute_signatures(netlist)
    signatures = {net: value.tobytes() for net, value in values.items()}
    for net in signatures:
        if net in result:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            if current.startswith("1'b"):
                result[current] = intern(("const", current))
            elif current not in netlist.driver:
                result[current] = intern(("port" if current in netlist.inputs else "undriven", current))
            else:
                name, pin = netlist.driver[current]
                master = netlist.cells[name][0]
                if is_sequential(master):
                    result[current] = intern(("seq", register_name(name), pin))
                else:
                    sources = [netlist.pin_net(name, p) for p in netlist.input_pins(name)]
                    pending = [x for x in sources if x not in result]
                    if pending:
                        stack.extend(pending)
                        continue
                    inputs = {p: result[netlist.pin_net(name, p)] for p in netlist.input_pins(name)}
                    function = cell_function(master)
                    for group in COMMUTATIVE.get(function, []):
                        members = [p for p in group if p in inputs]
                        for p, value in zip(members, sorted(inputs[p] for p in members)):
                            inputs[p] = value
                    result[current] = intern(("gate", function, pin, tuple(sorted(inputs.items()))))
            stack.pop()
    return result, signatures, values, order


# ============================================================================
# Proof of equal nets
# ============================================================================
# Both netlists are written into one BLIF miter whose leaves are shared by
# name, with one output for each pair of nets to compare. ABC's SAT sweep
# (fraig) reduces every pair that it proves equal to constant 0.

def truth_rows(function, pins):
    rows = []
    for value in range(1 << len(pins)):
        inputs = {p: (value >> i) & 1 for i, p in enumerate(pins)}
        if eval(function, {}, {"v": inputs}) & 1:
            rows.append("".join(str((value >> i) & 1) for i in range(len(pins))))
    return rows


class Miter:
    def __init__(self, overrides=None, new=None):
        self.overrides = overrides or {}
        self.new = new
        self.lines = []
        self.leaves = {}
        self.written = {}
        self.outputs = []

    def leaf(self, label):
        if label not in self.leaves:
            self.leaves[label] = f"l{len(self.leaves)}"
        return self.leaves[label]

    def net(self, netlist, prefix, net):
        netlists = {prefix: netlist}
        if self.new is not None:
            netlists["n"] = self.new
        stack = [(prefix, net)]
        while stack:
            side, current = stack[-1]
            if (side, current) in self.written:
                stack.pop()
                continue
            source = netlists[side]
            name = f"{side}{len(self.written)}"
            if current in ("1'b0", "1'b1"):
                self.lines.append(f".names {name}" + ("\n1" if current == "1'b1" else ""))
            elif current not in source.driver:
                label = ("port " if current in source.inputs else "undriven ") + current
                self.lines.append(f".names {self.leaf(label)} {name}\n1 1")
            else:
                cell, pin = source.driver[current]
                master = source.cells[cell][0]
                if is_sequential(master):
                    self.lines.append(f".names {self.leaf(f'register {register_name(cell)} {pin}')} {name}\n1 1")
                else:
                    pins = source.input_pins(cell)
                    inputs = []
                    for p in pins:
                        if side == "o" and (cell, p) in self.overrides:
                            inputs.append(("n", self.overrides[(cell, p)]))
                        else:
                            inputs.append((side, source.pin_net(cell, p)))
                    pending = [x for x in inputs if x not in self.written]
                    if pending:
                        stack.extend(pending)
                        continue
                    rows = truth_rows(FUNCTIONS[(master, pin)], pins)
                    self.lines.append(f".names {' '.join(self.written[x] for x in inputs)} {name}"
                                      + "".join(f"\n{r} 1" for r in rows))
            self.written[(side, current)] = name
            stack.pop()
        return self.written[(prefix, net)]

    def compare(self, old, old_net, new, new_net):
        left = self.net(old, "o", old_net)
        right = self.net(new, "n", new_net)
        output = f"d{len(self.outputs)}"
        self.lines.append(f".names {left} {right} {output}\n10 1\n01 1")
        self.outputs.append(output)
        return len(self.outputs) - 1

    def prove(self, folder, conflicts):
        blif = folder / "miter.blif"
        reduced = folder / "miter_fraig.blif"
        text = [".model miter", ".inputs " + " ".join(self.leaves.values()),
                ".outputs " + " ".join(self.outputs)] + self.lines + [".end"]
        blif.write_text("\n".join(text) + "\n")
        script = f"read_blif {blif}; strash; fraig -C {conflicts}; fraig -C {conflicts * 10}; write_blif {reduced}"
        done = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True, timeout=3600)
        (folder / "miter_abc.log").write_text(done.stdout + done.stderr)
        if done.returncode != 0 or not reduced.is_file():
            fail(f"ABC could not sweep the miter, see {folder / 'miter_abc.log'}")
        return constant_zero_outputs(reduced, self.outputs)


def constant_zero_outputs(path, outputs):
    definitions = {}
    current = None
    for line in path.read_text().replace("\\\n", " ").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == ".names":
            current = words[-1]
            definitions[current] = (words[1:-1], [])
        elif words[0].startswith("."):
            current = None
        elif current is not None:
            definitions[current][1].append(words)
    zero = set()
    for output in outputs:
        if output not in definitions:
            fail(f"output {output} missing in the swept miter")
        inputs, rows = definitions[output]
        if not inputs and not any(row[-1] == "1" for row in rows):
            zero.add(output)
        elif not inputs and rows == [["0"]]:
            zero.add(output)
    return zero


# ============================================================================
# Change
# ============================================================================

def main():
    global DIRECTIONS, FUNCTIONS
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=Path, help="synthesis of release 1.0")
    parser.add_argument("--new", required=True, type=Path, help="synthesis of the patched copy")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--out", required=True, type=Path, help="Tcl edit list")
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path, help="folder for the miters")
    parser.add_argument("--conflicts", type=int, default=2000)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    sys.setrecursionlimit(100000)

    DIRECTIONS, FUNCTIONS = read_library(args.liberty)
    old = Netlist(args.old, DIRECTIONS)
    new = Netlist(args.new, DIRECTIONS)
    table = {}
    old_key, old_signature, old_values, old_order = compute_keys(old, table)
    new_key, new_signature, new_values, _ = compute_keys(new, table)
    old_by_key = defaultdict(list)
    old_by_signature = defaultdict(list)
    for net, key in old_key.items():
        old_by_key[key].append(net)
        if net in old.driver or net in old.inputs:
            old_by_signature[old_signature[net]].append(net)
    constant_words = {ZERO.tobytes(), ONE.tobytes()}

    old_registers = {register_name(n): n for n, (m, _) in old.cells.items() if is_sequential(m)}
    new_registers = {register_name(n): n for n, (m, _) in new.cells.items() if is_sequential(m)}
    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        fail(f"{len(gone)} registers of the old synthesis are missing in the new one: {gone[:5]}")

    # ------------------------------------------------------------------------
    # Changed registers
    # ------------------------------------------------------------------------
    # Equal structure settles a register input at once, and unequal simulation
    # words show a change. The rest go to the SAT sweep.
    changed = []
    added = []
    undecided = []
    for register, new_name in sorted(new_registers.items()):
        if register not in old_registers:
            added.append(new_name)
            continue
        old_name = old_registers[register]
        for pin in new.input_pins(new_name):
            new_net, old_net = new.pin_net(new_name, pin), old.pin_net(old_name, pin)
            if new_key[new_net] == old_key[old_net]:
                continue
            if new_signature[new_net] != old_signature[old_net]:
                changed.append((new_name, old_name, pin))
            else:
                undecided.append((new_name, old_name, pin))
    ports_to_prove = []
    for port in sorted(new.outputs):
        new_net, old_net = new.root(port), old.root(port)
        if new_key.get(new_net) == old_key.get(old_net):
            continue
        if new_signature.get(new_net) != old_signature.get(old_net):
            fail(f"output port {port} changes its function")
        ports_to_prove.append((port, old_net, new_net))

    miter = Miter()
    outputs = [miter.compare(old, o, new, n) for n, o, p in [(new.pin_net(n, p), old.pin_net(o, p), p)
                                                            for n, o, p in undecided]]
    port_outputs = [miter.compare(old, o, new, n) for _, o, n in ports_to_prove]
    (args.work / "registers").mkdir(exist_ok=True)
    proven = miter.prove(args.work / "registers", args.conflicts) if miter.outputs else set()
    for index, item in zip(outputs, undecided):
        if f"d{index}" not in proven:
            changed.append(item)
    for index, (port, _, _) in zip(port_outputs, ports_to_prove):
        if f"d{index}" not in proven:
            fail(f"output port {port} is not proved unchanged")

    # ------------------------------------------------------------------------
    # Net split
    # ------------------------------------------------------------------------
    splits = find_splits(old, new, old_values, new_values, old_order, old_signature, new_signature, changed)
    overrides = {}
    for new_net, old_net, loads, fixed in splits:
        for load in loads:
            overrides[load] = new_net
    if splits:
        fixed_pins = set().union(*(split[3] for split in splits))
        miter = Miter(overrides, new)
        checks = [(n, o, p) for n, o, p in changed if (o, p) in fixed_pins]
        indices = [miter.compare(old, old.pin_net(o, p), new, new.pin_net(n, p)) for n, o, p in checks]
        folder = args.work / "split"
        folder.mkdir(exist_ok=True)
        proven = miter.prove(folder, args.conflicts)
        changed_by_split = [c for i, c in zip(indices, checks) if f"d{i}" in proven]
        served = {(o, p) for _, o, p in changed_by_split}
        changed = [c for c in changed if (c[1], c[2]) not in served]
    else:
        changed_by_split = []

    # nets whose function the split changes, which the cone copy must not reuse
    affected = set()
    stack = []
    for gate, pin in overrides:
        if not is_sequential(old.cells[gate][0]):
            stack += [old.pin_net(gate, p) for p in old.cells[gate][1] if DIRECTIONS[old.cells[gate][0]].get(p) == "output"]
    while stack:
        net = stack.pop()
        if net in affected:
            continue
        affected.add(net)
        for gate, pin in old.loads[net]:
            if not is_sequential(old.cells[gate][0]):
                stack += [old.pin_net(gate, p) for p in old.cells[gate][1] if DIRECTIONS[old.cells[gate][0]].get(p) == "output"]

    # ------------------------------------------------------------------------
    # Cone copy, repeated until every reused net is proved
    # ------------------------------------------------------------------------
    refused = set()
    for attempt in range(1, 9):
        edit = cone_copy(old, new, old_key, new_key, old_signature, new_signature, old_by_key,
                         old_by_signature, constant_words, old_registers, changed, added, refused, splits, affected)
        claims = sorted(edit["claims"])
        if not claims:
            break
        miter = Miter(overrides, new)
        indices = [miter.compare(old, o, new, n) for n, o in claims]
        folder = args.work / f"cones_{attempt}"
        folder.mkdir(exist_ok=True)
        proven = miter.prove(folder, args.conflicts)
        failed = [claim for index, claim in zip(indices, claims) if f"d{index}" not in proven]
        print(f"cone copy {attempt}: {len(claims)} reused nets, {len(failed)} not proved")
        if not failed:
            break
        refused.update(failed)
    else:
        fail("reused nets still unproved after 8 rounds")

    write_edits(args.out, old, new, edit)
    paired, new_cells, rewires, registers_added = edit["paired"], edit["cells"], edit["rewires"], edit["registers"]
    report = [
        f"old synthesis        {args.old}",
        f"new synthesis        {args.new}",
        f"registers changed    {len({c[0] for c in changed})}",
        f"registers added      {len(added)} {' '.join(added)}",
        f"register inputs proved unchanged by SAT sweep  {len(undecided) - len([c for c in changed if c in undecided])} of {len(undecided)}",
        f"nets split           {len(splits)}, {len(changed_by_split)} register inputs served by the old cones",
        f"gates kept, rewired  {len(paired)}",
        f"gates copied         {len(new_cells)}",
        f"pins rewired         {len(rewires)}",
        f"reused nets proved   {len(edit['claims'])}",
        "",
        "changed register inputs:",
    ] + [f"  {n} {p}" for n, _, p in changed_by_split + changed] + ["", "net splits:"] + \
        [f"  {o} -> new {n}, {len(l)} loads, {len(f)} register inputs" for n, o, l, f in splits] + ["", "copied gates:"] + \
        [f"  {g} {new.cells[g][0]}" for g in sorted(new_cells)] + ["", "rewired pins:"] + \
        [f"  {g} {p}" for g, p, _, _ in rewires]
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report[:9]))


# ============================================================================
# Net split
# ============================================================================
# A change of one enable shows as many changed registers whose old cones
# would still serve if one shared net were replaced by a new one. For each new
# net at the edge of the changed logic, the old nets nearest to it in the
# simulation words are tried: the loads of the old net that feed only changed
# registers are moved to the new net, and the registers that then compute
# their new function are taken out of the cone copy.

def popcount(words):
    return int(numpy.unpackbits(words.view(numpy.uint8)).sum())


def find_splits(old, new, old_values, new_values, old_order, old_signature, new_signature, changed):
    changed_pins = {(o, p) for _, o, p in changed}

    def outputs_of(gate):
        master = old.cells[gate][0]
        return [old.pin_net(gate, p) for p in old.cells[gate][1] if DIRECTIONS[master].get(p) == "output"]

    # nets that an unchanged register, port or macro reads
    starts = [old.root(p) for p in old.outputs]
    for name, (master, _) in old.cells.items():
        if is_sequential(master):
            starts += [old.pin_net(name, p) for p in old.input_pins(name) if (name, p) not in changed_pins]
    needed = old.fan_in(starts)

    # old cone of the changed inputs
    cone = old.fan_in([old.pin_net(o, p) for _, o, p in changed])

    # new nets whose own new logic is at most a few gates
    old_words = set(old_signature.values())

    def novel_gates(net, limit):
        gates = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if new_signature[current] in old_words or current not in new.driver:
                continue
            gate = new.driver[current][0]
            if gate in gates or is_sequential(new.cells[gate][0]):
                continue
            gates.add(gate)
            if len(gates) > limit:
                return None
            stack += [new.pin_net(gate, p) for p in new.input_pins(gate)]
        return gates

    edge = set()
    seen = set()
    stack = [new.pin_net(n, p) for n, _, p in changed]
    while stack:
        net = stack.pop()
        if net in seen or new_signature[net] in old_words:
            continue
        seen.add(net)
        if net not in new.driver:
            continue
        gate = new.driver[net][0]
        if is_sequential(new.cells[gate][0]):
            edge.add(net)
            continue
        inputs = [new.pin_net(gate, p) for p in new.input_pins(gate)]
        if novel_gates(net, 4) is not None:
            edge.add(net)
        stack += inputs

    position = {net: index for index, net in enumerate(old_order)}
    target = {(o, p): new_values[new.pin_net(n, p)] for n, o, p in changed}

    def evaluate(loads, words):
        values = {}
        pending = set()
        for gate, pin in loads:
            if not is_sequential(old.cells[gate][0]):
                pending.update(outputs_of(gate))
        fixed = set()
        for gate, pin in loads:
            if (gate, pin) in target and numpy.array_equal(words, target[(gate, pin)]):
                fixed.add((gate, pin))
        overridden = {(gate, pin) for gate, pin in loads}
        queue = sorted(pending, key=position.get)
        done = set()
        while queue:
            queue.sort(key=position.get)
            net = queue.pop(0)
            if net in done:
                continue
            done.add(net)
            gate, pin = old.driver[net]
            master = old.cells[gate][0]
            inputs = {}
            for p in old.input_pins(gate):
                if (gate, p) in overridden:
                    inputs[p] = words
                else:
                    source = old.pin_net(gate, p)
                    inputs[p] = values.get(source, old_values[source])
            result = eval(FUNCTIONS[(master, pin)], {}, {"v": inputs})
            values[net] = result if isinstance(result, numpy.ndarray) else (ONE if result else ZERO)
            for load_gate, load_pin in old.loads[net]:
                if is_sequential(old.cells[load_gate][0]):
                    if (load_gate, load_pin) in target and numpy.array_equal(values[net], target[(load_gate, load_pin)]):
                        fixed.add((load_gate, load_pin))
                else:
                    queue.extend(outputs_of(load_gate))
        return fixed

    # With every added register at 0 the new logic often reduces to the old,
    # so candidates are ranked on those patterns first.
    mask = ONE.copy()
    for name, (master, pins) in new.cells.items():
        if is_sequential(master) and register_name(name) not in {register_name(x) for x in old.cells if is_sequential(old.cells[x][0])}:
            for pin in pins:
                if DIRECTIONS[master].get(pin) == "output":
                    words = new_values[new.pin_net(name, pin)]
                    mask &= ~words if pin == "Q" else words

    def movable_loads(old_net):
        loads = []
        for gate, pin in old.loads[old_net]:
            if is_sequential(old.cells[gate][0]):
                if (gate, pin) in target:
                    loads.append((gate, pin))
            elif not any(out in needed for out in outputs_of(gate)):
                loads.append((gate, pin))
            elif BUFFER.match(old.cells[gate][0]):
                # behind a shared buffer the loads are moved one by one
                loads += movable_loads(outputs_of(gate)[0])
        return loads

    trials = []
    for new_net in sorted(edge):
        words = new_values[new_net]
        ranked = sorted((n for n in cone if n in old_values and not n.startswith("1'b")),
                        key=lambda n: (popcount((old_values[n] ^ words) & mask),
                                       popcount(old_values[n] ^ words), n))[:24]
        for old_net in ranked:
            loads = movable_loads(old_net)
            if loads:
                fixed = evaluate(loads, words)
                if fixed:
                    trials.append((new_net, old_net, loads, fixed))

    splits = []
    open_pins = set(target)
    used = set()
    while True:
        best = None
        for trial in trials:
            if trial[1] in used:
                continue
            gain = len(trial[3] & open_pins)
            if gain and (best is None or gain > len(best[3] & open_pins)):
                best = trial
        if best is None:
            break
        splits.append((best[0], best[1], best[2], best[3] & open_pins))
        used.add(best[1])
        open_pins -= best[3]
    return splits


def cone_copy(old, new, old_key, new_key, old_signature, new_signature, old_by_key,
              old_by_signature, constant_words, old_registers, changed, added, refused, splits, affected):
    claims = set()

    # an old net of equal structure, or else of equal simulation words, which
    # is then claimed and proved
    def match(new_net):
        key = new_key[new_net]
        found = [n for n in old_by_key.get(key, []) if n not in affected]
        if found:
            return found
        words = new_signature[new_net]
        if words in constant_words:
            return None
        for old_net in old_by_signature.get(words, []):
            if (new_net, old_net) not in refused and old_net not in affected:
                claims.add((new_net, old_net))
                return [old_net]
        return None

    def same(new_net, old_net):
        if old_net in affected:
            return False
        if new_key[new_net] == old_key[old_net]:
            return True
        if new_signature[new_net] == old_signature[old_net] and new_signature[new_net] not in constant_words \
                and (new_net, old_net) not in refused:
            claims.add((new_net, old_net))
            return True
        return False

    # ------------------------------------------------------------------------
    # Pairing
    # ------------------------------------------------------------------------
    # Walking down from a changed register input, a new gate of the same cell
    # as the old gate at the same place keeps the old instance, and only the
    # inputs that differ are rewired. The old gate's output then changes its
    # function, which is allowed only if every old load of it is paired too.
    paired = {}
    paired_back = {}

    def pair(new_net, old_net):
        if same(new_net, old_net):
            return
        if new_net not in new.driver or old_net not in old.driver:
            return
        new_gate, new_pin = new.driver[new_net]
        old_gate, old_pin = old.driver[old_net]
        new_master, old_master = new.cells[new_gate][0], old.cells[old_gate][0]
        if is_sequential(new_master) or is_sequential(old_master):
            return
        if cell_function(new_master) != cell_function(old_master) or new_pin != old_pin:
            return
        if old_gate in paired or new_gate in paired_back:
            return
        paired[old_gate] = new_gate
        paired_back[new_gate] = old_gate
        for pin in new.input_pins(new_gate):
            pair(new.pin_net(new_gate, pin), old.pin_net(old_gate, pin))

    for new_name, old_name, pin in changed:
        pair(new.pin_net(new_name, pin), old.pin_net(old_name, pin))

    changed_pins = {(old_name, pin): new_name for new_name, old_name, pin in changed}

    def outputs_of(netlist, gate):
        master = netlist.cells[gate][0]
        return [netlist.pin_net(gate, p) for p in netlist.cells[gate][1] if DIRECTIONS[master].get(p) == "output"]

    def load_expects(old_gate, load_gate, load_pin):
        new_out = outputs_of(new, paired[old_gate])
        if load_gate in paired:
            return new.pin_net(paired[load_gate], load_pin) in new_out
        if (load_gate, load_pin) in changed_pins:
            return new.pin_net(changed_pins[(load_gate, load_pin)], load_pin) in new_out
        return False

    old_output_nets = {old.root(p) for p in old.outputs}
    while True:
        demoted = set()
        for old_gate in paired:
            for net in outputs_of(old, old_gate):
                if net in old_output_nets or not all(load_expects(old_gate, g, p) for g, p in old.loads[net]):
                    demoted.add(old_gate)
        if not demoted:
            break
        for old_gate in demoted:
            del paired_back[paired[old_gate]]
            del paired[old_gate]

    # ------------------------------------------------------------------------
    # Copy
    # ------------------------------------------------------------------------
    new_cells = {}
    new_nets = set()

    def resolve(net):
        if net.startswith("1'b"):
            return ("const", net[3])
        if net in new.driver and new.driver[net][0] in paired_back:
            gate, pin = new.driver[net]
            return ("old", [old.pin_net(paired_back[gate], pin)])
        found = match(net)
        if found:
            return ("old", found)
        if net not in new.driver:
            fail(f"new net {net} has no driver and no match")
        gate, pin = new.driver[net]
        if is_sequential(new.cells[gate][0]):
            if register_name(gate) in old_registers:
                return ("old", [old.pin_net(old_registers[register_name(gate)], pin)])
            new_nets.add(net)
            return ("new", net)
        if gate not in new_cells:
            new_cells[gate] = None
            new_cells[gate] = {p: resolve(new.pin_net(gate, p)) for p in new.input_pins(gate)}
        new_nets.add(net)
        return ("new", net)

    rewires = []
    for old_gate, new_gate in sorted(paired.items()):
        for pin in new.input_pins(new_gate):
            new_in, old_in = new.pin_net(new_gate, pin), old.pin_net(old_gate, pin)
            target = resolve(new_in)
            if target[0] == "old" and old_in in target[1]:
                continue
            rewires.append((old_gate, pin, old_in, target))
    for new_name, old_name, pin in changed:
        new_in, old_in = new.pin_net(new_name, pin), old.pin_net(old_name, pin)
        target = resolve(new_in)
        if target[0] == "old" and old_in in target[1]:
            continue
        rewires.append((old_name, pin, old_in, target))
    split_gates = set()
    for new_net, old_net, loads, _ in splits:
        target = resolve(new_net)
        for gate, pin in loads:
            if gate in paired:
                fail(f"{gate} is both split and paired")
            split_gates.add(gate)
            rewires.append((gate, pin, old_net, target))
    registers = {}
    for name in added:
        registers[name] = {p: resolve(new.pin_net(name, p)) for p in new.input_pins(name)}
        new_nets.update(outputs_of(new, name))
    return {"paired": paired, "cells": new_cells, "nets": new_nets, "rewires": rewires,
            "registers": registers, "claims": claims}


# ============================================================================
# Edit list
# ============================================================================

def write_edits(path, old, new, edit):
    def old_candidates(nets):
        result = []
        for net in nets:
            if net in ("1'b0", "1'b1"):
                result.append(["const", net[3]])
            else:
                # the flow may have removed synthesis buffers, so the net is
                # also found by name and through the buffers in front of it
                while True:
                    if net in old.inputs:
                        result.append(["port", net])
                        break
                    if net not in old.driver:
                        break
                    gate, pin = old.driver[net]
                    result.append(["inst", gate, pin])
                    result.append(["net", net])
                    if not BUFFER.match(old.cells[gate][0]):
                        break
                    net = old.pin_net(gate, "A")
        return result

    def reference(ref):
        kind, value = ref
        if kind == "const":
            return f"{{const {value}}}"
        if kind == "new":
            return f"{{new {tcl_word(value)}}}"
        return "{old {" + " ".join("{" + " ".join(tcl_word(x) for x in c) + "}" for c in old_candidates(value)) + "}}"

    def outputs(netlist, gate):
        master = netlist.cells[gate][0]
        return " ".join(f"{{{p} {{new {tcl_word(netlist.pin_net(gate, p))}}}}}" for p in netlist.cells[gate][1]
                        if DIRECTIONS[master].get(p) == "output" and netlist.pin_net(gate, p) in edit["nets"])

    lines = ["# Generated by eco/netlist_change.py from the two syntheses", ""]
    lines.append("set eco_new_nets {")
    lines += [f"  {tcl_word(net)}" for net in sorted(edit["nets"])]
    lines.append("}")
    for title, cells in (("eco_new_cells", edit["cells"]), ("eco_new_registers", edit["registers"])):
        lines.append(f"set {title} {{")
        for gate, connections in sorted(cells.items()):
            inputs = " ".join(f"{{{p} {reference(r)}}}" for p, r in connections.items())
            lines.append(f"  {{{tcl_word(gate)} {new.cells[gate][0]} {{{inputs} {outputs(new, gate)}}}}}")
        lines.append("}")
    lines.append("set eco_rewires {")
    for gate, pin, old_in, target in edit["rewires"]:
        lines.append(f"  {{{tcl_word(gate)} {pin} {reference(('old', [old_in]))} {reference(target)}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")


def tcl_word(text):
    return "{" + text + "}"


if __name__ == "__main__":
    main()
