====================
HOSUR-LDPC interface
====================

The cluster takes codewords on a 256-bit AXI4-Stream input on its west edge
and returns decoded sectors with a status word on a 128-bit AXI4-Stream
output on its east edge. Both streams run on ``core_clk``. An APB slave on
the south edge, on the asynchronous ``apb_clk``, holds the configuration and
the counters. Each of the eight engines has its own load and result ports
inside the cluster, which are given at the end for the engine testbench. The
decoding itself is given in the HOSUR-LDPC specification.

Top-level ports
===============

Every input is registered next to its pin and every output comes from a
flop.

=================  ===  =====  =============  ==========================================
Name               Dir  Width  Clock          Meaning
=================  ===  =====  =============  ==========================================
``core_clk``       in   1                     Core clock, 1.41 GHz (200 MHz in shift mode)
``core_rst_n``     in   1      asynchronous   Core reset, active low
``apb_clk``        in   1                     APB clock, 100 MHz, asynchronous to ``core_clk``
``apb_rst_n``      in   1      asynchronous   APB reset, active low
``s_axis_tdata``   in   256    ``core_clk``   Eight symbols of a codeword
``s_axis_tvalid``  in   1      ``core_clk``   Beat valid
``s_axis_tlast``   in   1      ``core_clk``   Last beat of a codeword
``s_axis_tuser``   in   16     ``core_clk``   Tag, on the first beat of a codeword
``s_axis_tready``  out  1      ``core_clk``   Beat accepted when high with ``s_axis_tvalid``
``m_axis_tdata``   out  128    ``core_clk``   Decoded data, or the status word
``m_axis_tvalid``  out  1      ``core_clk``   Beat valid
``m_axis_tlast``   out  1      ``core_clk``   Status beat, the last of a codeword
``m_axis_tready``  in   1      ``core_clk``   Beat accepted when high with ``m_axis_tvalid``
``apb_paddr``      in   12     ``apb_clk``    Byte address
``apb_psel``       in   1      ``apb_clk``    Select
``apb_penable``    in   1      ``apb_clk``    Access phase
``apb_pwrite``     in   1      ``apb_clk``    Write when high
``apb_pwdata``     in   32     ``apb_clk``    Write data
``apb_prdata``     out  32     ``apb_clk``    Read data
``apb_pready``     out  1      ``apb_clk``    Access complete
``apb_pslverr``    out  1      ``apb_clk``    Access refused, valid with ``apb_pready``
``scan_en``        in   1      static         Shift enable, low in functional mode
``scan_in``        in   34     chain's clock  Chain 4e + c is chain c of engine e, 32 the top core chain, 33 the top APB chain
``scan_out``       out  34     chain's clock  Outputs of the same chains, tied to 0 in the RTL
=================  ===  =====  =============  ==========================================

Input stream
============

A beat is transferred in a ``core_clk`` cycle in which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. A codeword is 432 beats with
``s_axis_tlast`` on the last. The read buffer may leave gaps between beats
anywhere.

=================  =================================================================
Field              Content
=================  =================================================================
tdata[30k+29:30k]  Symbol 8b + k of beat b (k = 0 to 7), as the 30-bit symbol field
tdata[255:240]     Ignored
tuser[15:0]        Tag of the codeword on its first beat, ignored on the other beats
=================  =================================================================

The symbol field (three candidates with their reliabilities) is given in the
HOSUR-LDPC specification, section Symbol field. The first beat after a reset
and the first beat after the end of a codeword start a new codeword.

While a codeword start waits for an idle engine, the skid still takes up to
two beats, and ``s_axis_tready`` may be high or low in any cycle of the wait
and in the cycle in which the codeword takes its engine. From the next cycle
each beat of that codeword is accepted without wait, and outside a wait and a
core reset ``s_axis_tready`` is high. The input has no buffer beyond a
skid of two beats, so the cluster keeps up with one codeword every 432 cycles
only while the engines do (see the HOSUR-LDPC specification, section Why P
is 12).

Output stream
=============

A beat is transferred in a ``core_clk`` cycle in which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once ``m_axis_tvalid`` is high, it stays
high and ``m_axis_tdata`` and ``m_axis_tlast`` stay stable until the beat is
accepted, except in a core reset. The host may hold ``m_axis_tready`` low at
any time and must accept gaps between beats.

Each codeword is sent as 144 data beats followed by one status beat with
``m_axis_tlast``, and the beats of two codewords never mix. Data beat k
(0 to 143) carries bits 128k to 128k + 127 of the data bit stream, bit 128k
in ``m_axis_tdata[0]``. Byte m of the stream is thus in beat m / 16 at bits
8(m mod 16) + 7 to 8(m mod 16). Beats 0 to 127 hold the sector, and bits 31:0
of beat 128 hold the CRC stored in the metadata. The data bit stream and the
CRC-32 are given in the HOSUR-LDPC specification, section Data bit stream.

Status word
-----------

==========  ==============  ========================================================
Bits        Field           Meaning
==========  ==============  ========================================================
15:0        tag             ``s_axis_tuser`` of the first beat of the codeword
18:16       engine          Engine that decoded the codeword (0 to 7)
23:19       iterations      Iterations decoded (0 to 20), 0 when the syndrome was zero after the load
24          syndrome zero   1 when decoding ended with a zero syndrome
25          CRC error       1 when the computed CRC differs from the stored CRC
26          framing error   1 when ``s_axis_tlast`` came early or late
27          sector error    1 when bit 24 is 0, bit 25 is 1 or bit 26 is 1
31:28       0
63:32       CRC             CRC-32 computed over the decoded sector (beats 0 to 127)
127:64      0
==========  ==============  ========================================================

Codewords complete in the order in which their engines finish, not in the
order of arrival. Match them by tag.

Framing errors
--------------

A codeword ends with the beat that has ``s_axis_tlast``, and the next beat
starts a new codeword whatever happened before.

* ``s_axis_tlast`` on beat 432. The codeword is normal.
* ``s_axis_tlast`` early, on a beat before beat 432. The codeword ends there,
  the missing symbols are decoded as zero records, and the status reports a
  framing error.
* ``s_axis_tlast`` late, on a beat after beat 432. Beats 1 to 432 are decoded
  as the codeword. The beats after them are accepted and dropped up to and
  including the one with ``s_axis_tlast``, and the status reports a framing
  error.

Either way the codeword is decoded and sent as 145 beats, counted like any
other, and the codewords that follow it are decoded normally.

APB registers
=============

The slave answers with ``apb_pready`` and ``apb_pslverr`` and has no byte
strobes. It registers ``apb_psel`` and starts an access in the first cycle in
which the registered select is high, so ``apb_penable`` is not used. Every
access crosses to the core domain and back. At idle, and at the rated clocks,
``apb_pready`` rises after five wait cycles, so an access completes at the
seventh ``apb_clk`` edge after its setup cycle begins. ``apb_pready`` stays
low for as long as the core is in reset. A write completes once the core
holds the new value, and a read returns the value of the core.

An access that is refused completes with ``apb_pslverr`` high, has no effect
and reads 0. Writes read 0 as well. ``apb_prdata`` and ``apb_pslverr`` keep
their last value between transfers, and an APB reset clears them.
Addresses are byte addresses of 32-bit registers, and an address with
``apb_paddr[1:0]`` not 0 is refused. The range check uses the whole 32-bit
value of ``apb_pwdata``, so a write with any bit set above its field is out
of range. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 11 22 12 22

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
     - Legal values
     - Illegal value or access
   * - 0x000
     - ID
     - RO
     - 0x4C445043
     - [31:0] identifier ("LDPC")
     - 
     - A write is refused
   * - 0x004
     - CFG_THRESHOLD
     - RW
     - 3
     - [2:0] vote threshold for a flip
     - 1 to 7
     - Refused, the old value stays
   * - 0x008
     - CFG_MAX_ITER
     - RW
     - 20
     - [4:0] iteration limit
     - 1 to 20
     - Refused, the old value stays
   * - 0x00C
     - ENGINE_BUSY
     - RO
     - 0x00
     - [7:0] bit e is 1 while ``load_ready`` of engine e is low, three
       core cycles late
     - 
     - A write is refused
   * - 0x100 + 16e
     - CODEWORDS
     - RC
     - 0
     - [31:0] codewords of engine e
     - Any
     - None. A write clears the counter
   * - 0x104 + 16e
     - FAILURES
     - RC
     - 0
     - [31:0] codewords of engine e that ended with a nonzero syndrome
     - Any
     - None. A write clears the counter
   * - 0x108 + 16e
     - CRC_ERRORS
     - RC
     - 0
     - [31:0] codewords of engine e with a CRC error
     - Any
     - None. A write clears the counter
   * - 0x10C + 16e
     - ITERATIONS
     - RC
     - 0
     - [31:0] sum of the iteration fields of engine e
     - Any
     - None. A write clears the counter

Engine e runs from 0 to 7, so the counters occupy 0x100 to 0x17C. Every other
address, including one that is not a multiple of 4, is refused for reads and
writes. An engine is busy from the first beat of a codeword until it can take
the next one, which is while its ``load_ready`` is low. ENGINE_BUSY follows
``load_ready`` three core cycles late. It therefore reads 0xFF in the first
three core cycles after a core reset, and a read that waited through a core
reset can return 0xFF. The counters count codewords whose status beat has
been accepted on m_axis, from the fourth core cycle after that beat, and they
wrap at 2^32. RC marks a counter that a write clears. A write to a counter
completes with ``apb_pslverr`` low and reads 0, its data is ignored, and it
clears that counter alone. A core reset clears all 32.

A codeword is decoded at the two configuration values in force when its first
beat is accepted on s_axis, and its engine keeps them until its status beat.
The dispatcher pairs every beat with its own copy of the configuration, and a
write completes only after that copy holds the new value.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Case
     - Outcome
   * - Two APB accesses
     - They never overlap, because APB has one master and one access at a
       time.
   * - A configuration write while codewords are loading
     - Each codeword uses the values in force when its first beat was
       accepted on s_axis. A codeword whose first beat is accepted after
       the ``apb_pready`` of the write uses the new value, one accepted
       before the write's setup cycle uses the old value, and one accepted
       in between may use either.
   * - A codeword start while several engines are idle
     - The lowest-numbered idle engine takes it.
   * - Several engines with a finished result
     - The collector serves them round robin, starting after the engine it
       served last. The order in which codewords complete is free.
   * - A counter or ENGINE_BUSY read while codewords complete
     - The counters update four core cycles after the status beat is
       accepted. A read returns a value that was current in some core cycle
       between the setup cycle of the read and its ``apb_pready``. Two reads
       may fall on either side of one update.
   * - A counter write while codewords of its engine complete
     - A status beat accepted before the setup cycle of the write is not
       counted after the write, and one accepted after its ``apb_pready``
       is. A beat accepted in between may or may not be counted. Beats of
       one engine are at least 432 core cycles apart, and a write takes
       fewer, so at most one beat is in doubt. A read after the write
       returns the count of the beats after its ``apb_pready``, or that
       count plus the one beat in doubt.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 70

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - Engines, dispatcher, collector, counters and configuration return to
       their reset values, and codewords in the cluster are lost.
       ``s_axis_tready`` and ``m_axis_tvalid`` fall at the fifth ``core_clk``
       edge after ``core_rst_n`` falls and stay low while the reset lasts,
       and a transfer at that edge or an earlier one is taken before the
       reset. A codeword partly sent on m_axis ends without its status beat,
       and the host must drop it. The next beat accepted on s_axis starts a
       new codeword. An APB access in progress waits. A read then returns a
       value current at some cycle between its setup cycle and its
       ``apb_pready``, which is the value before the reset only if the core
       answered before the reset. A write has either taken effect before the
       reset, which undoes it, or takes effect after the reset, and a read
       shows which. A counter write then clears its counter after the reset,
       so a status beat accepted after the reset and before the write's
       ``apb_pready`` may or may not be counted.
   * - ``apb_rst_n`` alone
     - The APB side returns to idle. ``apb_prdata``, ``apb_pslverr`` and
       ``apb_pready`` clear at the fourth ``apb_clk`` edge after
       ``apb_rst_n`` falls. Configuration and counters keep their values,
       and both streams go on. A write cut by the reset may or may not have
       taken effect. A handshake already at the core finishes there on its
       own. A counter write cut by the reset either clears its counter once,
       at a core cycle between its setup cycle and the end of the reset, or
       leaves it counting.
   * - Both
     - Everything returns to its reset value.

An access that starts in the first cycle after either reset ends waits until
the logic behind it is out of reset and then completes normally. The
minimum length of each reset is given in the HOSUR-LDPC specification,
section Resets.

``apb_clk`` may stop between accesses while ``core_clk`` runs, and both
streams and the counters go on. It must run from the setup cycle of an
access to its ``apb_pready``, and while ``apb_rst_n`` is low.

Changes from release 1.0
========================

Release 1.1 makes the 32 counters clearable. In release 1.0 a write to a
counter was refused with ``apb_pslverr`` high and had no effect, and only a
core reset cleared the counters. Every other port, register, address and
reset behaves as in release 1.0, and a write to ID, ENGINE_BUSY or an
unmapped address is still refused.

Changes from release 1.2
========================

Release 1.3 sets bit 27 of the status word to the sector error, so that
the host can pass or retire a sector on one bit. In releases 1.0 to 1.2
this bit was 0. Bits 31:28 of the status word are still 0, and data beats
are unchanged, since bit 27 of a data beat is a data bit. Every port,
register, counter, handshake and reset behaves as in release 1.2.

Engine ports
============

The engine ``ldpc_engine`` is hardened once and placed eight times. All its
ports run on ``core_clk``. Every input is registered at its first flop and
every output comes from a flop.

=========================  ===  =====  ===================================================
Name                       Dir  Width  Meaning
=========================  ===  =====  ===================================================
``core_clk``               in   1      Core clock
``core_rst_n``             in   1      Synchronous reset, active low, synchronized in the top
``scan_en``                in   1      Shift enable
``scan_in``                in   4      Four scan chains
``scan_out``               out  4      Four scan chains, tied to 0 in the RTL
``load_valid``             in   1      A load beat for this engine
``load_last``              in   1      Last beat of the codeword, which ends the load
``load_data``              in   240    Eight symbol fields, symbol k at [30k+29:30k]
``load_tag``               in   16     Tag, with the first beat
``load_framing``           in   1      Framing error, with the last beat
``load_ready``             out  1      Engine idle and able to take a first beat, registered
``cfg_threshold``          in   3      Threshold, taken with the first beat
``cfg_max_iter``           in   5      Iteration limit, taken with the first beat
``result_valid``           out  1      Result beat valid
``result_last``            out  1      With the 192nd result beat
``result_data``            out  96     Symbols 16k to 16k + 15 of result beat k, symbol 16k + i at [6i+5:6i]
``result_ready``           in   1      Result beat accepted, drives only the output registers
``status_tag``             out  16     Tag of the codeword
``status_iterations``      out  5      Iterations, 0 to 20
``status_syndrome_zero``   out  1      Decoding ended with a zero syndrome
``status_framing``         out  1      ``load_framing`` on the beat with ``load_last``, or ``load_last`` before beat 432
=========================  ===  =====  ===================================================

A first beat may be sent only while ``load_ready`` is high. ``load_ready``
falls within two cycles of the first beat, so no second codeword may be
started on the engine in those cycles. The engine then accepts every beat
sent until the load ends, with no wait. The load ends with ``load_last`` or,
failing that, after 432 beats. A load that ends before 432 beats sets
``status_framing``.

The result is 192 beats with a valid and ready handshake. ``result_data`` and
``result_last`` stay stable while ``result_valid`` is high and
``result_ready`` low. The port is a register slice, so it sends one beat per
cycle while ``result_ready`` is high. The ``status_*`` outputs are stable
from the first result beat to the last. ``load_ready`` rises two cycles
after the last result beat has been accepted, when the engine can take a new
first beat. During ``core_rst_n``, ``load_ready`` and ``result_valid`` are
low.

Every input has a budget of 450 ps and every output of 360 ps outside the
engine, as given in the HOSUR-LDPC specification, section Engine port
budgets.
