#!/usr/bin/env python3
# ============================================================================
# run.py : four-state reset simulation of the RTL in Icarus
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = ROOT / "tests/fourstate/hdmc_fourstate_tb.sv"
TOP = "hdmc_fourstate_tb"

CHECKS = [
    "power_on_first_vector",
    "pkt_reset_first_command",
    "core_reset_first_vector",
    "both_reset_first_vector",
    "outputs_known",
]
MIN_CORE_CYCLES = 1500
MIN_PKT_CYCLES = 500

LINE_CHECK = re.compile(r"CHECK (\S+)\s+(PASS|FAIL)$")
LINE_ERROR = re.compile(r"ERROR \d+ .+$")
LINE_SUMMARY = re.compile(r"SUMMARY core_cycles (\d+) pkt_cycles (\d+) responses (\d+) errors (\d+)$")
LINE_FINISH = re.compile(r"\S+:\d+: \$finish called at \d+ \(1ps\)$")


def finish(passed, reason=""):
    print("fourstate: PASS" if passed else f"fourstate: FAIL ({reason})")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT,
                        help="tree with design.json, rtl/ and sim/ (default: this checkout)")
    parser.add_argument("--out", type=Path, default=ROOT / "build/checks/fourstate")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and run each")
    args = parser.parse_args()

    # tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            finish(False, f"{tool} not on PATH")
    design = args.design.resolve()
    args.out = args.out.resolve()
    try:
        config = json.loads((design / "design.json").read_text())
        sources = [design / name for name in config["files"]]
        includes = [design / name for name in config.get("inc", [])]
    except (OSError, ValueError, KeyError) as error:
        finish(False, f"cannot read {design / 'design.json'}: {error}")
    sources += [design / "sim/fakeregfile_64x64.sv", CELL_MODELS, BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        finish(False, "missing " + ", ".join(missing))

    # The kit has Verilog models of its RVT cells only. An LVT cell that the
    # RTL names gets the model of its RVT twin, which has the same function.
    args.out.mkdir(parents=True, exist_ok=True)
    models = CELL_MODELS.read_text()
    twins = []
    for cell in sorted({name for path in sources[:-3]
                        for name in re.findall(r"\b(\w+)_ASAP7_75t_L\b", path.read_text())}):
        found = re.search(rf"^module {cell}_ASAP7_75t_R\b.*?^endmodule", models, re.M | re.S)
        if not found:
            finish(False, f"no RVT model of {cell}_ASAP7_75t_L in {CELL_MODELS}")
        twins.append(found.group(0).replace(f"{cell}_ASAP7_75t_R", f"{cell}_ASAP7_75t_L", 1))
    if twins:
        twin_models = args.out / "lvt_models.v"
        twin_models.write_text("\n\n".join(twins) + "\n")
        sources.insert(-1, twin_models)

    # compile
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"{shutil.which('iverilog')}: {version[0] if version else 'no version'}")
    args.out.mkdir(parents=True, exist_ok=True)
    image = args.out / "hdmc_fourstate.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", TOP]
    command += [f"-I{path}" for path in includes]
    command += [str(path) for path in sources]
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        finish(False, f"compile took over {args.timeout} s")
    (args.out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print("\n".join((compiled.stdout + compiled.stderr).splitlines()[-20:]))
        finish(False, f"iverilog exit {compiled.returncode}")

    # run
    try:
        ran = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        finish(False, f"simulation took over {args.timeout} s")
    (args.out / "simulation.log").write_text(ran.stdout + ran.stderr)
    if ran.returncode != 0:
        print(ran.stdout + ran.stderr)
        finish(False, f"vvp exit {ran.returncode}")

    # results
    results = {}
    summary = None
    problems = []
    for line in (ran.stdout + ran.stderr).splitlines():
        line = line.strip()
        if not line:
            continue
        print(line)
        if match := LINE_CHECK.match(line):
            results[match[1]] = match[2]
        elif match := LINE_SUMMARY.match(line):
            summary = [int(value) for value in match.groups()]
        elif LINE_ERROR.match(line) or LINE_FINISH.match(line):
            pass
        else:
            problems.append(f"unparsed line '{line}'")

    if summary is None:
        problems.append("no summary line")
    else:
        core_cycles, pkt_cycles, responses, errors = summary
        if errors:
            problems.append(f"{errors} errors")
        if core_cycles < MIN_CORE_CYCLES or pkt_cycles < MIN_PKT_CYCLES:
            problems.append(f"only {core_cycles} core and {pkt_cycles} pkt cycles checked")
    for name in CHECKS:
        if results.get(name) != "PASS":
            problems.append(f"{name} {results.get(name, 'missing')}")
    finish(not problems, "; ".join(problems))


if __name__ == "__main__":
    main()
