"""Writes the partition testbench vectors into tests/cases/partition; run as python3 -m model.gen_cases."""

import argparse
import cmath
import random
import shutil
import sys
from pathlib import Path

from model import partition as p
from model.partition import Configuration, ModelError
from model.stimulus import (CHECK_ALL, CHECK_DROPS, MODE_EXTREME, MODE_STORED, TABLE_SPACING, ProgramBuilder,
                            READY_HIGH, READY_LOW, READY_RANDOM)

BANK_A = 0
BANK_B = 1
ALIAS = 2
NONE = 3
SECTION_BEATS = 2 * 16 * p.PRB_SUBCARRIERS

# Second stalls of run_full_half against the last output beat of the section before, the two cycles in
# which the RTL at L = 6 leaves a drop marker's fetch waiting behind that beat
FULL_HALF_HOLDS = (-10, -9)


# Table contents

def random_steering(generator, beams):
    """Return bins[prb][beam] drawn uniformly."""
    return [[generator.randrange(16) for _ in range(beams)] for _ in range(p.PRBS)]


def random_alias(generator, valid_share=0.85):
    """Return an alias word with random quarter turns, spare bits and mostly valid bins."""
    return p.alias_word([(generator.randrange(4), int(generator.random() < valid_share), generator.randrange(2))
                         for _ in range(16)])


def load_steering(builder, bank, bins, blocking=True):
    """Write the words of a steering image that a symbol reads."""
    words = p.steering_image(bins, builder.beams)
    for address in range(p.steering_words_used(builder.beams)):
        if blocking:
            builder.table(1, bank, address, words[address])
        else:
            builder.queue_table(1, bank, address, words[address])
    return words


def differing_steering(generator, bins):
    """Return bins[prb][beam] that differ from the given ones in every entry."""
    return [[(b + 1 + generator.randrange(15)) % 16 for b in row] for row in bins]


def differing_word(generator, word):
    """Return a steering word that differs from the given one in every entry."""
    value = 0
    for n in range(16):
        value |= (((word >> (4 * n)) + 1 + generator.randrange(15)) % 16) << (4 * n)
    return value


def straddling_prbs(beams, first, last):
    """Return the PRBs from first to last whose steering entries lie in two words."""
    return [prb for prb in range(first, last + 1) if (prb * beams) % 16 + beams > 16]


def switch_symbol(builder, old, new, prb, offset, prbs, access=None):
    """Send a symbol at full rate whose first beat applies old, cut after prbs PRBs.

    new is armed 100 cycles after the first beat and applied by rule 2 offset cycles into a PRB, where
    cycle 0 of a PRB carries beat 0 of its first subcarrier. An access given meets that strobe, and a
    write is read back 12 cycles later. After the cut a strobe applies new once more and arms old.
    """
    switch = 2 * p.PRB_SUBCARRIERS * prb + offset
    events = {100: {"strobe": new}, switch: {"strobe": new}}
    if access is not None:
        events[switch]["table"] = access
        if access[0]:
            events[switch + TABLE_SPACING + 2] = {"table": (0, access[1], access[2], 0)}
    builder.beats(2 * p.PRB_SUBCARRIERS * prbs, first=True, events=events)
    builder.idle(10)
    builder.step(strobe=old)
    builder.idle(20)


def start(builder, reset=10):
    """Reset the partition and wait a little."""
    builder.reset(reset)
    builder.idle(40)


# Workload signal

def user_signal(beams, symbols, generator):
    """Return stored beats of a few users seen across the subarrays, with noise, near -15 dBFS."""
    users = [(2.3, 1.0, 0.7), (7.8, 0.8, 1.9), (12.6, 0.6, 3.1)]
    levels = [-3, -1, 1, 3]
    beats = []
    for _ in range(symbols):
        phases = [generator.uniform(0, 6.283) for _ in users]
        for subcarrier in range(p.SUBCARRIERS):
            samples = []
            values = [0j] * 16
            for (direction, gain, delay), phase in zip(users, phases):
                symbol = complex(generator.choice(levels), generator.choice(levels))
                rotation = cmath.exp(1j * (phase + 2 * cmath.pi * delay * subcarrier / p.SUBCARRIERS * 8))
                for n in range(16):
                    values[n] += 95 * gain * symbol * rotation * cmath.exp(2j * cmath.pi * direction * n / 16)
            for n in range(16):
                value = values[n] + complex(generator.gauss(0, 40), generator.gauss(0, 40))
                i = max(-2048, min(2047, round(value.real)))
                q = max(-2048, min(2047, round(value.imag)))
                samples.append((i, q))
            beats.append(p.pack_beat(samples[:8]))
            beats.append(p.pack_beat(samples[8:]))
    return beats


def user_steering(beams, generator, shift):
    """Return steering bins that follow the users' directions, changing every few PRBs."""
    centres = [2, 8, 13]
    bins = []
    for prb in range(p.PRBS):
        drift = (prb // 24 + shift) % 3 - 1
        row = []
        for beam in range(beams):
            centre = centres[beam % 3]
            row.append((centre + drift + (beam // 3) * (1 if beam % 2 else -1)) % 16)
        bins.append(row)
    return bins


# Runs

def run_workload(beams):
    """Three back-to-back symbols at full rate with a bank swap before each, output always ready."""
    generator = random.Random(11)
    builder = ProgramBuilder(beams, 0x1234567, 0x9E3779B9)
    start(builder)
    load_steering(builder, BANK_B, user_steering(beams, generator, 0))
    states = (5, 9, 77)
    for state in states:
        word = p.alias_word([(generator.randrange(4), 1) for _ in range(16)])
        builder.table(1, ALIAS, state, word)
    builder.idle(20)
    builder.strobe(BANK_B, states[0])
    builder.idle(30)
    builder.number = 20
    stored = user_signal(beams, 3, generator)
    per_symbol = 2 * p.SUBCARRIERS
    banks = (BANK_B, BANK_A, BANK_B)
    for number in range(3):
        data = stored[number * per_symbol:(number + 1) * per_symbol]
        events = {}
        if number < 2:
            idle_bank = 1 - banks[number]
            steering = user_steering(beams, generator, number + 1)
            words = p.steering_image(steering, beams)

            def queue(builder, bank=idle_bank, words=words):
                for address in range(p.steering_words_used(beams)):
                    builder.queue_table(1, bank, address, words[address])
                builder.queue_table(0, bank, 3)
                builder.queue_table(0, 1 - bank, 3)
            events[200] = queue
            events[5000] = {"strobe": Configuration(banks[number + 1], states[number + 1])}
        builder.beats(per_symbol, first=True, mode=MODE_STORED, data=data, events=events)
    builder.idle(200)
    builder.check(CHECK_ALL)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000, figures=True)
    return builder


def run_stall(beams):
    """Framer stalls around the 160-cycle slack while two symbols arrive back to back at full rate."""
    generator = random.Random(12)
    builder = ProgramBuilder(beams, 0x2468ACE, 0x13579BDF)
    start(builder)
    load_steering(builder, BANK_B, random_steering(generator, beams))
    builder.table(1, ALIAS, 33, random_alias(generator, 0.95))
    builder.strobe(BANK_B, 33)
    builder.idle(30)
    builder.number = 100

    def ready(mode):
        return lambda builder: builder.set_ready(mode)

    # a long stall starts in the middle of a section's read-out, short ones stay well below the slack
    section = SECTION_BEATS
    middle = 20 + 14 * beams
    short = p.section_arrival_cycles(0, beams) - p.section_read_cycles(0, beams) - 60
    events = {
        2 * section + middle: ready(READY_LOW),
        2 * section + middle + short: ready(READY_HIGH),
        5 * section + middle: ready(READY_LOW),
        7 * section + middle: ready(READY_HIGH),
        9 * section: ready(READY_RANDOM),
        12 * section + 300: ready(READY_HIGH),
        14 * section + middle: ready(READY_LOW),
    }
    builder.beats(2 * p.SUBCARRIERS, first=True, events=events)

    # A stall a little longer than the slack drops one section. A second stall in the read-out of the section
    # before that drop holds it until the section after the drop is full, so that its drop marker comes
    # straight before a full half, and it drops the next section but one.
    single = p.section_arrival_cycles(0, beams) - p.section_read_cycles(0, beams) + 100
    second_start = 10 * section + middle + single + 28 * beams
    second_end = 13 * section + 120 - 14 * beams
    events = {
        900: ready(READY_HIGH),
        3 * section: ready(READY_RANDOM),
        6 * section: ready(READY_HIGH),
        8 * section + middle: ready(READY_LOW),
        8 * section + middle + short: ready(READY_HIGH),
        10 * section + middle: ready(READY_LOW),
        10 * section + middle + single: ready(READY_HIGH),
        second_start: ready(READY_LOW),
        second_end: ready(READY_HIGH),
    }
    builder.beats(2 * p.SUBCARRIERS, first=True, events=events)
    builder.idle(300)
    builder.check(CHECK_ALL)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=4000)
    return builder


def run_long_stall(beams):
    """One framer stall across three sections: the waiting section leaves intact and the two after it drop."""
    generator = random.Random(18)
    builder = ProgramBuilder(beams, 0x4B1D0C5A, 0x7E57AB1E)
    start(builder)
    load_steering(builder, BANK_B, random_steering(generator, beams))
    builder.table(1, ALIAS, 40, random_alias(generator, 0.9))
    builder.strobe(BANK_B, 40)
    builder.idle(30)
    builder.number = 70

    # Cycle 0 is the last beat of section 0, which half A holds and starts to read. The framer stalls from
    # cycle 100 to 1,000. Section 1 fills half B by cycle 384. Section 2 is due at 384 and section 3 at 768,
    # and both find their half busy.
    zero = SECTION_BEATS - 1

    def ready(mode):
        return lambda builder: builder.set_ready(mode)

    events = {
        zero + 100: ready(READY_LOW),
        zero + 900: lambda builder: builder.check(CHECK_DROPS),
        zero + 1000: ready(READY_HIGH),
    }
    builder.beats(2 * p.SUBCARRIERS, first=True, events=events)
    builder.idle(300)
    builder.check(CHECK_ALL)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)

    # the case itself, as the model decides it
    dropped = [record.section for record, timing in zip(builder.model.sections, builder.timing[0][1])
               if timing.dropped]
    markers = [(builder.model.sections[m.key].section, builder.model.sections[m.after].section)
               for m in builder.timing[0][2]]
    if dropped != [2, 3] or markers != [(3, 1)]:
        raise ModelError(f"long stall drops sections {dropped} with markers {markers}, not 2 and 3 after 1")
    return builder


def full_half_events(beams, hold_offsets):
    """Return the ready events of run_full_half, one pair of stalls from sections 0 and 8 for each hold offset."""
    pipeline = 22 if beams > 8 else 21
    read = p.section_read_cycles(0, beams)

    def ready(mode):
        return lambda builder: builder.set_ready(mode)

    events = {}
    for number, hold_offset in enumerate(hold_offsets):
        zero = SECTION_BEATS * (8 * number + 1) - 1

        # the first section leaves from zero + pipeline, the second straight after it
        first_stall = (zero + 100, zero + 500)
        sent = first_stall[0] - (zero + pipeline)
        second_last = first_stall[1] + (read - sent) + read - 1
        second_stall = (second_last + hold_offset, zero + 4 * p.section_arrival_cycles(0, beams) + 40)
        events[first_stall[0]] = ready(READY_LOW)
        events[first_stall[1]] = ready(READY_HIGH)
        events[second_stall[0]] = ready(READY_LOW)
        events[second_stall[1]] = ready(READY_HIGH)
    return events


def run_full_half(beams, hold_offsets=FULL_HALF_HOLDS):
    """A drop marker holds the reader through a stall, so that a section finds its half full and not yet read."""
    generator = random.Random(19)
    builder = ProgramBuilder(beams, 0x5F3759DF, 0x1B873593)
    start(builder)
    load_steering(builder, BANK_B, random_steering(generator, beams))
    builder.table(1, ALIAS, 41, random_alias(generator, 0.9))
    builder.strobe(BANK_B, 41)
    builder.idle(30)
    builder.number = 71

    # Cycle 0 is the last beat of section 0. A first stall drops section 2 at half A and gives section 1 in
    # half B a marker. A second stall catches that marker behind the last word of section 1, so the reader
    # cannot start section 3 when half A fills. Section 4 is due at half B while the tail of section 1 still
    # waits at the output, and section 5 is due at half A, full and not yet read. Sections 8 to 13 repeat
    # this with the second stall one cycle later.
    builder.beats(2 * p.SUBCARRIERS, first=True, events=full_half_events(beams, hold_offsets))
    builder.idle(300)
    builder.check(CHECK_ALL & ~CHECK_DROPS)
    builder.final_check(CHECK_ALL & ~CHECK_DROPS)
    builder.finish(drain=3000, open_drops=True)

    # Whether section 4 finds half B free depends on when a half being read counts as free, which the
    # specification leaves open. It is kept when the half is free once its last word is read, and dropped
    # when the half stays busy until its last beat has left. Section 5 is dropped either way.
    sections = builder.model.sections
    for first in range(0, 8 * len(hold_offsets), 8):
        outcomes = set()
        for _, timings, markers in builder.timing:
            dropped = tuple(r.section - first for r, t in zip(sections, timings)
                            if t.dropped and first <= r.section < first + 8)
            after = tuple((sections[m.key].section - first, sections[m.after].section - first) for m in markers
                          if first <= sections[m.key].section < first + 8)
            outcomes.add((dropped, after))
        allowed = {((2, 5), ((2, 1), (5, 4))), ((2, 4, 5), ((2, 1), (5, 3)))}
        if outcomes != allowed:
            raise ModelError(f"full half run from section {first} gives drops and markers {sorted(outcomes)}, "
                             f"not {sorted(allowed)}")
    return builder


def run_framing(beams):
    """Framing errors of every kind, with gaps, and the sections around them."""
    generator = random.Random(13)
    builder = ProgramBuilder(beams, 0x51ED2701, 0x0BADCAFE)
    start(builder)
    builder.check(CHECK_ALL)
    load_steering(builder, BANK_B, random_steering(generator, beams))
    builder.table(1, ALIAS, 3, random_alias(generator))
    builder.strobe(BANK_B, 3)
    builder.number = 40

    def gaps(index):
        return generator.choice((0, 0, 0, 1, 2, 5)) if index % 3 == 0 else 0

    # beats before any first after reset count once
    builder.beats(3)
    builder.idle(10)
    builder.beats(4, gap=gaps)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # in_first inside a section abandons it
    builder.subcarriers(2 * 192 + 160, first=True, gap=gaps)
    builder.subcarriers(2 * 192, first=True)
    builder.beats(1)

    # in_first after beat 0 of a subcarrier, then after beat 0 of subcarrier 0
    builder.beats(1, first=True)
    builder.idle(3)
    builder.subcarriers(192, first=True)

    # in_first exactly at a section boundary abandons nothing
    builder.subcarriers(p.SUBCARRIERS, first=True)
    builder.idle(5)
    builder.beats(5)
    builder.idle(17)
    builder.beats(3, gap=gaps)
    builder.idle(400)
    builder.check(CHECK_ALL)

    # in_first straight after the first subcarrier of a PRB whose entries straddle two steering words,
    # inside section 0 and inside section 1, each followed by a whole section. The new symbol waits after its
    # first subcarrier until the half before it is read, since the specification leaves open whether an
    # abandoned section counts as the last kept one.
    for section in (0, 1):
        first_prb = 16 * section + 1
        prb = next((r for r in range(first_prb, first_prb + 15) if (r * beams) % 16 + beams > 16), first_prb)
        builder.subcarriers(prb * p.PRB_SUBCARRIERS + 1, first=True)
        builder.subcarriers(192, first=True, gap=lambda index: 250 if index == 2 else 0)
        builder.idle(250)
    builder.check(CHECK_ALL)

    # a symbol after the error run, cut at its end by an idle stretch
    builder.subcarriers(200, first=True, gap=gaps)
    builder.idle(300)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)
    return builder


def run_tables(beams):
    """Table ownership, refusals, read-back and the alias collision with the symbol-start read."""
    generator = random.Random(14)
    builder = ProgramBuilder(beams, 0x7F4A7C15, 0x2545F491, variants=("old", "new"))
    start(builder)

    # refusals while bank A is current
    builder.table(1, BANK_A, 0, 0x1111)
    builder.table(0, BANK_A, 5)
    builder.table(1, NONE, 0, 0x2222)
    builder.table(0, NONE, 9)
    builder.table(1, ALIAS, 0x80, 0x3333)
    builder.table(0, ALIAS, 0xFF)
    bins_b = random_steering(generator, beams)
    words_b = load_steering(builder, BANK_B, bins_b)
    for state in (1, 2, 3, 127):
        builder.table(1, ALIAS, state, random_alias(generator))
    for address in (0, 1, 77, p.steering_words_used(beams) - 1):
        builder.table(0, BANK_B, address)
    builder.table(1, BANK_B, 200, 0xDEADBEEF01234567)
    builder.table(0, BANK_B, 200)
    builder.table(1, BANK_B, 200, 0xFEDCBA9876543210)
    builder.table(0, BANK_B, 200)
    builder.table(0, ALIAS, 127)
    builder.idle(50)
    builder.check(CHECK_ALL)

    # a strobe arming bank B refuses an access in the same cycle
    builder.step(strobe=Configuration(BANK_B, 1), table=(0, BANK_B, 0, 0))
    builder.idle(20)
    builder.table(0, BANK_B, 1)
    builder.table(0, BANK_A, 1)

    # a strobe applying bank B frees bank A in the same cycle
    builder.step(strobe=Configuration(BANK_B, 2), table=(1, BANK_A, 7, 0x0F0F0F0F0F0F0F0F))
    builder.idle(20)
    builder.table(0, BANK_A, 7)
    builder.table(0, BANK_B, 7)
    builder.idle(30)
    builder.check(CHECK_ALL)

    # traffic with background accesses, bank A loaded meanwhile
    builder.number = 51
    bins_a = random_steering(generator, beams)
    words_a = p.steering_image(bins_a, beams)

    def background(builder):
        for address in range(p.steering_words_used(beams)):
            builder.queue_table(1, BANK_A, address, words_a[address])
            if address % 16 == 0:
                builder.queue_table(0, BANK_B, address)
                builder.queue_table(1, ALIAS, 1, random_alias(generator))
                builder.queue_table(0, ALIAS, 2)
        builder.queue_table(0, BANK_A, 9)
    builder.subcarriers(3 * 192, first=True, events={40: background})
    builder.flush_tables()
    builder.idle(40)
    builder.check(CHECK_ALL)

    # the symbol-start read of state 3 meets a write of state 3
    builder.strobe(BANK_A, 3)
    builder.idle(30)
    builder.beats(2 * 192, first=True, events={0: {"table": (1, ALIAS, 3, random_alias(generator))}})
    builder.idle(40)

    # the next symbol of state 3 uses the new word
    builder.strobe(BANK_B, 3)
    builder.idle(30)
    builder.subcarriers(192, first=True)
    builder.idle(40)

    # a first beat applying bank A meets an access of bank B; the order at the ports is open
    builder.strobe(BANK_A, 2)
    builder.idle(30)
    builder.beats(2 * 192, first=True, events={
        0: {"table": (0, BANK_B, 5, 0), "ambiguous": True},
        12: {"table": (0, BANK_B, 6, 0), "ambiguous": True},
        30: {"table": (0, BANK_B, 7, 0)},
        45: {"table": (0, BANK_A, 7, 0)}})
    builder.idle(100)
    builder.check(CHECK_ALL)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)
    return builder


def run_config(beams):
    """Configuration at the first beat, at the next strobe, and first beats with nothing armed."""
    generator = random.Random(15)
    builder = ProgramBuilder(beams, 0x3C6EF372, 0xA54FF53A)
    start(builder)
    builder.check(CHECK_ALL)
    load_steering(builder, BANK_B, random_steering(generator, beams))
    for state in (4, 5, 6, 100):
        builder.table(1, ALIAS, state, random_alias(generator))

    # a first beat with nothing armed after reset: bank A, state 0, every beam zero
    builder.subcarriers(192, first=True)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # arm, then a second strobe applies the first when no first beat came
    builder.strobe(BANK_B, 4)
    builder.idle(45)
    builder.check(CHECK_ALL)
    builder.strobe(BANK_B, 6)
    builder.idle(45)
    builder.check(CHECK_ALL)
    load_steering(builder, BANK_A, random_steering(generator, beams))
    builder.idle(45)

    # the first beat applies the armed configuration, numbered as if other symbols came since
    builder.number = 61
    builder.subcarriers(192, first=True)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # a first beat with nothing armed keeps bank and state
    builder.subcarriers(192, first=True, gap=lambda index: index % 7 == 3)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # a strobe inside a symbol arms the next one
    builder.number = 126
    builder.subcarriers(192 + 40, first=True, events={100: {"strobe": Configuration(BANK_A, 5)}})
    builder.idle(300)
    builder.check(CHECK_ALL)
    builder.subcarriers(192, first=True)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # the symbol number wraps from 127
    builder.subcarriers(192, first=True)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # three strobes without a first beat apply twice
    builder.strobe(BANK_B, 100)
    builder.idle(20)
    builder.strobe(BANK_A, 4)
    builder.idle(20)
    builder.strobe(BANK_B, 5)
    builder.idle(45)
    builder.check(CHECK_ALL)
    builder.subcarriers(192, first=True)
    builder.idle(60)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)
    return builder


def run_reset(beams):
    """Core resets of the minimum length in mid-traffic, with accesses in the first cycle after."""
    generator = random.Random(16)
    builder = ProgramBuilder(beams, 0x6A09E667, 0xBB67AE85)
    start(builder, reset=8)
    words_b = load_steering(builder, BANK_B, random_steering(generator, beams))
    builder.table(1, ALIAS, 8, random_alias(generator))
    builder.table(1, ALIAS, 9, random_alias(generator))
    builder.strobe(BANK_B, 8)
    builder.idle(30)
    builder.number = 90

    # Reset while section 3 arrives and section 2 leaves. The top numbers from 0 again after each reset, so
    # the numbers 0 and 1 repeat in this run.
    builder.subcarriers(3 * 192 + 50, first=True)
    builder.reset(8)

    # first cycle after reset: a first beat and a table read of the free bank B
    builder.beats(2 * 192, first=True, events={0: {"table": (0, BANK_B, 4, 0)}})
    builder.idle(60)
    builder.check(CHECK_ALL)
    builder.strobe(BANK_B, 9)
    builder.idle(30)
    builder.subcarriers(2 * 192, first=True)

    # reset while the framer stalls with two sections held
    builder.set_ready(READY_LOW)
    builder.subcarriers(192 + 20, first=False)
    builder.reset(8)
    builder.set_ready(READY_HIGH)
    builder.step(valid=True, first=False)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # traffic after the second reset, then a reset in an idle stretch and a table write straight after
    builder.strobe(BANK_B, 8)
    builder.idle(30)
    builder.subcarriers(2 * 192, first=True)
    builder.idle(300)
    builder.reset(8)
    builder.step(table=(1, BANK_B, 250, 0x5555AAAA5555AAAA))
    builder.idle(20)
    builder.table(0, BANK_B, 250)
    builder.table(0, BANK_B, 4)
    builder.idle(45)
    builder.check(CHECK_ALL)

    # A reset in each cycle of a table access, from the request on. The access is either answered and done
    # or neither, and a read in the first cycle after the reset, or as soon as the spacing allows, shows which.
    known = {(BANK_B, 240): 0x0123456789ABCDEF, (ALIAS, 122): 0x89ABCDEF01234567}
    for (select, address), word in known.items():
        builder.table(1, select, address, word)
    accesses = [(1, BANK_B, 240), (0, BANK_B, 240), (1, ALIAS, 122), (0, ALIAS, 122), (1, BANK_A, 3)]
    for offset in range(6):
        for write, select, address in accesses:
            access = (write, select, address, generator.getrandbits(64) if write else 0)
            if offset == 0:
                builder.step(reset=True, table=access)
                builder.reset(7)
            else:
                builder.step(table=access)
                builder.idle(offset - 1)
                builder.reset(8)
            builder.idle(max(0, 1 + TABLE_SPACING - offset - 9))
            builder.step(table=(0, select, address, 0))
            builder.idle(TABLE_SPACING)
            if write and select != BANK_A:
                builder.table(1, select, address, known[(select, address)])
    builder.idle(45)
    builder.check(CHECK_ALL)

    # Beats, a strobe and a table write in the reset cycles are ignored, the first beat among them in the last
    # one. The beats after it belong to no symbol and count as one framing error, and a strobe in the first
    # cycle after the reset is taken.
    builder.table(1, ALIAS, 121, 0x0F1E2D3C4B5A6978)
    builder.strobe(BANK_B, 9)
    builder.idle(30)
    builder.beats(2 * 100 + 1, first=True)
    builder.reset(5)
    builder.step(reset=True, valid=True, first=True, table=(1, ALIAS, 121, 0xFFFF0000FFFF0000))
    builder.step(reset=True, valid=True, strobe=Configuration(BANK_A, 8))
    builder.step(reset=True, valid=True, first=True)
    builder.step(valid=True, strobe=Configuration(BANK_B, 9))
    builder.beats(6)
    builder.idle(50)
    builder.check(CHECK_ALL)
    builder.table(0, ALIAS, 121)
    builder.subcarriers(192, first=True)
    builder.idle(60)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)
    return builder


def pattern_beats(beams):
    """Return stored beats of subcarriers with impulses, tones and full-scale patterns."""
    patterns = []
    for subarray in (0, 5, 15):
        patterns.append([(2047, -2048) if n == subarray else (0, 0) for n in range(16)])
    for tone in range(16):
        samples = []
        for n in range(16):
            value = 2047 * cmath.exp(2j * cmath.pi * tone * n / 16)
            samples.append((max(-2048, min(2047, round(value.real))), max(-2048, min(2047, round(value.imag)))))
        patterns.append(samples)
    patterns.append([(-2048, -2048)] * 16)
    patterns.append([(2047, 2047)] * 16)
    patterns.append([(2047, -2048) if n % 2 else (-2048, 2047) for n in range(16)])
    for k in (1, 3, 7):
        samples = []
        for n in range(16):
            twiddle = cmath.exp(-2j * cmath.pi * n * k / 16)
            samples.append((2047 if twiddle.real >= 0 else -2048, -2048 if twiddle.imag >= 0 else 2047))
        patterns.append(samples)
    patterns.append([(1, -1)] * 16)
    patterns.append([(0, 0)] * 16)
    beats = []
    for index in range(192):
        samples = patterns[index % len(patterns)]
        beats.append(p.pack_beat(samples[:8]))
        beats.append(p.pack_beat(samples[8:]))
    return beats


def run_crossbar(beams):
    """Every bin on every lane, every quarter turn, invalid bins, full-scale and pattern inputs."""
    generator = random.Random(17)
    builder = ProgramBuilder(beams, 0x510E527F, 0x9B05688C)
    start(builder)
    bins = [[(prb * 3 + beam * 5 + prb // 16) % 16 for beam in range(beams)] for prb in range(p.PRBS)]
    load_steering(builder, BANK_B, bins)
    builder.table(1, ALIAS, 10, p.alias_word([(n % 4, 1, n // 8) for n in range(16)]))
    builder.table(1, ALIAS, 11, p.alias_word([((n // 2) % 4, n % 2, (n // 4) % 2) for n in range(16)]))
    builder.table(1, ALIAS, 12, p.alias_word([(3, int(n == 0), 1) for n in range(16)]))
    builder.table(1, ALIAS, 13, p.alias_word([(n % 4, 1, 0) for n in range(16)]))
    builder.strobe(BANK_B, 10)
    builder.idle(30)
    builder.number = 1

    # extreme samples, then patterns
    builder.subcarriers(2 * 192, first=True, mode=MODE_EXTREME)
    builder.beats(2 * 192, mode=MODE_STORED, data=pattern_beats(beams))
    builder.subcarriers(192, mode=MODE_EXTREME, gap=lambda index: index % 5 == 0)
    builder.idle(40)
    builder.strobe(BANK_B, 11)
    builder.idle(30)
    builder.subcarriers(2 * 192, first=True, mode=MODE_EXTREME)
    builder.beats(2 * 192, mode=MODE_STORED, data=pattern_beats(beams))
    builder.idle(40)
    builder.strobe(BANK_B, 12)
    builder.idle(30)
    builder.subcarriers(192, first=True)
    builder.idle(40)

    # steering bank A, loaded while B is current, with the bins reversed
    load_steering(builder, BANK_A, [[15 - b for b in row] for row in bins])
    builder.strobe(BANK_A, 13)
    builder.idle(30)
    builder.subcarriers(192, first=True, mode=MODE_EXTREME)
    builder.beats(2 * 192, mode=MODE_STORED, data=pattern_beats(beams))
    builder.idle(60)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)
    return builder


def run_midsymbol_alias(beams):
    """A configuration applied by rule 2 in mid-symbol: every PRB takes bank and alias word from one of them."""
    generator = random.Random(20)
    builder = ProgramBuilder(beams, 0x0A11A5ED, 0x6D2B79F5)
    start(builder)
    bins_b = random_steering(generator, beams)
    load_steering(builder, BANK_B, bins_b)
    builder.table(1, ALIAS, 111, 0x4444444444444444)
    builder.table(1, ALIAS, 112, 0x6666666666666666)
    builder.table(1, ALIAS, 113, random_alias(generator, 0.9))

    # bank B current, so that bank A can be loaded, and (B, 111) armed for the first beat
    builder.strobe(BANK_B, 111)
    builder.idle(20)
    builder.strobe(BANK_B, 111)
    builder.idle(20)
    load_steering(builder, BANK_A, differing_steering(generator, bins_b))
    builder.idle(20)

    # Strobe 2 arms (A, 112) 500 cycles into the symbol. Strobe 3 comes 5 cycles into PRB 97, applies
    # (A, 112) from PRB 98 on and arms (A, 113). Alias word 111 leaves every bin as it is, 112 turns every
    # bin by j^2, so a PRB with bank A's entries and the alias fields of 111 shows negated samples.
    builder.number = 120
    switch = 2 * p.PRB_SUBCARRIERS * 97 + 5
    events = {500: {"strobe": Configuration(BANK_A, 112)}, switch: {"strobe": Configuration(BANK_A, 113)}}
    builder.beats(2 * p.SUBCARRIERS, first=True, events=events)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # the next first beat applies (A, 113)
    builder.subcarriers(192, first=True)
    builder.idle(60)
    builder.check(CHECK_ALL)

    # Every placement of the application in a PRB, with bank and alias word changing together. Each
    # symbol is cut after section 0, so each new first beat counts a framing error.
    builder.strobe(BANK_B, 111)
    builder.idle(20)
    prb = (straddling_prbs(beams, 8, 15) or [10])[0]
    for offset in range(2 * p.PRB_SUBCARRIERS):
        switch_symbol(builder, Configuration(BANK_B, 111), Configuration(BANK_A, 112), prb, offset,
                      p.section_prbs(0, beams))
    builder.idle(40)
    builder.check(CHECK_ALL)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)
    return builder


def run_bank_switch(beams):
    """A bank switch by rule 2 in every cycle of two PRBs whose entries span two words, with a table access."""
    generator = random.Random(21)
    builder = ProgramBuilder(beams, 0x2F6B1C3D, 0x4E5A6978)
    start(builder)
    bins_b = random_steering(generator, beams)
    words_b = load_steering(builder, BANK_B, bins_b)

    # Both states hold one alias word, so that only the bank tells the two configurations apart.
    word = random_alias(generator, 0.9)
    builder.table(1, ALIAS, 21, word)
    builder.table(1, ALIAS, 22, word)
    builder.strobe(BANK_B, 21)
    builder.idle(20)
    builder.strobe(BANK_B, 21)
    builder.idle(20)
    words_a = load_steering(builder, BANK_A, differing_steering(generator, bins_b))
    builder.idle(20)

    # The first two PRBs of section 1 whose entries lie in two words (18 and 21 at L = 6). In each symbol
    # (B, 21) is applied at the first beat and (A, 22) in one cycle of one of them. The strobe that
    # applies it meets an access to bank B, which the PRB's second read may still hold: a write of the
    # word of that read, read back later, or a read of the PRB's first word, which an access that took
    # the macro along with the selector would answer with the second. A write keeps the banks different
    # in every entry.
    builder.number = 100
    old = Configuration(BANK_B, 21)
    new = Configuration(BANK_A, 22)
    prbs = (straddling_prbs(beams, 16, 31) + [18, 21])[:2]
    for turn, prb in enumerate(prbs):
        first_word = prb * beams // 16
        second_word = (prb * beams + beams - 1) // 16
        for offset in range(2 * p.PRB_SUBCARRIERS):
            if (offset + turn) % 2 == 0:
                words_b[second_word] = differing_word(generator, words_a[second_word])
                access = (1, BANK_B, second_word, words_b[second_word])
            else:
                access = (0, BANK_B, first_word, 0)
            switch_symbol(builder, old, new, prb, offset, 2 * p.section_prbs(0, beams), access)
    builder.idle(40)
    builder.check(CHECK_ALL)
    builder.final_check(CHECK_ALL)
    builder.finish(drain=3000)
    return builder


RUNS = {
    "workload": run_workload,
    "stall": run_stall,
    "long_stall": run_long_stall,
    "full_half": run_full_half,
    "framing": run_framing,
    "tables": run_tables,
    "config": run_config,
    "reset": run_reset,
    "crossbar": run_crossbar,
    "midsymbol_alias": run_midsymbol_alias,
    "bank_switch": run_bank_switch,
}


def main():
    """Generate every run, or the runs named on the command line."""
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--beams", type=int, default=None)
    parser.add_argument("--out", default="tests/cases/partition")
    arguments = parser.parse_args()
    beams = arguments.beams or p.package_beams() or 8
    p.check_beams(beams)
    for name in arguments.runs:
        builder = RUNS[name](beams)
        comment = f"run {name}, BEAMS = {beams}"
        directory = Path(arguments.out) / name
        if directory.exists():
            shutil.rmtree(directory)
        program, expect, answers = builder.write(directory, comment)
        dropped = sum(1 for t in builder.timing[0][1] if t.dropped)
        print(f"{name}: {builder.cycle_count} cycles, {len(program)} instructions, "
              f"{builder.section_count()} sections, {dropped} dropped, {builder.marker_count()} drop markers, "
              f"{len(answers)} table accesses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
