#!/usr/bin/env python3
# ============================================================================
# m3_spread.py : runs the reference models over many mismatch draws and
# writes their figures, one row per draw, for the run record
# runs/m3_model_spread.rst (runs m3_adaptation and m3_tracking).
#
#   python3 runs/m3_spread.py --model adaptation --seeds 1-100 --jobs 14 \
#       --raw DIR --csv runs/m3_adaptation.csv
#   python3 runs/m3_spread.py --model tracking --seeds 1-100 --jobs 14 \
#       --raw DIR --csv runs/m3_tracking.csv \
#       --tracking build/release_1_1/model/tracking.py
#
# With --reuse a seed whose raw output of the same command is complete in DIR
# is read from there. It runs the models unchanged and reads their FIGURE lines (two decimals).
# A run that ends with an error, lacks a figure or prints a STATUS other than
# 0x0 makes this script exit with 1. The summary rounds every range outward
# to one decimal, so a stated range holds for the printed figures.
# ============================================================================

import argparse
import csv
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

REUSE = False
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TONES = [(180, 301), (100, 301), (100, 601)]
ADAPTATION_FIGURES = [
    "broadband_error_before_db", "broadband_error_after_db",
    "weight_distance_before_db", "weight_distance_after_db",
    "offset_spurs_before_dbfs", "offset_spurs_after_dbfs",
    "tone_image_spurs_before_dbc", "tone_image_spurs_after_dbc",
    "clean_uncommon_in_db", "clean_uncommon_out_last_db",
]
TRACKING_FIGURES = [
    "drift_input_spurs_first_dbfs", "drift_input_spurs_last_dbfs",
    "drift_otrack0_spurs_first_dbfs", "drift_otrack0_spurs_last_dbfs",
    "drift_otrack1_spurs_first_dbfs", "drift_otrack1_spurs_last_dbfs",
    "rate_otrack1_tone_last_dbfs",
]


def seeds_of(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


def run(command, raw_file):
    # --reuse: a raw file that a finished run of the same command left is read
    # again instead of running the model; the models take no other input.
    if REUSE and os.path.isfile(raw_file):
        with open(raw_file) as handle:
            text = handle.read()
        if text.startswith("# " + " ".join(command[1:]) + "\n") and re.search(r"^run time ", text, re.M):
            return text
    env = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1")
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    with open(raw_file, "w") as handle:
        handle.write("# " + " ".join(command[1:]) + "\n")
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        raise RuntimeError("%s ended with %d" % (" ".join(command), result.returncode))
    return result.stdout


def figures(text, names, where):
    found = dict(re.findall(r"^FIGURE (\S+) (-?[0-9.]+)$", text, re.M))
    missing = [name for name in names if name not in found]
    if missing:
        raise RuntimeError("%s: no figure %s" % (where, ", ".join(missing)))
    return {name: float(found[name]) for name in names}


def adaptation_row(seed, raw):
    # The tone streamed before the training leaves its pipeline state, so the
    # training and the figures after it differ a little between the tones.
    # The mismatch, the training data and the clean-tone case do not.
    row = {"seed": seed}
    common = set()
    for amplitude, cycles in TONES:
        tag = "%d_%d" % (amplitude, cycles)
        raw_file = os.path.join(raw, "adaptation_%d_%s.txt" % (seed, tag))
        text = run([sys.executable, "model/adaptation.py", "--seed", str(seed),
                    "--tone-amplitude", str(amplitude), "--tone-cycles", str(cycles)], raw_file)
        value = figures(text, ADAPTATION_FIGURES, raw_file)
        common.add((value["weight_distance_before_db"], value["broadband_error_before_db"],
                    round(value["clean_uncommon_out_last_db"] - value["clean_uncommon_in_db"], 2)))
        row["image_change_%s" % tag] = round(value["tone_image_spurs_after_dbc"] - value["tone_image_spurs_before_dbc"], 2)
        row["offset_change_%s" % tag] = round(value["offset_spurs_after_dbfs"] - value["offset_spurs_before_dbfs"], 2)
        row["weight_error_%s" % tag] = value["weight_distance_after_db"]
        row["error_change_%s" % tag] = round(value["broadband_error_after_db"] - value["broadband_error_before_db"], 2)
    if len(common) != 1:
        raise RuntimeError("seed %d: the figures before the training differ between the tones: %s" % (seed, sorted(common)))
    _, row["error_before"], row["clean_tone_change"] = common.pop()
    return row


def tracking_row(seed, raw, script):
    raw_file = os.path.join(raw, "tracking_%d.txt" % seed)
    text = run([sys.executable, script, "--seed", str(seed)], raw_file)
    value = figures(text, TRACKING_FIGURES, raw_file)
    statuses = re.findall(r"^  otrack [01] .*\s(0x[0-9a-fA-F]+)$", text, re.M)
    if len(statuses) != 4 or any(status != "0x0" for status in statuses):
        raise RuntimeError("%s: STATUS %s" % (raw_file, statuses))
    # the test tone's line in the last window of the drift case (one decimal)
    tones = dict(re.findall(r"^  (input|otrack [01]) +-?[0-9.]+ dBFS +-?[0-9.]+ dBFS +(-?[0-9.]+) dBFS +\S+$", text, re.M))
    if sorted(tones) != ["input", "otrack 0", "otrack 1"]:
        raise RuntimeError("%s: test tone lines %s" % (raw_file, sorted(tones)))
    return {
        "seed": seed,
        "tone_last_input": float(tones["input"]),
        "tone_last_otrack0": float(tones["otrack 0"]),
        "tone_last_otrack1": float(tones["otrack 1"]),
        "otrack0_growth": round(value["drift_otrack0_spurs_last_dbfs"] - value["drift_otrack0_spurs_first_dbfs"], 2),
        "otrack1_change": round(value["drift_otrack1_spurs_last_dbfs"] - value["drift_otrack1_spurs_first_dbfs"], 2),
        "otrack1_margin": round(min(value["drift_input_spurs_first_dbfs"] - value["drift_otrack1_spurs_first_dbfs"],
                                    value["drift_input_spurs_last_dbfs"] - value["drift_otrack1_spurs_last_dbfs"]), 2),
        "rate_line_last": value["rate_otrack1_tone_last_dbfs"],
    }


def outward(low, high):
    return math.floor(low * 10 + 1e-9) / 10, math.ceil(high * 10 - 1e-9) / 10


def summary(rows, columns):
    for column in columns:
        values = sorted(row[column] for row in rows)
        low, high = outward(values[0], values[-1])
        middle = len(values) // 2
        median = values[middle] if len(values) % 2 else (values[middle - 1] + values[middle]) / 2
        print("RANGE %-22s %+7.1f to %+7.1f  (%d draws, printed %+.2f to %+.2f, median %+.2f, %d below 0, %d above 0)"
              % (column, low, high, len(values), values[0], values[-1], median,
                 sum(value < 0 for value in values), sum(value > 0 for value in values)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", choices=["adaptation", "tracking"], required=True)
    parser.add_argument("--seeds", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--raw", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--tracking", default="build/release_1_1/model/tracking.py")
    parser.add_argument("--reuse", action="store_true")
    arguments = parser.parse_args()
    global REUSE
    REUSE = arguments.reuse
    os.makedirs(arguments.raw, exist_ok=True)
    seeds = seeds_of(arguments.seeds)
    if arguments.model == "tracking" and not os.path.isfile(os.path.join(ROOT, arguments.tracking)):
        sys.exit("no %s (make release-1.1-source)" % arguments.tracking)
    if arguments.model == "adaptation":
        work = lambda seed: adaptation_row(seed, arguments.raw)
    else:
        work = lambda seed: tracking_row(seed, arguments.raw, arguments.tracking)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        rows = list(pool.map(work, seeds))
    columns = [name for name in rows[0] if name != "seed"]
    with open(arguments.csv, "w", newline="") as handle:
        handle.write("# generated by runs/m3_spread.py --model %s --seeds %s\n" % (arguments.model, arguments.seeds))
        writer = csv.DictWriter(handle, ["seed"] + columns)
        writer.writeheader()
        writer.writerows(rows)
    summary(rows, columns)


if __name__ == "__main__":
    try:
        main()
    except RuntimeError as error:
        sys.exit("m3_spread: %s" % error)
