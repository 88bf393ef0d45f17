#!/usr/bin/env python3
# ============================================================================
# equivalence.py : release 1.2 synthesis proved against release 1.1
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import netlist_change as change

MACRO = re.compile(r"^fakeregfile")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^BUF")
MACRO_CLOCKS = {"rclk": "ren_in", "wclk": "wen_in"}


def fail(message):
    print(f"equivalence: FAIL {message}")
    sys.exit(1)


def sequential_cells(netlist):
    return {change.register_name(name): name
            for name, (master, _) in netlist.cells.items() if change.is_sequential(master)}


# net reached from a pin through non-inverting buffers, with the buffers passed
def through_buffers(netlist, net):
    buffers = []
    while net in netlist.driver:
        cell, _ = netlist.driver[net]
        master = netlist.cells[cell][0]
        if not BUFFER.match(master):
            break
        buffers.append(cell)
        net = netlist.pin_net(cell, "A")
    return net, buffers


# ============================================================================
# Proof of compare points
# ============================================================================
# A point with equal structural keys is equal by construction, and one with
# unequal simulation words has a counterexample. The rest go to ABC's SAT
# sweep, and a point that the sweep does not reduce to zero is undecided.

def prove_points(points, old, new, old_key, new_key, old_words, new_words, folder, conflicts):
    verdicts = {}
    miter = change.Miter()
    swept = {}
    for label, old_net, new_net in points:
        if old_key.get(old_net) is not None and old_key.get(old_net) == new_key.get(new_net):
            verdicts[label] = "structure"
        elif old_words.get(old_net) != new_words.get(new_net):
            verdicts[label] = "differs"
        else:
            swept[label] = miter.compare(old, old_net, new, new_net)
    if swept:
        folder.mkdir(parents=True, exist_ok=True)
        zero = miter.prove(folder, conflicts)
        for label, index in swept.items():
            verdicts[label] = "sweep" if f"d{index}" in zero else "undecided"
    return verdicts


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, type=Path, help="synthesis of release 1.1")
    parser.add_argument("--new", required=True, type=Path, help="synthesis of release 1.2")
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--conflicts", type=int, default=2000)
    args = parser.parse_args()
    for path in [args.old, args.new] + args.liberty:
        if not path.is_file():
            fail(f"missing {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    sys.setrecursionlimit(100000)

    change.DIRECTIONS, change.FUNCTIONS = change.read_library(args.liberty)
    old = change.Netlist(args.old, change.DIRECTIONS)
    new = change.Netlist(args.new, change.DIRECTIONS)
    lines = [f"release 1.1 synthesis  {args.old}", f"release 1.2 synthesis  {args.new}", ""]
    errors = []

    # ------------------------------------------------------------------------
    # Ports and sequential cells by name
    # ------------------------------------------------------------------------
    if old.inputs != new.inputs or old.outputs != new.outputs:
        errors.append("ports differ: " + " ".join(sorted((old.inputs ^ new.inputs) | (old.outputs ^ new.outputs))[:10]))
    old_cells = sequential_cells(old)
    new_cells = sequential_cells(new)
    missing = sorted(set(old_cells) - set(new_cells))
    if missing:
        errors.append(f"{len(missing)} sequential cells of 1.1 missing in 1.2: {' '.join(missing[:10])}")
    added = sorted(set(new_cells) - set(old_cells))
    for name in sorted(set(old_cells) & set(new_cells)):
        old_master = old.cells[old_cells[name]][0]
        new_master = new.cells[new_cells[name]][0]
        if change.cell_function(old_master) != change.cell_function(new_master):
            errors.append(f"{name} is {old_master} in 1.1 and {new_master} in 1.2")

    # ------------------------------------------------------------------------
    # Part 1: ports, register inputs and macro pins against 1.1
    # ------------------------------------------------------------------------
    points = []
    for port in sorted(new.outputs & old.outputs):
        points.append((f"port {port}", old.root(port), new.root(port)))
    # The 1.1 macros run on the free core clock, against which part 2 holds
    # the gated clocks of 1.2.
    for name in sorted(set(old_cells) & set(new_cells)):
        old_name, new_name = old_cells[name], new_cells[name]
        is_macro = bool(MACRO.match(new.cells[new_name][0]))
        if is_macro:
            for clock in MACRO_CLOCKS:
                source, _ = through_buffers(old, old.pin_net(old_name, clock))
                if source != old.root("core_clk"):
                    errors.append(f"{name} {clock} is not on core_clk in 1.1")
        old_pins, new_pins = set(old.input_pins(old_name)), set(new.input_pins(new_name))
        if old_pins != new_pins:
            errors.append(f"{name} has other input pins in 1.2")
        for pin in sorted(old_pins & new_pins):
            if is_macro and pin in MACRO_CLOCKS:
                continue
            points.append((f"{name} {pin}", old.pin_net(old_name, pin), new.pin_net(new_name, pin)))

    table = {}
    old_key, _, old_values, _ = change.compute_keys(old, table)
    new_key, _, new_values, _ = change.compute_keys(new, table)
    old_words = {net: value.tobytes() for net, value in old_values.items()}
    new_words = {net: value.tobytes() for net, value in new_values.items()}
    verdicts = prove_points(points, old, new, old_key, new_key, old_words, new_words,
                            args.work / "release_1_1", args.conflicts)

    # Each undriven net reads as X, and two of one name would be taken as equal.
    undriven = set()
    for netlist, ends in ((old, [o for _, o, _ in points]), (new, [n for _, _, n in points])):
        undriven |= {net for net in netlist.fan_in(ends)
                     if not net.startswith("1'b") and net not in netlist.driver and net not in netlist.inputs}
    undriven = sorted(undriven)
    if undriven:
        errors.append(f"{len(undriven)} undriven nets in the compared cones: {' '.join(undriven[:10])}")

    counts = {kind: sum(1 for v in verdicts.values() if v == kind)
              for kind in ("structure", "sweep", "differs", "undecided")}
    macros = sum(1 for name in new_cells.values() if MACRO.match(new.cells[name][0]))
    lines += [
        "part 1: against release 1.1",
        f"  sequential cells matched by name  {len(set(old_cells) & set(new_cells))}, {macros} of them macros",
        f"  sequential cells added in 1.2     {len(added)}",
        f"  compare points                    {len(points)}",
        f"  equal by structure                {counts['structure']}",
        f"  proved by SAT sweep               {counts['sweep']}",
        f"  different                         {counts['differs']}",
        f"  undecided                         {counts['undecided']}",
    ]
    for label, verdict in sorted(verdicts.items()):
        if verdict in ("differs", "undecided"):
            errors.append(f"{label}: {verdict}")
    summary = len(lines)

    # ------------------------------------------------------------------------
    # Part 2: each macro clock gated by its own port's enable
    # ------------------------------------------------------------------------
    # Part 1 cannot see a wrong gate enable, since the macro clocks are left
    # out there. Here each gate's enable is proved equal to the enable pin of
    # the port that it clocks, within the 1.2 netlist. An edge that such a
    # gate holds back meets a low port enable, which the macro ignores, so it
    # takes the same reads and writes as on the free clock of 1.1.
    lines += ["", "part 2: macro clock gates in release 1.2"]
    gate_points = []
    gates_used = set()
    clock_port = new.root("core_clk")
    for name, cell in sorted(new_cells.items()):
        if not MACRO.match(new.cells[cell][0]):
            continue
        for clock, enable in MACRO_CLOCKS.items():
            label = f"{name} {clock}"
            net, buffers_after = through_buffers(new, new.pin_net(cell, clock))
            driver = new.driver.get(net)
            if driver is None or not CLOCK_GATE.match(new.cells[driver[0]][0]) or driver[1] != "GCLK":
                errors.append(f"{label} is not driven by a clock gate output")
                continue
            gate = driver[0]
            gates_used.add(change.register_name(gate))
            source, buffers_before = through_buffers(new, new.pin_net(gate, "CLK"))
            if source != clock_port:
                errors.append(f"{label}: gate {gate} is clocked from {source}, not core_clk")
            gate_points.append((f"{label} gate {gate} SE = scan_en", new.pin_net(gate, "SE"), new.root("scan_en")))
            gate_points.append((f"{label} gate {gate} ENA = {enable}", new.pin_net(gate, "ENA"),
                                new.pin_net(cell, enable)))
            lines.append(f"  {label:32} {gate} ({new.cells[gate][0]}), "
                         f"{len(buffers_before)} buffers before and {len(buffers_after)} after")
    gate_verdicts = prove_points(gate_points, new, new, new_key, new_key, new_words, new_words,
                                 args.work / "gates", args.conflicts)
    for label, verdict in sorted(gate_verdicts.items()):
        lines.append(f"  {label:72} {verdict}")
        if verdict in ("differs", "undecided"):
            errors.append(f"{label}: {verdict}")
    unused = sorted(set(added) - gates_used)
    if unused:
        errors.append(f"{len(unused)} sequential cells added in 1.2 are not macro clock gates: {' '.join(unused[:10])}")
    if len(gate_points) != 4 * macros or macros == 0:
        errors.append(f"{len(gate_points) // 2} macro clock gates found for {macros} macros")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------
    lines += [""] + [f"error: {e}" for e in errors]
    (args.work / "equivalence.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:summary]))
    if errors:
        for error in errors[:20]:
            print(f"  {error}")
        fail(f"{len(errors)} errors, see {args.work / 'equivalence.txt'}")
    print(f"equivalence: PASS {len(points)} points against release 1.1, "
          f"{len(gate_points) // 2} macro clock gates on their port enables")


if __name__ == "__main__":
    main()
