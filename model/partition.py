"""Bit-exact model of one beam partition, from its arithmetic to its ports."""

import math
import re
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

SUBCARRIERS = 3168
PRBS = 264
PRB_SUBCARRIERS = 12
SECTIONS = 17
BLOCK_BYTES = 28
BEAT_BYTES = 16
LATENCY_BOUND = 36
MIN_BEAMS = 6
MAX_BEAMS = 10
STEERING_WORDS = 256
ALIAS_WORDS = 128

TWIDDLES = {
    0: (16384, 0),
    1: (15137, 6270),
    2: (11585, 11585),
    3: (6270, 15137),
    4: (0, 16384),
    6: (-11585, 11585),
    9: (-15137, -6270),
}

TABLE_STEERING_A = 0
TABLE_STEERING_B = 1
TABLE_ALIAS = 2
TABLE_NONE = 3


class ModelError(Exception):
    """Raised when a stimulus leaves the behaviour that the specification defines."""


# Parameters

def package_beams(root="."):
    """Return BEAMS from beam_partition_pkg, or None when the package is not there."""
    path = Path(root) / "rtl" / "partition" / "beam_partition_pkg.sv"
    if not path.exists():
        return None
    match = re.search(r"\bBEAMS\s*=\s*(\d+)", path.read_text())
    return int(match.group(1)) if match else None


def check_beams(beams):
    """Raise ModelError unless the beam count lies in the specified range."""
    if not MIN_BEAMS <= beams <= MAX_BEAMS:
        raise ModelError(f"beam count {beams} outside {MIN_BEAMS}..{MAX_BEAMS}")


# Sections

def section_prbs(section, beams):
    """Return the number of PRBs in a section."""
    if section < 15:
        return 16
    if beams == 10:
        return 13 if section == 15 else 11
    return 12


def section_first_prb(section, beams):
    """Return the first PRB of a section."""
    return sum(section_prbs(s, beams) for s in range(section))


def section_first_subcarrier(section, beams):
    """Return the first subcarrier of a section."""
    return section_first_prb(section, beams) * PRB_SUBCARRIERS


def section_subcarriers(section, beams):
    """Return the number of subcarriers in a section."""
    return section_prbs(section, beams) * PRB_SUBCARRIERS


def section_of_subcarrier(subcarrier, beams):
    """Return the section that holds a subcarrier."""
    for section in range(SECTIONS):
        if subcarrier < section_first_subcarrier(section + 1, beams) or section == SECTIONS - 1:
            return section
    raise ModelError("subcarrier out of range")


def section_beats(section, beams):
    """Return the output beats of one beam of a section."""
    return -(-BLOCK_BYTES * section_prbs(section, beams) // BEAT_BYTES)


def section_read_cycles(section, beams):
    """Return the cycles that reading a section out takes with the output ready."""
    return beams * section_beats(section, beams)


def section_arrival_cycles(section, beams):
    """Return the cycles in which a section arrives at full rate."""
    return 2 * section_subcarriers(section, beams)


# Samples

def sign_extend(value, bits):
    """Return the two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    """Return the two's complement bit pattern of a signed value."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


def pack_beat(samples):
    """Pack eight (I, Q) pairs of 12 bits into a 192-bit beat."""
    word = 0
    for k, (i, q) in enumerate(samples):
        word |= (to_unsigned(i, 12) | to_unsigned(q, 12) << 12) << (24 * k)
    return word


def unpack_beat(word):
    """Return the eight (I, Q) pairs of a 192-bit beat."""
    return [(sign_extend(word >> (24 * k), 12), sign_extend(word >> (24 * k + 12), 12)) for k in range(8)]


# Spatial DFT

def round_half_away(value):
    """Round a real value to the nearest integer, halves away from zero."""
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def twiddle(m):
    """Return the (C, S) coefficients of twiddle index m computed from their definition."""
    angle = 2 * math.pi * m / 16
    return round_half_away(math.cos(angle) * 2**14), round_half_away(math.sin(angle) * 2**14)


def rotate_minus_j(real, imag, power):
    """Multiply by (-j) to an integer power."""
    power %= 4
    if power == 0:
        return real, imag
    if power == 1:
        return imag, -real
    if power == 2:
        return -real, -imag
    return -imag, real


def _check_range(values, bits, stage):
    limit = 1 << (bits - 1)
    for array in values:
        if array.size and (array.min() < -limit or array.max() >= limit):
            raise ModelError(f"{stage} exceeds {bits} signed bits")


def spatial_dft(real, imag):
    """Return the scaled bins (Y real, Y imag) of subarray samples shaped (..., 16)."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    first_real = {}
    first_imag = {}

    # first stage
    for n2 in range(4):
        for k1 in range(4):
            sum_real = np.zeros(real.shape[:-1], dtype=np.int64)
            sum_imag = np.zeros(real.shape[:-1], dtype=np.int64)
            for n1 in range(4):
                r, i = rotate_minus_j(real[..., 4 * n1 + n2], imag[..., 4 * n1 + n2], n1 * k1)
                sum_real = sum_real + r
                sum_imag = sum_imag + i
            _check_range((sum_real, sum_imag), 15, "first stage")
            first_real[n2, k1] = sum_real
            first_imag[n2, k1] = sum_imag

    # twiddle products
    twiddled_real = {}
    twiddled_imag = {}
    for (n2, k1), a_real in first_real.items():
        a_imag = first_imag[n2, k1]
        cosine, sine = TWIDDLES[n2 * k1]
        product_real = a_real * cosine + a_imag * sine
        product_imag = a_imag * cosine - a_real * sine
        b_real = (product_real + 2**11) >> 12
        b_imag = (product_imag + 2**11) >> 12
        _check_range((b_real, b_imag), 17, "twiddle")
        twiddled_real[n2, k1] = b_real
        twiddled_imag[n2, k1] = b_imag

    # second stage and scaling
    out_real = np.zeros(real.shape, dtype=np.int64)
    out_imag = np.zeros(real.shape, dtype=np.int64)
    for k1 in range(4):
        for k2 in range(4):
            sum_real = np.zeros(real.shape[:-1], dtype=np.int64)
            sum_imag = np.zeros(real.shape[:-1], dtype=np.int64)
            for n2 in range(4):
                r, i = rotate_minus_j(twiddled_real[n2, k1], twiddled_imag[n2, k1], n2 * k2)
                sum_real = sum_real + r
                sum_imag = sum_imag + i
            _check_range((sum_real, sum_imag), 19, "second stage")
            out_real[..., k1 + 4 * k2] = (sum_real + 4) >> 3
            out_imag[..., k1 + 4 * k2] = (sum_imag + 4) >> 3
    _check_range((out_real, out_imag), 16, "scaled bins")
    return out_real, out_imag


def dft16(samples):
    """Return the 16 scaled bins (I, Q) of one subcarrier's 16 (I, Q) samples."""
    real, imag = spatial_dft([s[0] for s in samples], [s[1] for s in samples])
    return [(int(r), int(i)) for r, i in zip(real, imag)]


def bin_word(i, q):
    """Pack a bin or lane sample into 32 bits, I in bits 15 to 0."""
    return to_unsigned(i, 16) | to_unsigned(q, 16) << 16


# Steering and alias tables

def steering_words_used(beams):
    """Return the number of steering words that one symbol reads."""
    return -(-PRBS * beams // 16)


def steering_entry(words, prb, beam, beams):
    """Return the bin that a beam uses in a PRB, from a steering bank image."""
    entry = prb * beams + beam
    word = words[entry // 16]
    if word is None:
        raise ModelError(f"steering word {entry // 16} read before it was written")
    return (word >> (4 * (entry % 16))) & 15


def steering_image(bins, beams):
    """Pack bins[prb][beam] into a list of 256 steering words."""
    words = [0] * STEERING_WORDS
    for prb in range(PRBS):
        for beam in range(beams):
            entry = prb * beams + beam
            words[entry // 16] |= (bins[prb][beam] & 15) << (4 * (entry % 16))
    return words


def alias_field(word, bin_index):
    """Return (quarter turns, valid) of a bin from an alias word."""
    nibble = (word >> (4 * bin_index)) & 15
    return nibble & 3, (nibble >> 2) & 1


def alias_word(fields):
    """Pack 16 (quarter turns, valid, spare) fields into an alias word."""
    word = 0
    for n, entry in enumerate(fields):
        quarter, valid = entry[0], entry[1]
        spare = entry[2] if len(entry) > 2 else 0
        word |= ((quarter & 3) | (valid & 1) << 2 | (spare & 1) << 3) << (4 * n)
    return word


# Crossbar

def negate_saturated(value):
    """Negate a 16-bit value, saturating -32768 to 32767."""
    return 32767 if value == -32768 else -value


def rotate_quarter(i, q, quarter):
    """Multiply a sample by j to the power quarter, with saturated negation."""
    quarter &= 3
    if quarter == 0:
        return i, q
    if quarter == 1:
        return negate_saturated(q), i
    if quarter == 2:
        return negate_saturated(i), negate_saturated(q)
    return q, negate_saturated(i)


def crossbar_lane(bins, bin_index, alias):
    """Return the lane sample (I, Q) that selects bin_index from 16 bins under an alias word."""
    quarter, valid = alias_field(alias, bin_index)
    if not valid:
        return 0, 0
    i, q = bins[bin_index]
    return rotate_quarter(i, q, quarter)


# Block floating point

def rne_shift(value, exponent):
    """Return value / 2^exponent rounded to nearest, ties to even."""
    if exponent == 0:
        return value
    floor = value >> exponent
    remainder = value - (floor << exponent)
    half = 1 << (exponent - 1)
    if remainder > half or (remainder == half and floor & 1):
        floor += 1
    return floor


def bfp_exponent(values):
    """Return the smallest exponent at which every rounded mantissa lies in -256..255."""
    for exponent in range(16):
        if all(-256 <= rne_shift(v, exponent) <= 255 for v in values):
            return exponent
    raise ModelError("no exponent fits")


def bfp_block(values):
    """Return (exponent, mantissas) of a 24-value block."""
    if len(values) != 2 * PRB_SUBCARRIERS:
        raise ModelError("a block holds 24 values")
    exponent = bfp_exponent(values)
    return exponent, [rne_shift(v, exponent) for v in values]


def pack_block(exponent, mantissas):
    """Pack an exponent and 24 mantissas into 28 bytes, least significant bit first."""
    bits = exponent & 15
    for k, mantissa in enumerate(mantissas):
        bits |= to_unsigned(mantissa, 9) << (4 + 9 * k)
    return bits.to_bytes(BLOCK_BYTES, "little")


def unpack_block(data):
    """Return (exponent, mantissas) from 28 packed bytes."""
    bits = int.from_bytes(data, "little")
    return bits & 15, [sign_extend(bits >> (4 + 9 * k), 9) for k in range(24)]


def prb_values(lane_samples):
    """Order the 12 (I, Q) samples of one beam's PRB as the 24 block values."""
    values = []
    for i, q in lane_samples:
        values += [i, q]
    return values


def beam_beats(blocks):
    """Turn the packed blocks of one beam's section into zero-padded 128-bit beats."""
    data = b"".join(blocks)
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES].ljust(BEAT_BYTES, b"\0")
        beats.append(int.from_bytes(chunk, "little"))
    return beats


MARKER_BEAM = 15


def out_user(symbol, section, beam):
    """Return the 16-bit out_user field."""
    return (symbol & 127) << 9 | (section & 31) << 4 | (beam & 15)


def split_user(user):
    """Return (symbol, section, beam) of an out_user value."""
    return (user >> 9) & 127, (user >> 4) & 31, user & 15


def lanes_of_subcarriers(samples, prbs, steering, alias, beams):
    """Return lane samples [subcarrier][beam] of subcarriers given as 16 (I, Q) each, with their PRB numbers."""
    samples = np.asarray(samples, dtype=np.int64)
    if samples.size == 0:
        return []
    real, imag = spatial_dft(samples[..., 0], samples[..., 1])
    lanes = []
    # without a valid bin every lane is zero whatever the steering bank holds
    any_valid = alias & 0x4444444444444444
    for index, prb in enumerate(prbs):
        bins = list(zip(real[index].tolist(), imag[index].tolist()))
        row = []
        for beam in range(beams):
            if any_valid:
                row.append(crossbar_lane(bins, steering_entry(steering, prb, beam, beams), alias))
            else:
                row.append((0, 0))
        lanes.append(row)
    return lanes


def section_beams(lanes, beams):
    """Return the output beats of each beam of a section from its lane samples [subcarrier][beam]."""
    if len(lanes) % PRB_SUBCARRIERS:
        raise ModelError("a section holds whole PRBs")
    result = []
    for beam in range(beams):
        blocks = []
        for start in range(0, len(lanes), PRB_SUBCARRIERS):
            values = prb_values([lanes[start + n][beam] for n in range(PRB_SUBCARRIERS)])
            blocks.append(pack_block(*bfp_block(values)))
        result.append(beam_beats(blocks))
    return result


# Port-level transaction model

@dataclass
class Configuration:
    """One armed or current configuration."""
    bank: int
    state: int


@dataclass
class SectionRecord:
    """A section that the model has seen arrive, whole or abandoned."""
    symbol: int
    section: int
    beams: list = None
    start_cycle: int = None
    first_pair_cycle: int = None
    end_cycle: int = None
    abort_cycle: int = None
    ordinal: int = None
    epoch: int = 0


@dataclass
class TableAnswer:
    """The expected answer to one table access."""
    error: int
    rdata: int = 0
    compare_rdata: bool = False
    error_free: bool = False


@dataclass
class Status:
    """The status ports of a partition."""
    bank: int
    state: int
    armed: int
    frame_errors: int
    applied: int


@dataclass
class _Setting:
    """The configuration that a symbol's PRBs take from first_prb on."""
    first_prb: int
    bank: int
    steering: list
    alias: int


@dataclass
class _Symbol:
    settings: list
    number: int = None
    subcarrier: int = 0
    beat1_cycle: int = None
    beat0: list = None
    samples: list = field(default_factory=list)
    section: SectionRecord = None

    def setting(self, prb):
        """Return the setting that a PRB takes."""
        return [s for s in self.settings if s.first_prb <= prb][-1]


class PartitionModel:
    """Transaction model of one partition at its ports, stepped one core cycle at a time."""

    # Everything given in one port cycle acts in that cycle, and sections are
    # listed as they complete at the input. Drops and drop markers depend on
    # internal timing and are decided by model.timing.

    def __init__(self, beams, alias_collision="old"):
        """Create a model with unwritten tables; alias_collision picks the word that a colliding apply reads."""
        check_beams(beams)
        self.beams = beams
        self.alias_collision = alias_collision
        self.steering = [[None] * STEERING_WORDS, [None] * STEERING_WORDS]
        self.alias = [None] * ALIAS_WORDS
        self.cycle = 0
        self.epoch = 0
        self.sections = []
        self.answers = []
        self.resets = []
        self.applied_total = 0
        self.section_ordinal = 0
        self.reset_state()

    def reset_state(self):
        """Clear everything that a core reset clears, keeping the tables."""
        self.current = Configuration(0, 0)
        self.armed = None
        self.alias_register = 0
        self.frame_errors = 0
        self.symbol = None
        self.discarding = False
        self.complete = True
        self.number_due = False
        self.switch_from = None

    def status(self):
        """Return the status ports as they stand after the last cycle."""
        return Status(self.current.bank, self.current.state, int(self.armed is not None),
                      self.frame_errors & 0xFFFF, self.applied_total)

    def _read_alias(self, state):
        word = self.alias[state]
        if word is None:
            raise ModelError(f"alias word {state} applied before it was written")
        return word

    def _apply(self, configuration):
        self.current = configuration
        self.armed = None
        self.alias_register = self._read_alias(configuration.state)
        self.applied_total += 1

    def _configure(self, first, strobe, cycle):
        if first and self.armed is not None:
            self._apply(self.armed)
        if strobe is not None:
            if self.armed is not None:
                self._apply(self.armed)
                if self.symbol is not None and not self.complete:
                    self.switch_from = self._switch_prb(cycle)
            self.armed = strobe

    def _switch_prb(self, cycle):
        """Return the first PRB of the running symbol that a strobe in this cycle switches.

        PRB r of the last subcarrier whose beat 1 came two or more cycles before the strobe keeps the old
        configuration, and so do the PRBs before it.
        """
        symbol = self.symbol
        settled = symbol.subcarrier
        if symbol.beat1_cycle is not None and symbol.beat1_cycle > cycle - 2:
            settled -= 1
        if settled == 0:
            return 0
        return (settled - 1) // PRB_SUBCARRIERS + 1

    def _setting(self, first_prb):
        bank = self.current.bank
        return _Setting(first_prb, bank, list(self.steering[bank]), self.alias_register)

    def _table(self, write, select, address, wdata):
        if select == TABLE_NONE or (select == TABLE_ALIAS and address >> 7):
            return TableAnswer(1, 0, True)
        if select != TABLE_ALIAS:
            if select == self.current.bank or (self.armed is not None and select == self.armed.bank):
                return TableAnswer(1, 0, True)
            table = self.steering[select]
        else:
            table = self.alias
            address &= 127
        if write:
            table[address] = wdata
            return TableAnswer(0)
        if table[address] is None:
            return TableAnswer(0, 0, False)
        return TableAnswer(0, table[address], True)

    def _abandon(self, cycle):
        record = self.symbol.section if self.symbol is not None else None
        if record is not None and record.end_cycle is None:
            record.abort_cycle = cycle
        if self.symbol is not None:
            self.symbol.section = None
            self.symbol.samples = []

    def _beat(self, first, data, cycle):
        if first:
            incomplete = self.symbol is not None and not self.complete and (
                self.symbol.subcarrier != 0 or self.symbol.beat0 is not None)
            if incomplete:
                self.frame_errors += 1
                self._abandon(cycle)
            self.symbol = _Symbol([self._setting(0)])
            self.number_due = True
            self.complete = False
            self.discarding = False
        elif self.discarding:
            return
        elif self.symbol is None or self.complete:
            self.frame_errors += 1
            self.discarding = True
            return
        symbol = self.symbol

        # beat 0 waits for beat 1
        if symbol.beat0 is None:
            symbol.beat0 = unpack_beat(data)
            if symbol.section is None:
                section = section_of_subcarrier(symbol.subcarrier, self.beams)
                symbol.section = SectionRecord(symbol.number, section, start_cycle=cycle, epoch=self.epoch)
                self.sections.append(symbol.section)
            return
        symbol.samples.append(symbol.beat0 + unpack_beat(data))
        symbol.beat0 = None
        symbol.subcarrier += 1
        symbol.beat1_cycle = cycle
        record = symbol.section
        section_start = section_first_subcarrier(record.section, self.beams)
        if symbol.subcarrier - section_start == 2:
            record.first_pair_cycle = cycle
        if symbol.subcarrier == section_start + section_subcarriers(record.section, self.beams):
            self._finish_section(record, cycle)
        if symbol.subcarrier == SUBCARRIERS:
            self.complete = True

    def _finish_section(self, record, cycle):
        symbol = self.symbol
        first = section_first_subcarrier(record.section, self.beams)
        prbs = [(first + n) // PRB_SUBCARRIERS for n in range(len(symbol.samples))]

        # each run of PRBs with one setting
        lanes = []
        start = 0
        while start < len(prbs):
            setting = symbol.setting(prbs[start])
            end = start
            while end < len(prbs) and symbol.setting(prbs[end]) is setting:
                end += 1
            lanes += lanes_of_subcarriers(symbol.samples[start:end], prbs[start:end], setting.steering,
                                          setting.alias, self.beams)
            start = end
        record.beams = section_beams(lanes, self.beams)
        record.end_cycle = cycle
        record.ordinal = self.section_ordinal
        self.section_ordinal += 1
        symbol.samples = []
        symbol.section = None

    def step(self, reset=False, in_valid=False, in_first=False, in_data=0, strobe=None,
             table=None, symbol=None):
        """Apply one port cycle and return (TableAnswer or None, whether a section completed).

        symbol is cfg_symbol, which is read only in the cycle after a first beat.
        """
        cycle = self.cycle
        self.cycle += 1
        if reset:
            if not self.resets or self.resets[-1][1] != cycle - 1:
                self.resets.append([cycle, cycle])
                self._abandon(cycle)
                self.epoch += 1
            else:
                self.resets[-1][1] = cycle
            self.reset_state()
            return None, False
        first = bool(in_valid and in_first)
        completed = self.section_ordinal

        # the number of the symbol that started in the cycle before
        if self.number_due:
            if symbol is None:
                raise ModelError("no cfg_symbol in the cycle after a first beat")
            self.symbol.number = symbol & 127
            if self.symbol.section is not None:
                self.symbol.section.symbol = self.symbol.number
            self.number_due = False

        # configuration first, then the table access judged after it
        applied = self.applied_total
        self._configure(first, strobe, cycle)
        answer = None
        if table is not None:
            answer = self._table(*table)
            self.answers.append(answer)
            write, select, address = table[0], table[1], table[2]
            collided = (self.applied_total != applied and write and select == TABLE_ALIAS
                        and address == self.current.state and not answer.error)
            if collided and self.alias_collision == "new":
                self.alias_register = self._read_alias(self.current.state)
        if self.switch_from is not None:
            self.symbol.settings.append(self._setting(self.switch_from))
            self.switch_from = None
        if in_valid:
            self._beat(first, in_data, cycle)
        return answer, self.section_ordinal != completed
