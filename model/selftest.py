"""Checks of the reference model against values worked out by hand; run as python3 -m model.selftest."""

import cmath
import random
import sys
import tempfile

from model import partition as p
from model import stimulus
from model import combiner

failures = []


def expect(condition, text):
    """Record a failed check."""
    if not condition:
        failures.append(text)


def test_twiddles():
    """The coefficient table equals its definition."""
    for m, pair in p.TWIDDLES.items():
        expect(p.twiddle(m) == pair, f"twiddle {m}: {p.twiddle(m)} against {pair}")


def test_impulse():
    """An impulse on subarray 0 gives the same value in every bin."""
    samples = [(2047, -2048)] + [(0, 0)] * 15
    bins = p.dft16(samples)
    expect(all(b == (1024, -1024) for b in bins), f"impulse bins {bins}")
    samples = [(0, 0)] * 5 + [(1000, 0)] + [(0, 0)] * 10
    bins = p.dft16(samples)
    for k, (i, q) in enumerate(bins):
        ideal = 500 * cmath.exp(-2j * cmath.pi * 5 * k / 16)
        expect(abs(i - ideal.real) <= 1 and abs(q - ideal.imag) <= 1, f"delayed impulse bin {k}: {(i, q)}")


def test_tone():
    """A single spatial tone lands in one bin at half its summed amplitude."""
    for tone in (0, 1, 3, 8, 13):
        samples = []
        for n in range(16):
            value = 2000 * cmath.exp(2j * cmath.pi * tone * n / 16)
            samples.append((round(value.real), round(value.imag)))
        bins = p.dft16(samples)
        for k, (i, q) in enumerate(bins):
            if k == tone:
                expect(abs(i - 16000) <= 3 and abs(q) <= 3, f"tone {tone} peak {(i, q)}")
            else:
                expect(abs(i) <= 3 and abs(q) <= 3, f"tone {tone} bin {k} leaks {(i, q)}")


def test_against_float():
    """Random inputs stay within two units of the exact DFT divided by two."""
    generator = random.Random(5)
    for _ in range(200):
        samples = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(16)]
        bins = p.dft16(samples)
        for k, (i, q) in enumerate(bins):
            ideal = sum(complex(*samples[n]) * cmath.exp(-2j * cmath.pi * n * k / 16) for n in range(16)) / 2
            expect(abs(i - ideal.real) <= 2 and abs(q - ideal.imag) <= 2, f"bin {k} {(i, q)} against {ideal}")


def test_range():
    """The worst sign pattern for bin 1 stays near 20,600, inside 16 bits."""
    samples = []
    for n in range(16):
        twiddle = cmath.exp(-2j * cmath.pi * n / 16)
        i = 2047 if twiddle.real >= 0 else -2048
        q = -2048 if twiddle.imag >= 0 else 2047
        samples.append((i, q))
    bins = p.dft16(samples)
    expect(20000 < abs(bins[1][0]) < 20800, f"worst bin 1 {bins[1]}")


def test_rounding():
    """RNE and exponent corner cases of the specification."""
    expect(p.bfp_exponent([511] + [0] * 23) == 2, "511 needs e = 2")
    expect(p.bfp_block([511] + [0] * 23)[1][0] == 128, "511 at e = 2 gives 128")
    expect(p.bfp_exponent([255, -256] + [0] * 22) == 0, "255 and -256 fit at e = 0")
    expect(p.bfp_exponent([256] + [0] * 23) == 1, "256 needs e = 1")
    expect(p.bfp_exponent([-513] + [0] * 23) == 1, "-513 is -256.5 at e = 1, rounds to -256")
    expect(p.rne_shift(-513, 1) == -256, "-256.5 rounds to -256")
    expect(p.rne_shift(-515, 1) == -258, "-257.5 rounds to -258")
    expect(p.bfp_exponent([-515] + [0] * 23) == 2, "-515 needs e = 2")
    expect(p.rne_shift(3, 1) == 2 and p.rne_shift(5, 1) == 2, "ties to even")
    expect(p.rne_shift(-3, 1) == -2 and p.rne_shift(-5, 1) == -2, "negative ties to even")
    expect(p.rne_shift(6, 2) == 2 and p.rne_shift(10, 2) == 2 and p.rne_shift(7, 2) == 2, "quarters")
    expect(p.bfp_exponent([32767] + [0] * 23) == 8, "32767 needs e = 8")
    expect(p.bfp_exponent([-32768] + [0] * 23) == 7, "-32768 fits at e = 7")
    expect(p.bfp_exponent([0] * 24) == 0, "zero block has e = 0")
    expect(p.bfp_exponent([1023] + [0] * 23) == 3, "1023 is 255.75 at e = 2, needs e = 3")


def test_packing():
    """Blocks take 28 bytes with the top nibble zero, and sections pad to whole beats."""
    values = [(-1) ** k * (37 * k) for k in range(24)]
    exponent, mantissas = p.bfp_block(values)
    data = p.pack_block(exponent, mantissas)
    expect(len(data) == 28, "block length")
    expect(data[27] >> 4 == 0, "bits 223 to 220 are zero")
    expect(p.unpack_block(data) == (exponent, mantissas), "block round trip")
    data = p.pack_block(15, [-1] * 24)
    expect(int.from_bytes(data, "little") == (1 << 220) - 1, "all ones below bit 220")
    for section, beats in ((0, 28), (15, 21), (16, 21)):
        expect(p.section_beats(section, 8) == beats, f"section {section} beats at L = 8")
    expect(p.section_beats(15, 10) == 23 and p.section_beats(16, 10) == 20, "beats at L = 10")
    beats = p.beam_beats([bytes(range(28))] * 3)
    expect(len(beats) == 6 and beats[5] >> 32 == 0, "84 bytes fill five beats and four bytes")
    expect(beats[0] & 0xFF == 0 and (beats[0] >> 8) & 0xFF == 1, "byte 0 in bits 7 to 0")


def test_sections():
    """The section cut and its read times match the specification's table."""
    for beams in range(6, 11):
        total = sum(p.section_prbs(s, beams) for s in range(p.SECTIONS))
        expect(total == 264, f"L = {beams} sums to {total}")
        for section in range(1, p.SECTIONS):
            spare = p.section_arrival_cycles(section, beams) - p.section_read_cycles(section - 1, beams)
            expect(spare >= 32, f"L = {beams} section {section} spare {spare}")
    expect([p.section_prbs(s, 8) for s in (14, 15, 16)] == [16, 12, 12], "L = 8 cut")
    expect([p.section_prbs(s, 10) for s in (15, 16)] == [13, 11], "L = 10 cut")
    expect(p.section_read_cycles(0, 8) == 224 and p.section_read_cycles(15, 10) == 230, "read times")
    expect(p.section_of_subcarrier(3167, 8) == 16 and p.section_of_subcarrier(191, 8) == 0, "section lookup")
    expect(p.steering_words_used(8) == 132 and p.steering_words_used(10) == 165, "steering words")


def test_crossbar():
    """Rotation by every quarter turn, invalid bins and saturation."""
    expect(p.rotate_quarter(3, 5, 1) == (-5, 3), "q = 1")
    expect(p.rotate_quarter(3, 5, 2) == (-3, -5), "q = 2")
    expect(p.rotate_quarter(3, 5, 3) == (5, -3), "q = 3")
    expect(p.rotate_quarter(-32768, -32768, 2) == (32767, 32767), "saturated negation")
    bins = [(n, -n) for n in range(16)]
    word = p.alias_word([(1, 1)] * 16)
    expect(p.crossbar_lane(bins, 7, word) == (7, 7), "lane rotation")
    word = p.alias_word([(0, 0, 1)] * 16)
    expect(p.crossbar_lane(bins, 7, word) == (0, 0), "invalid bin with the spare bit set")


def test_tables():
    """Steering entries pack two PRBs a word at L = 8."""
    bins = [[(prb + beam) % 16 for beam in range(8)] for prb in range(264)]
    words = p.steering_image(bins, 8)
    expect(words[0] == 0x8765432176543210, f"word 0 {words[0]:x}")
    expect(p.steering_entry(words, 263, 7, 8) == (263 + 7) % 16, "last entry")
    expect(all(w == 0 for w in words[132:]), "unused words")


def test_prng():
    """The xorshift32 generator matches its published first value from seed 1."""
    expect(stimulus.xorshift32(1) == 270369, "xorshift32(1)")
    beat, state = stimulus.draw_beat(1, stimulus.MODE_UNIFORM)
    expect(beat & 0xFFFFFF == 270369 & 0xFFFFFF, "first sample of a beat")


def test_model_symbol():
    """A full symbol through the port model gives 17 sections with whole beams."""
    model = p.PartitionModel(8)
    bins = [[beam for beam in range(8)] for prb in range(264)]
    model.steering[1] = p.steering_image(bins, 8)
    model.alias[3] = p.alias_word([(n % 4, 1) for n in range(16)])
    model.step(strobe=p.Configuration(1, 3))
    answer, _ = model.step(table=(1, 1, 0, 0))
    expect(answer.error == 1, "armed bank refused")
    state = 7
    for beat in range(2 * p.SUBCARRIERS):
        data, state = stimulus.draw_beat(state, stimulus.MODE_UNIFORM)
        model.step(in_valid=True, in_first=beat == 0, in_data=data, symbol=9 if beat == 1 else 50)
    sections = [s for s in model.sections if s.end_cycle is not None]
    expect(len(sections) == 17, f"{len(sections)} sections")
    expect(all(s.symbol == 9 for s in sections) and model.status().bank == 1,
           "number from the cycle after the first beat, configuration applied at the first beat")
    expect(all(len(b) == 28 for b in sections[0].beams), "28 beats a beam")
    answer, _ = model.step(table=(1, 0, 0, 5))
    expect(answer.error == 0, "bank A free after the swap")
    model.step(in_valid=True, in_data=0)
    expect(model.frame_errors == 1, "beat after a complete symbol")


def test_midsymbol_switch():
    """A strobe that applies during a symbol switches from the PRB after that of the last beat 1 two cycles before."""
    bins_a = [[(prb + beam) % 16 for beam in range(6)] for prb in range(264)]
    bins_b = [[(prb + beam + 5) % 16 for beam in range(6)] for prb in range(264)]
    for offset, switch in ((2, 18), (3, 19), (4, 19), (25, 19), (26, 19), (27, 20)):
        model = p.PartitionModel(6)
        model.steering = [p.steering_image(bins_a, 6), p.steering_image(bins_b, 6)]
        model.alias[1] = p.alias_word([(0, 1)] * 16)
        model.alias[2] = p.alias_word([(2, 1)] * 16)
        model.step(strobe=p.Configuration(1, 1))
        model.step()
        for beat in range(2 * 24 * 12):
            strobe = None
            if beat == 100:
                strobe = p.Configuration(0, 2)
            if beat == 24 * 18 + offset:
                strobe = p.Configuration(0, 2)
            model.step(in_valid=True, in_first=beat == 0, in_data=0, strobe=strobe, symbol=3)
        firsts = [(s.first_prb, s.bank, s.alias & 15) for s in model.symbol.settings]
        expect(firsts == [(0, 1, 4), (switch, 0, 6)], f"strobe {offset} cycles into PRB 18 gives {firsts}")


def test_drop_marker():
    """A run of two dropped sections gives one marker with the later key, after the section before the run."""
    builder = stimulus.ProgramBuilder(8, 0x1234567, 0x89ABCDEF)
    builder.reset(10)
    builder.idle(40)

    # stall in the read-out of section 1 until sections 3 and 4 find its half busy
    events = {800: lambda b: b.set_ready(stimulus.READY_LOW), 1500: lambda b: b.set_ready(stimulus.READY_HIGH)}
    builder.beats(8 * 384, first=True, mode=stimulus.MODE_ZERO, events=events)
    builder.idle(100)
    builder.finish(drain=2000)
    dropped = [record.section for record, entry in zip(builder.model.sections, builder.timing[0][1])
               if entry.dropped]
    expect(dropped == [3, 4], f"dropped sections {dropped}")
    order = [(entry[0], entry[1].section) for entry in builder.expected if entry[0] != "reset"]
    expect(order == [("section", 0), ("section", 1), ("section", 2), ("marker", 4), ("section", 5),
                     ("section", 6), ("section", 7)], f"expected stream {order}")
    for _, timing, markers in builder.timing:
        expect(len(markers) == 1 and timing[2].last_beat < markers[0].beat < timing[5].first_beat,
               "marker between sections 2 and 5 under every latency set")
    with tempfile.TemporaryDirectory() as directory:
        _, words, _ = builder.write(directory, "drop marker selftest")
    header = next(word for word in words if word >> 120 == stimulus.MARK_SECTION and (word >> 112) & 8)
    expect((header >> 32) & 0xFFFF == p.out_user(0, 4, 15), f"marker user {(header >> 32) & 0xFFFF:04x}")
    expect((header >> 48) & 0xFFFFFFFF == 0x10001, "marker record holds one beat of one beam")
    expect(words[words.index(header) + 1] == 0, "marker data word is zero")


def test_join():
    """The join discards the older head until the keys match, and drops markers without counting them."""
    older = [(p.out_user(3, 2, b), b) for b in range(2)]
    newer = [(p.out_user(3, 4, b), b) for b in range(2)]
    joined, discards = combiner.join_sections(older + newer, newer)
    expect(len(joined) == 2 and discards == 1, f"join gave {len(joined)} beats and {discards} discards")
    expect(combiner.key_older((127 << 9), (1 << 9)), "symbol 127 is older than 1")

    def section(number):
        return [(p.out_user(3, number, beam), number) for beam in range(6)]

    def marker(number):
        return [(p.out_user(3, number, 15), 0)]

    # the specification's example: polarization 1 drops section 5 of symbol 3
    joined, discards = combiner.join_sections(section(4) + section(5) + section(6),
                                              section(4) + marker(5) + section(6))
    sections = sorted({pair[0][1] for pair in joined})
    expect(sections == [4, 6] and len(joined) == 12 and discards == 1, f"example gave {sections}, {discards}")

    # equal drops: the two markers go together and count nothing
    joined, discards = combiner.join_sections(section(4) + marker(5) + section(6),
                                              section(4) + marker(5) + section(6))
    expect(len(joined) == 12 and discards == 0, f"equal drops gave {len(joined)} beats and {discards} discards")

    # different drops: no beat is joined between the two discards, so they form one run
    joined, discards = combiner.join_sections(section(4) + marker(5) + section(6) + section(7),
                                              section(4) + section(5) + marker(6) + section(7))
    sections = sorted({pair[0][1] for pair in joined})
    expect(sections == [4, 7] and discards == 1, f"different drops gave {sections}, {discards}")
    expect(not any(combiner.is_marker(pair[0][0]) for pair in joined), "a marker was joined")


def test_table_window():
    """The table window stages low halves, keeps read high halves and refuses what it must."""
    partitions = combiner.new_partitions(8)
    registers = combiner.RegisterModel(partitions)
    address = combiner.table_address(3, p.TABLE_STEERING_B, 17, 0)
    expect(registers.write(address, 0x89ABCDEF) == combiner.OKAY, "low half staged")
    expect(partitions[3].steering[1][17] is None, "a low half alone writes nothing")
    expect(registers.write(address | 4, 0x01234567) == combiner.OKAY, "high half writes the word")
    expect(partitions[3].steering[1][17] == 0x0123456789ABCDEF, "word assembled from both halves")
    expect(registers.read(address) == (combiner.OKAY, 0x89ABCDEF), "low half read")
    expect(registers.read(address | 4) == (combiner.OKAY, 0x01234567), "kept high half")
    expect(registers.write(combiner.table_address(3, p.TABLE_STEERING_A, 0, 1), 0)
           == combiner.SLVERR, "current bank refused")
    expect(registers.read(combiner.table_address(0, p.TABLE_NONE, 0, 0))[0] == combiner.SLVERR, "table 3")
    expect(registers.read(combiner.table_address(0, p.TABLE_ALIAS, 128, 0))[0] == combiner.SLVERR, "alias 128")
    expect(registers.read(address | 1 << 11)[0] == combiner.SLVERR, "bits 13 to 11 set")
    expect(registers.write(address, 0, strobes=0x3) == combiner.SLVERR, "partial strobes")
    registers.core_in_reset = True
    expect(registers.read(address)[0] == combiner.SLVERR, "core in reset")
    registers.core_in_reset = False
    expect(registers.read(combiner.ADDRESS_ID) == (combiner.OKAY, combiner.ID_VALUE), "ID register")
    registers.write(combiner.ADDRESS_NEXT_CFG + 8, combiner.next_cfg_word(1, 42))
    configurations = registers.strobe()
    expect(configurations[2] == p.Configuration(1, 42), "strobe contents")


def test_symbol_numbers():
    """First beats of a carrier's two polarizations pair within 127 cycles."""
    # Some first beats of one polarization here are closer than the 248 cycles
    # of the input rules. The numbering rules hold for any input.
    timing = combiner.SymbolTiming()

    def run(cycles, carrier=0):
        numbers = []
        for first0, first1 in cycles:
            numbers.append(timing.first_beats(carrier, first0, first1))
        return numbers

    # polarization 1 100 cycles late takes polarization 0's number
    numbers = run([(1, 0)] + [(0, 0)] * 99 + [(0, 1)])
    expect(numbers[0] == [0, None] and numbers[100] == [None, 0], "pair at 100 cycles")
    # 127 cycles apart still pair, 128 do not
    numbers = run([(0, 1)] + [(0, 0)] * 126 + [(1, 0)])
    expect(numbers[0] == [None, 1] and numbers[127] == [1, None], "pair at 127 cycles")
    numbers = run([(1, 0)] + [(0, 0)] * 127 + [(0, 1)])
    expect(numbers[0] == [2, None] and numbers[128] == [None, 3], "no pair at 128 cycles")
    run([(0, 0)] * 128)
    # a second first beat of the same polarization waits in place of the first
    numbers = run([(1, 0), (0, 0), (1, 0), (0, 0), (0, 1)])
    expect(numbers[0] == [4, None] and numbers[2] == [5, None] and numbers[4] == [None, 5],
           "later first beat waits in place")
    # both in one cycle share one new number
    numbers = run([(1, 1)])
    expect(numbers[0] == [6, 6], "same cycle")
    expect(timing.symbol_word() == 7, "SYMBOL of carrier 0")
    run([(1, 1)] * 3, carrier=2)
    expect(timing.symbol_word() == 7 | 3 << 16, "SYMBOL of carrier 2")
    timing.reset()
    expect(timing.symbol_word() == 0, "numbers cleared by a core reset")


def main():
    """Run every check and report."""
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except Exception as error:
            failures.append(f"{test.__name__} raised {error!r}")
    for failure in failures:
        print("FAIL", failure)
    print(f"{len(tests)} groups, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
