# ----------------------------------------------------------------------------
# prec_model.py    Bit-exact reference model of prec_top
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

import codebook

BINS = 4096
SLICES = 8
ANTENNAS = 4
LANES = 8
BURST_BEATS = 512
SLICE_POSITIONS = 512
WORD_LANES = 4
HALF_WORDS = 128
TABLE_ROWS = 256
MAX_LAYERS = 4

# Register offsets
REG_ID = 0x00
REG_CTRL = 0x04
REG_PERM = 0x08
REG_STATUS = 0x0C
REG_CAL_ROW = 0x10
REG_CAL_ANT = (0x14, 0x18, 0x1C, 0x20)
REG_SYMBOLS = 0x24
REG_BURSTS = 0x28

ID_VALUE = 0x5052_0100
PERM_RESET = 0xE4
CAL_FIELD_MASK = 0x0FFF_0FFF

# Finish latency, in edges from the symbol's last beat
FINISH_BASE = 24
FINISH_WAIT = 17
QUIET_INPUT = 16
QUIET_READS = 16

# STATUS bits
TPMI_ERR = 1 << 0
BINS_ERR = 1 << 1
SOP_ERR = 1 << 2
ORPHAN_ERR = 1 << 3

OKAY = "OKAY"
ERROR = "ERROR"


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sample arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def saturate(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rotate(i, q, code):
    if not code & 0b100:
        return 0, 0
    turns = code & 0b11
    if turns == 0:
        return i, q
    if turns == 1:
        return -q, i
    if turns == 2:
        return -i, -q
    return q, -i


def port_sums(matrix, layer_samples):
    sums = []
    for port in range(ANTENNAS):
        total_i = 0
        total_q = 0
        for layer, (i, q) in enumerate(layer_samples):
            term_i, term_q = rotate(i, q, codebook.entry_code(matrix, port, layer))
            total_i += term_i
            total_q += term_q
        sums.append((total_i, total_q))
    return sums


def normalise(i, q, norm):
    k = codebook.NORM_K[norm]
    return saturate(round_shift(i * k, 15)), saturate(round_shift(q * k, 15))


def calibrate(i, q, weight):
    weight_i, weight_q = weight
    out_i = saturate(round_shift(i * weight_i - q * weight_q, 10))
    out_q = saturate(round_shift(i * weight_q + q * weight_i, 10))
    return out_i, out_q


def precode_subcarrier(matrix, norm, perm, weights, layer_samples):
    ports = [normalise(i, q, norm) for i, q in port_sums(matrix, layer_samples)]
    outputs = []
    for antenna in range(ANTENNAS):
        port = (perm >> (2 * antenna)) & 0b11
        i, q = calibrate(*ports[port], weights[antenna])
        outputs.append(pack_sample(i, q))
    return outputs


# ----------------------------------------------------------------------------
# Buffer addressing
# ----------------------------------------------------------------------------

def first_local_index(slice_index, first_bin):
    return ((first_bin + (slice_index - first_bin) % SLICES) % BINS) // SLICES


def buffer_position(bin_index, first_bin):
    slice_index = bin_index % SLICES
    local_index = bin_index // SLICES
    return (local_index - first_local_index(slice_index, first_bin)) % SLICE_POSITIONS


def word_address(half, position):
    return half * HALF_WORDS + position // WORD_LANES


def bins_valid(bins):
    return 4 <= bins <= BINS and bins % 4 == 0


# ----------------------------------------------------------------------------
# Finish latency
# ----------------------------------------------------------------------------

# idle_edges counts the edges without an accepted beat just before the
# in_sop beat, burst_gap the edges from the last beat of the latest burst to
# the symbol's last beat.
def symbol_quiet(layer_count, beats, idle_edges, burst_gap):
    return (idle_edges >= QUIET_INPUT and (layer_count > 1 or beats <= 2)
            and burst_gap > QUIET_READS)


def finish_window(layer_count, quiet):
    earliest = FINISH_BASE + layer_count
    return earliest, earliest if quiet else earliest + FINISH_WAIT


# ----------------------------------------------------------------------------
# Beats and symbols
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    data: list
    sop: bool = False
    layers: int = 0
    tpmi: int = 0
    start_bin: int = 0
    bins: int = 0


@dataclass
class Symbol:
    number: int
    layer_count: int
    tpmi: int
    first_bin: int
    bins: int
    half: int
    matrix: int
    norm: int
    perm: int
    layer_samples: list = field(default_factory=list)
    antennas_read: set = field(default_factory=set)

    @property
    def layer_sample_count(self):
        return self.bins * self.layer_count

    def covers(self, bin_index):
        return (bin_index - self.first_bin) % BINS < self.bins


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

class PrecoderModel:

    def __init__(self):
        # SRAM contents are undefined after power-up and survive core reset
        self.buffers = [[[[None] * WORD_LANES for _ in range(2 * HALF_WORDS)]
                         for _ in range(ANTENNAS)]
                        for _ in range(SLICES)]
        self.cal_table = [[None] * ANTENNAS for _ in range(TABLE_ROWS)]
        self.sram_writes = []
        self.symbols = []
        self.core_reset()

    def core_reset(self):
        self.ctrl = 0
        self.perm = PERM_RESET
        self.status = 0
        self.cal_row = 0
        self.cal_staged = [0] * ANTENNAS
        self.symbols_opened = 0
        self.bursts_accepted = 0

        self.half_free = [True, True]
        self.write_half = 0
        self.finished = deque()
        self.open_symbol = None
        self.dropping = False
        self.pending_beats = deque()

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write_register(self, address, value, size=2):
        if size != 2 or address % 4 or address > REG_BURSTS:
            return ERROR

        if address == REG_CTRL:
            self.ctrl = value & 0b11
        elif address == REG_PERM:
            self.perm = value & 0xFF
        elif address == REG_STATUS:
            self.status &= ~value & 0xF
        elif address == REG_CAL_ROW:
            self.cal_row = value & 0xFF
        elif address in REG_CAL_ANT:
            antenna = REG_CAL_ANT.index(address)
            self.cal_staged[antenna] = value & CAL_FIELD_MASK
            if antenna == ANTENNAS - 1:
                self.commit_cal_row()
        return OKAY

    def read_register(self, address, size=2):
        if size != 2 or address % 4 or address > REG_BURSTS:
            return ERROR, 0

        values = {
            REG_ID:      ID_VALUE,
            REG_CTRL:    self.ctrl,
            REG_PERM:    self.perm,
            REG_STATUS:  self.status,
            REG_CAL_ROW: self.cal_row,
            REG_SYMBOLS: self.symbols_opened,
            REG_BURSTS:  self.bursts_accepted,
        }
        for antenna, offset in enumerate(REG_CAL_ANT):
            values[offset] = self.cal_staged[antenna]
        return OKAY, values[address]

    def commit_cal_row(self):
        row = []
        for word in self.cal_staged:
            row.append((signed(word >> 16, 12), signed(word, 12)))
        self.cal_table[self.cal_row] = row

    # ------------------------------------------------------------------------
    # Symbol input
    # ------------------------------------------------------------------------

    def push_beat(self, beat):
        self.pending_beats.append(beat)
        self.accept_beats()

    def in_ready(self):
        return self.open_symbol is not None or self.half_free[self.write_half]

    def accept_beats(self):
        while self.pending_beats and self.in_ready():
            self.take_beat(self.pending_beats.popleft())

    def take_beat(self, beat):
        if self.open_symbol is not None:
            if beat.sop:
                self.status |= SOP_ERR
            self.collect(beat)
            return

        if not beat.sop:
            if not self.dropping:
                self.status |= ORPHAN_ERR
            return

        # An invalid bin count drops the whole symbol up to the next in_sop
        if not bins_valid(beat.bins):
            self.status |= BINS_ERR
            self.dropping = True
            return

        self.dropping = False
        self.open(beat)
        self.collect(beat)

    def open(self, beat):
        layer_count = beat.layers + 1
        if not codebook.tpmi_allowed(self.ctrl, layer_count, beat.tpmi):
            self.status |= TPMI_ERR
        matrix, norm = codebook.descriptor(self.ctrl, layer_count, beat.tpmi)

        symbol = Symbol(number=len(self.symbols),
                        layer_count=layer_count,
                        tpmi=beat.tpmi,
                        first_bin=beat.start_bin,
                        bins=beat.bins,
                        half=self.write_half,
                        matrix=matrix,
                        norm=norm,
                        perm=self.perm)
        self.symbols.append(symbol)
        self.open_symbol = symbol

        self.half_free[self.write_half] = False
        self.write_half ^= 1
        self.symbols_opened = (self.symbols_opened + 1) & 0xFFFF

    def collect(self, beat):
        symbol = self.open_symbol
        remaining = symbol.layer_sample_count - len(symbol.layer_samples)
        for word in beat.data[:min(LANES, remaining)]:
            symbol.layer_samples.append(unpack_sample(word))

        if len(symbol.layer_samples) == symbol.layer_sample_count:
            self.open_symbol = None
            self.store(symbol)
            self.finished.append(symbol)

    # ------------------------------------------------------------------------
    # Precoding and slice storage
    # ------------------------------------------------------------------------

    def store(self, symbol):
        per_slice = [[] for _ in range(SLICES)]
        for subcarrier in range(symbol.bins):
            bin_index = (symbol.first_bin + subcarrier) % BINS
            weights = self.cal_table[bin_index // 16]
            if None in weights:
                raise ModelError(f"calibration row {bin_index // 16} was never written")

            first = symbol.layer_count * subcarrier
            layer_samples = symbol.layer_samples[first:first + symbol.layer_count]
            outputs = precode_subcarrier(symbol.matrix, symbol.norm, symbol.perm,
                                         weights, layer_samples)
            per_slice[bin_index % SLICES].append((bin_index, outputs))

        for slice_index, samples in enumerate(per_slice):
            for antenna in range(ANTENNAS):
                self.write_slice(slice_index, antenna, symbol, samples)

    def write_slice(self, slice_index, antenna, symbol, samples):
        # Lanes of the last word that no sample filled are written with
        # whatever the combining register holds, so they become unknown.
        lanes = [None] * WORD_LANES
        for count, (bin_index, outputs) in enumerate(samples, start=1):
            position = buffer_position(bin_index, symbol.first_bin)
            lanes[position % WORD_LANES] = outputs[antenna]
            if position % WORD_LANES == WORD_LANES - 1 or count == len(samples):
                address = word_address(symbol.half, position)
                self.buffers[slice_index][antenna][address] = lanes
                self.sram_writes.append((symbol.number, slice_index, antenna, address))
                lanes = [None] * WORD_LANES

    # ------------------------------------------------------------------------
    # Read-out
    # ------------------------------------------------------------------------

    def slice_return(self, slice_index, antenna, start_bin, half, first_bin):
        slice_start = (start_bin + (slice_index - start_bin) % SLICES) % BINS
        samples = []
        for beat in range(BURST_BEATS):
            bin_index = (slice_start + SLICES * beat) % BINS
            position = buffer_position(bin_index, first_bin)
            word = self.buffers[slice_index][antenna][word_address(half, position)]
            samples.append(word[position % WORD_LANES])
        return samples

    def read_burst(self, symbol, antenna, start_bin):
        returns = [self.slice_return(s, antenna, start_bin, symbol.half, symbol.first_bin)
                   for s in range(SLICES)]
        beats = []
        for beat in range(BURST_BEATS):
            lanes = []
            for lane in range(LANES):
                bin_index = (start_bin + SLICES * beat + lane) % BINS
                sample = returns[(start_bin + lane) % SLICES][beat]
                if not symbol.covers(bin_index):
                    sample = 0
                elif sample is None:
                    raise ModelError(f"bin {bin_index} of symbol {symbol.number} was never stored")
                lanes.append(sample)
            beats.append(lanes)
        return beats

    def request_burst(self, antenna, start_bin):
        if not self.finished:
            raise ModelError("no finished symbol, ifft_req_ready stays low")

        symbol = self.finished[0]
        beats = self.read_burst(symbol, antenna, start_bin)
        self.bursts_accepted = (self.bursts_accepted + 1) & 0xFFFF

        symbol.antennas_read.add(antenna)
        if len(symbol.antennas_read) == ANTENNAS:
            self.finished.popleft()
            self.half_free[symbol.half] = True
            self.accept_beats()
        return beats


# ----------------------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------------------

def beat_word(lanes):
    word = 0
    for lane, sample in enumerate(lanes):
        word |= (sample & 0xFFFF_FFFF) << (32 * lane)
    return word


def symbol_beats(layer_count, tpmi, first_bin, layer_samples):
    bins = len(layer_samples) // layer_count
    beats = []
    for first in range(0, len(layer_samples), LANES):
        chunk = [pack_sample(i, q) for i, q in layer_samples[first:first + LANES]]
        chunk += [0] * (LANES - len(chunk))
        beats.append(Beat(data=chunk))
    beats[0].sop = True
    beats[0].layers = layer_count - 1
    beats[0].tpmi = tpmi
    beats[0].start_bin = first_bin
    beats[0].bins = bins
    return beats
