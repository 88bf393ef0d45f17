#!/usr/bin/env python3
# ============================================================================
# run.py : scan shift simulation of a stitched netlist in Icarus
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
RESULTS = ROOT / "build/orfs/results/asap7/hdmc/base"
BENCH = ROOT / "tests/scan/hdmc_scan_tb.sv"
MACRO_MODEL = ROOT / "sim/fakeregfile_64x64.sv"
TOP = "hdmc_scan_tb"

CHAINS = 8
PKT_CHAIN = 7
WALK = "0" * 16 + "1" + "0" * 15
PERIOD = "0011"

# The Liberty reader leaves out the clock gate, whose state table it cannot
# read, so the gate is modelled here. Flops from the Liberty models update by
# nonblocking assignment, so gated and buffered clocks cause no race.
ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def finish(passed, reason=""):
    print("scan-shift: PASS" if passed else f"scan-shift: FAIL ({reason})")
    sys.exit(0 if passed else 1)


def run(command, log, timeout, cwd=None):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        finish(False, f"{command[0]} took over {timeout} s")
    except OSError as error:
        finish(False, f"{command[0]}: {error}")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0:
        print((done.stdout + done.stderr)[-3000:])
        finish(False, f"{command[0]} exit {done.returncode}, see {log}")
    return done.stdout


# ============================================================================
# Netlist
# ============================================================================

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    instances = {}
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        if statement.startswith("assign"):
            match = re.fullmatch(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s?|\S+)", statement)
            if not match:
                raise ValueError(f"unparsed assign: {statement[:80]}")
            aliases.append((plain(match[1]), plain(match[2])))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match[3]):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = plain(net)
        instances[plain(match[2])] = (match[1], pins)
    return instances, aliases


def port_directions(models):
    directions = {}
    for name, body in re.findall(r"^module (\S+)\(.*?\);(.*?)^endmodule", models, flags=re.S | re.M):
        directions[name] = dict((pin, kind) for kind, pin in re.findall(r"^\s*(input|output)\s+(\w+);", body, flags=re.M))
    return directions


# The chain from scan_in[i] is followed through buffers and inverters to the
# single scan input that it reaches, and from that flop's output onwards.
def trace(index, instances, loads, outputs):
    net = f"scan_in[{index}]"
    end = f"scan_out[{index}]"
    flops = []
    inversions = 0
    while True:
        found = []
        frontier = [(net, 0)]
        for _ in range(32):
            following = []
            for current, parity in frontier:
                if current == end:
                    found.append((None, parity))
                for name, pin in loads.get(current, []):
                    master = instances[name][0]
                    if pin == "SI":
                        found.append((name, parity))
                    elif pin == "A" and re.match(r"(BUF|HB|INV)", master):
                        output = instances[name][1].get("Y")
                        if output:
                            following.append((output, parity ^ master.startswith("INV")))
            frontier = following
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            return flops, inversions, f"{len(found)} next links after {where}"
        name, parity = found[0]
        inversions += parity
        if name is None:
            return flops, inversions, None
        if name in flops:
            return flops, inversions, f"loop at {name}"
        flops.append(name)
        pin = outputs(name)
        if pin is None:
            return flops, inversions, f"{name} has no connected output"
        inversions += pin == "QN"
        net = instances[name][1][pin]


def read_chain_list(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        if match := re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip()):
            current = int(match[1])
            chains[current] = {"clock": match[2], "length": int(match[3]), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise ValueError(f"unparsed line in {path}: {line}")
    return chains


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", type=Path,
                        help="stitched netlist (default 6_final.v, else one written from 3_3_place_gp.odb)")
    parser.add_argument("--chains", type=Path, default=RESULTS / "scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    args = parser.parse_args()
    args.out = args.out.absolute()
    args.out.mkdir(parents=True, exist_ok=True)

    for tool in ("iverilog", "vvp", "yosys", "openroad"):
        if shutil.which(tool) is None:
            finish(False, f"{tool} not on PATH")
    for path in (BENCH, MACRO_MODEL):
        if not path.is_file():
            finish(False, f"missing {path}")

    # netlist
    netlist = args.netlist
    if netlist is None and (RESULTS / "6_final.v").is_file():
        netlist = RESULTS / "6_final.v"
    if netlist is None:
        database = RESULTS / "3_3_place_gp.odb"
        if not database.is_file():
            finish(False, f"no netlist given and no {RESULTS / '6_final.v'} or {database}")
        netlist = args.out / "hdmc_place_gp.v"
        script = args.out / "write_netlist.tcl"
        script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
        run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", str(script)],
            args.out / "write_netlist.log", args.timeout)
    netlist = netlist.absolute()
    if not netlist.is_file():
        finish(False, f"missing netlist {netlist}")
    print(f"netlist {netlist}")

    # cell models from Liberty
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(str(LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                finish(False, f"no {group} {vt} TT Liberty in {LIBERTY_DIR}")
            libraries.append(found[-1])
    cells = args.out / "cells.v"
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {cells}"], args.out / "cells.log", args.timeout)
    models = cells.read_text()
    directions = port_directions(models)

    try:
        instances, aliases = read_netlist(netlist)
    except (OSError, ValueError) as error:
        finish(False, str(error))

    # clock gates and physical cells
    extra = []
    masters = sorted({master for master, _ in instances.values()})
    for master in masters:
        if master in directions or master == "fakeregfile_64x64":
            continue
        if re.match(r"ICG", master):
            extra.append(ICG_MODEL.format(name=master))
            directions[master] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif all(not pins for m, pins in instances.values() if m == master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            finish(False, f"no model for {master}")
    (args.out / "cells_extra.v").write_text("".join(extra))

    # chains from the netlist
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions.get(master, {}).get(pin) == "input":
                loads[net].append((name, pin))
    for target, source in aliases:
        loads[source].append(("assign " + target, "A"))
        instances["assign " + target] = ("BUF_assign", {"Y": target})

    def outputs(name):
        master, pins = instances[name]
        for pin in ("QN", "Q"):
            if directions.get(master, {}).get(pin) == "output" and pin in pins:
                return pin
        return None

    traced = [trace(index, instances, loads, outputs) for index in range(CHAINS)]
    listed = None
    if args.chains.is_file():
        try:
            listed = read_chain_list(args.chains)
        except ValueError as error:
            finish(False, str(error))
    else:
        print(f"no chain list {args.chains}, lengths from the netlist only")

    # stream and run
    longest = max([len(flops) for flops, _, _ in traced]
                  + ([chain["length"] for chain in listed.values()] if listed else []) + [1])
    stream = WALK + PERIOD * ((longest + 64) // len(PERIOD) + 1)
    cycles = len(stream) + 2 * longest + 16
    (args.out / "stream.mem").write_text("\n".join(stream) + "\n")

    image = args.out / "hdmc_scan.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", TOP, str(BENCH), str(MACRO_MODEL),
         str(cells), str(args.out / "cells_extra.v"), str(netlist)],
        args.out / "compile.log", args.timeout)
    output = run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+length={len(stream)}",
                  f"+stream={args.out / 'stream.mem'}"],
                 args.out / "simulation.log", args.timeout, cwd=args.out)

    # chain outputs
    observed = [[] for _ in range(CHAINS)]
    done = False
    for line in output.splitlines():
        if match := re.fullmatch(r"CORE (\d+) ([01xz]{7})", line):
            for index in range(PKT_CHAIN):
                observed[index].append(match[2][PKT_CHAIN - 1 - index])
        elif match := re.fullmatch(r"PKT (\d+) ([01xz])", line):
            observed[PKT_CHAIN].append(match[2])
        elif re.fullmatch(r"DONE \d+", line):
            done = True
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\d+ps\)", line):
            pass
        else:
            finish(False, f"unparsed simulation line '{line}'")
    if not done or any(len(bits) != cycles for bits in observed):
        finish(False, "simulation ended early")

    # each chain against the stream
    inverse = stream.translate(str.maketrans("01", "10"))
    problems = []
    print(f"{'chain':>5} {'clock':>8} {'length':>7} {'inverted':>9} {'netlist':>8} {'list':>6}  result")
    for index in range(CHAINS):
        bits = "".join(observed[index])
        flops, inversions, broken = traced[index]
        matches = [(delay, False) for delay in range(1, cycles - len(stream) + 1)
                   if bits[delay:delay + len(stream)] == stream]
        matches += [(delay, True) for delay in range(1, cycles - len(stream) + 1)
                    if bits[delay:delay + len(stream)] == inverse]
        clock = "pkt_clk" if index == PKT_CHAIN else "core_clk"
        listed_length = listed[index]["length"] if listed and index in listed else None
        faults = []
        if len(matches) != 1:
            unknown = sum(bit in "xz" for bit in bits[-len(stream):])
            faults.append(f"pattern not seen ({len(matches)} matches, {unknown} unknown bits at the end)")
        if broken:
            faults.append(f"trace broken: {broken}")
        if matches and not broken:
            delay, inverted = matches[0]
            if delay != len(flops):
                faults.append(f"{delay} shifts for {len(flops)} flops")
            if inverted != bool(inversions % 2):
                faults.append(f"polarity for {inversions} inversions")
        if listed:
            if index not in listed:
                faults.append("not in chain list")
            elif listed[index]["clock"] != clock:
                faults.append(f"listed on {listed[index]['clock']}")
            elif not broken and [plain(name) for name in flops] != listed[index]["flops"]:
                faults.append("flop order differs from chain list")
        length = str(matches[0][0]) if len(matches) == 1 else "-"
        inverted = ("yes" if matches[0][1] else "no") if len(matches) == 1 else "-"
        print(f"{index:>5} {clock:>8} {length:>7} {inverted:>9} {len(flops):>8} "
              f"{listed_length if listed_length is not None else '-':>6}  "
              f"{'; '.join(faults) if faults else 'ok'}")
        problems += [f"chain {index}: {fault}" for fault in faults]

    finish(not problems, "; ".join(problems[:4]) + (" ..." if len(problems) > 4 else ""))


if __name__ == "__main__":
    main()
