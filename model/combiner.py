"""Transaction model of the combiner top: registers, table window, symbol timing and stream joins."""

from model.partition import (MARKER_BEAM, Configuration, ModelError, PartitionModel, TABLE_ALIAS, TABLE_NONE,
                             split_user)

PARTITIONS = 8
CARRIERS = 4
ID_VALUE = 0x42534301

ADDRESS_ID = 0x00000
ADDRESS_STATUS = 0x00004
ADDRESS_SYMBOL = 0x00008
ADDRESS_APPLIED = 0x0000C
ADDRESS_NEXT_CFG = 0x00010
ADDRESS_CURRENT = 0x00040
ADDRESS_COUNTS = 0x00060
ADDRESS_JOIN_DISCARDS = 0x00080
TABLE_WINDOW = 0x80000

OKAY = 0
SLVERR = 2


def partition_index(carrier, polarization):
    """Return partition p of instance u_part_c{carrier}_p{polarization}."""
    return 2 * carrier + polarization


def next_cfg_word(bank, state):
    """Return a NEXT_CFG register value."""
    return (state & 127) | (bank & 1) << 8


def current_word(status):
    """Return the CURRENT register value of a partition status."""
    return (status.state & 127) | (status.bank & 1) << 8 | (status.armed & 1) << 9


def decode_table_address(address):
    """Return (partition, table, word, half) of a table window address, or None when it maps to nothing."""
    if not address & TABLE_WINDOW:
        return None
    partition = (address >> 16) & 7
    table = (address >> 14) & 3
    word = (address >> 3) & 255
    half = (address >> 2) & 1
    if table == TABLE_NONE or (address >> 11) & 7:
        return None
    if table == TABLE_ALIAS and word >= 128:
        return None
    return partition, table, word, half


def table_address(partition, table, word, half):
    """Return the AXI address of one half of a table word."""
    return TABLE_WINDOW | partition << 16 | table << 14 | word << 3 | half << 2


def key_older(user_a, user_b):
    """Return whether the key of user_a is older than that of user_b (symbols modulo 128).

    A drop marker carries beam 15 in its user field, so it sorts after every beam of its section.
    """
    symbol_a, section_a, beam_a = split_user(user_a)
    symbol_b, section_b, beam_b = split_user(user_b)
    if symbol_a != symbol_b:
        return (symbol_a - symbol_b) % 128 >= 64
    return (section_a, beam_a) < (section_b, beam_b)


def is_marker(user):
    """Return whether a user field is that of a drop marker."""
    return split_user(user)[2] == MARKER_BEAM


def join_sections(half0, half1):
    """Join two beat lists of (user, data, ...) and return the joined pairs and the count of discard runs.

    Heads with equal keys join, or are discarded together when both are drop markers. Otherwise the older
    head is discarded. A run of discarded data beats counts once and ends at the next joined beat; markers
    are never counted and end no run.
    """
    joined = []
    events = 0
    position0 = position1 = 0
    in_run = False
    while position0 < len(half0) and position1 < len(half1):
        user0 = half0[position0][0]
        user1 = half1[position1][0]
        if user0 == user1:
            if is_marker(user0):
                position0 += 1
                position1 += 1
                continue
            joined.append((half0[position0], half1[position1]))
            position0 += 1
            position1 += 1
            in_run = False
            continue
        side = 0 if key_older(user0, user1) else 1
        user = user0 if side == 0 else user1
        if is_marker(user):
            pass
        elif not in_run:
            events += 1
            in_run = True
        if side == 0:
            position0 += 1
        else:
            position1 += 1
    return joined, events


class SymbolTiming:
    """Rising-edge strobe detection and the symbol numbers of each carrier."""

    WAIT_CYCLES = 127

    def __init__(self):
        """Start as after a core reset."""
        self.reset()

    def reset(self):
        """Clear the edge detector and every carrier's numbering."""
        self.previous = 1
        self.next_number = [0] * CARRIERS
        self.waiting = [None] * CARRIERS

    def sample(self, strobe):
        """Return whether this cycle's sym_strobe is a rising edge."""
        rising = bool(strobe and not self.previous)
        self.previous = strobe
        return rising

    def first_beats(self, carrier, first0, first1):
        """Number one cycle's first beats of a carrier at the input pipeline.

        Returns the numbers of polarization 0 and 1 (None without a first
        beat). The waiting entry is (polarization, number, age in cycles).
        Call once per cycle, with or without first beats, so that a wait
        expires after 127 cycles.
        """
        numbers = [None, None]
        waiting = self.waiting[carrier]
        if first0 and first1:
            numbers = [self.next_number[carrier]] * 2
            self.next_number[carrier] = (self.next_number[carrier] + 1) & 127
            waiting = None
        elif first0 or first1:
            polarization = 0 if first0 else 1
            if waiting is not None and waiting[0] != polarization:
                numbers[polarization] = waiting[1]
                waiting = None
            else:
                numbers[polarization] = self.next_number[carrier]
                waiting = (polarization, self.next_number[carrier], 0)
                self.next_number[carrier] = (self.next_number[carrier] + 1) & 127
        elif waiting is not None:
            age = waiting[2] + 1
            waiting = None if age >= self.WAIT_CYCLES else (waiting[0], waiting[1], age)
        self.waiting[carrier] = waiting
        return numbers

    def symbol_word(self):
        """Return SYMBOL: carrier c's next number in bits 8c+6 to 8c."""
        word = 0
        for carrier in range(CARRIERS):
            word |= self.next_number[carrier] << 8 * carrier
        return word


class RegisterModel:
    """AXI4-Lite register and table-window behaviour of the top at transaction level."""

    def __init__(self, partitions):
        """Attach to a list of eight PartitionModel objects."""
        if len(partitions) != PARTITIONS:
            raise ModelError("the top holds eight partitions")
        self.partitions = partitions
        self.timing = SymbolTiming()
        self.join_discards = [0] * CARRIERS
        self.core_in_reset = False
        self.control_reset()

    def control_reset(self):
        """Clear what axi_aresetn clears."""
        self.next_cfg = [0] * PARTITIONS
        self.applied = 0
        self.staging = 0
        self.kept_high = 0

    def core_reset(self):
        """Clear what rst_n clears in the top."""
        self.timing.reset()
        self.join_discards = [0] * CARRIERS

    def strobe(self):
        """Send every partition its configuration for a strobe."""
        configurations = []
        for partition in range(PARTITIONS):
            word = self.next_cfg[partition]
            configurations.append(Configuration((word >> 8) & 1, word & 127))
        return configurations

    def note_applied(self, partition):
        """Record a cfg_applied pulse of a partition."""
        self.applied |= 1 << partition

    def write(self, address, data, strobes=0xF):
        """Return the response of an AXI write, applying its effect."""
        address &= 0xFFFFF
        if strobes != 0xF:
            return SLVERR
        if address & TABLE_WINDOW:
            decoded = decode_table_address(address)
            if decoded is None or self.core_in_reset:
                return SLVERR
            partition, table, word, half = decoded
            if half == 0:
                self.staging = data & 0xFFFFFFFF
                return OKAY
            wdata = (data & 0xFFFFFFFF) << 32 | self.staging
            answer = self.partitions[partition]._table(1, table, word, wdata)
            return SLVERR if answer.error else OKAY
        address &= ~3
        if address == ADDRESS_APPLIED:
            self.applied &= ~data & 0xFF
            return OKAY
        if ADDRESS_NEXT_CFG <= address < ADDRESS_NEXT_CFG + 4 * PARTITIONS and address % 4 == 0:
            self.next_cfg[(address - ADDRESS_NEXT_CFG) // 4] = data & 0x17F
            return OKAY
        # the interface leaves writes to read-only registers open; taken here as OKAY without effect
        if address in (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_SYMBOL) or self._read_only(address):
            return OKAY
        return SLVERR

    def _read_only(self, address):
        return (ADDRESS_CURRENT <= address < ADDRESS_CURRENT + 4 * PARTITIONS
                or ADDRESS_COUNTS <= address < ADDRESS_COUNTS + 4 * PARTITIONS
                or ADDRESS_JOIN_DISCARDS <= address < ADDRESS_JOIN_DISCARDS + 4 * CARRIERS)

    def read(self, address):
        """Return (response, data) of an AXI read."""
        address &= 0xFFFFF
        if address & TABLE_WINDOW:
            decoded = decode_table_address(address)
            if decoded is None or self.core_in_reset:
                return SLVERR, 0
            partition, table, word, half = decoded
            if half == 1:
                return OKAY, self.kept_high
            answer = self.partitions[partition]._table(0, table, word, 0)
            if answer.error:
                self.kept_high = 0
                return SLVERR, 0
            self.kept_high = (answer.rdata >> 32) & 0xFFFFFFFF
            return OKAY, answer.rdata & 0xFFFFFFFF
        address &= ~3
        if address == ADDRESS_ID:
            return OKAY, ID_VALUE
        if address == ADDRESS_STATUS:
            return OKAY, int(self.core_in_reset)
        if address == ADDRESS_SYMBOL:
            return OKAY, self.timing.symbol_word()
        if address == ADDRESS_APPLIED:
            return OKAY, self.applied
        if ADDRESS_NEXT_CFG <= address < ADDRESS_NEXT_CFG + 4 * PARTITIONS:
            return OKAY, self.next_cfg[(address - ADDRESS_NEXT_CFG) // 4]
        if ADDRESS_CURRENT <= address < ADDRESS_CURRENT + 4 * PARTITIONS:
            return OKAY, current_word(self.partitions[(address - ADDRESS_CURRENT) // 4].status())
        if ADDRESS_COUNTS <= address < ADDRESS_COUNTS + 4 * PARTITIONS:
            model = self.partitions[(address - ADDRESS_COUNTS) // 4]
            drops = getattr(model, "drops", 0)
            return OKAY, (drops & 0xFFFF) | (model.status().frame_errors & 0xFFFF) << 16
        if ADDRESS_JOIN_DISCARDS <= address < ADDRESS_JOIN_DISCARDS + 4 * CARRIERS:
            return OKAY, self.join_discards[(address - ADDRESS_JOIN_DISCARDS) // 4] & 0xFFFF
        return SLVERR, 0


def new_partitions(beams):
    """Return eight fresh partition models."""
    return [PartitionModel(beams) for _ in range(PARTITIONS)]
