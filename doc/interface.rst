Beamspace combiner interface
============================

This document lists every port and register of both levels. Formats and
behaviour are those of the specification (Beamspace combiner specification).
All ports are timed on ``clk_core`` except the AXI4-Lite ports, which are timed
on ``clk_ctrl``. Single-bit strobes named a pulse are asserted for exactly one
cycle of their clock.

Partition ports
---------------

``beam_partition`` has no parameter override. Every port except
``clk_core`` goes straight to or from a flop near its pin.

================================ ===== ===== ======= ==========================================
port                             dir   width edge    description
================================ ===== ===== ======= ==========================================
``clk_core``                     in    1     south   core clock, middle of the south edge
``rst_n``                        in    1     south   core reset, active low, synchronous
``test_mode``                    in    1     south   0 in ``func``, 1 in ``shift``
``scan_en``                      in    1     south   scan shift enable
``scan_in``                      in    24    south   scan chain inputs
``scan_out``                     out   24    south   scan chain outputs (0 in RTL)
``in_data``                      in    192   west    own samples, one beat
``in_valid``                     in    1     west    beat valid
``in_first``                     in    1     west    beat 0 of subcarrier 0 of a symbol
``pass_in_data``                 in    192   west    neighbour's samples
``pass_in_valid``                in    1     west
``pass_in_first``                in    1     west
``pass_out_data``                out   192   east    ``pass_in_data`` two cycles later
``pass_out_valid``               out   1     east
``pass_out_first``               out   1     east
``out_data``                     out   128   east    own compressed stream
``out_valid``                    out   1     east
``out_last``                     out   1     east    last beat of a beam's section
``out_user``                     out   16    east    symbol 15:9, section 8:4, beam 3:0 (15: marker)
``out_ready``                    in    1     east
``relay_in_data``                in    128   west    neighbour's stream
``relay_in_valid``               in    1     west
``relay_in_last``                in    1     west
``relay_in_user``                in    16    west
``relay_in_ready``               out   1     west
``relay_out_data``               out   128   east    relayed stream, two register slices
``relay_out_valid``              out   1     east
``relay_out_last``               out   1     east
``relay_out_user``               out   16    east
``relay_out_ready``              in    1     east
``tbl_req``                      in    1     north   table access, a pulse
``tbl_write``                    in    1     north   1 write, 0 read
``tbl_sel``                      in    2     north   0 steering A, 1 steering B, 2 alias, 3 none
``tbl_addr``                     in    8     north   word address
``tbl_wdata``                    in    64    north   write data
``tbl_ack``                      out   1     north   access done, a pulse
``tbl_err``                      out   1     north   refused, valid with ``tbl_ack``
``tbl_rdata``                    out   64    north   read data, valid with ``tbl_ack``
``cfg_strobe``                   in    1     north   symbol strobe, a pulse
``cfg_bank``                     in    1     north   steering bank to arm (0 A, 1 B)
``cfg_state``                    in    7     north   steering state to arm
``cfg_symbol``                   in    7     north   number of the symbol whose first beat
                                                       was at ``in_first`` one cycle before
``cfg_applied``                  out   1     north   armed configuration applied, a pulse
``status_bank``                  out   1     north   current steering bank
``status_state``                 out   7     north   current steering state
``status_armed``                 out   1     north   a configuration is armed
``status_drops``                 out   16    north   sections dropped, wraps
``status_frame_errors``          out   16    north   framing errors, wraps
================================ ===== ===== ======= ==========================================

Table port
~~~~~~~~~~

The top issues at most one access to a partition at a time. ``tbl_write``,
``tbl_sel``, ``tbl_addr`` and ``tbl_wdata`` are valid in the cycle of
``tbl_req``, ``cfg_bank`` and ``cfg_state`` in the cycle of ``cfg_strobe``, and
``cfg_symbol`` in the cycle after a first beat at ``in_first``. The partition
reads them only in those cycles, so the top may change them in any other. The partition answers with ``tbl_ack`` within eight cycles. An
access is refused (``tbl_err`` = 1, nothing read or written, ``tbl_rdata`` = 0)
when:

* ``tbl_sel`` is 3,
* ``tbl_sel`` is 2 and ``tbl_addr[7]`` is 1, or
* ``tbl_sel`` names the current or the armed steering bank.

Ownership is judged after the configuration changes of the same cycle, so an
access that meets a strobe arming its bank is refused, and one that meets the
application of the other bank sees its own bank already free.

An alias access that meets the symbol-start read of the alias table waits one
cycle. The symbol-start read returns the word as it was before the access.
A PRB's second steering read stays on the bank of its first, so after an
application between the two reads a steering access to the bank that was
current waits one cycle for it.

Top-level ports
---------------

================================ ===== ===== ============= ===========================================
port                             dir   width edge          description
================================ ===== ===== ============= ===========================================
``clk_core``                     in    1     southwest     core clock, 943 ps
``rst_n``                        in    1     south         core reset, active low, synchronous
``test_mode``                    in    1     south         0 in ``func``
``scan_en``                      in    1     south
``scan_in``                      in    208   south, north  24 chains per partition, 16 of the top; the north row's partitions' on the north edge
``scan_out``                     out   208   south, north  (0 in RTL)
``rx{s}_data``, s = 0..7         in    192   west          samples of stream s = 2c + p
``rx{s}_valid``                  in    1     west
``rx{s}_first``                  in    1     west          beat 0 of subcarrier 0 of a symbol
``fh{c}_data``, c = 0..3         out   256   east          polarization 0 in 127:0, 1 in 255:128
``fh{c}_valid``                  out   1     east
``fh{c}_last``                   out   1     east
``fh{c}_user``                   out   16    east          as ``out_user``, with the top's symbol
                                                             numbers
``fh{c}_ready``                  in    1     east
``sym_strobe``                   in    1     north         symbol strobe, rising edge
``ctrl_phase``                   out   1     north         1 in core cycles that start a control cycle
``axi_aresetn``                  in    1     north         control reset, active low, synchronous
``axi_awaddr``                   in    20    north
``axi_awvalid``                  in    1     north
``axi_awready``                  out   1     north
``axi_wdata``                    in    32    north
``axi_wstrb``                    in    4     north
``axi_wvalid``                   in    1     north
``axi_wready``                   out   1     north
``axi_bresp``                    out   2     north         0 OKAY, 2 SLVERR
``axi_bvalid``                   out   1     north
``axi_bready``                   in    1     north
``axi_araddr``                   in    20    north
``axi_arvalid``                  in    1     north
``axi_arready``                  out   1     north
``axi_rdata``                    out   32    north
``axi_rresp``                    out   2     north
``axi_rvalid``                   out   1     north
``axi_rready``                   in    1     north
================================ ===== ===== ============= ===========================================

The ``rx`` first beats and the skew between a carrier's two polarizations
must keep the input rules of the specification, and ``fh{c}_user`` carries
the symbol numbers given there (Beamspace combiner specification, Symbol
numbers). ``sym_strobe`` keeps the timing against first beats that
Configuration and symbol timing gives. Which sections a join passes to
``fh{c}``, which it discards, and which discards it counts in
``JOIN_DISCARDS`` are given in Top level.

``clk_ctrl`` and ``ctrl_phase`` keep their phase through a reset of either
domain alone. While both resets are asserted, one control cycle may last three
core cycles, and ``ctrl_phase`` shows it. Nothing else moves the control
clock's phase (Beamspace combiner specification, Clocks).

Port budgets in ``func``:

================= ============ ================================
ports             clock        budget
================= ============ ================================
``rx*``           clk_core     380 ps input delay
``fh*``           clk_core     425 ps output delay, 425 ps input delay on ``fh{c}_ready``
``axi_*``         clk_ctrl     945 ps input and output delay
``sym_strobe``    clk_core     330 ps input delay
``ctrl_phase``    clk_core     425 ps output delay
``rst_n``         clk_core     472 ps input delay
``scan_in``       clk_core     472 ps input delay
``scan_out``      clk_core     472 ps output delay
``scan_en``                    held at 0 (case analysis)
``test_mode``                  held at 0 (case analysis)
================= ============ ================================

Budgets count from the mean arrival of the clock at the top's registers, and
every minimum delay is 0. In ``shift`` ``scan_en`` and ``test_mode`` are held
at 1, and every other port takes 6 ns of the 10 ns period. The specification
gives the reasons for the reset and test ports' budgets (Port budgets of the
top level).

AXI4-Lite slave
---------------

The slave handles one transaction at a time. A write starts when both
``axi_awvalid`` and ``axi_wvalid`` are asserted, and both are accepted in the
same cycle. A read starts on ``axi_arvalid``. The slave chooses at a control
edge among the requests valid before it, the write first when both are, and
accepts the chosen one in the next control cycle. A read chosen there is taken
even if ``axi_awvalid`` and ``axi_wvalid`` have become valid since. The
response is held until the master takes it. A write whose ``axi_wstrb`` is
not 4'b1111 is answered SLVERR and changes nothing. An address that maps to
nothing is answered SLVERR, and a read of it returns 0.

Register map
~~~~~~~~~~~~

Addresses below 0x80000 hold registers, and address bits 1:0 are ignored.
Reads of write-only fields and of unused bits return 0. A write to an RO
register is answered OKAY and changes nothing.

``STATUS``, ``SYMBOL``, ``CURRENT``, ``COUNTS`` and ``JOIN_DISCARDS`` read a
copy of the core status. ``SYMBOL``, ``CURRENT``, ``COUNTS`` and
``JOIN_DISCARDS`` are copied at the core edge in the middle of each control
cycle, and return the values that their sources held in the core cycle that
ends one core edge after the read's address handshake edge. The sources
are the partitions' ``status_*`` outputs, the carriers' next symbol numbers
and the join counters. ``STATUS`` bit 0 comes from the registers' own copy of the core
reset, which is taken two core cycles earlier, so a read whose AR handshake is
at core edge e shows the core in reset exactly when ``rst_n`` was sampled low
at edge e - 3. The table window judges the core's reset from the same copy,
at its AW or AR handshake.

============ ====================== ====== ==========================================================
address      name                   access fields
============ ====================== ====== ==========================================================
0x00000      ``ID``                 RO     0x42534301
0x00004      ``STATUS``             RO     bit 0: core in reset, at the status sample point
0x00008      ``SYMBOL``             RO     bits 8c+6:8c: carrier c's next symbol number
0x0000C      ``APPLIED``            W1C    bit p: partition p applied a configuration
0x00010+4p   ``NEXT_CFG[p]``        RW     bits 6:0 steering state, bit 8 bank; reset 0
0x00040+4p   ``CURRENT[p]``         RO     bits 6:0 state, bit 8 bank, bit 9 armed
0x00060+4p   ``COUNTS[p]``          RO     bits 15:0 dropped sections, 31:16 framing errors
0x00080+4c   ``JOIN_DISCARDS[c]``   RO     bits 15:0 discard runs of carrier c, wraps
============ ====================== ====== ==========================================================

Partition p is instance ``u_part_c{p div 2}_p{p mod 2}``.

Table window
~~~~~~~~~~~~

Addresses from 0x80000 reach the tables, 64-bit words as two 32-bit halves:

========= ========================================================
bits      meaning
========= ========================================================
19        1
18:16     partition p
15:14     table: 0 steering A, 1 steering B, 2 alias, 3 SLVERR
13:11     must be 0, else SLVERR
10:3      word address (alias: below 128, else SLVERR)
2         half: 0 bits 31:0, 1 bits 63:32
1:0       ignored
========= ========================================================

A write of the low half only fills a 32-bit staging register and is answered
OKAY. A low-half write that the decode refuses is answered SLVERR and leaves
the staging register as it was. A write of the high half writes the staging
register and the new high half as one 64-bit word, and is answered with the
partition's outcome. A read of the low half reads the word, returns its low
half with the partition's outcome, and keeps its high half. A refused low-half
read leaves the kept high half as it was. A read of the high half returns the
kept high half with OKAY and accesses no table. While the core is in reset
every access to the table window is answered SLVERR and changes nothing.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

============================================ ===============================================
requests                                     outcome
============================================ ===============================================
table write against a strobe that arms or    judged after the strobe in the same core
applies that bank                            cycle: arming refuses it, applying the other
                                             bank frees it
alias write against the symbol-start read    the read goes first and returns the old word;
                                             the write lands one cycle later
read-back of an idle bank                    returns the word as last written
write of ``NEXT_CFG`` in the control cycle   the order is free: the strobe uses either the
of a strobe                                  old or the new value, never a mix
AXI write and read valid before the same     the write goes first
control edge
write of 1 to an ``APPLIED`` bit taking      the bit stays set
effect at the control edge at which an
application sets that bit
table access during a core reset             SLVERR, no effect
any access during a control reset            not accepted (ready outputs 0)
============================================ ===============================================
