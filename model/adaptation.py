# ============================================================================
# adaptation.py : LMS behaviour on broadband and single-tone inputs
# ============================================================================

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hdmc_model import HdmcModel, ADDRESS_CONTROL, ADDRESS_WSTEP, ADDRESS_OSTEP

SEED            = 20261222
TRAIN_VECTORS   = 1 << 20
BLOCK_VECTORS   = 1 << 16
NOISE_RMS       = 200.0
TONE_VECTORS    = 4096
TONE_CYCLES     = 301
TONE_AMPLITUDE  = 180.0
CLEAN_VECTORS   = 1 << 16
CLEAN_CYCLES    = 1025
CLEAN_WSTEP     = 4
WSTEP           = 7
OSTEP           = 0


# ============================================================================
# Interleaving mismatch
# ============================================================================

class Mismatch:
    def __init__(self, rng, gain_spread=0.04, skew_spread=0.04, offset_spread=4.0):
        self.gain = rng.uniform(-gain_spread, gain_spread, 8)
        self.gain -= self.gain.mean()
        self.skew = rng.uniform(-skew_spread, skew_spread, 8)
        self.skew -= self.skew.mean()
        self.offset = rng.uniform(-offset_spread, offset_spread, 8)
        self.offset -= self.offset.mean()


def quantize(values):
    return np.clip(np.round(values), -2048, 2047).astype(np.int64)


def white_noise_block(rng, vectors, rms, mismatch):
    # flat spectrum up to fs/2; each lane is the same signal delayed by its skew
    samples = 8 * vectors
    spectrum = rng.normal(size=samples // 2 + 1) + 1j * rng.normal(size=samples // 2 + 1)
    spectrum[0] = 0
    spectrum[-1] = 0
    frequency = np.arange(samples // 2 + 1) / samples
    scale = rms * np.sqrt(samples / 2.0) / np.sqrt(np.mean(np.abs(spectrum) ** 2))
    ideal = np.fft.irfft(spectrum, samples) * scale
    converted = np.empty((vectors, 8))
    for lane in range(8):
        delayed = np.fft.irfft(spectrum * np.exp(2j * np.pi * frequency * mismatch.skew[lane]), samples) * scale
        converted[:, lane] = delayed.reshape(vectors, 8)[:, lane] * (1 + mismatch.gain[lane]) + mismatch.offset[lane]
    return quantize(ideal.reshape(vectors, 8)), quantize(converted)


def tone_block(vectors, cycles, amplitude, mismatch, phase=0.3):
    time_index = np.arange(8 * vectors).reshape(vectors, 8).astype(float)
    frequency = cycles / (8.0 * vectors)
    ideal = amplitude * np.sin(2 * np.pi * frequency * time_index + phase)
    converted = amplitude * np.sin(2 * np.pi * frequency * (time_index + mismatch.skew) + phase)
    converted = converted * (1 + mismatch.gain) + mismatch.offset
    return quantize(ideal), quantize(converted)


# ============================================================================
# Model runs
# ============================================================================

def configure(model, freeze, wstep=WSTEP):
    model.step(command=("write", ADDRESS_WSTEP, wstep))
    model.step(command=("write", ADDRESS_OSTEP, OSTEP))
    model.step(command=("write", ADDRESS_CONTROL, 1 if freeze else 0))


def stream(model, vectors):
    outputs = []
    for lanes in vectors.tolist():
        result = model.step(lanes, True)
        if result.valid:
            outputs.append(result.data)
    for _ in range(12):
        result = model.step()
        if result.valid:
            outputs.append(result.data)
    return np.array(outputs, dtype=np.int64)


def power_db(values):
    return 10 * np.log10(np.mean(np.square(values.astype(float))) + 1e-30)


def spur_powers(vectors_out, cycles):
    # tone bin and every interleaving image and offset line, in dB full scale
    samples = vectors_out.reshape(-1).astype(float)
    length = samples.size
    spectrum = np.abs(np.fft.rfft(samples * np.hanning(length))) ** 2
    spectrum /= np.sum(np.hanning(length)) ** 2 / 4 * 2048.0 ** 2

    def line(position):
        position %= length
        if position > length // 2:
            position = length - position
        return spectrum[max(position - 2, 0):position + 3].sum()

    tone = line(cycles)
    images = 0.0
    offsets = 0.0
    for k in range(1, 8):
        centre = k * length // 8
        images += line(centre + cycles) + line(centre - cycles)
        offsets += line(centre)
    images /= 2
    offsets /= 2
    return tuple(10 * np.log10(value + 1e-30) for value in (tone, images, offsets))


def figure(name, value):
    print("FIGURE %s %.2f" % (name, value))


# ============================================================================
# Least-squares optimum of the LMS on one block
# ============================================================================

HADAMARD = np.array([[(-1) ** bin(k & m).count("1") for m in range(8)] for k in range(8)])


def regression_weights(converted):
    components = converted @ HADAMARD.T
    x0 = components[:, 0].astype(float)
    d0 = np.diff(x0, prepend=x0[0])
    basis = np.stack([x0, d0, np.ones_like(x0)], 1)
    solution = np.linalg.lstsq(basis, components[:, 1:].astype(float), rcond=None)[0]
    return solution[0] * 2 ** 17, solution[1] * 2 ** 17


def weight_error_db(model, bins, target_wp, target_wd):
    error = 0.0
    reference = 0.0
    for bin_index in bins:
        word = np.array(model.table_word(bin_index), dtype=float)
        error += np.sum((word[:7] - target_wp) ** 2) + np.sum((word[7:] - target_wd) ** 2)
        reference += np.sum(target_wp ** 2) + np.sum(target_wd ** 2)
    return 10 * np.log10(error / reference)


# ============================================================================
# Broadband calibration, then a frozen test tone
# ============================================================================

def broadband_case(rng, mismatch, tone_cycles, tone_amplitude):
    model = HdmcModel()
    tone_ideal, tone_converted = tone_block(TONE_VECTORS, tone_cycles, tone_amplitude, mismatch)
    configure(model, freeze=True)
    before = stream(model, tone_converted)

    check_ideal, check_converted = white_noise_block(rng, BLOCK_VECTORS, NOISE_RMS, mismatch)
    error_before = power_db(check_converted - check_ideal)
    target_wp, target_wd = regression_weights(check_converted)
    central_bins = range(60, 68)
    weights_before = weight_error_db(model, central_bins, target_wp, target_wd)

    model.step(command=("write", ADDRESS_CONTROL, 0))
    for _ in range(TRAIN_VECTORS // BLOCK_VECTORS):
        _, converted = white_noise_block(rng, BLOCK_VECTORS, NOISE_RMS, mismatch)
        stream(model, converted)
    model.step(command=("write", ADDRESS_CONTROL, 1))
    weights_after = weight_error_db(model, central_bins, target_wp, target_wd)

    error_after = power_db(stream(model, check_converted) - check_ideal)
    after = stream(model, tone_converted)
    return {
        "before": before, "after": after, "tone_ideal": tone_ideal,
        "error_before": error_before, "error_after": error_after,
        "weights_before": weights_before, "weights_after": weights_after,
        "target_wp": target_wp, "mismatch_wp": HADAMARD[1:] @ mismatch.gain / 8 * 2 ** 17,
        "word": model.table_word(64),
    }


# ============================================================================
# Clean tone with freeze clear
# ============================================================================

def uncommon_power_db(vectors):
    # power outside the common component, the part the LMS can remove
    return power_db(vectors - vectors.mean(axis=1, keepdims=True))


def clean_tone_case():
    model = HdmcModel()
    configure(model, freeze=False, wstep=CLEAN_WSTEP)
    windows = CLEAN_VECTORS // TONE_VECTORS
    no_mismatch = Mismatch(np.random.default_rng(0), 0, 0, 0)
    ideal, _ = tone_block(CLEAN_VECTORS, CLEAN_CYCLES * windows, TONE_AMPLITUDE, no_mismatch)
    output = stream(model, ideal)
    first = output[:TONE_VECTORS]
    last = output[-TONE_VECTORS:]
    return {
        "tone_in": spur_powers(ideal[:TONE_VECTORS], CLEAN_CYCLES)[0],
        "tone_first": spur_powers(first, CLEAN_CYCLES)[0],
        "tone_last": spur_powers(last, CLEAN_CYCLES)[0],
        "uncommon_in": uncommon_power_db(ideal[-TONE_VECTORS:]),
        "uncommon_last": uncommon_power_db(last),
        "total_in": power_db(ideal[-TONE_VECTORS:]),
        "total_last": power_db(last),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--tone-amplitude", type=float, default=TONE_AMPLITUDE)
    parser.add_argument("--tone-cycles", type=int, default=TONE_CYCLES)
    args = parser.parse_args()
    start = time.time()
    rng = np.random.default_rng(args.seed)
    mismatch = Mismatch(rng)

    broadband = broadband_case(rng, mismatch, args.tone_cycles, args.tone_amplitude)
    tone_before, images_before, offsets_before = spur_powers(broadband["before"], args.tone_cycles)
    tone_after, images_after, offsets_after = spur_powers(broadband["after"], args.tone_cycles)
    figure("broadband_error_before_db", broadband["error_before"])
    figure("broadband_error_after_db", broadband["error_after"])
    figure("weight_distance_before_db", broadband["weights_before"])
    figure("weight_distance_after_db", broadband["weights_after"])
    figure("offset_spurs_before_dbfs", offsets_before)
    figure("offset_spurs_after_dbfs", offsets_after)
    figure("tone_image_spurs_before_dbc", images_before - tone_before)
    figure("tone_image_spurs_after_dbc", images_after - tone_after)

    clean = clean_tone_case()
    figure("clean_tone_in_dbfs", clean["tone_in"])
    figure("clean_tone_out_first_dbfs", clean["tone_first"])
    figure("clean_tone_out_last_dbfs", clean["tone_last"])
    figure("clean_uncommon_in_db", clean["uncommon_in"])
    figure("clean_uncommon_out_last_db", clean["uncommon_last"])

    print()
    print("Broadband: %d vectors of white noise (%.0f LSB rms per lane) with gain, skew and"
          % (TRAIN_VECTORS, NOISE_RMS))
    print("offset mismatch, freeze clear, WSTEP %d, OSTEP %d." % (WSTEP, OSTEP))
    print("  table weights of bins 60..67 against the least-squares optimum: %.1f dB -> %.1f dB"
          % (broadband["weights_before"], broadband["weights_after"]))
    print("  error power against the ideal converter: %.1f dB -> %.1f dB"
          % (broadband["error_before"], broadband["error_after"]))
    print("  frozen test tone: offset spurs %.1f -> %.1f dBFS, image spurs %.1f -> %.1f dBc"
          % (offsets_before, offsets_after, images_before - tone_before, images_after - tone_after))
    print("  wp[1..7] of the optimum    :", " ".join("%6.0f" % value for value in broadband["target_wp"]))
    print("  wp[1..7] of the gain terms :", " ".join("%6.0f" % value for value in broadband["mismatch_wp"]))
    print("  wp[1..7] of bin 64         :", " ".join("%6d" % value for value in broadband["word"][:7]))
    print("Clean tone: %d vectors, freeze clear, WSTEP %d." % (CLEAN_VECTORS, CLEAN_WSTEP))
    print("  tone line %.1f dBFS in, %.1f dBFS in the first window out, %.1f dBFS in the last"
          % (clean["tone_in"], clean["tone_first"], clean["tone_last"]))
    print("  power outside the common component %.1f dB in, %.1f dB out at the end"
          % (clean["uncommon_in"], clean["uncommon_last"]))
    print("run time %.1f s" % (time.time() - start))


if __name__ == "__main__":
    main()
