Design review
=============

Before the design work the plan was given, with the requirements alone, to
reviewers who had no part in it. They worked concrete cases through it and
reported only faults that they could show. The specification carries the fixes
below. A partition bench run is written ``partition:NAME`` and a top-level
bench run ``combiner:NAME``, after its ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 28 22

   * - #
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A 264-PRB symbol cut as 16 x 16 + 8. At L = 8 and full rate the 8-PRB
       section's last beat comes 192 cycles after the previous section's,
       while that section still needs 224 cycles to leave. Its latency is then
       at least 58 cycles, and with symbols back to back the next symbol's
       first writes land in a half that is still being read.
     - The last 24 PRBs form two sections, 12 and 12 for L up to 9 and 13 and
       11 at L = 10, so that every section arrives no faster than its
       predecessor leaves, with at least 32 cycles to spare.
     - ``partition:workload`` (symbols back to back at full rate, every
       section's latency against 36 cycles, no drop)
   * - R2
     - serious
     - The drop test ran when a section completed. By then its first writes
       had landed in the half being read, so a long framer stall corrupted
       data before any drop.
     - The keep or drop decision is made when a section's first pair is due,
       against its own half. A dropped section is never written and is
       counted.
     - ``partition:stall`` (stall longer than the 160-cycle slack),
       ``partition:long_stall``
   * - R3
     - serious
     - The two partitions of a carrier drop on their own. With one cycle of
       pass skew and a stall ending inside that window, polarization 0 drops
       section n and polarization 1 keeps it, and the join pairs different
       sections for ever.
     - ``out_user`` carries symbol, section and beam. The join compares both
       halves, discards the older half's section, counts it and realigns
       within one section.
     - ``combiner:realign``
   * - R4
     - serious
     - A carrier with no input never sees a first beat, so its partitions keep
       bank A current and B armed. Ownership judged over all partitions then
       refuses every steering write everywhere.
     - Ownership is kept for each partition. A partition applies the armed
       configuration at the next first beat, or at the next strobe when none
       came.
     - ``combiner:idle_carrier``, ``partition:config``
   * - R5
     - serious
     - AXI is budgeted on the divided clock, but no port gives its phase, so
       the master can launch on the wrong core edge. Resetting the divider
       with ``rst_n`` stops ``clk_ctrl`` during a core-only reset, and a
       control-clock strobe crossing to the core is seen twice.
     - ``ctrl_phase`` output. The divider never stops and is re-phased only
       while both resets are asserted (see R11). Control-to-core transfers
       become one-cycle core pulses made with the phase.
     - ``combiner:core_reset``, ``combiner:reset_sweep``,
       ``combiner:phase_reset``
   * - R6
     - serious
     - Top registers tapping the trunk near the southwest root see about
       100 ps of insertion against about 550 ps at partition flops, which
       breaks the 100 ps flat skew and needs about 450 ps of hold padding on
       1,552 bits.
     - Every core sink of both levels lands at one latency of about 550 ps.
       Top register groups hang on padded branches, and the rx and fh port
       registers get one balanced tap each.
     - Open: the flat skew and insertion-delay script after clock tree
       synthesis, and sign-off's port register check. Neither has run yet.
   * - R7
     - moderate
     - The pass and relay paths had one register stage, so in one of the two
       column positions a path between levels ran 300 um inside the
       partition.
     - A stage near each edge, a register slice where the stream has ready.
     - Every partition run checks the pass and relay streams. Flat timing of
       the top at both column positions: see the run records.
   * - R8
     - moderate
     - Beam lanes read as hardware lanes serving a fixed 8 beams, so that
       changing L would change the output format.
     - No change. L is the number of beams that a partition forms, one lane
       each, and the specification states it.
     - ``partition:workload`` at the chosen L
   * - R9
     - serious
     - Found by the top-level bench after the plan's fixes. Polarization 1
       drops section n and polarization 0 keeps it. The join cannot tell
       which half is older until polarization 1's section n + 1 arrives,
       about 384 cycles later at full rate, so it holds polarization 0's
       section n at its head. That stalls polarization 0 past its 160-cycle
       slack, it drops section n + 1, and the two halves go on dropping
       sections in turn (20 sections lost after one uneven drop).
     - A partition announces a run of dropped sections with one drop marker
       (beam number 15) in its stream, in order. The join discards the other
       half's copies of the dropped sections as soon as they reach the head,
       then the marker, and never shows a marker to the framer.
     - ``combiner:realign``, ``combiner:reset_drop`` (the earliest drop after
       a core reset, one polarization alone), ``partition:stall``
   * - R10
     - serious
     - Found by a second reading of the plan. Section 0 is being read from
       half A and the framer stalls for 900 cycles. Section 1 fills half B
       and waits, section 2 is dropped at A, and a rule that drops only at a
       half being read would write section 3 over the unread section 1.
     - Already in the design before the case was raised. After a drop the
       next section tries the same half again, and a half counts as busy
       from its first write until its last read, so section 3 is dropped at
       A and section 1 leaves intact.
     - ``partition:long_stall`` (stall from cycle 100 to 1,000) and
       ``partition:full_half``, in which a drop marker holds the reader so
       that a section is due at a half that is full and not yet read. A busy
       rule narrowed to a half being read passes every other run and fails
       ``full_half`` ("output user 8e50 where user 8e30 was due": section 5
       written over the unread section 3).
   * - R11
     - serious
     - Found by a second reading of the plan. AXI traffic runs and only
       ``rst_n`` is asserted. The re-phase pulse holds the divider low for
       one core edge, so the control edge that ``ctrl_phase`` announced does
       not come. The master ends its transfer on that edge, the slave samples
       one edge later, finds no request and never answers, although
       ``axi_aresetn`` was never asserted. Only one of the two divider phases
       shows it.
     - The divider is re-phased once, in the first core cycle in which both
       resets are asserted, so a reset of either domain alone leaves
       ``clk_ctrl`` and ``ctrl_phase`` undisturbed. The control reset reaches
       the core domain through its own control-clock register.
     - ``combiner:phase_reset`` (a core reset alone in every cycle of a table
       write, both phases; failed on the design before the fix with "clk_ctrl
       has no edge where ctrl_phase announced one"), ``combiner:reset_sweep``
   * - R12
     - serious
     - Found in a review of the change that brought the top's own flops from
       8,753 to 6,133 for the 16 scan chains of 400. With one output register
       in each join, ``fh{c}_ready`` reached the discard run flag, which the
       placer had pulled 700 um west towards the status snapshot, and the
       clock-gate enables of the join's registers, whose gate clock arrives
       about 190 ps before the mean. The placed top missed the path by 92 ps,
       and by 630 ps once the tree was built.
     - A discard run ends at a matched pair rather than at a pushed one, which
       gives the same count, since matched heads stay until they are pushed.
       Synthesis gives the join's flops their enables back as multiplexers
       before clock gating, so the ready reaches only the join's own loads in
       the east channel.
     - Bench runs on the changed RTL; the top's placed and routed timing of
       the ``fh`` inputs (see runs).
   * - R13
     - moderate
     - Same review. The table request fields are shared by the four
       partitions of a column, so one buffer drove about 220 um of wire to
       four pins (1,413 ps slew, -152.6 ps at the placed top).
     - The column nets are buffered by the top's repair like any other net;
       the slew and slack limits of sign-off hold them.
     - Sign-off's electrical and slack checks of the top.
   * - R14
     - serious
     - Found by the top-level bench. Polarization 0 of a carrier runs four
       cycles ahead of polarization 1, and a core reset ends between their
       first beats of symbol S, whose strobe came before the reset.
       Polarization 0 loses S as a framing error and sends nothing for it.
       Polarization 1 takes S with nothing armed and numbers it 1, with every
       beam zero. The strobes after the reset number S + 1 as 0 and S + 2 as
       1, so polarization 1's S waits at the head of the join, and its
       partition drops every section from section 2 of S to section 1 of
       S + 2. When polarization 0's S + 2 arrives with the same keys, the
       join passes sections 0 and 1 of symbol 1 to the framer with
       polarization 0 from S + 2 and polarization 1 from S.
     - The halves disagreed because a partition numbered a symbol that it took
       with nothing armed by itself, while the top numbered symbols by strobe.
       The top now numbers every symbol of a carrier and both halves take the
       same number (R15), so the lone symbol has a number of its own and is
       discarded. An earlier fix in the join, which counted each half's
       symbols before the first strobe, stopped at 63 where symbol order
       breaks at 64, and a bound on it silenced every carrier after 128
       symbols without a strobe; both were taken out.
     - ``combiner:reset_skew`` (failed before the fix with ``fh0_user``
       0x0200 and a zero polarization 1 half at cycle 40,961),
       ``combiner:reset_skew_sweep`` (other skews and offsets, either
       polarization ahead, no strobe for the next symbol, all four carriers
       at once) and ``combiner:reset_skew_long`` (64 symbols before the first
       strobe), all passing
   * - R15
     - serious
     - The join pairs equal keys and orders them by number, but a number could stand for two symbols
       and the halves of one symbol could carry two numbers: (a) polarization
       1 100 cycles late, symbol B without a strobe, a strobe during B applied
       at C's first beat so that C repeated B's number, and a framer stall
       that made one partition drop B's section 16 lost 21 sections; (b) a
       stray ``in_first`` on polarization 1 alone at subcarrier 996 joined
       polarization 0's next symbol with polarization 1's broken one; (c) a
       core reset between the first beats of a symbol, with a strobe at r + 2
       and two symbols without strobes, joined S + 1 with S and S + 2 with
       S + 1; (d) R14's case with 64 symbols before the first strobe lost
       section 0 of the last symbol.
     - The top numbers each carrier's symbols at the input pipeline. A first
       beat takes the carrier's next number and waits up to 127 cycles for
       the other polarization's, which takes the same number, and each
       partition takes its first beat's number from ``cfg_symbol``. The
       specification bounds the skew at 120 cycles. A fresh review of this
       change rejected its first state: a polarization that ran alone for 64
       symbols left a head waiting until the other half's number came round
       128 symbols later, and a skew above 120 cycles dropped section 16 of
       every symbol with the framer ready. The join then discarded a half
       that had nothing opposite for 255 cycles. A second fresh review
       rejected that too: the age belonged to the half, so after a drop
       marker had waited for the other half's next section, the next
       section's first beats were discarded at once and the halves were
       paired two beats apart. A third fresh review rejected the next state,
       which discarded a head alone for 160 cycles with the rest of its
       section: a lone marker of section 0 made the data of section 0 two
       symbols later lone at once, since the wait's key (half, section,
       symbol bit 0) did not tell them apart, and a marker can wait for the
       other half's copy of its dropped section longer than 160 cycles. The
       key now holds the marker flag, a data head is lone after 160 cycles
       and a marker after 640. A fourth fresh review judged this last state
       (R17).
     - ``combiner:repeat_number`` (a), ``combiner:stray_first`` (b),
       ``combiner:reset_between`` (c) and ``combiner:reset_skew_long`` (d),
       each failing on the design before the change; ``combiner:registers``
       (pairing at 127 and 128 cycles, same cycle, wrap), all passing on
       the final RTL; ``combiner:status_sample`` reads ``JOIN_DISCARDS`` at
       the lone discard; ``combiner:alone_polarization`` (the first review's
       case: polarization 1 alone for 64 symbols, then both; fails on
       6ff6e1d), ``combiner:lone_marker`` (the second review's case: a drop
       marker waiting alone, swept over skews of 30 to 120 cycles and stalls
       of 300 to 1,000; fails on 15f5031) and ``combiner:marker_key`` (the
       third review's first case: a marker of symbol 1, section 0 alone at
       the join with section 0 of symbol 3 behind it, discarded as older
       and, after a pause in symbol 3, as lone; fails on e8afbc6, the state
       before the change, which pairs beat 3 of polarization 0 with beat 0
       of polarization 1). The third review's second case (a marker gone
       lone before the other half's copy) is ``combiner:marker_late_copy``.
       Polarization 0 alone drops section 14 of symbol 0, and polarization
       1's copy reaches the join about 215 cycles after the marker, which
       still waits and has the copy discarded as older, so only section 14
       is missing. The run fails on e8afbc6, whose join lets a marker wait
       only 160 cycles. There polarization 1 also drops section 16, which
       is lost on both halves, and ``JOIN_DISCARDS`` counts two runs. The
       wait's key compare is covered by the third case of
       ``combiner:reset_release``: polarization 0's section 0 of the next
       symbol reaches the join in the cycle after the last beat of
       polarization 1's lone section is discarded, while the wait stands at
       its limit with that section's key. With the compare stuck at 1 the
       run fails, because the first beat of polarization 0's section is
       discarded and the halves are joined one beat apart, and sign-off's
       mutant check on ad61a45 catches that mutant
   * - R16
     - serious
     - A configuration applied inside a symbol (rule 2) kept the previous state's alias fields for the rest
       of the symbol, since the selector took them only at the symbol's first
       subcarrier, and a PRB whose two steering reads straddled the
       application took one word from each bank.
     - The selector keeps a PRB's second read on the bank of its first and
       takes the alias fields for every PRB two cycles after its first read,
       when the alias word register holds the same configuration's word. A
       table access waits one cycle for a second read of its bank. The
       specification states from which PRB an application takes effect.
     - ``partition:midsymbol_alias`` (the old design formed PRBs 98 on with
       bank A's bins and state 111's alias fields) and
       ``partition:bank_switch`` (every offset in PRBs 18 and 21, with a
       table access at each switch), both failing on the design before the
       change
   * - R17
     - moderate (F1), minor (F2 to F5)
     - Found by the fourth fresh review of R15's change. F1: polarization 0
       runs four cycles ahead, and the release of a core reset takes its first
       beat of a short symbol S (128 beats). Polarization 1's first beat of S
       takes number 0 alone and waits 127 cycles for a partner. Polarization
       0's first beat of S + 1, 128 cycles after its lost one, falls inside
       that wait and takes 0 too, and polarization 1's takes 1. The join
       discards all of S + 1, which both halves delivered, and the buffers held
       meanwhile drop 16 sections, one on polarization 0 and 15 on polarization
       1, which cost S + 2 its first three sections. F2: the specification's
       example of a reset between first beats described the join before the
       lone rule. F3: the skew bound, the framer's allowance and the strobe
       lead were each stated in two documents, and the interface document did
       not lead to the numbering and join rules. F4: the lone rule's wording
       left out symbol bit 0 of the wait's key and the restart after a cycle
       with neither half valid. F5: no run reached the wait's key compare.
     - F1: no RTL change. The input rules ask for first beats of one
       polarization at least 248 cycles apart, 120 cycles of skew plus the 128
       after which a waiting first beat takes no partner, so the next first
       beat of the polarization that lost one always comes after the wait. The
       specification states which first beats the edges of a reset leave
       without a number. F2: the example follows the current RTL. F3: each rule
       stands in the specification once, and the interface and integration
       documents refer to Symbol numbers, Configuration and symbol timing and
       Top level. F4: the lone rule states the key and the restart as the RTL
       has them. F5: a run that reaches the compare (R15).
     - ``combiner:reset_release`` (F1 with polarization 0 4 and 120 cycles
       ahead and S + 1 248 cycles after S, no drop and S + 1 to S + 3 whole; F5
       in its third case), ``combiner:reset_between`` (the counts of the F2
       example), all passing
