Beamspace combiner specification
================================

The beamspace combiner takes the uplink samples of a millimetre-wave radio
unit and turns them into compressed beams for the fronthaul framer. The radio
has 16 analog subarrays per polarization and four 400 MHz carriers at 120 kHz
subcarrier spacing. Eight identical partitions (``beam_partition``) do the
signal processing, one for each carrier c and polarization p. The top level
(``beamspace_combiner``) holds the AXI4-Lite control interface, symbol timing,
the input pipeline and one 256-bit output stream per carrier. The design is
built on ASAP7 and runs at 1.06 GHz (943 ps).

Stream number s = 2c + p names the top's sample ports, and partition instance
``u_part_c{c}_p{p}`` serves stream s. Ports and registers are listed in the
interface document (Beamspace combiner interface).

Levels
------

========= ====================== ====== ==========================================
level     module                 copies planned cells
========= ====================== ====== ==========================================
partition ``beam_partition``     8      44,500 each
top       ``beamspace_combiner`` 1      23,000 of its own
========= ====================== ====== ==========================================

The partition is hardened once and placed eight times. Its only parameter is
the beam lane count ``BEAMS`` (L in this document), fixed in
``beam_partition_pkg`` and never overridden at instantiation. L is the number of
beams that one partition forms, with one crossbar lane for each. It may lie
between 6 and 10 at the same subcarrier rate, and every unit works for any L
in that range.

The requirements estimate 26,000 cells for each partition and 14,000 for the
top. The first synthesis of the full RTL gave 43,151 cells at L = 6 and
47,762 at L = 10, about 1,200 cells a lane (run record First synthesis and the
beam lane count). We therefore set L = 6, the end of the range nearest the
estimate, and the planned cells above are what synthesis gives there. The
estimates stay as information. The partition's size is set by its data path
at full rate: the DFT takes about 15,700 cells, the compressor about 8,700
and the beam buffer's write side about 7,200, and every flop maps onto a
DFFHQN cell that needs one inverter for its QN output (about 7,000 cells).
About half of the top's own cells are its 6,381 flops (see Flop budget of the
top level) and their inverters. Nothing is padded or cut to meet an estimate.

Sample format and framing
-------------------------

A subcarrier arrives at a partition as two 192-bit beats. Beat 0 holds
subarrays 0 to 7 and beat 1 holds subarrays 8 to 15. Subarray n of a beat
occupies bits 24k+23 to 24k, with k = n mod 8, as a 12-bit two's complement I
value in bits 24k+11 to 24k and a 12-bit Q value in bits 24k+23 to 24k+12.

A symbol carries 264 PRBs of 12 subcarriers, 3,168 subcarriers in all, in
subcarrier order. ``in_first`` is asserted with beat 0 of subcarrier 0. The
partition accepts a beat in every cycle with ``in_valid`` asserted and never
stalls the radio. Gaps between beats are allowed anywhere.

``sample_input`` checks the framing. A beat with ``in_first`` always starts a
new symbol as beat 0 of subcarrier 0. A framing error is counted once in
``status_frame_errors`` for each of these events:

* ``in_first`` arrives while the previous symbol is incomplete (a subcarrier
  count other than 0 or 3,168, or after beat 0 of a subcarrier). The section
  that was being collected is abandoned and never written out.
* A beat without ``in_first`` arrives after a complete symbol, or after reset
  before any ``in_first``. It and every following beat up to the next
  ``in_first`` are discarded, and the whole run of discarded beats counts as
  one error.

Sections already complete are not affected by a framing error.

Sections
--------

A symbol is cut into 17 sections. Sections 0 to 14 hold 16 PRBs each. The last
24 PRBs form sections 15 and 16, 12 and 12 PRBs for L up to 9, or 13 and 11 at
L = 10. The cut follows from the buffer's read time. Reading out a section of
P PRBs takes L * ceil(28P / 16) cycles with the output ready, while a section
of P PRBs arrives in 24P cycles at full rate. With this cut every section
arrives no faster than the one before it can leave:

===== ============= ======================== ===============================
L     section PRBs  read time of predecessor spare cycles at full rate
===== ============= ======================== ===============================
6     16 after 16   168                      216
6     12 after 16   168                      120
6     12 after 12   126                      162
8     16 after 16   224                      160
8     12 after 16   224                      64
8     12 after 12   168                      120
10    13 after 16   280                      32
10    11 after 13   230                      34
===== ============= ======================== ===============================

A single short section of 8 PRBs, as in a cut of 16 x 16 + 8, would arrive in
192 cycles while its 16-PRB predecessor still needs 224 to leave, which breaks
both the latency bound and the buffer.

The spare cycles are what the framer may hold ``out_ready`` low ahead of a
section without losing data, at least 120 cycles at L = 6.

Spatial DFT
-----------

``spatial_dft`` computes a 16-point DFT across the subarrays of each
subcarrier, one subcarrier every two cycles. With x[n] = xr[n] + j xi[n] the
subarray samples and W = exp(-j 2 pi / 16), the DFT is split as 4 x 4 with
n = 4 n1 + n2 and k = k1 + 4 k2. All arithmetic is exact two's complement
unless a rounding step is named.

1. First stage. A[n2][k1] = sum over n1 of x[4 n1 + n2] (-j)^(n1 k1). The sums
   are exact and fit 15-bit signed values.
2. Twiddles. For m = n2 k1 (one of 0, 1, 2, 3, 4, 6, 9), C = round(cos(2 pi m /
   16) * 2^14) and S = round(sin(2 pi m / 16) * 2^14), rounded half away from
   zero. The products are PR = Ar C + Ai S and PI = Ai C - Ar S, exact. Then
   Br = (PR + 2^11) >> 12 and Bi = (PI + 2^11) >> 12, with an arithmetic
   shift. B keeps two fraction bits and fits 17-bit signed values. For m = 0
   and m = 4 this is an exact multiplication by 4 and by -4j.
3. Second stage. X[k1 + 4 k2] = sum over n2 of B[n2][k1] (-j)^(n2 k2), exact,
   in 19-bit signed values with two fraction bits.
4. Scaling by one half. Y[k] = (X[k] + 4) >> 3 for the I and the Q part, which
   is X / 2 in integer units, rounded half up.

The coefficients used are:

===== ======= =======
m     C       S
===== ======= =======
0     16384   0
1     15137   6270
2     11585   11585
3     6270    15137
4     0       16384
6     -11585  11585
9     -15137  -6270
===== ======= =======

Without the scaling a bin would overflow 16 bits: bin 1 reaches about 41,000
for inputs at full scale. After it every Y[k] lies within about +-20,700 and
fits a 16-bit signed value with room to spare, so no saturation is needed.
A bin is a 32-bit word with I in bits 15 to 0 and Q in bits 31 to 16.

Steering and alias tables
-------------------------

Each partition holds two steering banks, A and B, each a 256 x 64 SRAM. A
steering entry is the 4-bit bin index that beam b uses in PRB r. Entry
e = r L + b lies in word e div 16, bits 4(e mod 16)+3 to 4(e mod 16). At L = 8
one word holds two PRBs. A symbol uses words 0 to ceil(264 L / 16) - 1 (132 at
L = 8, 165 at L = 10). The rest of the bank is not read.

The alias table is one 128 x 64 SRAM. Its address is the steering state
(7 bits), which the top gives for each symbol. Bits 4n+3 to 4n of a word
describe bin n:

====== ==========================================================
bits   meaning
====== ==========================================================
4n+1:0 quarter-turn phase q: the bin is multiplied by j^q
4n+2   valid: when 0 the beam is zero
4n+3   spare, ignored
====== ==========================================================

One bank is current and the other can be loaded over AXI. Each partition keeps
its own ownership. A steering bank accepts a table access (read or write) only
while it is neither the current bank nor the armed bank of that partition.
Other steering accesses are refused with an error and change nothing. The alias
table accepts accesses at any time.

Configuration and symbol timing
-------------------------------

On each symbol strobe the top sends every partition a configuration, a
steering bank and a steering state (``cfg_strobe``, ``cfg_bank``,
``cfg_state``), both taken from the partition's ``NEXT_CFG`` register.
``sym_strobe`` must be first sampled high at least two core edges before the
edge that samples a symbol's first beat on either polarization's ``rx`` port.
A strobe nearer a first beat, or one between the first beats of one symbol on
a carrier's two polarizations, is not allowed (a first beat that the end of a
core reset ignores does not count), because the two partitions of the carrier
could then apply it at different symbols.

A partition holds one armed configuration. It applies it at the next first
beat (``in_first``), or at the next strobe if no first beat came in between,
and pulses ``cfg_applied`` when it does. The rules for one cycle are applied in
this order:

1. A first beat with a configuration armed before this cycle applies it.
2. A strobe applies a configuration that is still armed from an earlier strobe
   (no first beat came), then arms its own.
3. A first beat that finds nothing armed before this cycle keeps the current
   bank and state. A strobe in the same cycle stays armed.

Applying a configuration makes its bank current, clears the armed one and
reads the alias word of its steering state once into a register. The per-PRB
path reads only the current steering bank, and every PRB takes all its
entries and its alias fields from one configuration. A configuration applied
during a symbol by rule 2 takes effect from PRB r + 1, where r is the PRB of
the last subcarrier whose beat 1 reached the sample port two or more cycles
before ``cfg_strobe`` did, or from PRB 0 when no subcarrier of the symbol came
that early. PRB r and the PRBs before it keep the previous bank and alias
word.

A carrier with no input still follows the strobes, so its banks swap and its
ownership stays correct while the other carriers run.

After a core reset the current bank is A, the steering state 0, nothing is
armed and the alias word register is zero, so every beam is zero until the
first configuration is applied.

Symbol numbers
~~~~~~~~~~~~~~

The top numbers the symbols of each carrier, and the two halves of one symbol
carry the same number. ``symbol_timing`` watches the first beats of both
polarizations of a carrier at the input pipeline's registers. A first beat
takes the carrier's next number, which then advances by one, modulo 128, and
waits up to 127 cycles for a partner. The first beat of the other
polarization within that time takes the same number and ends the wait. A
later first beat of the same polarization takes a new number and waits in its
place. First beats of both polarizations in the same cycle take one new number
together. After a core reset every carrier's next number is 0. The partition
takes the number of each first beat from ``cfg_symbol`` in the cycle after the
first beat at its sample port.

For example, polarization 1 of carrier 0 arrives 100 cycles after
polarization 0. Symbol A takes number n on both. Symbol B has no strobe, and
both take it as n + 1 with A's configuration. A strobe during B is applied at
C's first beat, and C takes n + 2. A stray ``in_first`` on polarization 1
alone during C starts a symbol numbered n + 3 there, and the next symbol takes
n + 4 on both polarizations.

A number stands for one symbol of a carrier and for no other within the 64
symbols around it, whatever the strobes do, and a first beat that only
one polarization has gets a number of its own. This holds for these inputs,
which the radio must keep to:

* the two polarizations of a carrier reach the ``rx`` ports at most 120 cycles
  apart, the smallest number of spare cycles at L = 6 (see Sections), so that
  a skew alone never drops a section,
* first beats of one polarization come at least 248 cycles apart, and
* a first beat that the radio sends on one polarization alone, such as a
  stray ``in_first``, comes at least 128 cycles away from every first beat
  of the other polarization (a first beat whose partner a core reset took
  is not one: the radio sent both).

The spacing of 248 cycles is set by a core reset that ends between the two
first beats of one symbol. The polarization ahead then loses its first beat
(see Resets), and the other polarization's first beat, up to 120 cycles
later, takes a number alone and waits for a partner until 127 cycles after
it. The next first beat of the polarization ahead comes at least 248 cycles after the lost
one, which is at least 128 cycles after the waiting one and so after its
wait, and takes a new number. With first beats only 128 cycles apart it could
fall inside the wait and take the waiting number, and the next symbol, which
both polarizations send, would then carry a different number on each half
and be discarded at the join. A whole symbol takes 6,336 cycles at full
rate, so the rule bears only on short or broken symbols.

The top and every partition ignore the same first beats at the end of a core
reset, so a first beat that a partition ignores there takes no number. At
the start of a reset the top still numbers first beats sampled up to the
first edge that samples ``rst_n`` low, while the east partition already
ignores those sampled at that edge and the one before. The reset clears the
carrier's numbers and its wait two edges after that edge, so these numbers
are never used.

Selector and crossbar
---------------------

``beam_select`` reads the steering entries of the next PRB, one or two words,
while the DFT still works on the PRB before. Both words come from the bank that
is current at the first read. Two cycles after that read it takes the alias
word register, which by then holds the word of the same configuration, and it
registers the L bin indices and the alias fields of all 16 bins for the PRB and
replicates the selects for the crossbar lanes. A table access to the bank of
a PRB's second read, which can only follow an application between the two
reads, waits one cycle.

``beam_crossbar`` forms lane b from the bin that beam b selects, for each
subcarrier:

* If the alias valid bit of that bin is 0, the lane carries 0.
* Otherwise the bin is multiplied by j^q: q = 0 keeps (I, Q), q = 1 gives
  (-Q, I), q = 2 gives (-I, -Q) and q = 3 gives (Q, -I).

A negated value saturates, so -(-32768) becomes 32767. The DFT range makes this
case unreachable from real samples, but the rule holds for every input. A lane
sample is 32 bits with I in bits 15 to 0.

Beam buffer
-----------

``beam_buffer`` is a ping-pong store of two halves, each of four 256 x 64
banks (``sram_256x64``). It is written in subcarrier order and read in beam
order. A word holds two consecutive subcarriers of one beam, the even one in
bits 31 to 0. Pair q of a section (subcarriers 2q and 2q + 1) of beam b goes
to bank (q + b) mod 4 of the write half, at address 24 b + q div 4. A 16-PRB
section therefore uses 24 L words of each bank, 240 of 256 at L = 10. Every
four cycles at full rate the L words of one pair are written, at most
ceil(L / 4) into each bank, and no bank is read while it is written.

A read cycle fetches all four banks of the read half at one address, which is
eight subcarriers of one beam. The bank mux selects the half and undoes the
rotation by b mod 4 inside the SRAM read cycle, with no stage of its own.

Each half is free, being written, full or being read. When the first pair of a
section is due to be written, its half is chosen as the one that did not take
the last kept section. If that half is full or being read, the whole section is
dropped: it is never written, ``status_drops`` counts it once, and the next
section tries the same half again. Otherwise the section is written, and its
half becomes full when its last pair is written. The reader takes a full half
whenever it is idle, so sections leave in order and the output never carries a
partial section. A section abandoned by a framing error leaves its half free.

Dropped sections are announced in the output stream, so that the join can
realign without waiting for the other half's next section. A section is only
dropped while the other half is full or being read, so the last kept section
before a run of drops has not left yet. Its half therefore keeps the key
(symbol, section) of the latest section dropped after it, and the reader sends
one drop marker carrying that key right after the last beat of that section.
A marker is a single beat with beam number 15, ``out_last`` = 1 and zero data.
A run of dropped sections therefore gives one marker, with the key of the last
section of the run, after the last beat of the section before the run and
before the first beat of the section after it. A kept section leaves in the
same cycle as it would without markers when the output is ready.

Block-floating-point compressor
-------------------------------

``bfp_compressor`` turns each PRB of each beam into one block: 24 values
(subcarriers 0 to 11 of the PRB, I then Q), a 4-bit exponent e and 24 9-bit
two's complement mantissas. The exponent is the smallest e >= 0 for which every
mantissa m = RNE(v / 2^e) lies in -256 to 255, where RNE rounds to nearest with
ties to even (Arithmetic for Computer, chapter 3 notes, Floating Point
Numbers). It is found from the largest magnitude and raised by one when
rounding would carry a mantissa past 255 (for example v = 511 at e = 1 gives
255.5, which rounds to 256, so e becomes 2). Since values are 16-bit, e never
exceeds 8.

A block is packed into 28 bytes (224 bits), least significant bit first:

========== ===========================================
bits       field
========== ===========================================
3:0        exponent e
12+9k:4+9k mantissa k, k = 0..23 (k = 2i + 1 is Q of subcarrier i)
223:220    zero
========== ===========================================

The blocks of one beam within one section form a byte string in PRB order.
Byte i goes to beat i div 16, bits 8(i mod 16)+7 to 8(i mod 16). The last beat
of a beam's section is padded with zero bytes, so a beam of a P-PRB section
takes ceil(28P / 16) beats: 28 for 16 PRBs, 21 for 12, 23 for 13 and 20 for 11.
At L = 8 a 16-PRB section is 224 beats.

Output stream
-------------

``stream_output`` drives a 128-bit valid/ready stream. A beat moves in a cycle
with ``out_valid`` and ``out_ready`` both asserted, and the data, last and
user fields hold while ``out_valid`` is asserted and ``out_ready`` is low.
Beams leave in order 0 to L - 1 within a section. ``out_last`` marks the last
beat of each beam's section. ``out_user`` carries:

======= =============================
bits    field
======= =============================
15:9    symbol number
8:4     section number (0 to 16)
3:0     beam number (0 to L - 1), or 15 in a drop marker
======= =============================

Latency
-------

A section's latency is counted at the partition's ports, from the cycle of its
last input beat (beat 1 of its last subcarrier) to the cycle of its first output
beat, with the output ready. It must not exceed 36 cycles, and the testbench
prints the largest value over a sustained workload as ``section_latency_cycles``.

============ ================== ====== ====================================
unit         module             cycles what the stages do
============ ================== ====== ====================================
input        ``sample_input``   1      port register, subcarrier assembly
DFT          ``spatial_dft``    7      first stage, twiddle products,
                                       second stage with the scaling folded
                                       into an earlier adder
crossbar     ``beam_crossbar``  1      rotation of each bin, 8:1 select
                                       per phase
buffer       ``beam_buffer``    5      pair register, up to ceil(L/4)
                                       write cycles, read with bank mux
compressor   ``bfp_compressor`` 5      second word of PRB 0, exponent,
                                       mantissas, packer, beat register
output       ``stream_output``  2      two register slices
total                           21     bound 36 (22 at L = 9 and 10)
============ ================== ====== ====================================

The selector works ahead of the data and adds no cycles. The measured figure of
each run stands in the run records.

Feedthroughs
------------

In each row of the top the west partition passes its neighbour's samples and
the east partition relays its neighbour's output stream. ``sample_pass``
carries ``pass_in_*`` to ``pass_out_*`` through two registers, one near each
edge. ``stream_relay`` carries ``relay_in_*`` to ``relay_out_*`` through two
full-rate register slices, one near each edge, so that ready is registered too.
In each copy the unused pair is tied off. Every other partition port also goes
straight to or from a flop near its pin, so each path between levels runs from
one flop to one flop across a channel.

Top level
---------

``input_pipeline`` registers the eight sample streams at the west edge and
drives each west partition's ``in_*`` (polarization 0) and ``pass_in_*``
(polarization 1). The east partition gets its samples two cycles later through
the pass path. The west partition's output reaches the join through the relay,
also two cycles, so the halves arrive at the join nearly aligned.

``stream_join`` joins a carrier's two 128-bit streams side by side into its
256-bit ``fh{c}`` stream, polarization 0 in bits 127 to 0. It moves a beat only
when both halves are valid and carry the same user field and neither is a drop
marker. Skew between the two inputs or a framer stall can make the two
partitions drop different sections. The join then sees different keys at the
heads of the two halves, where a key is (symbol, section, beam), a marker's
beam counts as 15, and symbols compare modulo 128 (a symbol is older when the
difference is 64 or more, and at exactly 64 polarization 0 counts as older).
It discards the head of the older half, one beat a
cycle whatever ``fh{c}_ready`` is, until the keys match. Two markers with equal
keys are discarded together. Because a half that dropped sections sends a
marker at once, the other half's copies of those sections are discarded as
soon as they reach the head, and the join realigns within one section. Each
run of discarded data beats counts once in the carrier's ``JOIN_DISCARDS``
register. A run ends at the next joined beat, and markers are never counted
and end no run. ``fh{c}_user`` and ``fh{c}_last``
are those of the joined halves, so the framer never sees a marker.

The join holds the earlier half of each section until the later one arrives,
so the skew between the polarizations uses up that much of the spare cycles
of Sections. At the top the framer may hold ``fh{c}_ready`` low for the spare
cycles less the skew between the polarizations, whose bound Symbol numbers
gives.

For example, polarization 1 drops section 5 of symbol 3 and polarization 0
keeps it. Polarization 1 sends the marker (3, 5, 15) right after its section
4. The join discards polarization 0's section 5, which is older than the
marker, then the marker, which is older than polarization 0's section 6, and
joins section 6 of both halves.

Both halves of a symbol carry one number, and a number stands for one symbol
of the carrier among the 64 around it (see Symbol numbers), so equal keys
belong to one symbol as long as no head waits at the join for 64 symbols. A
data head waits for its partner no longer than the skew. A marker waits for
the other half's copies of its dropped sections, which can arrive up to a
section and the skew later. The join therefore limits the wait of a head
that has nothing opposite.

The join keeps one wait, whose key is the half, the marker flag, the section
and bit 0 of the symbol number of a head. In every cycle in which exactly one
half holds a beat, the wait counts one cycle more if that beat has the wait's
key, and otherwise starts again at one cycle with the beat's key. A cycle in
which neither half or both halves hold a beat sets the count to zero. When
the count reaches 160 cycles for a data beat, or 640 for a marker, the head
is lone and is discarded in the next cycle, and so is every following head
with the same key, one a cycle, as long as exactly one half holds a beat. The
data beats discarded this way count as a discard run.

A symbol that only one polarization took, after a stray ``in_first`` or a
core reset that ended between its two first beats, has a number of its own,
which the other half never shows as long as the inputs keep the rules of
Symbol numbers. Its sections are therefore discarded as lone or as older than
the other half's next symbol.

For example, polarization 0 of carrier 0 runs four cycles ahead and a core
reset ends between the two first beats of symbol S, a whole symbol.
Polarization 0 loses S as a framing error. Polarization 1 takes it alone as
number 0, the first number after the reset, and both take S + 1 as 1. Each of
polarization 1's sections of S waits 160 cycles at the join with nothing
opposite and is then discarded as lone. Its buffer is held that much longer,
so section 16 finds the half of section 14 still being read and is dropped,
while sections 0 to 15 are kept. The drop marker of section 16 waits at the
join until polarization 0's section 0 of S + 1 arrives there, and is
discarded as older. The framer receives nothing of S and every section of
S + 1 and of the symbols after it. ``COUNTS`` shows one framing error on
polarization 0 and one drop on polarization 1, and ``JOIN_DISCARDS`` one
run.

Each half enters the join through a full-rate register slice of its own
(``join_register_slice``), and the keys are compared at the slices' outputs.
The readies that go back to the east partition's ``out_ready`` and
``relay_out_ready`` therefore leave from the slices' flops, and the compare,
which decides those readies, never has to reach into the partition in the same
cycle.

A joined beat goes to one output register, which drives the ``fh{c}`` ports
and loads when it is empty or when the framer takes its beat. ``fh{c}_ready``
therefore reaches the load enables of both input slices and of the output
register in the same cycle. The port has 425 ps of outside delay, which leaves
about 450 ps of the period after uncertainty and setup for a few gates and
the enable fan-out, and the joins sit in the east channel next to the ``fh``
ports, so the wire is short. This holds only because the join's registers take
no clock gate: a gate's clock arrives about 190 ps before the mean and has its
own setup, which left the enables about 150 ps in the first placed run. The
ready reaches nothing outside the join, since a discard run ends at a matched
pair whether or not it is pushed. A two-entry output slice would register that
ready too, but it costs 273 flops a join that the scan chains cannot hold
(see Flop budget of the top level).

The layout serves this path directly. The gates that form the enables stand
beside the ``fh{c}_ready`` pin, the output register stands in the east
channel in the order of its ``fh{c}`` pins, and each of the six enable nets
of a join (144 to 529 loads) is driven through a planned tree, one root
buffer and a leaf buffer for every 24 loads or fewer. Hold repair never adds
delay inside a tree. The join's registers take their clock later than the
mean at FF, so the paths from the port need some hold delay there, and it
goes once at the port, ahead of the gates, rather than at each register.

With the framer ready, an input slice holds each beat for one cycle, so a
section leaves ``fh{c}`` 26 cycles after its last beat at the ``rx`` ports:
one cycle in the input pipeline, two in the west partition's pass path, 21 in
the east partition and two in the join (input slice and output register). The
top testbench prints the largest value of a workload as
``top_section_latency_cycles``.

``symbol_timing`` detects a strobe as a rising edge of ``sym_strobe`` (a
cycle with 1 after a cycle with 0) and sends the configuration of every
partition in the next cycle. ``cfg_bank`` and ``cfg_state`` come from
registers of each partition. ``cfg_strobe`` is the same for all partitions and
comes from one register for each column of four, so that no single register
drives all eight partitions across the die.

``symbol_timing`` also numbers each carrier's symbols (see Symbol numbers).
It reads the first beats from the input pipeline's registers, which drive the
west partition's sample port directly, and loads the west partition's
``cfg_symbol`` register with the number at that edge. The east partition gets
its samples two cycles later through the pass path, so its number passes two
more registers. ``cfg_symbol`` holds the last number between first beats.

``control_registers`` holds the AXI4-Lite slave and the registers on the
control clock, and passes table accesses to the partitions through their table
ports. The register and table map is in the interface document.

Table transfers
~~~~~~~~~~~~~~~

The AXI slave holds one access (partition, table, address, write data) from
its start to its answer, and the control side raises a request for one
control cycle. The core side samples the request at the core edge in the
middle of that control cycle and sends one ``tbl_req`` pulse to the addressed
partition at that edge. Every partition has its own ``tbl_req`` register.
The request fields (``tbl_write``, ``tbl_sel``, ``tbl_addr``, ``tbl_wdata``)
are the same for every partition, so each column of four partitions shares
one set of them. They follow the held access on every edge, because a
partition reads them only with ``tbl_req``.

Each partition's ``tbl_ack`` and ``tbl_err`` are captured in registers of its
own one edge after the partition gives them, and merged into the result one
edge later, so the path from a partition never crosses the die in the same
cycle as the merge. A partition drives ``tbl_rdata`` to zero unless it answers
a read, so the four words of a column are ORed ahead of one capture register
for the column. That register loads while an access is pending and no
acknowledge has been captured yet, so it takes the answer at the same edge as
the acknowledge and then holds it until the next access. The two column
registers, ORed, are the read data that the control side takes. An access
that fails returns zero, whatever they hold. The answer then waits for the
next core edge in the middle of a control cycle and is shown to the control
side for one control cycle.

The table and configuration pins sit on each partition's north edge over its
steering banks, so the pins of a column line up north-south, about 220 um
from row 0 to row 3. A column's request nets and its OR run there on M7 over
the partitions. Each path between levels still runs from one flop to one
flop, with no more than the OR of four on it, and the longer wire is covered
by the 566 ps that the partition's port budget leaves outside (see Port
budgets of the partition). A register set for each row of two would save 278
fewer flops and would need an east-west run of about 300 um along the row
channel, because the two pin groups of a row lie at the west ends of
partitions about 300 um apart.

These registers serve partition p, in column k = p mod 2:

========================================================== ======================
register                                                   port of partition p
========================================================== ======================
``u_table_transfer.g_pulse[p].request_pulse_q``            ``tbl_req``
``u_table_transfer.g_column[k].request_write_q``           ``tbl_write``
``u_table_transfer.g_column[k].request_select_q``          ``tbl_sel``
``u_table_transfer.g_column[k].request_address_q``         ``tbl_addr``
``u_table_transfer.g_column[k].request_data_q``            ``tbl_wdata``
``u_table_transfer.g_answer[p].answer_ack_q``              ``tbl_ack``, captured
``u_table_transfer.g_answer[p].answer_error_q``            ``tbl_err``, captured
``u_table_transfer.g_column[k].answer_data_q``             ``tbl_rdata``, ORed
                                                           and captured
``u_symbol_timing.g_column[k].strobe_q``                   ``cfg_strobe``
``u_symbol_timing.g_carrier[p div 2].symbol_q[p mod 2]``   ``cfg_symbol``
========================================================== ======================

``u_table_transfer`` lies inside ``u_control_registers``, and partition p is
``u_part_c{p div 2}_p{p mod 2}``.

A core reset reaches the partition's logic one edge after the region
registers, so a partition can still set ``tbl_ack`` at the first edge after
its region register goes low. That acknowledge is captured at the second edge
and taken as the access's outcome at the third. A pending access that has no
acknowledge by then is given up at the fourth edge and answered SLVERR.

Flop budget of the top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own logic is scanned on 16 chains of at most 400 flops, so it may
hold 6,400 flops. Synthesis of the top gives the counts below, which leave
19 flops for a later fix (the RTL holds 10 more, constant bits that synthesis
removes):

============================================ ======= ==============================
unit                                         flops   made up of
============================================ ======= ==============================
input pipeline                               1,552   8 x (192 + 2)
joins                                        3,572   4 x (two input slices of 291
                                                     and 293, output register
                                                     274, discard count 17,
                                                     lone head 18)
status snapshot and core reset copy          438     421 bits copied at the middle
                                                     core edge, reset copy and
                                                     applied pulses 17
table transfer                               315     column sets 2 x 139, ``tbl_req``,
                                                     ``tbl_ack`` and ``tbl_err``
                                                     24, control 13
AXI slave, access result, control registers  238
symbol timing                                244     strobe and configuration 68,
                                                     numbers 4 x 44
clocking and reset registers                 22
total                                        6,381   398 or 399 for each chain
============================================ ======= ==============================

The input pipeline and the joins' input slices are set by the port budgets,
so the count was taken out elsewhere, and every function stays. The join has
one output register instead of a slice (see Top level). The status sources are
copied once, on the core clock at the edge in the middle of each control
cycle, so the copy holds still across every control edge and the read mux
starts from it with half a control cycle (943 ps). A control-clock copy of the
same core registers would have saved nothing and raced with them in RTL
simulation, where ``clk_ctrl`` rises after the core registers of its edge have
changed. The core reset copy and the applied pulses keep their own registers,
so that they keep the timing given in the interface document. The table request fields, the
read data capture and ``cfg_strobe`` have one set for each column (see Table
transfers), and ``cfg_symbol`` one register for each partition, because the
carriers number their symbols apart. The table transfer takes the access fields from
the AXI slave, which holds them for the whole access, and the AXI slave reads
its data from the control registers' result register, instead of keeping
copies of their own.

Clocks
------

========== ===================================== ======== ========================
clock      source                                period   sinks
========== ===================================== ======== ========================
clk_core   port ``clk_core``, southwest corner   943 ps   partitions, input
                                                          pipeline, joins, symbol
                                                          timing, transfer logic
clk_ctrl   clk_core divided by two in            1,887 ps AXI slave and registers
           ``clock_control``
========== ===================================== ======== ========================

The two clocks are synchronous, and paths between them are timed as ordinary
paths. Nothing is asynchronous. The divider is a toggle register behind the
``clock_mux`` wrapper, which selects ``clk_core`` itself in scan shift
(``test_mode`` = 1). The divider never stops and runs free, except that it is
re-phased once while both resets are asserted. ``clock_control`` keeps a core
copy of the control reset register. When that copy and the core reset's
boundary register are both low in a core cycle after one in which they were
not, a one-cycle pulse sets the divider to a known phase. The re-phase can
stretch one low phase of ``clk_ctrl`` by one core cycle, never shorten it, and
``ctrl_phase`` follows it. A reset of one domain alone leaves ``clk_ctrl`` and
``ctrl_phase`` undisturbed, so AXI transfers during a core reset keep the edges
that ``ctrl_phase`` announced.

The core copy of the control reset is taken from a register on ``clk_ctrl``,
because ``axi_aresetn`` arrives 945 ps after a control edge and no core flop
may capture it at the next core edge. In a four-state simulation that register
stays unknown until ``clk_ctrl`` toggles, and ``clk_ctrl`` stays unknown until
the divider is re-phased. The copy and the previous-cycle flag are therefore
written so that a simulator treats an unknown copy as asserted and an unknown
previous cycle as not in reset. With both resets asserted from time zero and
``test_mode`` at 0, the divider is then re-phased at the second core edge and
``clk_ctrl`` first rises at the third. In silicon both registers start at 0
or 1. The re-phase then comes once both resets are seen asserted after a cycle
in which they were not, and a reset held from power-up may bring none if the
registers start as if both resets had already been seen. The divider then
keeps the phase it started with, which is definite and shown on
``ctrl_phase``.

``ctrl_phase`` is a ``clk_core`` output that is 1 during each core cycle that
starts with a rising edge of ``clk_ctrl``. An AXI master on the core clock
launches on those edges. Its output delay is 425 ps, like the fronthaul.

Control-to-core transfers are turned into one-cycle pulses in the core domain,
made with the divider's phase, so that each control-cycle request is seen
exactly once. Core results are held for at least one whole control cycle. The
partitions see only core-clock signals.

The chip balances the combiner's clocks against its neighbours, so the
insertion delay at SS on extracted wires is at most 595 ps on ``clk_core`` and
420 ps on ``clk_ctrl``, and the core skew over every register of both levels,
timed flat, stays within 100 ps. The core trunk runs from the southwest corner
along the south channel to the middle channel, up it and along the row
channels to each partition's clock pin. Every core sink of both levels lands
at one latency of about 550 ps, so the top's register groups hang on branches
padded to match the partitions' own tree. The control clock runs from the
divider at the corner to the control registers, which stand in the west halves
of the north channel and of the row channel below it.

Synthesis inserts the clock gates itself as the kit's ICGx1 cells. The
``clock_gate`` wrapper holds the same cell, and its ``gated_clk`` follows
``clk`` in each high phase after a low phase in which ``enable`` or
``test_enable`` was 1. No module instantiates the wrapper.

Resets
------

``rst_n`` resets the core domain and ``axi_aresetn`` the control domain. Both
are active low, synchronous and registered at each level's boundary. The
tables keep their contents through either reset.

At the top, ``rst_n`` is registered once at the southwest corner, where it
serves the divider, and then once more for each region: each partition's
``rst_n`` pin, the input pipeline, each join, symbol timing and the core side
of the registers. Each region's reset therefore starts from a flop of its own
and has a whole core cycle to cross the die. ``axi_aresetn`` is registered once
on ``clk_ctrl``.

=============== ============ ================================================
reset           minimum      what it clears
=============== ============ ================================================
``rst_n``       8 core       partitions (pipelines, buffer states, counters,
                cycles       configuration), input pipeline, joins, symbol
                             timing, the core side of table transfers
``axi_aresetn`` 4 control    AXI slave, control registers (``NEXT_CFG``,
                cycles       ``APPLIED``, the staging register and the kept
                             high half to 0), the control side of table
                             transfers
=============== ============ ================================================

The minimum lengths cover the reset registers of both levels (four core
cycles from the port to the partition logic, through the boundary register,
the region's register and the partition's own), the four cycles that a table
transfer waits before it gives up a pending access, the divider's re-phase and
one whole control cycle in which the control domain sees the core in reset.

A core reset alone drops every section in flight and every beat held by the
joins. While it lasts no port accepts a transfer: ``in_valid``, ``rx*_valid``
and ``sym_strobe`` are ignored, ``fh*_valid`` and ``out_valid`` are 0, and
every AXI table access is answered SLVERR without effect. A table transfer in
flight when the core enters reset is answered with the partition's outcome if
its acknowledge is captured in time (see Table transfers), and SLVERR
otherwise. A write among them is answered OKAY exactly when it landed.
Register accesses go on normally, and ``clk_ctrl`` and ``ctrl_phase`` keep
their phase.

A control reset alone ends the AXI transaction in progress without a
response, and the AXI ready outputs are 0 while it lasts. The core goes on with
its current configuration, and from the next strobe on each partition is armed
with ``NEXT_CFG`` = 0 (bank A, state 0). A table write whose request had
already reached the core domain lands exactly once. ``clk_ctrl`` and
``ctrl_phase`` keep their phase.

After a reset ends, the ports behave as in normal operation once the reset
registers have passed the release on. Take edge r as the first ``clk_core``
edge that samples ``rst_n`` high. Beats on ``rx*`` and a rising edge of
``sym_strobe`` count from the first one sampled at edge r + 2, and those
sampled at r and r + 1 are ignored. A table access whose address handshake
comes at edge r + 3 or later sees the core out of reset, and one that comes
earlier gets SLVERR, as the status sample point gives (Beamspace combiner
interface, Register map). Every AXI write lands exactly once if it is answered OKAY, and not at
all if it is answered SLVERR.

The two polarizations of a carrier may run skewed, so the release can fall
between their first beats of one symbol. The polarization whose first beat
came at r + 1 or earlier loses that symbol as one framing error. The other
takes it, with nothing armed unless a strobe sampled from r + 2 on came before
its first beat. The join discards every section of the symbol that only one
polarization took, in one discard run if any section of it reaches the join
(see Top level), so the framer receives nothing of it.

Modes
-----

====== ========================================== ===========================
mode   clocks                                     held
====== ========================================== ===========================
func   as above                                   test_mode = 0, scan_en = 0
shift  clk_core at 100 MHz, clk_ctrl = clk_core   test_mode = 1, scan_en = 1
====== ========================================== ===========================

Scan chains hold at most 400 flops and stay inside their level. The partition
has 24 chains and the top 16 of its own, so the top's ``scan_in`` and
``scan_out`` carry 208.

Memories
--------

============== ==================== ============= ============================
role           kit macro            per partition wrapper
============== ==================== ============= ============================
steering A, B  ``fakeram_256x64``   2             ``sram_256x64``
alias table    ``fakeram7_128x64``  1             ``sram_128x64``
beam buffer    ``fakeram_256x64``   8             ``sram_256x64``
============== ==================== ============= ============================

The release withdraws the 256 x 128 single-port shape, so the beam buffer is
banked onto eight 256 x 64 macros. The technology set-up removes that shape's
views from its run-time copy of the kit, and no level refers to it. The
SRAMs have a typical view only, so timing through them takes a 10% derate and
every figure that rests on it is an estimate.

Partition floorplan
-------------------

The partition is a rectangle with its long side east-west, following its data
flow. Its core is sized so that the standard cells, each flop counted as its
scan twin, fill 53% of the core area that the macros leave free, with the
height fixed first in whole groups of eight rows. At L = 6 the cells take
about 6,200 um2 and the eleven macros 7,384 um2, which gives a core of
286.0 x 67.0 um inside a die of 288.1 x 69.1 um (19,917 um2), and 71% of the
core covered by cells and macros together. The outline's goal is therefore at
most 20,100 um2, which leaves about 1% for the cell count to move.

The macros form one row along the north edge, 42 um deep, which leaves a
logic band of about 25 um along the south. The steering banks and the alias
table sit at the west end next to the selector, and the eight beam-buffer
banks fill the middle with a 12 um gap for the read register between the two
halves. The fakeram pins lie on the macros' west edges (M4), so macros stand
in pairs facing each other across 8 um pin channels, MY then R0. The alias
table stands alone, mirrored, with logic under it. Every macro has a 2 um
halo.

Pins are placed by name from the data flow: samples, passed samples and the
relayed stream on the west edge (M4), the own stream and every output of a
feedthrough on the east edge (M4), tables, configuration and status on the
north edge (M5), and ``clk_core`` at the middle of the south edge with
``rst_n``, ``test_mode`` and the scan ports (M5). ``in_*`` lines up with
``pass_out_*`` and ``relay_in_*`` with ``out_*``, so that the pins of two
neighbouring copies face each other across the middle channel. Signals route
on M2 to M6, and the power grid has M1 and M2 rails with M5 and M6 straps,
pins on M6 and macro grids onto the SRAMs' M4 pins.

Port budgets of the partition
-----------------------------

Every partition port goes to or from a flop near its pin, and a path between
levels runs from one flop to one flop across a channel. Each side therefore
takes 60% of the period as its outside delay (566 ps) and keeps 377 ps
inside, which leaves 189 ps for the channel wire. Ready ports are the
exception. A ready input loads every register of an output slice, so it gets
400 ps of outside delay and 543 ps inside. The ready output that it faces
leaves straight from a flop and is given 700 ps of outside delay, which keeps
243 ps for the path from flop to pin and leaves 157 ps for the channel. In
``shift`` every budget is 6 ns of the 10 ns period.

Top floorplan
-------------

Top signals may use M7 over the partitions, and M7 runs north-south, so no
top net crosses a partition east-west. The die is therefore two columns of
four partitions, row c holding carrier c from the south and polarization 0 in
the west column. The top's own logic stands in the channels between them: the
input pipeline in the west channel, the joins in the east channel and the
east ends of the channels above and below their row, the control registers
and symbol timing in the west halves of the north channel and of the row
channel below it, and the clocking at the southwest corner.

A channel is at most 12 um wide and stands on its track grid (0.432 um for
the west, middle and east channels, 0.27 um for the north channel and 2.16 um
for the others). We use 11.664 um west, in the middle and east, 8.64 um
south, 10.8 um between rows and 11.88 um north. With the partition at
288.1 x 69.1 um that gives a die of 611.3 x 329.4 um, 1.86:1. With every
channel at 12 um the die would be 612.3 x 336.5 um, about 206,000 um2, so
the top's outline goal is at most 206,000 um2.

The pins follow the data flow. ``rx*`` enters on the west edge (M4) at the
height of the partition pin that its port register drives, and ``fh*``
leaves on the east edge (M4) at the height of the east partition's pins that
feed its join. The AXI ports and ``ctrl_phase`` lie along the north edge's
west half (M5), followed by ``sym_strobe``. ``clk_core`` enters at the
southwest corner with ``rst_n``, ``test_mode`` and ``scan_en`` beside it
(M5). Each partition's scan pins leave the south edge below that partition's
own, except those of the north row, which leave the north edge above them
(M5), between the AXI pins where they meet. From the south edge a scan input
of the north row crosses three partitions, about 250 um, which its 472 ps
budget in ``func`` does not leave room for. The top's 16 chains are cut from
west to east into strips of equal count once the flops are placed, and each
chain runs up one half of its strip and down the other. Its ``scan_in`` and
``scan_out`` then stand on the south edge straight below its first and last
flop, so the wire from a chain's end to its pin runs north-south on M7 over
the partitions. A chain of the control registers ends about 240 um
from its pin. A chain never ends on a reset register's first stage or on
the clock divider, whose early clock would need its scan output padded for
hold.

Signals route on M2 to M7, and M8 and M9 carry only power. The channels have
M1 and M2 rails, and M7 straps (0.288 um wide, 2.7 um apart) join the rails
and the partitions' M6 supply pins. M8 and M9 form a mesh of 1.6 um straps,
VDD and VSS alternating 2.6 um apart. Each rail has a 16 um bump pad on M9
every 50 um in both directions, the first VDD pad centred 12.5 um from the
southwest corner in x and y and the first VSS pad half a pitch further, so
the two rails' pads are staggered.

Static IR drop stays within 3% per rail in all. The drops of the two levels
add, so the budget is divided as 1.0% inside a partition and 2.0% at the
top. The partition counts its SRAMs at the requirements' estimates, 2.5 mW per
256x64 and 1.5 mW per 128x64, which its sign-off limits give. The top counts
each hardened partition at the power of the partition's own run, which
already includes those SRAM powers, so the top's limits name no SRAM.

Port budgets of the top level
-----------------------------

The requirements give the budgets of the sample, fronthaul, AXI4-Lite and
symbol strobe ports, and ``ctrl_phase`` takes the fronthaul's 425 ps (see
Clocks). The interface document lists them. The reset and test ports have no
budget from the requirements, so these are the project's own. Every budget
counts from the mean arrival of ``clk_core`` at the top's registers, and
every minimum (hold) delay is 0.

=============== ======================== ================= ================
port            func                     shift             edge
=============== ======================== ================= ================
``rst_n``       472 ps input             6 ns input        southwest corner
``scan_in``     472 ps input             6 ns input        south, north row's north
``scan_out``    472 ps output            6 ns output       south, north row's north
``scan_en``     held at 0                held at 1         southwest corner
``test_mode``   held at 0                held at 1         southwest corner
=============== ======================== ================= ================

``rst_n`` goes to one boundary register beside its pin at the corner (see
Resets), so it needs little of the cycle inside, and we give the chip's reset
source half the period (472 ps) in the absence of a figure from the chip.
``scan_in`` and ``scan_out`` carry nothing in ``func``, but they meet the
first and last flops of the chains, which ``func`` clocks, so they take the
same half period rather than stay unconstrained. ``scan_en`` and
``test_mode`` set the mode and are held for all of it by case analysis, so no
path from them is timed. ``test_mode`` also selects ``clk_ctrl`` through a
plain AND-OR clock mux, so it must change only while ``clk_core`` is stopped,
to avoid a glitch on ``clk_ctrl``. In ``shift`` every other port of the top
takes 6 ns of the 10 ns period, the same 60% split as at the partition. At
the partition these ports take the partition's own budgets (see Port budgets
of the partition).

Partition test plan
-------------------

The partition testbench (``beam_partition_tb``) drives the ports from stimulus
programs and compares every output word, table answer and status value with
the reference model in ``model/``. The vectors and their format are described
in the test vectors document of ``tests/cases`` (Test vectors). Each run is
named after its ``+test=`` argument.

=============== ==============================================================
run             what it shows
=============== ==============================================================
workload        three symbols back to back at full rate, no section dropped,
                the subcarrier rate and the largest section latency
stall           framer stalls shorter and longer than the slack, drops of one,
                two and five sections with one drop marker each
long_stall      the stall of 900 cycles that holds half A while sections 1 to
                3 arrive: section 1 leaves intact, sections 2 and 3 are
                dropped and counted, and one marker with the key of section 3
                follows section 1
full_half       a drop marker held behind the last word of its section by a
                second stall, so that the reader cannot start the next full
                half, and a section due at that half, full and not yet read:
                it is dropped, and the unread section leaves intact (twice)
framing         every framing error, gaps, and ``in_first`` right after a PRB
                whose steering entries span two words
tables          ownership, refusals, read-back and the alias collision
config          the three rules of applying a configuration
reset           the core reset at its minimum length, in mid-traffic, from a
                random start state and in each cycle of a table access
crossbar        every bin, lane and quarter turn, and full-scale inputs
midsymbol_alias a configuration applied by rule 2 five cycles into PRB 97,
                with alias words that keep every bin (state 111) and turn
                every bin by j^2 (state 112), so that PRB 98 and every PRB
                after it carry bank A's bins turned by j^2, then the same
                application in each of the 24 cycles of one PRB
bank_switch     a bank switch by rule 2 at full rate in each of the 24 cycles
                of PRB 18 and of PRB 21, whose entries lie in two steering
                words that differ between the banks, so that every PRB takes
                all its beams from one bank, and a read or write of bank B at
                each switch, answered within eight cycles
=============== ==============================================================

A section that nothing holds up must leave after exactly the total of the
latency table (21 cycles, 22 at L = 9 and 10), not merely within the bound of
36 cycles. A reader that starts a full half one cycle late would otherwise go
unnoticed.

The reset run holds the partition to these rules at its ports. Beats, strobes
and table requests in a reset cycle are ignored, and a pass-through beat given
in a reset cycle never leaves. An access that a reset cuts is either answered
and done, or gets no ``tbl_ack`` and has no effect. The testbench reads the
word back right after the reset to tell the two apart. A beat, a strobe, a
table read and a table write in the first cycle after a reset are taken as in
normal operation.

A section is dropped at a half that is full but not yet read only when a
drop marker holds the reader through a stall, and the tail of the section
before the marker then still waits at the output. Whether the half of that
section counts as free when the next section is due is left open by this
document, so ``full_half`` accepts both outcomes: that next section may be
kept or dropped, and the marker of the run follows it or the section before
it. The section due at the full half is dropped either way, and a busy rule
narrowed to a half that is being read fails the run (section 5 is written
over the unread section 3). A rule narrowed to a full half fails ``stall``,
``long_stall`` and ``full_half``. The stalls that hold the marker are placed
for this RTL at L = 6, in the two cycles in which they catch it, so a change
of the output pipeline's depth needs new offsets in the generator.

Some cases are not reached. The saturation of -32768 in the crossbar cannot
be reached from samples, because no bin of the scaled DFT leaves about
+-20,700. Two mutants of the partition cannot be told apart from the design
at its ports:

* ``beam_select`` loading ``offset_q`` in every cycle, rather than two cycles
  after each PRB start, differs only when a second PRB start follows two
  cycles after the first. It then gives wrong bins to the lanes whose
  steering entries lie in the second of two words. Starts come that close
  only when ``in_first`` follows straight after the first subcarrier of a PRB
  (``framing`` does this), so the wrong bins serve that one abandoned
  subcarrier. Its index is a multiple of 12, so its lane words reach only the
  buffer's even-subcarrier register, and subcarrier 0 of the new symbol, two
  cycles behind it, overwrites that register before any odd subcarrier is
  paired with it. Nothing of it is written into the buffer.
* ``beam_buffer`` setting a half's drop marker flag but clearing it in the
  same cycle differs only when a drop of the section after a half meets the
  end of that half's read. A drop needs the other half full or being read,
  and halves are filled and read in turn, so the half of the last completed
  section is never the one that finishes a read while the other is busy.

Top test plan
-------------

The top testbench (``beamspace_combiner_tb``) drives all eight sample
streams, the four framer ports, the symbol strobe and AXI4-Lite, and checks
every joined beat against the reference model's sections (vectors in
``tests/cases/combiner``). It also keeps its own model of the configuration,
the bank ownership and a set of scratch table words, so that every AXI answer
is checked. A write answered OKAY must have landed exactly once, and one
answered SLVERR must have left the word as it was.

The testbench numbers each carrier's symbols as the top does (see Symbol
numbers), from the first beats that it drives on ``rx`` and the core reset
that it drives, and gives each number what it must carry on each
polarization: a data symbol of the vectors, zero beams, or nothing. A beat
whose number was given nothing fails, and so does a half whose data differs
from its own polarization's reference, so a beat joined from two symbols
fails even when its user field is right. Where symbols follow each other,
their data alternates between the two data symbols of the vectors, and a
symbol that one polarization takes alone carries samples of the testbench's
own, which match no reference.

Every section that leaves ``fh{c}`` is timed from the edge at which ``rx``
sampled its last beat on the later polarization to the edge that takes its
first beat, and a section later than the bound of 36 cycles (see Latency)
fails the run. A section is timed when ``fh{c}_ready`` was high at every edge
in between and the section that both polarizations completed before it had
already left, so that no drop, discard or earlier section holds it up. The
workload times all 136 of its sections, and every run prints how many it timed
and the largest latency.

A symbol that one polarization takes alone can hold the buffer of the
partition that took it until the join discards it, so the next symbols may lose sections to
drops. Where that is the case, the testbench reads ``COUNTS`` between the
last drop decision of the lone symbol and the first of the next symbol, and
again at the end. The later symbols must then miss at least as many sections
as either partition dropped in between and no more than both together.

Its AXI master sees only what the ports show, like a real one. It launches on
the core edge after each core cycle with ``ctrl_phase`` at 0, and takes each
handshake and response from the values before that edge. On every core cycle
the testbench checks that ``ctrl_phase`` alternates, that the AXI outputs
change only in cycles with ``ctrl_phase`` at 1, and that a control cycle takes
three core cycles only within eight cycles of both resets being asserted
together. A core reset alone that moves the control clock's phase therefore
fails on the next edge that ``ctrl_phase`` announced, and usually also leaves
a transfer without its response.

=============== ==============================================================
run             what it shows
=============== ==============================================================
workload        two symbols back to back at full rate on every stream, the
                idle bank rewritten during traffic, every section and
                ``COUNTS`` checked, the subcarrier rate and the largest
                section latency at the top. It is the power workload.
realign         on every carrier and in each of two symbols, a framer stall
                whose length is searched until the two polarizations drop
                different sections, with the input skew on the other
                polarization in the second symbol, so that each of the eight
                partitions once drops a section alone. Carriers 0 to 2 run at
                full rate (a section every 384 cycles) and carrier 3 takes
                two beats in three cycles (a section every 576 cycles,
                353 M/s). After each uneven drop the carrier loses no further
                section and ``JOIN_DISCARDS`` rises by one. A core reset
                follows, and the next symbol reaches the framer whole on
                every carrier but carrier 1, whose framer stalls for 1,000
                cycles and loses at least two sections on each side.
reset_drop      drops right after a core reset. Both halves of a buffer are
                free after a reset, so a partition keeps its first two
                sections and section 2 is the first that it can drop, with
                its marker after section 1. On carrier 0, with one
                polarization 6 cycles ahead, the framer stalls from the reset
                on, and the stall length is searched, with a new reset in
                each attempt, until the halves drop section 2 differently.
                The join must deliver sections 0, 1, 3 and 4 and count one
                discard run. Each polarization is ahead once. No partition
                drops a section before it has kept one, so every run of
                drops has a kept section to carry its marker.
reset_skew      a core reset that ends between the first beats of a symbol
                S on carrier 0, with polarization 0 four cycles ahead.
                Polarization 0 loses S as one framing error, with no drop
                and no marker, and polarization 1 takes it alone as number
                0. In the first case a strobe sampled at r + 2 arms
                polarization 1 before its first beat. In the second S's
                strobe came before the reset, so polarization 1 takes S
                with nothing armed and every beam zero. Both polarizations
                take the next symbols as 1, 2 (and 3), each armed by a
                strobe in the symbol before. The framer must receive nothing
                of S, the later symbols with halves of one symbol and
                missing only sections dropped after S, and the last one
                whole. The join counts a discard run.
idle_carrier    carrier 3 without input across six strobes while the others
                swap banks, every steering access answered by ownership
core_reset      the core reset alone during AXI traffic and streams, 8 to 16
                and 120 cycles long, a table write meeting it, register and
                table accesses and a strobe during it, an access right after
control_reset   the control reset alone in mid-traffic, a table write cut by
                it, ``NEXT_CFG`` back to 0 from the next strobe on
reset_sweep     each reset at its minimum length, alone and together, at
                random points of the traffic and in every core cycle (core
                reset) or control cycle (control and both) of a table write,
                run twice, once from a random start state
registers       the register map, write strobes, unmapped addresses, the
                table window's decode, the numbering rules as ``SYMBOL``
                shows them, and sweeps of a table write against the strobe
                that arms its bank and of an alias write against the
                symbol-start read
phase_reset     the core reset alone in every core cycle of a table write,
                so on both phases of the divider, with register accesses
                across it. Stray beats sampled at r and r + 1 are ignored and
                a symbol from r + 2 is taken as number 0, and a strobe
                rising at r + 1 is ignored while one rising at r + 2 arms
                every partition. Both resets overlapping, each order once.
status_sample   the status sample point of every status register, read
                with the AR handshake from four core edges before to four
                after the edge that samples the event: ``SYMBOL`` against a
                first beat, ``CURRENT`` against a strobe, ``COUNTS`` against
                a framing error and ``STATUS`` against ``rst_n`` going low or
                high around a core reset of 8 cycles. ``JOIN_DISCARDS`` is read
                against a discard run on carrier 3, from four edges before
                to four after the edge at which the run shows, 185 edges
                after the lone section's last beat. On carrier 1, with
                polarization 1 100 cycles late, a
                stall makes polarization 0 alone drop a section, and a second
                stall from the last beat before the drop holds the first
                matched pair after the discard run behind a full output
                register. ``JOIN_DISCARDS`` rises by one and the pair leaves
                in the cycle after the stall.
=============== ==============================================================

In ``registers`` the numbering rules are tried with single first beats on
carriers 2 and 3. A first beat of the other polarization 127 cycles after
one shares its number and one 128 cycles after takes a new one. First beats
of both polarizations in one cycle take one number. A second first beat of
the same polarization 5 cycles after the first takes a new number, and a
partner 125 cycles after it (130 after the first) shares that one. Then 130
first beats move carrier 3's number on by 2, modulo 128.

Some runs send first beats of one polarization closer together than the 248
cycles of Symbol numbers. ``registers`` does so in the numbering rules above
(5 cycles apart on carrier 2, and the 130 first beats on carrier 3 come 2 or 3
cycles apart) and in its framing errors on stream 0 (24 and 1 cycles apart),
and ``status_sample`` in its ``COUNTS`` sweep, whose first beats on stream 0
come 27 cycles apart and each break the symbol before. These symbols are
single beats or much shorter than a section, so nothing of them reaches the
join, and the runs check the numbering and the framing count, which the
specification gives for any input. ``reset_sweep`` and ``phase_reset`` stop
and restart their streams around each core reset without regard to the
spacing, so a first beat can follow the one before it by fewer than 248
cycles, mostly across a reset. Their symbols carry only zero beams, and these
runs check that each section leaves whole, in beam order and zero, not which
symbols the join pairs. ``marker_key`` is the last such run (see below).

Eleven more runs are extra benches of sign-off's coverage and mutant checks,
because the bench already holds the twelve runs that sign-off allows.

``reset_skew_sweep`` repeats ``reset_skew``'s second case on symbols of three
sections, with the reset ending between the first beats at other offsets and
skews (r + 1 and r + 2, r + 1 and r + 5, r - 3 and r + 37, r and r + 127)
and with either polarization ahead. The skew of 127 cycles is 7 cycles more
than the bound of Symbol numbers allows, and these sections of 16 PRBs still
absorb it. Two more cases send
no strobe for S + 1, so both polarizations take it with nothing armed, every
beam zero. In every case the join counts a discard run, and S + 1 and S + 2,
numbered 1 and 2, reach the framer with halves of one symbol, missing only
sections dropped after S, and S + 2 whole.

These cases run on carrier 0 alone. Two last cases therefore repeat the case
with a strobe for each symbol on all four carriers at once, from one reset,
so that every join meets a lone symbol. Polarization 1 is ahead on carriers 0
and 2 and polarization 0 on carriers 1 and 3, then the other way round. The
first beats, the one ahead first, come at r + 1 and r + 4, r and r + 2, r - 1
and r + 5, r + 1 and r + 2 in the first case, and at r and r + 5, r + 1 and
r + 2, r + 1 and r + 4, r - 2 and r + 7 in the second. Before the next symbol
starts, the polarization ahead must show one framing error in ``COUNTS`` and
the other none. Carriers 1 to 3 load bank B only as far as these symbols and
the PRB after them read (19 words at L = 6).

``reset_skew_long`` follows ``reset_skew``'s lone symbol on polarization 1,
with S's strobe before the reset, with 63 symbols of one section on both
polarizations before the first strobe (``+run_symbols=N`` gives another
count), and then three symbols with a strobe each. Each of the 66 later
symbols must reach the framer with halves of one symbol, missing only
sections dropped after S, and the last one whole.

``repeat_number`` has polarization 1 of carriers 0 and 1 arrive 100 cycles
after polarization 0. Symbol A has its strobe, B has none, a strobe during B
is applied at C's first beat and D has its strobe, so both polarizations
number the four n to n + 3. From the first beat of B's section 14 the framer
holds ``fh0_ready`` low for 66 cycles and ``fh1_ready`` for 83. Polarization 0
waits at the join for the later half and has that much less slack, so it
alone drops B's section 16. Each carrier must miss only that section, and
``COUNTS`` must show one drop on polarization 0 and none on polarization 1,
as when B has its own strobe, and ``JOIN_DISCARDS`` one run.

``stray_first`` sends a stray ``in_first`` on polarization 1 alone, on beat 0
of subcarrier 996 (in section 5) of symbol n, and then symbol n + 1 with its
strobe, on carrier 0 with polarization 1 four cycles late and on carrier 1
with it 100 cycles late. Both polarizations number n as m. Polarization 1
abandons its section 5 and takes the rest of n alone as m + 1, with two
framing errors in all, and both take n + 1 as m + 2. The framer must receive
sections 0 to 4 of m and no later section of it, nothing of m + 1, and m + 2
with halves of one symbol, missing only sections dropped after n, and its
last section. Polarization 1 holds two sections of m + 1 at the join until
polarization 0's first section of m + 2 gets there, so it drops the first
sections of m + 2.

``reset_between`` ends a core reset between the first beats of symbol S on
carrier 0, with polarization 0 four cycles ahead. Its first beat at r + 1 is
ignored, one framing error, and polarization 1's at r + 5 is taken as number
0. A strobe first sampled at r + 2 arms both partitions. S + 1 and S + 2 come
without a strobe and S + 3 and S + 4 with one, numbered 1 to 4 on both. The
framer must receive nothing of S, every later symbol with halves of one
symbol, missing only sections dropped after S, and S + 4 whole.

``alone_polarization`` sends polarization 1 of carrier 0 alone after a core
reset, 64 symbols of one section with a strobe before each, while
polarization 0 sends nothing, so that they take the numbers 0 to 63. Both
polarizations then take four symbols of one section with their strobes,
polarization 0 50 cycles behind, numbered 64 to 67 (``+shared_symbols=N``
gives another count). Polarization 0's first number is exactly 64 ahead of
the first lone one, so a lone head that stayed at the join would make the
shared sections of polarization 0 look older and have them discarded, until
its number came round again 128 symbols later. The framer must receive
nothing of the lone symbols and the shared ones with halves of one symbol,
missing only sections dropped after the lone run, and the last one whole.

``lone_marker`` sends two symbols back to back at full rate after a core reset
and holds ``fh{c}_ready`` low once. In the first case, on carrier 0,
polarization 1 is 30 cycles late and the stall of 300 cycles is first sampled
5,623 edges after the edge that samples the earlier polarization's first beat.
Polarization 0 alone drops section 16 of the first symbol, and its marker then
waits at the join for polarization 1's next section, section 0 of the next
symbol, until it is discarded as lone. In the second case polarization 1 is 90
cycles late and a stall of 422 cycles starts at 5,820. Both polarizations drop
section 16 and polarization 0 also the next symbol's section 0, so that
polarization 0's marker and then polarization 1's section 0 wait alone until
polarization 0's section 1 arrives. Carriers 1 to 3 meanwhile, and all four
carriers after these two cases, sweep every pair of a skew of 30, 60, 90 or
120 cycles, with either polarization late, and a stall of 300, 450, 600 or
1,000 cycles from the same point (the first case is one of these 32).
``COUNTS`` is read between the drop decisions of section 16 and of the next
symbol's section 0, and again at the end. In every case each joined beat must
carry the same beat of one section of one symbol on both halves, which the
data check shows, ``fh{c}_last`` must mark each beam's last beat and no
section may leave partial. Each symbol may miss only sections that a partition
dropped in it, and a carrier whose partitions dropped different numbers of
sections must count a discard run. The first case must show the one drop of
polarization 0 and the second the three drops named above, each with one
discard run and only those sections missing. The stalls are placed for this
RTL at L = 6.

``marker_key`` follows a drop marker whose section number and symbol bit 0
come again in the next section of its half. On carrier 0 after a core reset,
with polarization 1 120 cycles late, symbol 0 carries its first four
sections, and first beats then start symbols 1, 2 and 3 128 cycles apart on
each polarization, so that 1 and 2 end before their section 0 is complete.
That is closer than Symbol numbers allows, but no reset falls among them and
each first beat of polarization 1 comes 120 cycles after its partner, so each
symbol still takes one number on both polarizations, and the run checks what
the join does with the marker.
``fh0_ready`` is low from 600 to 1,490 cycles after polarization 0's first
beat of symbol 0. Both partitions drop sections 2 and 3 of symbol 0, and
polarization 0, which is still reading section 0 when symbol 1's section 0 is
due, drops that section too. Its marker (1, 0) therefore follows section 1 to
the join, and it finds nothing opposite, because polarization 1 keeps its
sections 0 of symbols 1 and 2 and abandons them. Symbol 3 is a whole symbol.

* In the first case ``fh0_ready`` is low again for 344 cycles from cycle
  1,600, so that the marker reaches the head of the join about 100 cycles
  before polarization 0's section 0 of symbol 3 and about 220 before
  polarization 1's. The marker waits longer than a data head may, with the
  data of its own section number and symbol bit 0 behind it, and is
  discarded as older than polarization 1's section 0.
* In the second case the samples of symbol 3 pause for 136 cycles after its
  first subcarrier, so that polarization 0's section 0 arrives about 580
  cycles after the marker and polarization 1's about 700. The marker is
  discarded as lone, and polarization 0's section 0 follows it at the head as
  a new section, which waits for its partner. With symbol 3 at full rate,
  polarization 1's section 0 would arrive within 640 cycles of the marker,
  which must first follow all of section 1, so the case needs the pause.

In each case ``COUNTS`` is read before symbol 1 and between the two
polarizations' drop decisions for symbol 1's section 0, and again at the end.
Polarization 0 must have dropped that section alone, neither partition may
drop a later one (but see below), and ``JOIN_DISCARDS`` must stay 0. The
edges at which ``fh0`` took the last two beats before symbol 3 and at which
section 0 of symbol 3 reached the join (24 edges after its last beat at
``rx``, see below) must show the order above with 20 cycles to spare. Symbol
0 may miss only its dropped sections, and symbol 3 must reach the framer
whole with halves of one beat. In the first case section 0 of symbol 3 is due while section 1 of
symbol 0 still fills polarization 0's other half. Whether the section
abandoned before it counts as the last kept one, which would send it to that
busy half, is left open by this document (see Beam buffer), so the first case
accepts a drop there and then checks only what the framer receives. The
stalls and the pause are placed for this RTL at L = 6.

``reset_release`` ends a core reset so that its release takes polarization
0's first beat of a symbol S on carrier 0, sampled at r + 1, while
polarization 1's comes later and takes number 0 alone. S + 1 to S + 3 follow
S at once as whole symbols, with a strobe during each of S, S + 1 and S + 2,
so the first beats of S + 1 follow those of S by the length of S.

* In the first two cases S is 248 beats long, shorter than a section, and
  polarization 0 is 4 and 120 cycles ahead. At 120 its first beat of S + 1
  comes 128 cycles after polarization 1's first beat of S, in the first
  cycle after that beat's wait. No section of S is complete, so
  ``JOIN_DISCARDS`` must stay 0.
* The third case reaches the lone wait's key. S is one section long and
  polarization 0 is 56 cycles ahead. Polarization 1's section 0 of S reaches
  the join 24 edges after its last beat at ``rx``, waits 160 cycles and is
  discarded one beat a cycle, 168 beats at L = 6. Polarization 0's section 0
  of S + 1 ends 328 edges later at ``rx`` and so reaches the join in the
  cycle after the last of those discards, while the wait still stands at its
  limit with the key of polarization 1's section. It must start a wait of
  its own and be joined with its partner. ``JOIN_DISCARDS`` must show the
  one run of the lone section, and the run checks that the two sections
  ended 328 edges apart. The skew is placed for this RTL at L = 6.

In every case both polarizations must number S + 1 to S + 3 as 1 to 3, and
the framer must receive nothing of S and S + 1 to S + 3 whole, with halves of
one symbol. ``COUNTS`` must show one framing error and no drop on each
polarization.

``marker_late_copy`` has a drop marker wait at the join for longer than a data
head may. On carrier 0 after a core reset, two symbols follow each other at
full rate with polarization 1 120 cycles late, and ``fh0_ready`` is low for
150 cycles, first sampled 5,184 edges after the edge that samples polarization
0's first beat. The stall still holds the half of section 12 when polarization
0's section 14 is due, but no longer when polarization 1's is, so polarization
0 alone drops section 14 of symbol 0. Its marker reaches the head of the join
after section 13, and polarization 1's section 14 reaches the join about 215
cycles later, nearly the 216 spare cycles of Sections. That is more than a
data head's 160 cycles and less than a marker's 640, so the marker still waits
there and the copy is discarded as older. ``COUNTS`` must show one drop on
polarization 0 and none on polarization 1, ``JOIN_DISCARDS`` one run, and the
framer must receive every section of both symbols but section 14 of symbol 0.
The run also checks that the copy reached the join 180 to 620 cycles after the
framer took the last beat of section 13. With a limit of 160 cycles for
markers too, the marker would go lone before the copy arrived, the copy would
then wait alone, and polarization 1's half would still be busy when its
section 16 was due, so section 16 would be lost on both halves as well. The
stall is placed for this RTL at L = 6, in the middle of the start points that
give this outcome (5,084 to 5,285 edges).

``alias_reset`` holds every beam at zero after a core reset until a
configuration is applied (Configuration and symbol timing), also when the
reset meets the alias word's load. A partition reads the alias table in the
cycle after it applies a configuration and loads the alias word register at
the edge after that read, and the alias table's output after a cycle without
a read is unknown (the table's model gives an unknown word, which the bench's
Verilator build makes a random one). The run starts from random register
values (``+verilator+rand+reset+2``) and sends one section on every stream
right after power-up, before any table access or strobe. Every partition then
loads the alias words of state A and has bank B and state A in ``NEXT_CFG``.
Twelve times, a strobe arms that configuration, every stream sends a one-beat
symbol whose first beat applies it, and a core reset of the minimum length is
first sampled 1 to 12 edges after that first beat, one edge more each time.
These edges put the reset before a partition takes the first beat, on the
application, on the alias read, on the load and after it. On this RTL the
reset first sampled 1 edge after the first beat meets the load in the
polarization 0 partitions, and 3 edges after it in the polarization 1
partitions, whose samples pass the west partition's two pass registers. After
each reset, with no strobe, every stream sends one section, its first beat
more than 248 cycles after the one-beat symbol's, and every beam of it must be zero; ``CURRENT`` must read
bank A, state 0 and nothing armed on every partition.

Every table window access whose address handshake comes at core edge e is
checked to be answered SLVERR when ``rst_n`` was sampled low at e - 3. In
``phase_reset`` an alias write whose handshake comes three or more edges
after the last reset edge, and no reset edge until its response, must be
answered OKAY.

``STATUS``, ``SYMBOL``, ``CURRENT``, ``COUNTS`` and ``JOIN_DISCARDS`` are
checked at their sample point in ``status_sample``. ``STATUS`` bit 0 must read
1 exactly when ``rst_n`` was sampled low at e - 3, on both sides of the reset.
For the others, a read whose AR handshake is at core edge e returns what the
sources held between edges e and e + 1, so it shows every change made at edge
e or earlier. The input pipeline registers a first beat at the edge that
samples it at ``rx``, and symbol timing moves the carrier's next number on at
the edge after, so ``SYMBOL`` shows the new number exactly when ``rx`` sampled
the first beat at e - 1 or earlier. A first beat that breaks an incomplete
symbol on stream 0 passes the input pipeline register and the partition's port
register before the framing error counter steps two edges later, so
``COUNTS[0]`` shows it exactly when ``rx0`` sampled the beat at e - 2 or
earlier. A first beat on stream 0 that applies a configuration changes the
partition's status registers at the same edge, so ``CURRENT[0]`` shows the
application exactly when ``rx0`` sampled the beat at e - 2 or earlier. A
polarization 1 partition gets its samples through the west partition's two
pass registers, so its ``COUNTS`` and ``CURRENT`` step two edges later than
those of a polarization 0 partition and show such a beat exactly when its
``rx`` port sampled it at e - 4 or earlier. ``status_sample`` sweeps neither of
these two points. ``cfg_strobe`` leaves its register one edge after ``sym_strobe`` is
first sampled high and passes the partition's port register and status
register, so ``CURRENT`` shows a strobe exactly when ``sym_strobe`` was first
sampled high at e - 3 or earlier. For ``JOIN_DISCARDS`` one half sends a
section of a symbol that the other half never has, which waits at the join
with nothing opposite and is discarded as lone. Its first beat reaches the
join's input slice 24 edges after ``rx`` samples its last beat, its wait
reaches 160 cycles at edge 184 after that sample, and the count steps at the
next edge, so ``JOIN_DISCARDS`` shows the run exactly when the lone section's
last beat was sampled at e - 185 or earlier. The other half's section of the
next symbol comes later and its joined beats end the run. A status copy taken one core edge earlier or
later fails each of these sweeps, and a reset copy taken one core edge earlier
or later fails the ``STATUS`` sweep.

A four-state simulation (``tests/four_state.py``, Icarus) holds
``axi_aresetn`` low from the start and ``rst_n`` high for two cycles, then low
for 16, and releases both together. Up to core cycle 1,500 it checks on every
cycle that no control output is unknown: ``ctrl_phase``, the AXI ready, valid
and response outputs, ``fh{c}_valid``, ``fh{c}_last`` and ``fh{c}_user``, and
at every partition the stream valids and readies, ``tbl_ack``,
``cfg_applied`` and the status outputs. Data (``fh{c}_data``, ``axi_rdata``,
``out_*``, ``relay_out_*``, ``pass_out_*``, ``tbl_err`` and ``tbl_rdata``) is
checked where its valid is 1. The steering and alias tables start with random words loaded directly into
the macro models, because a real SRAM starts with unknown but definite
contents. The beam buffer starts unknown, so a read of a word that was never
written would show. The run sends a symbol start and two sections on every
stream and about 50 AXI accesses. ``scan_out`` is not checked in ``func``.

Some mutants cannot be told apart from the design at the top's ports. The
compressor's rounding mask has no bit above 7 set, because the exponent never
exceeds 8, and the beam selector's entry counter never passes 1,578 at L = 6,
so a stuck-at-0 fault in bit 10 of the one or bit 11 of the other changes
nothing. ``sample_pass`` clears ``east_valid_q`` in reset, but at the top the
east partition is itself in reset whenever that register would pass a beat,
so only a core reset shorter than about three cycles, far below the minimum
of eight, would show the difference. The partition testbench checks that
register at its own ports.
