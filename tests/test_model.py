import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import hmp_model as model


def empty_lanes(rows, frames=1):
    pixel = (0, [0] * model.BINS)
    return [[pixel] * (rows * model.COLUMNS * frames) for _ in range(model.QUARTERS)]


def put(lanes, quarter, row, column, offset, bins):
    lanes[quarter][row * model.COLUMNS + column] = (offset, list(bins))


def single_bin(index, value):
    bins = [0] * model.BINS
    bins[index] = value
    return bins


def test_offset_zero_keeps_bins():
    bins = list(range(1, 65))
    assert model.shift(bins, 0) == bins


def test_offset_fifteen_moves_and_drops():
    bins = list(range(1, 65))
    shifted = model.shift(bins, 15)
    assert shifted[:15] == [0] * 15
    assert shifted[15] == 1
    assert shifted[63] == 49
    assert len(shifted) == 64


def test_offsets_through_a_2x2():
    lanes = empty_lanes(8)
    put(lanes, 1, 0, 4, 15, single_bin(48, 7))
    put(lanes, 1, 0, 5, 0, single_bin(63, 5))
    put(lanes, 1, 1, 4, 15, single_bin(49, 9))
    put(lanes, 1, 1, 5, 15, single_bin(0, 3))
    frame = model.frame_histograms(lanes, 8)[0]

    # column 4 of quarter 1 is pair 2, region x 34
    region = frame[(model.LEVEL_2X2, 34, 0)]
    expected = [0] * 64
    expected[63] = 7 + 5
    expected[15] = 3
    assert region == expected
    assert frame[(model.LEVEL_4X4, 17, 0)] == expected
    assert frame[(model.LEVEL_8X8, 8, 0)] == expected
    assert frame[(model.LEVEL_2X2, 35, 0)] == [0] * 64


def test_saturation_in_pair_sum():
    lanes = empty_lanes(8)
    put(lanes, 0, 2, 0, 0, [65535] * 64)
    put(lanes, 0, 2, 1, 0, [1] * 64)
    frame = model.frame_histograms(lanes, 8)[0]
    assert frame[(model.LEVEL_2X2, 0, 1)] == [65535] * 64
    assert frame[(model.LEVEL_8X8, 0, 0)] == [65535] * 64


def test_saturation_at_2x2():
    lanes = empty_lanes(8)
    for row in (0, 1):
        for column in (6, 7):
            put(lanes, 2, row, column, 0, [20000] * 64)
    frame = model.frame_histograms(lanes, 8)[0]
    assert frame[(model.LEVEL_2X2, 67, 0)] == [65535] * 64
    assert frame[(model.LEVEL_4X4, 33, 0)] == [65535] * 64


def test_saturation_at_4x4_only():
    lanes = empty_lanes(8)
    for row in range(4, 8):
        for column in range(4):
            put(lanes, 3, row, column, 0, [5000] * 64)
    frame = model.frame_histograms(lanes, 8)[0]
    assert frame[(model.LEVEL_2X2, 96, 2)] == [20000] * 64
    assert frame[(model.LEVEL_2X2, 97, 3)] == [20000] * 64
    assert frame[(model.LEVEL_4X4, 48, 1)] == [65535] * 64
    assert frame[(model.LEVEL_8X8, 24, 0)] == [65535] * 64


def test_saturation_at_8x8_only():
    lanes = empty_lanes(16)
    for row in range(8, 16):
        for column in range(56, 64):
            put(lanes, 0, row, column, 0, [1200] * 64)
    frame = model.frame_histograms(lanes, 16)[0]
    assert frame[(model.LEVEL_2X2, 28, 4)] == [4800] * 64
    assert frame[(model.LEVEL_4X4, 14, 2)] == [19200] * 64
    assert frame[(model.LEVEL_4X4, 15, 3)] == [19200] * 64
    assert frame[(model.LEVEL_8X8, 7, 1)] == [65535] * 64
    assert frame[(model.LEVEL_8X8, 7, 0)] == [0] * 64


def test_counts_of_an_8_row_frame():
    rows = 8
    frame = model.frame_histograms(empty_lanes(rows), rows)[0]
    levels = [key[0] for key in frame]
    assert levels.count(model.LEVEL_2X2) == 64 * rows
    assert levels.count(model.LEVEL_4X4) == 16 * rows
    assert levels.count(model.LEVEL_8X8) == 4 * rows
    assert {key[1] for key in frame if key[0] == model.LEVEL_2X2} == set(range(128))
    assert {key[2] for key in frame if key[0] == model.LEVEL_2X2} == set(range(4))
    assert {key[1] for key in frame if key[0] == model.LEVEL_8X8} == set(range(32))
    assert {key[2] for key in frame if key[0] == model.LEVEL_8X8} == {0}


def test_frames_are_independent():
    lanes = empty_lanes(8, frames=2)
    put(lanes, 0, 0, 0, 0, single_bin(5, 11))
    frames = model.frame_histograms(lanes, 8)
    assert frames[0][(model.LEVEL_8X8, 0, 0)][5] == 11
    assert frames[1][(model.LEVEL_8X8, 0, 0)][5] == 0


def test_beats_round_trip():
    pixels = [(3, list(range(64))), (12, [64 - i for i in range(64)])]
    beats = model.beats_from_pixels(pixels)
    assert len(beats) == 16
    assert beats[0][2] == 1 and beats[1][2] == 0
    assert beats[1][0] & 0xFFFF == 64
    assert (beats[2][0] >> 16) & 0xFFFF == 9
    assert model.pixels_from_beats([(data, offset) for data, offset, _ in beats]) == pixels


def test_framing_flags_held_without_sof_clear():
    flags, _ = model.framing_flags(0, 0b0101)
    for rows_code in (0, 1, 31):
        flags, status = model.framing_flags(flags, 0, update=rows_code)
        assert (flags, status) == (0b0101, 0b0101)


def test_framing_flags_cleared_at_capture():
    flags, status = model.framing_flags(0b0011, 0, update=0x20 | 7)
    assert (flags, status) == (0, 0b0011)
    flags, status = model.framing_flags(flags, 0, update=7)
    assert (flags, status) == (0, 0)


def test_framing_error_in_clearing_cycle_sets_its_flag():
    flags, status = model.framing_flags(0b0001, 0b1001, update=0x20)
    assert (flags, status) == (0b1001, 0b0001)
    flags, status = model.framing_flags(flags, 0, update=0)
    assert status == 0b1001


def test_reserved_ring_bits_written_as_zero():
    for word in (0x40, 0x80, 0xE0):
        with pytest.raises(ValueError):
            model.framing_flags(0, 0, update=word)
