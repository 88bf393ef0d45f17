# ============================================================================
# test_model.py : self-checks of the HDMC reference model
# ============================================================================

import os
import random
import sys
from fractions import Fraction
from math import floor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hdmc_model import (HdmcModel, LATENCY, READBACK_LIMIT, ZERO_WORD, ADDRESS_CONTROL,
                        ADDRESS_WSTEP, ADDRESS_OSTEP, ADDRESS_STATUS, ADDRESS_OFFSET,
                        amplitude_bin, cancel, forward_transform, inverse_transform,
                        pack_word, unpack_word)

HADAMARD = [[(-1) ** bin(k & m).count("1") for m in range(8)] for k in range(8)]

RISING  = [1000] + [0] * 7
FALLING = [-1000] + [0] * 7
BIN_RISING = amplitude_bin(1000)
BIN_FALLING = amplitude_bin(-1000)


# ============================================================================
# Helpers
# ============================================================================

def adapting_model(wstep=4, ostep=4):
    model = HdmcModel()
    model.step(command=("write", ADDRESS_WSTEP, wstep))
    model.step(command=("write", ADDRESS_OSTEP, ostep))
    model.step(command=("write", ADDRESS_CONTROL, 0))
    return model


def idle(model, cycles):
    for _ in range(cycles):
        model.step()


def readback(model, bin_index, lanes=None, limit=READBACK_LIMIT + 8):
    # returns (word, edges from the request to the answer) or (None, edges) on timeout
    events = model.step(lanes, lanes is not None, command=("readback", bin_index)).events
    for edge in range(limit):
        if "readback_done" in events:
            assert events["readback_done"][0] == bin_index
            return events["readback_done"][1], edge
        if "timeout" in events:
            return None, edge
        events = model.step(lanes, lanes is not None).events
    raise AssertionError("readback of bin %d never answered" % bin_index)


# ============================================================================
# Datapath
# ============================================================================

def test_transparency_with_zero_weights():
    model = HdmcModel()
    rng = random.Random(11)
    vectors = [[rng.randint(-2048, 2047) for _ in range(8)] for _ in range(500)]
    vectors += [[2047] * 8, [-2048] * 8, [2047, -2048] * 4]
    received = []
    for edge in range(len(vectors) + LATENCY + 3):
        valid = edge < len(vectors) and edge % 7 != 3
        lanes = vectors[edge] if edge < len(vectors) else None
        result = model.step(lanes, valid)
        if result.valid:
            received.append((edge, result.data))
    sent = [(edge, vectors[edge]) for edge in range(len(vectors)) if edge % 7 != 3]
    assert [data for _, data in received] == [data for _, data in sent]
    assert all(out_edge - in_edge == LATENCY for (out_edge, _), (in_edge, _) in zip(received, sent))


def test_transforms_exact():
    rng = random.Random(12)
    for _ in range(2000):
        lanes = [rng.randint(-2048, 2047) for _ in range(8)]
        components = forward_transform(lanes)
        assert components == [sum(HADAMARD[k][m] * lanes[m] for m in range(8)) for k in range(8)]

        d0 = rng.randint(-32768, 32767)
        weights = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(14)]
        offsets = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(7)]
        y = cancel(components, d0, weights, offsets)
        assert y[0] == 8 * components[0]
        for k in range(1, 8):
            exact = (components[k] - Fraction(weights[k - 1] * components[0], 1 << 17)
                     - Fraction(weights[k + 6] * d0, 1 << 17) - Fraction(offsets[k - 1], 1 << 8))
            assert y[k] == max(-(1 << 18), min((1 << 18) - 1, floor(8 * exact)))

        corrected = inverse_transform(y)
        for m in range(8):
            total = Fraction(sum(HADAMARD[k][m] * y[k] for k in range(8)), 64)
            assert corrected[m] == max(-2048, min(2047, floor(total + Fraction(1, 2))))


def test_word_packing():
    rng = random.Random(13)
    word = tuple(rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(14))
    value = pack_word(word)
    assert value < 1 << 252
    assert unpack_word(value) == word
    assert (value >> 18) & 0x3FFFF == word[7] & 0x3FFFF
    assert (value >> 36) & 0x3FFFF == word[1] & 0x3FFFF


# ============================================================================
# Update base, forwarding and loads
# ============================================================================

def test_same_bin_step_count():
    # every vector of a one-bin stream must add exactly one step
    model = adapting_model(wstep=4)
    vectors = 100
    for _ in range(vectors):
        model.step(RISING, True)
    idle(model, LATENCY + 2)
    model.step(command=("write", ADDRESS_CONTROL, 1))
    word, _ = readback(model, BIN_RISING)
    assert word == (vectors * (1000 >> 4),) * 7 + (0,) * 7, word


def test_forwarding_every_distance():
    # two bins in a random order with gaps, so every read-after-write distance occurs
    model = adapting_model(wstep=4, ostep=4)
    rng = random.Random(14)
    expected = {BIN_RISING: [0, 0], BIN_FALLING: [0, 0]}
    offset_total = 0
    previous = None
    distances = set()
    last_seen = {}
    for slot in range(400):
        choice = rng.choice((RISING, FALLING, None))
        model.step(choice, choice is not None)
        if choice is None:
            continue
        x0 = choice[0]
        bin_index = amplitude_bin(x0)
        if bin_index in last_seen:
            distances.add(slot - last_seen[bin_index])
        last_seen[bin_index] = slot
        d0 = 0 if previous is None else x0 - previous
        previous = x0
        sign = 1 if x0 > 0 else -1
        expected[bin_index][0] += sign * (x0 >> 4)
        expected[bin_index][1] += sign * (d0 >> 4)
        offset_total += sign * 16
    idle(model, LATENCY + 2)
    model.step(command=("write", ADDRESS_CONTROL, 1))
    assert set(range(1, 7)) <= distances
    for bin_index, (wp, wd) in expected.items():
        word, _ = readback(model, bin_index)
        assert word == (wp,) * 7 + (wd,) * 7, (bin_index, word, wp, wd)
    for k in range(7):
        assert model.read_register(ADDRESS_OFFSET + k) == offset_total & 0xFFFFFFFF


def test_load_in_stream():
    # a load replaces the update due at its edge and every later update builds on it
    model = adapting_model(wstep=4)
    loaded = tuple(1000 + 37 * k for k in range(7)) + tuple(-500 - 11 * k for k in range(7))
    start = None
    load_edge = None
    done_edge = None
    vectors = 60
    for index in range(vectors + LATENCY + 2):
        command = ("load", BIN_RISING, loaded) if index == 30 else None
        valid = index < vectors
        events = model.step(RISING if valid else None, valid, command=command).events
        if start is None:
            start = index
        if command:
            load_edge = index
        if "load_done" in events:
            done_edge = index
    assert done_edge == load_edge + 1
    later = sum(1 for i in range(vectors) if start + i + 7 > load_edge)
    model.step(command=("write", ADDRESS_CONTROL, 1))
    word, _ = readback(model, BIN_RISING)
    step = 1000 >> 4
    assert word == tuple(value + later * step for value in loaded[:7]) + loaded[7:], word


# ============================================================================
# Readback in a continuous stream
# ============================================================================

def test_readback_in_stream():
    model = HdmcModel()
    other = 10
    stored = tuple(range(1, 15))
    model.step(command=("load", other, stored))
    idle(model, 3)

    # other bank: served at the request edge, answered two edges later
    for _ in range(20):
        model.step(RISING, True)
    word, edges = readback(model, other, RISING)
    assert word == stored and edges == 2

    # the stream's own bin
    word, edges = readback(model, BIN_RISING, RISING)
    assert word == ZERO_WORD and edges == 2

    # same bank, other bin: no serving edge in a constant stream
    word, edges = readback(model, BIN_RISING + 3, RISING)
    assert word is None and edges == READBACK_LIMIT - 1
    assert model.read_register(ADDRESS_STATUS) == 4
    model.step(RISING, True, command=("write", ADDRESS_STATUS, 4))
    assert model.read_register(ADDRESS_STATUS) == 0

    # a single gap serves it when the gap reaches the row registers
    served = []
    for edge in range(12):
        lanes = None if edge == 4 else RISING
        command = ("readback", BIN_RISING + 3) if edge == 0 else None
        if "readback_served" in model.step(lanes, lanes is not None, command=command).events:
            served.append(edge)
    assert served == [6], served


def test_readback_sees_forwarded_write():
    # a readback whose read edge meets the write of its own bin returns the written word
    model = adapting_model(wstep=4)
    for _ in range(5):
        model.step(RISING, True)
    for _ in range(8):
        model.step()
    for gap in (5, 6, 7):
        before = model.table_word(BIN_RISING)
        stepped = tuple(value + (1000 >> 4) for value in before[:7]) + before[7:]
        model.step(RISING, True)
        idle(model, gap)
        # after six idle edges the read edge is the vector's write edge and the word is forwarded
        word, edges = readback(model, BIN_RISING)
        assert edges == 2 and word == (before if gap == 5 else stepped), (gap, word)
        idle(model, LATENCY)


# ============================================================================
# Core reset
# ============================================================================

def test_reset_clears_table():
    model = adapting_model(wstep=4)
    for _ in range(50):
        model.step(RISING, True)
    model.step(command=("load", 5, tuple(range(14))))
    for _ in range(80):
        result = model.step(RISING, True, rst_n=0)
    assert not result.valid and result.data == [0] * 8
    for _ in range(2):
        assert not model.step(RISING, True).valid
    assert all(model.table_word(bin_index) == ZERO_WORD for bin_index in range(128))
    assert model.read_register(ADDRESS_CONTROL) == 1

    # first vector after reset passes through the cleared table
    received = [model.step(RISING if edge == 0 else None, edge == 0) for edge in range(LATENCY + 1)]
    assert [edge for edge, result in enumerate(received) if result.valid] == [LATENCY]
    assert received[LATENCY].data == RISING


# ============================================================================
# Runner
# ============================================================================

def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            passed += 1
            print("pass %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
