# ----------------------------------------------------------------------------
# test_model.py    Arithmetic, storage and read-out of the model
# ----------------------------------------------------------------------------

import math
import random
from collections import Counter
from fractions import Fraction

import pytest

import codebook
from prec_model import (
    ANTENNAS, BINS, BINS_ERR, BURST_BEATS, ERROR, ID_VALUE, LANES, OKAY, ORPHAN_ERR,
    PERM_RESET, REG_BURSTS, REG_CAL_ANT, REG_CAL_ROW, REG_CTRL, REG_ID, REG_PERM,
    REG_STATUS, REG_SYMBOLS, SOP_ERR, TABLE_ROWS, TPMI_ERR,
    Beat, ModelError, PrecoderModel,
    calibrate, normalise, pack_sample, port_sums, precode_subcarrier, symbol_beats,
    unpack_sample,
)

ENTRY_VALUES = {"0": 0, "1": 1, "j": 1j, "-1": -1, "-j": -1j}


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def exact_round(value):
    return math.floor(Fraction(value) + Fraction(1, 2))


def clamp(value):
    return max(-32768, min(32767, value))


def write_table(model, weight_of_row):
    for row in range(TABLE_ROWS):
        assert model.write_register(REG_CAL_ROW, row) == OKAY
        for antenna, offset in enumerate(REG_CAL_ANT):
            i, q = weight_of_row(row, antenna)
            assert model.write_register(offset, ((i & 0xFFF) << 16) | (q & 0xFFF)) == OKAY


def unity_model():
    model = PrecoderModel()
    write_table(model, lambda row, antenna: (1024, 0))
    return model


def push_symbol(model, layer_count, tpmi, first_bin, layer_samples):
    for beat in symbol_beats(layer_count, tpmi, first_bin, layer_samples):
        model.push_beat(beat)
    return model.symbols[-1]


def tagged_samples(first_bin, bins, tag):
    # Four layers through the identity matrix at norm 1/2, so antenna a of
    # bin k reads back as I = k and Q = 100 * tag + a.
    samples = []
    for subcarrier in range(bins):
        bin_index = (first_bin + subcarrier) % BINS
        for layer in range(4):
            samples.append((2 * bin_index, 2 * (100 * tag + layer)))
    return samples


def tagged_value(bin_index, tag, antenna):
    return pack_sample(bin_index, 100 * tag + antenna)


def read_all_antennas(model):
    return [model.request_burst(antenna, 0) for antenna in range(ANTENNAS)]


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

def test_normalise_rounds_ties_upwards():
    assert normalise(1, -1, codebook.NORM_HALF) == (1, 0)
    assert normalise(3, -3, codebook.NORM_HALF) == (2, -1)
    assert normalise(-5, 5, codebook.NORM_QUARTER) == (-1, 1)


def test_calibrate_rounds_ties_upwards():
    assert calibrate(1, 0, (512, 0)) == (1, 0)
    assert calibrate(-1, 0, (512, 0)) == (0, 0)
    assert calibrate(0, -3, (512, 0)) == (0, -1)


def test_rounding_matches_exact_arithmetic():
    rng = random.Random(11)
    for _ in range(4000):
        norm = rng.choice(list(codebook.NORM_K))
        i = rng.randint(-131072, 131071)
        q = rng.randint(-131072, 131071)
        k = codebook.NORM_K[norm]
        expected = (clamp(exact_round(Fraction(i * k, 2 ** 15))),
                    clamp(exact_round(Fraction(q * k, 2 ** 15))))
        assert normalise(i, q, norm) == expected

        u = complex(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        c = complex(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        product = u * c
        expected = (clamp(exact_round(Fraction(int(product.real), 1024))),
                    clamp(exact_round(Fraction(int(product.imag), 1024))))
        assert calibrate(int(u.real), int(u.imag), (int(c.real), int(c.imag))) == expected


def test_four_layer_port_sum_saturates():
    matrix, norm = codebook.descriptor(0, 4, 3)
    layers = [(32767, 0), (-32768, 0), (-32768, 0), (32767, 0)]
    sums = port_sums(matrix, layers)
    assert sums[3] == (131070, 0)
    assert normalise(*sums[3], norm) == (32767, 0)
    assert normalise(*sums[0], norm) == (0, 0)

    layers = [(-32768, -32768)] * 4
    assert normalise(*port_sums(matrix, layers)[0], norm) == (-32768, -32768)


def test_quarter_turns_reach_saturation():
    matrix, norm = codebook.descriptor(0, 4, 4)
    layers = [(0, -32768), (0, -32768), (0, 32767), (0, 32767)]
    sums = port_sums(matrix, layers)
    assert sums[2] == (131070, 0)
    assert normalise(*sums[2], norm) == (32767, 0)


def test_calibration_saturates_both_ways():
    assert calibrate(32767, 32767, (2047, 2047)) == (0, 32767)
    assert calibrate(32767, -32768, (2047, -2048)) == (-34, -32768)
    assert calibrate(-32768, -32768, (2047, 0)) == (-32768, -32768)


def test_unity_weight_is_transparent():
    for i, q in ((-32768, 32767), (-1, 0), (1, -1), (12345, -23456)):
        assert calibrate(i, q, (1024, 0)) == (i, q)


def test_precoding_matches_complex_arithmetic():
    rng = random.Random(12)
    for layer_count, table in codebook.TABLES.items():
        for tpmi in range(len(table)):
            norm, entries = codebook.matrix_entries(codebook.TABLES, layer_count, tpmi)
            matrix, _ = codebook.descriptor(0, layer_count, tpmi)
            perm = rng.randrange(256)
            weights = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
            layers = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                      for _ in range(layer_count)]

            ports = []
            for row in entries:
                total = sum(ENTRY_VALUES[e] * complex(*x) for e, x in zip(row, layers))
                k = codebook.NORM_K[norm]
                ports.append(complex(clamp(exact_round(Fraction(int(total.real) * k, 2 ** 15))),
                                     clamp(exact_round(Fraction(int(total.imag) * k, 2 ** 15)))))
            expected = []
            for antenna in range(4):
                y = ports[(perm >> (2 * antenna)) & 3] * complex(*weights[antenna])
                expected.append(pack_sample(clamp(exact_round(Fraction(int(y.real), 1024))),
                                            clamp(exact_round(Fraction(int(y.imag), 1024)))))

            assert precode_subcarrier(matrix, norm, perm, weights, layers) == expected


# ----------------------------------------------------------------------------
# Storage by position (R1) and start bins near the wrap (R12)
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("bins", [4096, 4092])
@pytest.mark.parametrize("first_bin", [1, 8, 31, 4095])
def test_full_band_symbol_reads_back_intact(bins, first_bin):
    model = unity_model()

    # Stale full-band data in both halves first
    push_symbol(model, 4, 0, 0, tagged_samples(0, 4096, 1))
    read_all_antennas(model)
    push_symbol(model, 4, 0, 0, tagged_samples(0, 4096, 2))
    symbol = push_symbol(model, 4, 0, first_bin, tagged_samples(first_bin, bins, 3))
    read_all_antennas(model)
    assert symbol.half == 0

    writes = Counter(w[1:] for w in model.sram_writes if w[0] == symbol.number)
    assert max(writes.values()) == 1
    assert len(writes) == 4 * sum(math.ceil(len(range(s, bins, 8)) / 4) for s in range(8))

    for antenna in range(4):
        beats = model.request_burst(antenna, 0)
        for beat in range(BURST_BEATS):
            for lane in range(LANES):
                bin_index = 8 * beat + lane
                expected = tagged_value(bin_index, 3, antenna) if symbol.covers(bin_index) else 0
                assert beats[beat][lane] == expected


def test_start_bins_near_the_wrap_stay_in_their_half():
    model = unity_model()
    first = push_symbol(model, 4, 0, 8, tagged_samples(8, 4096, 1))
    push_symbol(model, 4, 0, 0, tagged_samples(0, 4096, 2))

    for start_bin in range(4089, 4096):
        for antenna in range(4):
            beats = model.read_burst(first, antenna, start_bin)
            for beat in range(BURST_BEATS):
                for lane in range(LANES):
                    bin_index = (start_bin + 8 * beat + lane) % BINS
                    assert beats[beat][lane] == tagged_value(bin_index, 1, antenna)


def test_lane_takes_rotated_slice():
    model = unity_model()
    symbol = push_symbol(model, 4, 0, 0, tagged_samples(0, 4096, 1))

    for start_bin in (0, 3, 4093):
        returns = [model.slice_return(s, 2, start_bin, symbol.half, symbol.first_bin)
                   for s in range(8)]
        beats = model.read_burst(symbol, 2, start_bin)
        for lane in range(LANES):
            slice_index = (start_bin + lane) % 8
            assert [beat[lane] for beat in beats] == returns[slice_index]
            first_i, _ = unpack_sample(returns[slice_index][0])
            assert first_i == (start_bin + lane) % BINS


# ----------------------------------------------------------------------------
# Zero mask over stale data
# ----------------------------------------------------------------------------

def test_zero_mask_hides_stale_lanes():
    model = unity_model()
    push_symbol(model, 4, 0, 0, tagged_samples(0, 512, 1))
    read_all_antennas(model)
    push_symbol(model, 4, 0, 0, tagged_samples(0, 4, 2))
    short = push_symbol(model, 4, 0, 2, tagged_samples(2, 60, 3))
    read_all_antennas(model)
    assert short.half == 0

    stale_lanes = 0
    for antenna in range(4):
        returns = [model.slice_return(s, antenna, 0, short.half, short.first_bin)
                   for s in range(8)]
        beats = model.request_burst(antenna, 0)
        for beat in range(BURST_BEATS):
            for lane in range(LANES):
                bin_index = 8 * beat + lane
                raw = returns[lane][beat]
                if short.covers(bin_index):
                    assert beats[beat][lane] == raw == tagged_value(bin_index, 3, antenna)
                else:
                    assert beats[beat][lane] == 0
                    if raw not in (None, 0):
                        assert unpack_sample(raw)[1] == 100 + antenna
                        stale_lanes += 1
    # Every slice holds the old symbol at positions 8 to 63
    assert stale_lanes == 4 * 8 * (64 - 8)


def test_in_range_read_of_unwritten_sample_is_an_error():
    model = unity_model()
    symbol = push_symbol(model, 1, 0, 0, [(2, 2)] * 8)
    model.buffers[0][0][0] = [None] * 4
    with pytest.raises(ModelError):
        model.read_burst(symbol, 0, 0)


# ----------------------------------------------------------------------------
# Input rules and STATUS
# ----------------------------------------------------------------------------

def test_half_full_last_beat_ignores_upper_lanes():
    model = unity_model()
    beats = symbol_beats(1, 0, 0, [(2 * k, 0) for k in range(12)])
    beats[-1].data[4:] = [0x7FFF_7FFF] * 4
    for beat in beats:
        model.push_beat(beat)
    push_symbol(model, 1, 0, 100, [(2, 0)] * 4)

    assert model.status == 0
    assert model.symbols[0].layer_samples == [(2 * k, 0) for k in range(12)]
    assert model.symbols_opened == 2


def test_input_errors_set_status():
    model = unity_model()
    model.push_beat(Beat(data=[1] * 8))
    assert model.status == ORPHAN_ERR

    model.push_beat(Beat(data=[1] * 8, sop=True, bins=6))
    model.push_beat(Beat(data=[1] * 8))
    assert model.status == ORPHAN_ERR | BINS_ERR
    assert model.symbols_opened == 0

    assert model.write_register(REG_STATUS, ORPHAN_ERR | BINS_ERR) == OKAY
    beats = symbol_beats(2, 0, 0, [(2, 2)] * 16)
    beats[1].sop = True
    beats[1].bins = 4096
    for beat in beats:
        model.push_beat(beat)
    assert model.status == SOP_ERR
    assert model.symbols[0].bins == 8

    model.write_register(REG_CTRL, 3)
    symbol = push_symbol(model, 1, 4, 0, [(1000, 1000)] * 8)
    assert model.status == SOP_ERR | TPMI_ERR
    assert symbol.matrix == 0
    read_all_antennas(model)
    for antenna in range(4):
        assert not any(any(beat) for beat in model.request_burst(antenna, 0))


@pytest.mark.parametrize("bins", [0, 2, 4100, 8188])
def test_invalid_bin_counts_drop_to_next_sop(bins):
    model = unity_model()
    model.push_beat(Beat(data=[5] * 8, sop=True, bins=bins))
    model.push_beat(Beat(data=[5] * 8))
    push_symbol(model, 1, 0, 0, [(2, 0)] * 4)
    assert model.status == BINS_ERR
    assert model.symbols_opened == 1


def test_permutation_is_sampled_when_the_symbol_opens():
    model = unity_model()
    model.write_register(REG_PERM, 0x1B)
    beats = symbol_beats(4, 0, 0, tagged_samples(0, 8, 1))
    model.push_beat(beats[0])
    model.write_register(REG_PERM, 0xE4)
    for beat in beats[1:]:
        model.push_beat(beat)

    beats = model.request_burst(0, 0)
    assert beats[0][0] == tagged_value(0, 1, 3)


# ----------------------------------------------------------------------------
# Read pointer and halves
# ----------------------------------------------------------------------------

def test_read_pointer_moves_on_fourth_distinct_antenna():
    model = unity_model()
    with pytest.raises(ModelError):
        model.request_burst(0, 0)

    for tag in (1, 2, 3):
        push_symbol(model, 4, 0, 0, tagged_samples(0, 8, tag))
    assert model.symbols_opened == 2
    assert not model.in_ready()

    for antenna in (2, 2, 0, 1):
        assert model.request_burst(antenna, 0)[0][0] == tagged_value(0, 1, antenna)
    assert model.symbols_opened == 2
    assert model.request_burst(3, 0)[0][0] == tagged_value(0, 1, 3)

    assert model.symbols_opened == 3
    assert model.symbols[2].half == 0
    assert model.request_burst(0, 0)[0][0] == tagged_value(0, 2, 0)
    assert model.bursts_accepted == 6


def test_core_reset_keeps_tables_and_frees_halves():
    model = unity_model()
    model.write_register(REG_PERM, 0x1B)
    push_symbol(model, 4, 0, 0, tagged_samples(0, 8, 1))
    model.core_reset()

    assert model.read_register(REG_PERM) == (OKAY, PERM_RESET)
    assert model.half_free == [True, True]
    assert model.cal_table[0] == [(1024, 0)] * 4
    symbol = push_symbol(model, 4, 0, 0, tagged_samples(0, 8, 2))
    assert symbol.half == 0
    assert model.request_burst(1, 0)[0][0] == tagged_value(0, 2, 1)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def test_register_reset_values():
    model = PrecoderModel()
    expected = {
        REG_ID: ID_VALUE, REG_CTRL: 0, REG_PERM: 0xE4, REG_STATUS: 0,
        REG_CAL_ROW: 0, REG_SYMBOLS: 0, REG_BURSTS: 0,
    }
    expected.update({offset: 0 for offset in REG_CAL_ANT})
    for address, value in expected.items():
        assert model.read_register(address) == (OKAY, value)


def test_register_fields_and_read_only_writes():
    model = PrecoderModel()
    model.write_register(REG_CTRL, 0xFFFF_FFFF)
    model.write_register(REG_PERM, 0xFFFF_FF1B)
    model.write_register(REG_CAL_ANT[1], 0xFFFF_FFFF)
    assert model.write_register(REG_ID, 0) == OKAY
    assert model.write_register(REG_SYMBOLS, 7) == OKAY

    assert model.read_register(REG_CTRL) == (OKAY, 3)
    assert model.read_register(REG_PERM) == (OKAY, 0x1B)
    assert model.read_register(REG_CAL_ANT[1]) == (OKAY, 0x0FFF_0FFF)
    assert model.read_register(REG_ID) == (OKAY, ID_VALUE)
    assert model.read_register(REG_SYMBOLS) == (OKAY, 0)


def test_cal_ant3_commits_the_staged_row():
    model = PrecoderModel()
    model.write_register(REG_CAL_ROW, 17)
    model.write_register(REG_CAL_ANT[0], 0x0800_07FF)
    model.write_register(REG_CAL_ANT[1], 0x0400_0000)
    model.write_register(REG_CAL_ANT[2], 0x0FFF_0001)
    assert model.cal_table[17] == [None] * 4
    model.write_register(REG_CAL_ANT[3], 0xF123_F456)
    assert model.cal_table[17] == [(-2048, 2047), (1024, 0), (-1, 1), (0x123, 0x456)]


@pytest.mark.parametrize("address, size", [(0x02, 2), (0x04, 1), (0x2C, 2), (0x100, 2)])
def test_unsupported_accesses_get_error(address, size):
    model = PrecoderModel()
    assert model.write_register(address, 1, size) == ERROR
    assert model.read_register(address, size) == (ERROR, 0)
    assert model.read_register(REG_CTRL) == (OKAY, 0)
