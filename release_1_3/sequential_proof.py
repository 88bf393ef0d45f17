#!/usr/bin/env python3
# ============================================================================
# sequential_proof.py : release 1.3 netlist proved against release 1.2
# ============================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBRARY = ROOT / "build" / "platform" / "asap7" / "lib" / "NLDM"
MACRO = "fakeregfile_64x64"

CLOCKS = {"core_clk": "core", "pkt_clk": "pkt"}
FUNCTIONAL_ZERO = ("scan_en", "test_mode")

# Release 1.3 changes what a reset does to a command that is crossing (HDMC
# Interface, section 5): a core reset no longer loads the readback word, and a
# pkt reset drops a waiting readback. From a start at which a readback can
# reach the core within the depth, 1.2 and 1.3 therefore differ after a reset,
# as intended, and --hold-resets keeps both resets high after the sequence.
# The bench runs core_reset_readback and pkt_reset_readback check those cases.
RESETS = ("core_rst_n", "pkt_rst_n")

# Both resets are held low for 80 steps, each with a core_clk edge and every
# third with a pkt_clk edge as well: 80 core cycles and 27 pkt cycles, the
# minimum lengths of HDMC Specification, section 7.3. The synchronizers have
# asserted both resets by the fourth step, and the compare starts there.
RESET_STEPS = 80
PKT_EVERY = 3
COMPARE_FROM = 4

# Each register write after the reset gets 60 more steps: ready rises by the
# sixth pkt_clk edge, and the three words, the crossing and the status word
# take about 15 pkt_clk edges.
WRITE_STEPS = 60
SEQUENCE = {
    "core_rst_n": "!resetting",
    "pkt_rst_n": "!resetting",
    "cmd_in_valid": "sending",
    "cmd_in_data": "word",
    "cmd_out_ready": "1'b1",
}

FLOP = re.compile(r"^(DFFHQN|DFFHQ|SDFH)x\d+_ASAP7_75t_(R|L|SL|SRAM)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL|SRAM)$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_(R|L|SL|SRAM)$")
INVERTER = re.compile(r"^INV\w+_ASAP7_75t_(R|L|SL|SRAM)$")
OTHER_SEQUENTIAL = re.compile(r"^(DFFL|SDFL|DHL|DLL|DFFASR)\w*_ASAP7")
MACRO_CLOCK_PINS = ("rclk", "wclk")
STATE = "proof_state"


class ProofError(Exception):
    pass


def finish(result_file, line, details=()):
    text = "\n".join([line, *details]) + "\n"
    result_file.parent.mkdir(parents=True, exist_ok=True)
    result_file.write_text(text)
    print(text, end="")
    sys.exit(0 if line.startswith("proof-1.3: PASS") else 1)


# ============================================================================
# Netlist structure
# ============================================================================

INSTANCE = re.compile(r"^  ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$.\[\]]*) ?\($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*$|^module |^endmodule|^\s*\(\*.*\*\)$|^/\*.*\*/$|^  (input|output|inout|wire) .*;$|^  \);$")


def plain(net):
    return net.strip().lstrip("\\").strip()


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [plain(part) for part in expression[1:-1].split(" , ")]
    return [plain(expression)]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.loads = {}
        self.driver = {}
        current = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not (INSTANCE.match(line) or PIN.match(line) or DECLARATION.match(line)):
                raise ProofError(f"{path} line {number} not read: {line.strip()[:60]}")
            match = INSTANCE.match(line)
            if match:
                current = plain(match.group(2))
                self.cells[current] = (match.group(1), {})
                continue
            if current is None:
                continue
            match = PIN.match(line)
            if match:
                self.cells[current][1][match.group(1)] = match.group(2)
            elif line.strip() == ");":
                current = None
        for name, (master, pins) in self.cells.items():
            for pin, expression in pins.items():
                for net in nets_of(expression):
                    if pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L") or pin == "rdata_out":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))

    def census(self):
        counts = {"flops": 0, "scan flops": 0, "clock gates": 0, "macros": 0}
        for master, _ in self.cells.values():
            if FLOP.match(master):
                counts["flops"] += 1
                if master.startswith("SDFH"):
                    counts["scan flops"] += 1
            elif CLOCK_GATE.match(master):
                counts["clock gates"] += 1
            elif master == MACRO:
                counts["macros"] += 1
        return counts

    # Every clock pin must reach a clock port through buffers and clock gates
    # alone, and a clock net must feed nothing but clock pins, buffers and
    # gates. The edge model below rests on both.
    def check_clocks(self):
        errors = []
        domains = {}
        for name, (master, pins) in sorted(self.cells.items()):
            if OTHER_SEQUENTIAL.match(master):
                errors.append(f"{name} is {master}, which the proof does not model")
            if FLOP.match(master) or CLOCK_GATE.match(master):
                clock_pins = ["CLK"]
            elif master == MACRO:
                clock_pins = list(MACRO_CLOCK_PINS)
            else:
                continue
            for pin in clock_pins:
                net = plain(pins.get(pin, ""))
                seen = set()
                while net not in CLOCKS and net in self.driver and net not in seen:
                    seen.add(net)
                    source, source_pin = self.driver[net]
                    source_master, source_pins = self.cells[source]
                    if BUFFER.match(source_master) and source_pin == "Y":
                        net = plain(source_pins["A"])
                    elif CLOCK_GATE.match(source_master) and source_pin == "GCLK":
                        net = plain(source_pins["CLK"])
                    else:
                        break
                if net not in CLOCKS:
                    errors.append(f"{name} {pin} is not clocked from a clock port through buffers and gates")
                else:
                    domains[CLOCKS[net]] = domains.get(CLOCKS[net], 0) + 1
        clock_nets = set(CLOCKS)
        pending = list(CLOCKS)
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if BUFFER.match(master) and pin == "A":
                    following = plain(pins["Y"])
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    following = plain(pins["GCLK"])
                elif (FLOP.match(master) and pin == "CLK") or (master == MACRO and pin in MACRO_CLOCK_PINS):
                    continue
                else:
                    errors.append(f"clock net {net} reaches {name} pin {pin}")
                    continue
                if following not in clock_nets:
                    clock_nets.add(following)
                    pending.append(following)
        return domains, errors

    # flop whose output reaches the net through buffers and inverters, and
    # whether it arrives inverted against the value that the flop holds
    def flop_source(self, net):
        inverted = False
        for _ in range(8):
            if net not in self.driver:
                return None
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            if FLOP.match(master):
                return cell, inverted ^ (pin == "QN")
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = plain(pins["A"])
            else:
                return None
        return None

    def register(self, text):
        for name, (master, _) in sorted(self.cells.items()):
            if FLOP.match(master) and name.split("$")[0] == text:
                return name
        return None


# The changed copy takes an inverter in front of D of one flop
def mutate(source, target, register):
    lines = source.read_text().splitlines()
    inside = False
    done = False
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            inside = plain(match.group(2)) == register
            continue
        if inside and line.startswith("    .D("):
            net = PIN.match(line).group(2)
            lines[index] = line.replace(f".D({net})", ".D(proof_mutant)")
            done = True
            inside = False
    if not done:
        raise ProofError(f"no D pin found on {register}")
    end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = ["  wire proof_mutant;",
                      "  INVx1_ASAP7_75t_R proof_mutant_inverter (",
                      f"    .A({net}),",
                      "    .Y(proof_mutant)",
                      "  );"]
    target.write_text("\n".join(lines) + "\n")


# ============================================================================
# Cell models
# ============================================================================

# One step of the model is one set of simultaneous rising clock edges, and a
# clock net is 1 in a step in which its clock rises. A flop takes D in a step
# in which its clock net is 1. The clock gate is a latch on ENA | SE that is
# open while CLK is low, with GCLK = CLK & latch: the latch holds the value
# of ENA | SE from just before the edge, which is that of the step, so GCLK
# rises exactly in the steps in which CLK rises and ENA | SE is 1.

def cell_models(masters):
    text = []
    for master in sorted(masters):
        if master.startswith("DFFHQN"):
            text.append(f"module {master} (input CLK, input D, output QN);\n"
                        f"  reg {STATE} = 1'b0;\n"
                        f"  always @($global_clock) if (CLK) {STATE} <= D;\n"
                        f"  assign QN = ~{STATE};\n"
                        "endmodule\n")
        elif master.startswith("DFFHQ"):
            text.append(f"module {master} (input CLK, input D, output Q);\n"
                        f"  reg {STATE} = 1'b0;\n"
                        f"  always @($global_clock) if (CLK) {STATE} <= D;\n"
                        f"  assign Q = {STATE};\n"
                        "endmodule\n")
        elif master.startswith("SDFH"):
            text.append(f"module {master} (input CLK, input D, input SE, input SI, output QN);\n"
                        f"  reg {STATE} = 1'b0;\n"
                        f"  always @($global_clock) if (CLK) {STATE} <= SE ? SI : D;\n"
                        f"  assign QN = ~{STATE};\n"
                        "endmodule\n")
        elif master.startswith("ICG"):
            text.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                        "  assign GCLK = CLK & (ENA | SE);\n"
                        "endmodule\n")
    return "\n".join(text)


def combinational_libraries():
    return sorted(str(path) for path in LIBRARY.glob("*_SS_*.lib*")
                  if "_SEQ_" not in path.name and "FAKE" not in path.name)


# ============================================================================
# Tool runs
# ============================================================================

def run(command, log, timeout, cwd):
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None
    return status


def start(command, log, cwd):
    output = open(log, "w")
    return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                            start_new_session=True)


def stop(process):
    if process.poll() is None:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()


# The old flops are seen as outputs, and each new flop is cut into the value
# that it holds (an output) and the value that its readers get (an input).
def design_script(netlist, name, models, work):
    libraries = " ".join(combinational_libraries())
    expose = "expose" if name == "hdmc_old" else "expose -cut"
    return f"""read_verilog -formal {models}
read_liberty -ignore_miss_func {libraries}
read_liberty -lib {LIBRARY / (MACRO + '.lib')}
read_verilog {netlist}
hierarchy -check -top hdmc
proc
flatten -noscopeinfo
expose -evert t:{MACRO}
{expose} w:*.{STATE}
rename hdmc {name}
opt_clean
tee -q -o {work / (name + '_ports.txt')} portlist {name}
write_rtlil {work / (name + '.il')}
"""


def read_ports(path):
    ports = {}
    for line in path.read_text().splitlines()[1:]:
        direction, width, name = line.split()
        high, low = width[1:-1].split(":")
        ports[name] = (direction, int(high) - int(low) + 1)
    return ports


def flop_ports(ports):
    return {name: value for name, value in ports.items()
            if name.endswith(f".{STATE}") or name.endswith(f".{STATE}.i")}


def block_ports(ports):
    return {name: value for name, value in ports.items() if name not in flop_ports(ports)}


# Flops of equal register name, each name once in each netlist. Renamed
# flops stay apart, because a merged U would make the bounded check show the
# pre-selected base word fresh at every weight write, which slows it down.
def flop_pairs(old, new, excluded):
    def by_register(netlist):
        names = {}
        for name, (master, _) in netlist.cells.items():
            if FLOP.match(master):
                names.setdefault(name.split("$")[0], []).append(name)
        return {key: cells[0] for key, cells in names.items() if len(cells) == 1}

    old_names, new_names = by_register(old), by_register(new)
    return sorted((old_names[key], new_names[key]) for key in set(old_names) & set(new_names)
                  if group(key) not in excluded)


def group(register):
    return re.sub(r"\[\d+\]", "", register.split("$")[0])


# ============================================================================
# Miter
# ============================================================================

# Each step of the miter is one set of clock edges, as in the cell models.
# After the reset sequence, each new flop of a matched pair reads the old
# flop's value, and the pair's own values are compared. While every pair
# agrees, the new design sees exactly the values that it would hold itself,
# so a port compare is taken only then: a disagreeing pair is reported as
# such and dropped from the merge, and a port compare that fails with every
# pair in agreement is a counterexample of the netlists themselves.

def identifier(name):
    return "\\" + name + " "


def label(name):
    return re.sub(r"\W", "_", name)


def miter_text(ports, new_ports, pairs, writes, hold_resets=False):
    inputs = []
    wires = []
    logic = []
    old_connect = []
    new_connect = []
    compares = []
    macros = sorted({name.rsplit(".", 1)[0] for name in ports if "." in name})

    # ports of the block
    for name, (direction, width) in sorted(ports.items()):
        if "." in name:
            continue
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name in CLOCKS:
                value = f"{CLOCKS[name]}_tick"
            elif name in FUNCTIONAL_ZERO:
                value = f"{width}'d0"
            elif hold_resets and name in RESETS:
                value = f"prefix ? {SEQUENCE[name]} : 1'b1"
            else:
                inputs.append(f"  input {vector}{name},")
                zero = f"{width}'d0"
                value = f"prefix ? {SEQUENCE.get(name, zero)} : {name}"
            old_connect.append(f"    .{name}({value}),")
            new_connect.append(f"    .{name}({value}),")
        else:
            wires.append(f"  wire {vector}old_{name};")
            wires.append(f"  wire {vector}new_{name};")
            old_connect.append(f"    .{name}(old_{name}),")
            new_connect.append(f"    .{name}(new_{name}),")
            compares.append((f"port {name}", width, f"old_{name} ^ new_{name}"))

    # macros
    for index, macro in enumerate(macros):
        read = f"read_{index}"
        base = label(macro)
        inputs.append(f"  input [63:0] {read},")
        logic.append(f"  reg [63:0] {read}_q = 64'd0;")
        logic.append(f"  always @($global_clock) if (old_{base}_rclk) {read}_q <= prefix ? 64'd0 : {read};")
        for name, (direction, width) in sorted(ports.items()):
            if not name.startswith(macro + "."):
                continue
            pin = name.rsplit(".", 1)[1]
            if direction == "input":
                old_connect.append(f"    .{identifier(name)}({read}_q),")
                new_connect.append(f"    .{identifier(name)}({read}_q),")
                continue
            vector = f"[{width - 1}:0] " if width > 1 else ""
            short = pin.split("_")[0]
            wires.append(f"  wire {vector}old_{base}_{short};")
            wires.append(f"  wire {vector}new_{base}_{short};")
            old_connect.append(f"    .{identifier(name)}(old_{base}_{short}),")
            new_connect.append(f"    .{identifier(name)}(new_{base}_{short}),")
        read_event = f"old_{base}_rclk & old_{base}_ren"
        write_event = f"old_{base}_wclk & old_{base}_wen"
        compares += [
            (f"{macro}.rclk", 1, f"old_{base}_rclk ^ new_{base}_rclk"),
            (f"{macro}.ren_in at a read clock", 1, f"old_{base}_rclk & (old_{base}_ren ^ new_{base}_ren)"),
            (f"{macro}.raddr_in at a read", 6, f"{{6{{{read_event}}}}} & (old_{base}_raddr ^ new_{base}_raddr)"),
            (f"{macro}.wclk", 1, f"old_{base}_wclk ^ new_{base}_wclk"),
            (f"{macro}.wen_in at a write clock", 1, f"old_{base}_wclk & (old_{base}_wen ^ new_{base}_wen)"),
            (f"{macro}.waddr_in at a write", 6, f"{{6{{{write_event}}}}} & (old_{base}_waddr ^ new_{base}_waddr)"),
            (f"{macro}.wdata_in at a write", 64, f"{{64{{{write_event}}}}} & (old_{base}_wdata ^ new_{base}_wdata)"),
            (f"{macro}.wmask_in at a write", 64, f"{{64{{{write_event}}}}} & (old_{base}_wmask ^ new_{base}_wmask)"),
        ]

    # flops
    merged = {new: index for index, (_, new) in enumerate(pairs)}
    count = max(1, len(pairs))
    wires.append(f"  wire [{count - 1}:0] old_pair;")
    wires.append(f"  wire [{count - 1}:0] new_pair;")
    for index, (old, _) in enumerate(pairs):
        old_connect.append(f"    .{identifier(old + '.' + STATE)}(old_pair[{index}]),")
    own = 0
    for name, (direction, _) in sorted(flop_ports(new_ports).items()):
        if direction != "output":
            continue
        cell = name[:-len(STATE) - 1]
        if cell in merged:
            index = merged[cell]
            new_connect.append(f"    .{identifier(name)}(new_pair[{index}]),")
            new_connect.append(f"    .{identifier(name + '.i')}(prefix ? new_pair[{index}] : old_pair[{index}]),")
        else:
            wires.append(f"  wire new_own_{own};")
            new_connect.append(f"    .{identifier(name)}(new_own_{own}),")
            new_connect.append(f"    .{identifier(name + '.i')}(new_own_{own}),")
            own += 1

    outputs = [f"  output [{count - 1}:0] pair_differs,"]
    names = [("pair_differs", "pair")]
    asserts = []
    for index, (name, width, expression) in enumerate(compares):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        outputs.append(f"  output {vector}differs_{index},")
        logic.append(f"  assign differs_{index} = {{{width}{{compare & pairs_agree}}}} & ({expression});")
        asserts.append(f"  always @* check_{index}: assert (~|differs_{index});")
        names.append((f"differs_{index}", name))

    words = [word for address, value in writes
             for word in (0x1A00 | address, value >> 16, value & 0xFFFF)]
    cases = "\n".join(f"      4'd{index}: word = 16'h{word:04x};" for index, word in enumerate(words))
    total = RESET_STEPS + WRITE_STEPS * len(writes)

    text = f"""module proof_miter (
  input core_edge,
  input pkt_edge,
{chr(10).join(inputs)}
{chr(10).join(outputs)[:-1]}
);

  // reset sequence and register writes
  reg [8:0] prefix_step = 9'd0;
  reg [1:0] prefix_phase = 2'd0;
  wire prefix = prefix_step != 9'd{total};
  wire resetting = prefix_step < 9'd{RESET_STEPS};
  wire compare = prefix_step >= 9'd{COMPARE_FROM};

  always @($global_clock) begin
    if (prefix) begin
      prefix_step <= prefix_step + 9'd1;
      prefix_phase <= prefix_phase == 2'd{PKT_EVERY - 1} ? 2'd0 : prefix_phase + 2'd1;
    end
  end

  reg [3:0] words_sent = 4'd0;
  reg [3:0] answers = 4'd0;
  reg answer_bad = 1'b0;
  wire sending = prefix & ~resetting & words_sent != 4'd{len(words)};
  reg [15:0] word;

  always @* begin
    case (words_sent)
{cases}
      default: word = 16'h0000;
    endcase
  end

  always @($global_clock) begin
    if (prefix && pkt_tick && sending && old_cmd_in_ready)
      words_sent <= words_sent + 4'd1;
    if (prefix && pkt_tick && old_cmd_out_valid) begin
      answers <= answers + 4'd1;
      answer_bad <= answer_bad | old_cmd_out_data[15:8] != 8'h15 | old_cmd_out_data[7:0] != 8'h00;
    end
  end

  always @* if (prefix_step == 9'd{total - 1}) check_write: assert (answers == 4'd{len(writes)} && !answer_bad);

  // clock edges
  // A pkt_clk edge needs two core_clk edges since the one before, because
  // the pkt_clk period is more than twice that of core_clk.
  reg [1:0] core_since_pkt = 2'd2;
  wire pkt_tick = prefix ? prefix_phase == 2'd0 : pkt_edge & core_since_pkt == 2'd2;
  wire core_tick = prefix | core_edge | ~pkt_tick;

  always @($global_clock) begin
    if (pkt_tick)
      core_since_pkt <= 2'd0;
    else if (core_tick && core_since_pkt != 2'd2)
      core_since_pkt <= core_since_pkt + 2'd1;
  end

{chr(10).join(wires)}

  // matched flops
  reg pairs_held = 1'b1;
  wire pairs_agree = pairs_held & ~(|pair_differs);

  assign pair_differs = prefix ? {count}'d0 : old_pair ^ new_pair;

  always @($global_clock) pairs_held <= pairs_agree;

  hdmc_old old_design (
{chr(10).join(old_connect)[:-1]}
  );

  hdmc_new new_design (
{chr(10).join(new_connect)[:-1]}
  );

  // macro read data and compares
{chr(10).join(logic)}

{chr(10).join(asserts)}

endmodule
"""
    return text, names


def miter_script(work, steps):
    return f"""read_rtlil {work / 'hdmc_old.il'}
read_rtlil {work / 'hdmc_new.il'}
read_verilog -formal {work / 'miter.v'}
hierarchy -check -top proof_miter
proc
flatten -noscopeinfo
opt_clean
chformal -lower
sim -n {steps // 2} -w -assert proof_miter
chformal -remove
opt -fast
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit -map {work / 'miter.aim'} {work / 'miter.aig'}
"""


# ============================================================================
# Map and counterexample
# ============================================================================

def read_map(path):
    inputs, outputs, latches = {}, {}, {}
    for line in path.read_text().splitlines():
        kind, index, bit, name = line.split(maxsplit=3)
        table = {"input": inputs, "output": outputs, "latch": latches, "invlatch": latches}.get(kind)
        if table is not None:
            table[int(index)] = (name, int(bit), kind == "invlatch")
    return inputs, outputs, latches


def read_counterexample(path):
    values = {}
    failing = None
    for line in path.read_text().splitlines():
        if line.startswith("# FALSIFYING OUTPUTS:"):
            failing = int(line.split(":")[1].split()[0][2:])
        match = re.match(r"^(pi|lo)(\d+)@(\d+)=([01])$", line)
        if match:
            values[(match.group(1), int(match.group(2)), int(match.group(3)))] = int(match.group(4))
    return failing, values


# The edges of each step, from the free edge inputs and the spacing counter
# as the miter forms them
def trace_edges(values, inputs, latches, frames):
    by_name = {(name, bit): index for index, (name, bit, _) in inputs.items()}
    since = 0
    for name, bit, inverted in latches.values():
        if name == "core_since_pkt" and inverted:
            since |= 1 << bit
    edges = []
    for frame in range(frames):
        core_edge = values.get(("pi", by_name.get(("core_edge", 0), -1), frame), 0)
        pkt_edge = values.get(("pi", by_name.get(("pkt_edge", 0), -1), frame), 0)
        pkt = bool(pkt_edge and since == 2)
        core = bool(core_edge or not pkt)
        edges.append((core, pkt))
        if pkt:
            since = 0
        elif core and since != 2:
            since += 1
    return edges


# Steps that hold at least the given number of core_clk edges: at most
# every third step is one of pkt_clk alone.
def steps_for(cycles):
    steps = cycles
    while steps - (steps + 2) // 3 < cycles:
        steps += 1
    return steps


def failing_output(work, counterexample):
    inputs, outputs, latches = read_map(work / "miter.aim")
    failing, values = read_counterexample(counterexample)
    if failing is None or failing not in outputs:
        raise ProofError(f"counterexample not readable ({counterexample})")
    frame = max((key[2] for key in values if key[0] == "pi"), default=0)
    return outputs[failing], frame, values, inputs, latches


def failure_lines(work, names, counterexample, described=None):
    (port, bit, _), frame, values, inputs, latches = failing_output(work, counterexample)
    edges = trace_edges(values, inputs, latches, frame + 1)
    core_cycles = sum(1 for core, _ in edges if core)
    pkt_cycles = sum(1 for _, pkt in edges if pkt)
    described = described or f"{dict(names)[port]} bit {bit}"
    lines = [f"proof-1.3: FAIL counterexample: {described} differs at step {frame} "
             f"after the reset sequence, after {core_cycles} core_clk and {pkt_cycles} pkt_clk edges"]
    active = {}
    for (kind, index, step), value in values.items():
        if kind == "pi" and value and index in inputs:
            name = inputs[index][0]
            if name not in ("core_edge", "pkt_edge") and not name.startswith("read_"):
                active.setdefault(step, set()).add(f"{name}[{inputs[index][1]}]")
    for step in range(frame + 1):
        core, pkt = edges[step]
        clocks = "+".join(name for name, edge in (("core", core), ("pkt", pkt)) if edge)
        ones = " ".join(sorted(active.get(step, []))[:12]) or "-"
        lines.append(f"  step {step:3d} {clocks:8s} inputs at 1: {ones}")
    lines.append(f"  trace {counterexample}")
    return lines


def prefix_failure(work, names):
    log = (work / "miter.log").read_text()
    if "Assertion proof_miter.check_write" in log:
        return "the register writes after the reset were not all answered with status OK"
    match = re.search(r"Assertion proof_miter\.check_(\d+)", log)
    if not match:
        return None
    cycles = re.findall(r"Simulating cycle (\d+)\.", log[:log.find("Failed assertion")])
    step = cycles[-1] if cycles else "?"
    return f"{dict(names)['differs_' + match.group(1)]} differs at step {step} of the reset sequence"


# ============================================================================
# Main
# ============================================================================

def register_write(text):
    address, value = text.split("=")
    return int(address, 16), int(value, 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=Path, help="synthesis of release 1.2")
    parser.add_argument("--new", required=True, type=Path, help="synthesis of release 1.3")
    parser.add_argument("--depth", type=int, default=20, help="core_clk cycles after the reset for the bounded check")
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for the whole run")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--mutate", metavar="REGISTER", help="flop of the new netlist that gets an inverter on D")
    parser.add_argument("--conflicts", type=int, default=1000, help="conflict limit of one induction query")
    parser.add_argument("--write", action="append", default=[], type=register_write, metavar="ADDRESS=VALUE",
                        help="register write sent on the packet channel after the reset, in hexadecimal")
    parser.add_argument("--unmerge", action="append", default=[], metavar="REGISTER",
                        help="register, without bit index, whose flops are never merged")
    parser.add_argument("--hold-resets", action="store_true",
                        help="hold core_rst_n and pkt_rst_n high after the reset sequence")
    args = parser.parse_args()
    began = time.monotonic()
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    result = work / "result.txt"
    details = []

    def remaining():
        return args.timeout - (time.monotonic() - began)

    try:
        # --------------------------------------------------------------------
        # Inputs
        # --------------------------------------------------------------------
        for path in (args.old, args.new, LIBRARY / (MACRO + ".lib")):
            if not path.is_file():
                raise ProofError(f"missing {path}")
        if not combinational_libraries():
            raise ProofError(f"no Liberty files in {LIBRARY}")
        details += [f"old netlist  {args.old}", f"new netlist  {args.new}"]

        old = Netlist(args.old)
        new_path = args.new
        if args.mutate:
            register = Netlist(args.new).register(args.mutate)
            if register is None:
                raise ProofError(f"no flop {args.mutate} in {args.new}")
            new_path = work / "new_mutant.v"
            mutate(args.new, new_path, register)
            details.append(f"changed copy {new_path}, inverter on D of {register}")
        new = Netlist(new_path)

        # --------------------------------------------------------------------
        # Structure
        # --------------------------------------------------------------------
        for title, netlist in (("old", old), ("new", new)):
            counts = netlist.census()
            domains, errors = netlist.check_clocks()
            if errors:
                raise ProofError(f"{title} netlist: {len(errors)} clock errors: " + "; ".join(errors[:5]))
            if counts["macros"] == 0 or counts["flops"] == 0:
                raise ProofError(f"{title} netlist holds no flops or no macros")
            details.append(f"{title} cells {len(netlist.cells)}, flops {counts['flops']} "
                           f"(scan flops {counts['scan flops']}), clock gates {counts['clock gates']}, "
                           f"macros {counts['macros']}, clock pins on core_clk {domains.get('core', 0)} "
                           f"and on pkt_clk {domains.get('pkt', 0)}")
        masters = {master for netlist in (old, new) for master, _ in netlist.cells.values()
                   if FLOP.match(master) or CLOCK_GATE.match(master)}
        models = work / "cells.v"
        models.write_text(cell_models(masters))

        # --------------------------------------------------------------------
        # Models of both netlists
        # --------------------------------------------------------------------
        runs = []
        for title, path in (("hdmc_old", args.old), ("hdmc_new", new_path)):
            script = work / f"{title}.ys"
            script.write_text(design_script(path.resolve(), title, models, work))
            runs.append((title, start(["yosys", "-q", "-l", str(work / f"{title}.log"), str(script)],
                                      work / f"{title}.out", work)))
        for title, process in runs:
            try:
                status = process.wait(timeout=max(1, remaining()))
            except subprocess.TimeoutExpired:
                for _, other in runs:
                    stop(other)
                raise ProofError(f"timeout reading the netlists after {args.timeout} s")
            if status != 0:
                raise ProofError(f"yosys failed on {title}, see {work / (title + '.log')}")
        old_ports = read_ports(work / "hdmc_old_ports.txt")
        new_ports = read_ports(work / "hdmc_new_ports.txt")
        if block_ports(old_ports) != block_ports(new_ports):
            differ = sorted(set(block_ports(old_ports).items()) ^ set(block_ports(new_ports).items()))
            raise ProofError("ports differ: " + " ".join(name for name, _ in differ[:10]))

        # --------------------------------------------------------------------
        # Miter, reset sequence and checks
        # --------------------------------------------------------------------
        # A pair that disagrees is dropped and the miter made again
        # A merged flop that drives an output port shows the old value there,
        # so its disagreement is the port's.
        driving = {}
        for name, (direction, width) in block_ports(new_ports).items():
            if direction == "output" and "." not in name:
                for bit in range(width):
                    source = new.flop_source(f"{name}[{bit}]" if width > 1 else name)
                    if source:
                        driving[source[0]] = f"{name}[{bit}]" if width > 1 else name
        written = "".join(f" and a write of 0x{value:x} to register 0x{address:02x}" for address, value in args.write)
        excluded = set(args.unmerge)
        steps = steps_for(args.depth)
        for attempt in range(6):
            pairs = flop_pairs(old, new, excluded)
            text, names = miter_text(block_ports(old_ports), new_ports, pairs, args.write, args.hold_resets)
            (work / "miter.v").write_text(text)
            (work / "miter.ys").write_text(miter_script(work, RESET_STEPS + WRITE_STEPS * len(args.write)))
            status = run(["yosys", "-l", str(work / "miter.log"), str(work / "miter.ys")],
                         work / "miter.out", max(1, remaining()), work)
            if status is None:
                raise ProofError(f"timeout building the miter after {args.timeout} s")
            if status != 0:
                reset_failure = prefix_failure(work, names)
                if reset_failure and reset_failure.startswith("the register writes"):
                    raise ProofError(reset_failure)
                if reset_failure:
                    raise ProofError(f"counterexample: {reset_failure} (from the all-zero state, "
                                     f"resets low, other inputs 0)")
                raise ProofError(f"yosys failed on the miter, see {work / 'miter.log'}")
            inputs, outputs, latches = read_map(work / "miter.aim")

            # Signal correspondence and the bounded check run side by side.
            # The bounded check reads the miter itself and not the reduced
            # one, so that its verdict rests on no reduction.
            induction = start(["yosys-abc", "-c",
                               f"&r {work / 'miter.aig'}; &ps; &scorr -C {args.conflicts} -v; &ps; &put; "
                               f"scleanup; print_stats"], work / "induction.log", work)
            bounded = start(["yosys-abc", "-c",
                             f"read_aiger {work / 'miter.aig'}; print_stats; "
                             f"bmc3 -F {steps + 1} -T {int(max(1, remaining() - 20))} -v; "
                             f"write_cex -n {work / 'counterexample.txt'}"], work / "bounded.log", work)
            induction_verdict = None
            bounded_verdict = None
            disagreeing = None
            while remaining() > 0 and induction_verdict != "pass" and disagreeing is None \
                    and (induction_verdict is None or bounded_verdict is None):
                if bounded_verdict is None and bounded.poll() is not None:
                    log = (work / "bounded.log").read_text()
                    if "was asserted in frame" in log:
                        (port, bit, _), frame, _, _, _ = failing_output(work, work / "counterexample.txt")
                        described = None
                        if port == "pair_differs":
                            disagreeing = pairs[bit]
                            if disagreeing[1] not in driving:
                                break
                            described = f"port {driving[disagreeing[1]]} (flop {disagreeing[1]})"
                        stop(induction)
                        lines = failure_lines(work, names, work / "counterexample.txt", described)
                        finish(result, lines[0], lines[1:] + details)
                    match = re.search(r"No output asserted in (\d+) frames", log)
                    bounded_verdict = "pass" if match and int(match.group(1)) >= steps + 1 else "undecided"
                if induction_verdict is None and induction.poll() is not None:
                    log = (work / "induction.log").read_text()
                    match = re.findall(r"lat =\s*(\d+)\s+and =\s*(\d+)", log)
                    induction_verdict = "pass" if match and match[-1] == ("0", "0") else "undecided"
                time.sleep(2)
            stop(induction)
            stop(bounded)
            if disagreeing is None:
                break
            excluded.add(group(disagreeing[1]))
            details.append(f"flop pair {disagreeing[1]} disagrees, {group(disagreeing[1])} dropped from the merge")
        else:
            raise ProofError("flop pairs kept disagreeing after 6 attempts")

        # --------------------------------------------------------------------
        # Verdict
        # --------------------------------------------------------------------
        elapsed = time.monotonic() - began
        details += [f"miter: {len(inputs)} inputs, {len(outputs)} compared bits, {len(latches)} flops, "
                    f"{len(pairs)} flop pairs merged after the reset sequence",
                    f"induction: {induction_verdict or 'timeout'}; bounded check of {steps} steps: "
                    f"{bounded_verdict or 'timeout'}; {elapsed:.0f} s"]
        if induction_verdict == "pass":
            held = ", both resets held high after it" if args.hold_resets else ""
            finish(result, "proof-1.3: PASS proved (induction: signal correspondence from the state after "
                           f"the reset sequence{held})", details)
        if bounded_verdict == "pass":
            held = ", both resets held high after it" if args.hold_resets else ""
            finish(result, f"proof-1.3: PASS bounded to {args.depth} cycles of core_clk after the reset "
                           f"sequence{written}{held} ({steps} steps of either clock) from the all-zero state", details)
        log = (work / "bounded.log").read_text() if (work / "bounded.log").exists() else ""
        reached = [int(frame) + 1 for frame in re.findall(r"^\s*(\d+) \+ :", log, re.M)]
        frames = f", bounded check clean for {max(reached) - 1} of {steps} steps" if reached else ""
        finish(result, f"proof-1.3: FAIL undecided/timeout after {elapsed:.0f} s{frames}", details)
    except ProofError as error:
        finish(result, f"proof-1.3: FAIL {error}", details)
    except Exception as error:
        finish(result, f"proof-1.3: FAIL internal error {error!r}", details)


if __name__ == "__main__":
    main()
