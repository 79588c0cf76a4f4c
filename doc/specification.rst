========================
HOSUR-LDPC specification
========================

HOSUR-LDPC is a decoder cluster of the SSD controller. It corrects codewords
of a quasi-cyclic LDPC code over GF(64) by symbol flipping and returns each
2 KB sector with a status word. The top level ``hosur_ldpc`` contains eight
identical engines (``ldpc_engine``, instances ``u_engine_0`` to
``u_engine_7``), a dispatcher that loads each codeword into an idle engine, a
collector that returns the results, and APB registers with counters for every
engine. The cluster is built in ASAP7 for a core clock of 1.41 GHz, with its
record memories on the fakeram7_256x256 macro. You find the ports, the beats
and the registers in the HOSUR-LDPC interface, and the record banks in the
HOSUR-LDPC memory map.

Data flow
=========

A codeword arrives on the 256-bit input stream as 432 beats of eight symbols.
Each symbol comes as its three most likely values with their reliabilities.
The dispatcher takes the tag from the first beat, chooses the lowest-numbered
idle engine and sends the beats to it on the load bus of its row. The engine
writes one 64-bit record per symbol and builds the syndrome of the hard
decisions while the records arrive.

The engine then decodes. An iteration visits the 3,456 symbols as 288 words of
12 symbols, one word per cycle. Each of the three checks of a symbol offers
the value that would satisfy that check. Offers that match a channel
candidate are counted in the vote table of the symbol, and the symbol flips
when its best count reaches the threshold. A flip updates its three checks
before any later word that shares one of them reads it. Decoding stops when
the syndrome is zero or after the configured number of iterations.

Last, the engine unloads its 3,072 data symbols in order. The collector takes
finished engines in turn, packs the symbols into 128-bit beats, computes the
CRC-32 of the sector, compares it with the CRC stored in the metadata and
ends the codeword with a status beat. Codewords leave in the order in which
they finish, and the tag in the status beat identifies each one.

Code
====

Field
-----

Symbols are elements of GF(64) built on x^6 + x + 1. Bit i of a symbol is the
coefficient of alpha^i, where alpha is a root of that polynomial, and addition
is XOR.

Parity-check matrix
-------------------

The parity-check matrix H has 4 row blocks and 36 column blocks of 96 x 96
circulants, which gives 384 checks and 3,456 variables. Column block j uses
three of the four row blocks, all but its missing row. Variable v = 96j + i
(i from 0 to 95) belongs to check (i + offset[r][j]) mod 96 of each used row
block r, with coefficient h[r][j]. The syndrome of a check is the sum of
h[r][j] x over its variables, and a codeword has all 384 syndromes zero.
Blocks 0 to 31 carry the 3,072 data symbols and blocks 32 to 35 the 384
parity symbols. The three checks of a variable are called a, b and c in
increasing order of their row block.

The table gives the missing row of every block, the ring offsets of all four
row blocks and the four coefficients, where a coefficient of 0 marks the
missing row. Every row block has an offset in every column block, the missing
one included, because the syndrome file steps all four rings at every word
(see `Syndrome file`_).

=====  ===========  ========  ========  ========  ========  ===  ===  ===  ===
Block  Missing row  Offset 0  Offset 1  Offset 2  Offset 3  h 0  h 1  h 2  h 3
=====  ===========  ========  ========  ========  ========  ===  ===  ===  ===
    0            1        19        82         7        38    1    0   41   39
    1            0        24        86        16        39    0   30   63   16
    2            2        26        91        18        42   40   51    0   62
    3            0        30         7        25        47    0   48   15   14
    4            3        34        12        34        54   46    9   36    0
    5            3        38        18        41        59   38   26    9    0
    6            3        43        25        47        69   38   55   45    0
    7            3        49        30        48        73   10   11   23    0
    8            1        53        35        53        75   44    0   55   54
    9            0        62        40        57        79    0   55    4   24
   10            3        69        46        67        91    2   48   60    0
   11            0        69        53        69         5    0   44   43   32
   12            3        71        61        73         6   29    6    3    0
   13            3        73        61        83        17   45   46   29    0
   14            0        77        66        83        19    0   51    9   25
   15            3        80        68        84        31   61   42   18    0
   16            2        83        72         0        41   50    4    0    3
   17            1        84        74         2        48   34    0    3   12
   18            0         0        78        13        53    0   15   40   47
   19            2         9        87        23        61   19   34    0    8
   20            0        17        89        23        64    0   49   37   20
   21            0        26         1        23        69    0   12    3   38
   22            0        29        12        28        69    0    7   31   10
   23            0        37        23        33        69    0   49   58   17
   24            3        43        25        33        70   58   56    8    0
   25            1        54        27        35        72   36    0   51   53
   26            3        57        34        41        79    6   44   22    0
   27            0        66        44        48        86    0    9   52   15
   28            1        68        54        57         0   15    0   22   38
   29            3        76        56        57         8   29   52   23    0
   30            3        83        58        63         9   37   50   62    0
   31            1        89        60        71        15   46    0   43    1
   32            0         4        61        80        15    0   37   59    5
   33            1         7        70        86        24   47    0   18   37
   34            2         8        74        87        35   36   54    0   12
   35            3        18        77         1        37    1   48   35    0
=====  ===========  ========  ========  ========  ========  ===  ===  ===  ===

Properties of the table
-----------------------

The model checks three properties of the table:

* It meets the separation rule of the flip loop (see `Separation rule`_).
* The parity part, the 384 x 384 matrix of blocks 32 to 35, is invertible
  over GF(64), so the model encodes by solving for the parity symbols. Blocks
  32 to 35 miss rows 0, 1, 2 and 3 in turn.
* No 4-cycle has a coefficient product of 1. Blocks j1 and j2 with two rows
  r1 and r2 used by both form 4-cycles when offset[r1][j1] - offset[r2][j1] -
  offset[r1][j2] + offset[r2][j2] is 0 mod 96. That happens for 33 block
  pairs, and for none of them is h[r1][j1] h[r2][j2] / (h[r2][j1] h[r1][j2])
  equal to 1.

Separation rule
---------------

Word g = 8j + w holds symbols 12w to 12w + 11 of block j, and an iteration
visits words 0 to 287 in order. Word g samples its checks in its cycle 2, and
its update lands in its cycle 9, which is cycle 2 of word g + 7 (see
`Pipeline`_). A sample includes an update that lands in its own cycle. The
engine therefore equals the serial schedule when two words that share a
check are at least 7 words apart in the cyclic order of the 288 words,
across the wrap from word 287 to word 0 of the next iteration as well.

Within a word the 12 lanes use 12 different checks of each row, and the 8
words of a block cover each row's 96 checks once, so the words of one block
never share a check. Let the step d[r][j] = (offset[r][j+1] - offset[r][j])
mod 96, with block 0 following block 35. Word w of block j uses the checks
offset[r][j] + 12w to offset[r][j] + 12w + 11 (mod 96) of row r. With a step
from 0 to 12, word w' of block j + 1 can share a check with word w only for
w' = w (8 words apart), for w' = w - 1 (7 apart) and for w = 0 with w' = 7
(15 apart). Words two or more blocks apart are at least 9 words apart. The
rule therefore holds when every step lies in 0 to 12.

In the table every step of every row lies in 0 to 12, the wrap from block 35
to block 0 included, and the steps of each row add up to 192, two full turns
of 96. The least distance between two words that share a check is 7.

Formats
=======

The beats at the ports are given in the HOSUR-LDPC interface. The formats
below are shared by the model and the engine.

Symbol field
------------

Every input symbol is a 30-bit field of three candidates, most reliable first.

=====  ====  =================
Bits   Name  Meaning
=====  ====  =================
5:0    c0    First candidate
9:6    r0    Reliability of c0
15:10  c1    Second candidate
19:16  r1    Reliability of c1
25:20  c2    Third candidate
29:26  r2    Reliability of c2
=====  ====  =================

The channel usually gives r0 >= r1 >= r2, but the decoder must not depend on
that order.

Record
------

Each engine keeps one 64-bit record per symbol.

=====  =======  ====================
Bits   Name     Meaning
=====  =======  ====================
5:0    x        Hard decision
35:6   channel  Symbol field as received
41:36  y0       Value of vote entry 0
44:42  n0       Count of vote entry 0
50:45  y1       Value of vote entry 1
53:51  n1       Count of vote entry 1
59:54  y2       Value of vote entry 2
62:60  n2       Count of vote entry 2
63              Written as 0
=====  =======  ====================

The vote table is sorted by count, highest first. A count of 0 marks an empty
entry, whose value is then 0. At load a record holds x = c0, the symbol field
and an empty table.

Data bit stream
---------------

The 3,072 data symbols form a bit stream in which symbol n occupies bits 6n
to 6n + 5, least significant bit first. Byte m is made of stream bits 8m to
8m + 7, with bit 8m as its least significant bit. Bytes 0 to 2047 are the
sector and bytes 2048 to 2303 the metadata. The first four metadata bytes
(stream bytes 2048 to 2051) hold the CRC-32 of the sector, least significant
byte first.

The CRC is the reflected CRC-32 of IEEE 802.3 (polynomial 0xEDB88320 in
reflected form, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over bytes 0
to 2047 in order, each byte least significant bit first. It equals
``zlib.crc32`` of the 2,048 bytes.

Decoding
========

The model and the RTL agree bit for bit on every record, count and flag.

Schedule
--------

Word g = 8j + w (w from 0 to 7) holds symbols i = 12w + l of block j in lanes
l = 0 to 11. An iteration visits words 0 to 287 in order. The result equals
that of a serial decoder that visits the words in order, and the lanes of a
word in any order, since they share no check. Every visit sees every flip of
every earlier visit.

Visit
-----

A visit of one symbol with hard decision x and checks a, b and c takes these
steps:

1. Sample the syndromes s_a, s_b and s_c as they stand after every earlier
   visit.
2. Form one offer per check, o_k = x + s_k / h_k in GF(64), which is the
   value of x that would make that check zero.
3. Score each offer. An offer equal to x scores 0. Otherwise it scores
   2 + r0[3] if it equals c0, else 2 + r1[3] if it equals c1, else 2 + r2[3]
   if it equals c2, where r[3] is the top bit of the reliability. An offer
   that is no channel candidate scores 0.
4. Fold the three offers into the vote table in the order a, b, c (see
   `Fold`_).
5. Decide the flip (see `Flip`_).
6. Write back the record with the new hard decision x', the unchanged symbol
   field and the table.

Scores are 2 or 3, so thresholds of 1 and 2 act alike.

Fold
----

Folding an offer o with score s changes the table as follows:

* A score of 0 changes nothing.
* If an entry has a nonzero count and the value o, the first such entry adds
  s to its count, which saturates at 7.
* Otherwise, if an entry is empty, the lowest empty entry becomes (o, s).
* Otherwise, if n2 is less than s, entry 2 is replaced by (o, s).
* Otherwise the offer is dropped.

The entry that changed then moves up past every entry with a strictly smaller
count. Entries with equal counts keep their order, so the older one stays
ahead.

Flip
----

If n0 is at least the threshold, the symbol flips to x' = y0, the table is
cleared to three empty entries and every check k of the symbol takes
s_k + h_k (x + x'). Otherwise x' = x and the folded table is kept.

Counts saturate, so without the clear a wrong flip backed by a count of 7
could never be undone. After the clear the new decision starts with no votes,
and correct offers can flip it back. Because an offer equal to x scores 0 and
a flip clears the table, y0 never equals x.

A record starts with x = c0 and a flip sets x to a channel candidate, so in
normal operation only the two candidates other than x can score and at most
two entries are in use. The third entry, and folds into a full table, are
exercised by the engine testbench with records that its memory model reshapes
during a load (runs ``set=vote3`` and ``set=vote3_high``), against the
reference model decoding the same records.

Stop rule
---------

Decoding ends in one of three ways:

* If the syndrome is zero after the load, no word is visited, and the
  codeword reports 0 iterations and a zero syndrome. An error-free codeword
  thus takes no decoding time.
* If the update of a word leaves the whole syndrome zero, decoding stops after
  that word. The codeword reports the iteration of that word, counted from 1,
  and a zero syndrome. Later words are not visited.
* Otherwise decoding stops after cfg_max_iter full iterations and reports
  cfg_max_iter iterations and a nonzero syndrome.

When the engine sees the zero syndrome, it has already read the 12 words
behind the stop word. It writes them back unchanged and does not count them,
so a stop word at the end of an iteration does not start the next one. By
the separation rule every check that these words sample already holds its
final value, which is zero. Every offer then equals the hard decision and
scores 0, so no symbol flips and the records are those of the serial
schedule, which never visits these words.

The threshold (cfg_threshold, 1 to 7, default 3) and the iteration limit
(cfg_max_iter, 1 to 20, default 20) that are in force when the first beat of
a codeword is accepted on s_axis apply to the whole codeword (see
`Registers, counters and configuration`_).

Framing
-------

A codeword ends with its tlast beat, and the dispatcher and the engine both
trust tlast rather than a count of beats. A codeword that ends early (fewer
than 432 beats) is padded with zero records (x = 0, symbol field 0, empty
table), which add nothing to the syndrome, and is decoded normally. A
codeword that ends late is cut at beat 432 by the dispatcher, which drops the
beats after it up to and including the one with tlast. Both cases report a
framing error in the status word, and neither skips the zero check after the
load or the decoding. The engine also ends a load by itself after 432 beats,
which the dispatcher never makes it do.

Engine
======

Units
-----

==============================  ====================
Unit                            Function
==============================  ====================
``engine_ctrl``                 Load, decode and unload sequencing, the iteration count and the stop rule
``code_table``                  For each column block the three used rows, offsets, steps, coefficients and inverse coefficients
``record_mem``                  Record banks on six ``sram_256x256``, set select and write-back
``syndrome_file``               Four rings of 96 six-bit checks with rotation, update and forwarding
``candidate_gen``               For each lane and check, the offer and its score
``merge_sorter``                For each lane, the three folds and the flip decision
``syndrome_delta``              For each lane, h (x + x') for the three checks of a flipped symbol
``load_unit``, ``unload_unit``  Record initialization with the initial syndrome, and the read-out of the data symbols in order
==============================  ====================

The number of lanes P is the ``LANES`` parameter of ``ldpc_engine``. It is 12
and the top never overrides it.

Pipeline
--------

A word passes a pipeline counted from the cycle in which its registered
address reaches the macros (cycle 0), and a new word enters every cycle.
The control of the words in flight is a shift register indexed by this
cycle.

========  ===================================================================
Cycle     Work
========  ===================================================================
0         Word address at the macros (set g mod 2, address g / 2), with the
          word number and its iteration. The code table row of the block is
          looked up from the registered word
1         SRAM access in the three macros of the set. Code table row
          registered
2         Record registered after the set select. Three syndromes sampled
          per lane with same-cycle forwarding
3         Samples multiplied by the inverse coefficients and registered with
          the record
4         Offers, scores and offer matches registered
5 to 7    Folds a, b and c, one per cycle, and the flip decision in cycle 7
8         New record and x + x' registered. Deltas h (x + x') formed and
          placed for the rings
9         Syndrome update applied and record written back
10 to 12  Zero flag taken from the ring over two register stages. Stop
          decided in cycle 12
========  ===================================================================

The update of word g lands in cycle 9, the sample cycle of word g + 7, and the
separation rule keeps every word that shares a check with word g at least
that far behind it. Updates are applied as XOR at the file, so two updates of
one check in flight are never lost. The zero flag shows the update of word g
in its cycle 12, where the stop is decided with the iteration count of word
g. After the last word that is read, the rings take seven more steps so that
its update lands.

Syndrome file
-------------

The syndrome file holds four rings, one per row block, of 96 six-bit
registers S_r[0] to S_r[95], 2,304 bits in all. The rings rotate so that each
lane always reads and writes fixed positions:

* Alignment. While aligned to word g = 8j + w, S_r[p] holds check
  (p + 12w + offset[r][j]) mod 96 of row r.
* Step. Moving to word g + 1, S'_r[p] = (S_r + U_r)[(p + 12 + e) mod 96],
  where U_r is the update landing in that cycle, e = 0 for w < 7 and
  e = d[r][j] for w = 7. A fixed rotation by 12 followed by a shifter for e
  (stages of 1, 2, 4 and 8) is one way to build it.
* Sample. Lane l of word g reads row r at position l as (S_r + U_r)[l], so a
  sample includes the update that lands in its own cycle.
* Update. The update of word g lands while the ring is aligned to word g + 7.
  Lane l adds its delta for row r at position (l + 12 - delta) mod 96, where
  delta = d[r][j] for w >= 1 and 0 for w = 0. Updates reach positions 0 to 23
  only.
* Zero flag. The NOR of all 2,304 bits, reduced over two register stages, so
  it trails the ring by two cycles.

The rings are cleared when a load starts. They step once for each load word,
and once per cycle while decoding, from the first sample to the last update.
A pass of 288 steps turns each ring by 288 x 12 + 192 = 3,648 positions,
which is 38 full turns, so the rings are aligned to word 0 again.

Record memory
-------------

Records are kept in two sets of three ``sram_256x256`` macros. Word g lies in
set g mod 2 at address g / 2 (0 to 143). Macro m of a set holds lanes 4m to
4m + 3, with lane 4m + k in bits 64k + 63 to 64k. These six macros replace
the sixteen fakeram_256x64 of the first plan, which the memory release
withdrew. The HOSUR-LDPC memory map gives the banks before and after in full.

Decode reads alternate between the sets every cycle. The write-back of word g
in its cycle 9 goes to set g mod 2 while word g + 9 is read from the other
set, because 9 is odd. A gap in the read sequence must therefore last an
even number of cycles. The address and enable are registered at one clock
edge, the macro samples them at the next, its data is valid 218 ps after that
edge, and the record register takes it through the set select at the third
edge. The read thus stays at two cycles from the registered address to the
registered record. Every write covers a whole 256-bit macro word, since the
macro has no write mask, and writes bit 63 of every record as 0.

Load and unload
---------------

Load beat b carries the 4-symbol groups 2b and 2b + 1. Group q goes to word
q / 3, macro q mod 3, set (q / 3) mod 2 and address (q / 3) / 2, so the two
groups of a beat always use two different macros. Word 2m is complete after
beat 3m + 1 and word 2m + 1 after beat 3m + 2. The first candidates of a
complete word are registered. One cycle later, when the code table row of
its block is registered as well, lane l forms its contribution h[r][j] c0
for position l of each used ring, and the rings add it as they step in the
following cycle. The last load word reaches the zero flag four cycles after
the load ends. The engine then either decodes or, with a zero syndrome, goes
straight to the unload.

The unload starts only after every write-back has landed. It reads both sets
once per result beat, 192 reads in all, with an address for each set. Result
beat k = 3p + f (p from 0 to 63, f from 0 to 2) holds symbols 16k to
16k + 15, which it reads from set 0 at address 2p + 1 when f > 0 (else 2p)
and from set 1 at address 2p + 1 when f = 2 (else 2p).

The result port is a register slice, an output register with a skid
register behind it. ``result_ready`` drives only these registers and its own
registered copy. With ``result_ready`` high the port sends one beat per
cycle. While the skid register holds a beat, no read is issued, and a beat
whose data arrives then is read again. ``load_ready`` rises two cycles after
the last result beat is accepted.

With ``result_ready`` held high, a codeword keeps the engine busy from its
first load beat to its last result beat for these times:

==============================  =========================================================
Outcome                         Cycles
==============================  =========================================================
Zero syndrome after the load    633
Zero syndrome in iteration N    366 + 288 N to 653 + 288 N (2,094 to 2,381 at N = 6)
Limit of N iterations reached   645 + 288 N (6,405 at N = 20)
==============================  =========================================================

In run ``set=basic`` of the engine testbench, codeword 7 (6 iterations, zero
syndrome late in iteration 6) took 2,376 cycles and codeword 6 (20 iterations)
6,405 cycles.

Assertions and covers
---------------------

The engine RTL carries these assertions, written over existing registers so
that they add no cells. Each has a cover of its antecedent, and both
testbenches hit every cover.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Assertion
     - Label
     - Cover
   * - A read and a write never address the same set in one cycle
     - ``set_collision``
     - A read and a write in the same cycle
   * - The select of the read data equals the set addressed two cycles
       earlier
     - ``bank_select_0``, ``bank_select_1``
     - Each set selected
   * - No unload read while a write-back is pending
     - ``unload_after_writes``
     - An unload read in the cycle after a write-back
   * - No sample while an update to its check is pending
     - ``separation``
     - A sample that includes an update landing in the same cycle
       (``write_through``)
   * - Zero stop (cover only)
     - ``zero_stop_in_flight``
     - A zero stop with words in flight behind the stop word

Top level
=========

Dispatcher
----------

The west strip holds the input port registers and the dispatcher. A skid
buffer of two entries lets ``s_axis_tready`` come from a flop. At each
codeword start the dispatcher picks the lowest-numbered idle engine without a
lost cycle and takes the tag from ``s_axis_tuser`` of the first beat. It
sends the beats, the tag and the framing flag on the load bus of the row
(row 0 for engines 0 to 3, row 1 for engines 4 to 7), with one load_valid for
each engine. A load bus takes one cycle from its strip register to the pin
register of the engine. On a late tlast the dispatcher raises load_last and
load_framing with beat 432 and drops the remaining beats. While a codeword
start waits for an idle engine, the skid still takes up to two beats, and
``s_axis_tready`` may be high or low in any cycle of the wait and in the
cycle in which the codeword takes its engine. From the next cycle each beat
of that codeword is accepted without wait, and outside a wait and a core
reset ``s_axis_tready`` is high.

The dispatcher keeps its own copy of the configuration registers. Each beat
is paired with the copy as it stands in the cycle in which the beat is
accepted, and the pair passes the skid together. With the first beat of a
codeword the dispatcher loads the configuration registers of the row beside
its load registers, and these drive the ``cfg_*`` pins of the four engines
of the row.

Collector
---------

The east strip holds the collector. It serves the engines that have a
finished result round robin, repacks four 96-bit engine beats into three
128-bit output beats, computes the CRC-32 over output beats 0 to 127 and
compares it with bits 31:0 of beat 128, which hold the stored CRC. Then it
sends the status beat. The m_axis outputs are registered with a skid buffer,
so ``m_axis_tready`` drives flops only.

Registers, counters and configuration
-------------------------------------

``engine_counters`` in the core domain keeps four 32-bit counters for every
engine (codewords, failures, CRC errors and the sum of iterations). A status
beat accepted on m_axis shows in them from the fourth core cycle after it,
and they wrap at 2^32. It also holds the configuration registers and the
held snapshot register, which has no reset. ENGINE_BUSY is the inverse of the
engines' ``load_ready`` three core cycles late, because it passes the
dispatcher's register, a retiming register halfway across the die and a
register of its own. ``apb_regs`` is the APB slave in the ``apb_clk``
domain. Every access crosses to the core through ``cdc_handshake``, a
four-phase level handshake whose data the sender holds, and a read returns
the value of the core through the snapshot. An assertion in
``cdc_handshake`` checks that the snapshot stays stable from the acknowledge
until the APB side can no longer capture it, through a core reset as well.
Only ``cdc_handshake``, ``sync_cell`` and ``reset_sync`` connect the two
domains.

The configuration exists only in the core domain. The dispatcher's copy
follows the registers of ``engine_counters`` two core cycles behind,
through the retiming register halfway across the die and a register of its
own. It holds a written value from the cycle in which the core raises the
acknowledge of the write, three ``apb_clk`` edges before ``apb_pready``, so
a write completes only after the dispatcher's copy holds the new value.

A codeword uses the configuration in force when its first beat is accepted
on s_axis. The engine takes it from its ``cfg_*`` pins with the first beat
and keeps it until its status beat. A change therefore never acts in the
middle of a codeword, and the model decodes each codeword at the values it
was loaded with.

Why P is 12
===========

The requirements plan P at 8 lanes and accept 4 to 12. Eight engines give
each engine 8 x 432 = 3,456 cycles per codeword, and the input stream has no
buffer, so every cycle in which ``s_axis_tready`` is low is lost. An engine
is busy 656 + 3,456 N / P cycles for a codeword of N iterations (432 for
the load, 192 for the unload and 32 for the hand-over). At P = 8
that is 3,248 cycles at N = 6, which fits only while no codeword takes more.
Any spread around a mean of six leaves all eight engines busy at some
codeword starts. At P = 12 an iteration takes 288 cycles, an engine is busy
2,384 cycles at N = 6, and the input never stalls while no codeword takes
more than 9 iterations. The engine as built stays within this estimate (see
`Load and unload`_).

The queue model of the dispatcher in the reference model (run
``model queue``, 200,000 codewords per spread) gives these cycles per
accepted codeword:

===========================  =====  ======
Iterations per codeword      P = 8  P = 12
===========================  =====  ======
5 or 7 at random (mean 6)    451    432.0
Uniform from 4 to 8          461    432.0
Spread around a mean of 5.5  444    432.0
===========================  =====  ======

P = 12 also divides 96, so a column block is exactly 8 words. On the RTL,
run ``test=workload`` of the cluster testbench measures 432.0 cycles per
accepted codeword at a mean of 5.800 iterations, with a natural spread and a
peak of 20.

Floorplan
=========

Engine outline
--------------

The engine die is 169.776 x 254.61 um, a core of 167.616 x 252.45 um with a
margin of 1.08 um (see `Sizes and margins`_). The three macros of set 0
stand in a column on the west edge, mirrored so that their pins face east,
and the three of set 1 in a column on the east edge with their pins facing
west. The macros of a column stand 0.096 um (two M4 tracks) apart, because
abutting macros break the M4 wide-metal spacing of 0.072 um between their
obstructions. A column is 252.192 um tall, and each macro keeps a halo of
3 um in x and 2 um in y. Lanes 0 to 3 are at the bottom, 4 to 7 in the
middle and 8 to 11 at the top. All logic sits between the two columns, each
lane group at the height of its macros and ``syndrome_file`` in the center.
The record buses thus run straight from the macro pins to their lanes and no
logic wire crosses a macro.

================================================================================  ====================
Pins                                                                              Edge
================================================================================  ====================
``load_*`` (valid, last, 240 data bits, tag, framing, ready), ``cfg_*``           West
``result_*`` (valid, last, 96 data bits, ready), ``status_*``                     East
``core_clk``, ``core_rst_n``, ``scan_*``                                          North, near the center
================================================================================  ====================

The ``cfg_*`` pins are on the west edge because the configuration comes with
the load bus from the west strip.

The engine routes M1 to M6. The middle third of its height (y = 84.87 to
169.74 um) is a band with no engine M6 shape at all, where M5 stripes carry
the grid, so the top keeps a third of the M6 tracks across every engine for
its buses. Pins and their wires cross the macro columns on M6 above and below
the band, because M5 is vertical and the macros block M1 to M4. The grid uses
M1 and M2 rails with M5 and M6 stripes, and the M6 stripes are the supply
pins of the engine. The macro clock pins hang on the register clock tree, not
on a tree of their own.

The placed engine (run P2) gives these results:

==================================================  ==================
Item                                                Run P2
==================================================  ==================
Setup slack at the slow corner                      +14.4 ps, TNS 0
Utilization (cells, taps and macros over the core)  60.47%
Cell area over free row area                        36.8%
SLVT share of the cells                             2.0%
Global-route edges over derated capacity            5
Scan chains                                         4 of 2,930 flops
==================================================  ==================

Top outline
-----------

The top die is 776.88 x 523.53 um. The west strip holds the input registers
and the dispatcher. The east strip holds the collector, the CRC, the
counters and, at its south end over its pins, the APB block. Between the
strips stand two rows of four engines. The lower row (``u_engine_0`` to
``u_engine_3``, west to east) is placed R0 and the upper row (``u_engine_4``
to ``u_engine_7``) MX, so that the north edge of every engine, with its clock
pin, faces the horizontal center channel. The three vertical channels of
each row are 12.0 um wide and the center channel 11.992 um. They are plain
and hold only repeaters and clock buffers. The core reset synchronizer
stands in the west strip, beside the ``core_rst_n`` pin at the west end of
the center channel.

The engines span 4 x 169.776 + 3 x 12 = 715.104 um. The west strip is
21.6 um wide and the east strip 38.016 um, which gives a core width of
774.72 um. The strips are sized by the bus wires that turn in them, 266
load wires of a row in the west and 496 result, status and configuration
wires of a row in the east (run P3), rather than by the 2,630 um2 of the
top's own cells. The core is 2 x 254.61 + 12 = 521.22 um tall, rounded up
to 1,931 rows (521.37 um). The die adds a margin of 1.08 um on each side.

==========================================  =====
Ports                                       Edge
==========================================  =====
``s_axis_*``, ``core_clk``, ``core_rst_n``  West
``m_axis_*``                                East
``apb_*``, ``apb_clk``, ``apb_rst_n``       South
==========================================  =====

Each row has one broadcast load bus of about 270 wires, with the
configuration, which runs east over the engines in the reserved M6 band with
repeaters in the channels. Each engine has its own result and status bus east
to the collector. The busiest band, over the third engine of a row, carries
about 480 of its 1,330 tracks. Every bus takes one cycle from a strip
register to an engine pin register, over at most about 611 um (see `Engine
port budgets`_). The configuration and the idle flags of the engines cross
between the strips through a retiming register halfway across the die. The
top routes signals up to M7.

The ``core_clk`` trunk enters the west edge at the center channel and runs
east along it to the eight engine clock pins and to both strips. The strip
flops are balanced to the insertion delay of the engines, which their timing
views give. ``apb_clk`` drives only the APB side at the south end of the east
strip. In the routed top of release run R10 the core clock reaches the
top's 4,948 flops at 507.9 to 528.3 ps (mean 517.4 ps) at the slow corner
and at 320.8 to 331.9 ps (mean 326.3 ps) at the fast corner. It reaches the
engine clock pins at 282.4 to 285.2 ps (slow), and with the engines' own
insertion of 205.0 ps (slow) and 137.6 ps (fast) their flops are clocked 27.2
to 30.1 ps (slow) and 3.1 to 5.8 ps (fast) ahead of the top's mean.

The top grid adds M7 straps that land on the M6 stripes of the engines, and
M8 and M9 carry power. The grid is fed at pad-sized regions on the bump pitch
of the controller rather than at every strap: VDD and VSS bumps alternate on
a 40 um pitch, and each 16 um pad feeds the M9 straps of its net that it
covers. The static IR drop limit of 3% per rail is shared as 1% inside the
engine and 2% in the top, since the drops of the two levels add. Each macro
is assumed to draw 1.5 mW, which makes 9 mW of macro power per engine. Each
engine draws 78.69 mW at the workload and the cluster 656.5 mW (run R10),
about 1.6 W/mm2. At a 60 um bump pitch the top's own cells saw 1.2% of drop,
and at 40 um they see 0.74% (run R5), so the controller's package must offer
a 40 um bump pitch over the cluster. The M7 straps run on the engines' own
stripe pitch and land over the middle of each engine supply pin (run R6).
Sign-off gives a static drop of 0.968% in the engine and 1.280% in the top
(run R10).

The placed top (run P3) has a setup slack of +7.8 ps at the slow corner with
a TNS of 0. The routed top of release run R10 signs off with +23.3 ps of
setup at the slow corner and +8.7 ps of hold at the fast corner. Its scan
chain 32 has 4,948 flops and chain 33 has 136.

Sizes and margins
=================

Area and cells
--------------

Each engine holds six macros of 33.25 x 84.0 um, 2,793.0 um2 each and
16,758 um2 in all. Synthesis gives 7,707.8 um2 of cells (run S2). The swap
to scan flops adds 854.4 um2, and 8% more for the clock tree, hold buffers
and repair makes 9,247 um2. With about 218 um2 of taps, the core needs
(16,758 + 9,247 + 218) / 0.62 = 42,295 um2 at 62% utilization. Its height is
set by the three stacked macros and the two gaps between them
(3 x 84 + 2 x 0.096 = 252.192 um), which take 935 rows of 0.27 um
(252.45 um). The width is then 42,295 / 252.45 = 167.54 um, rounded up to
167.616 um, a whole number of 0.432 um steps that keep both the sites and
the M5 tracks on the core edge. With the margin of 1.08 um on each side the
die is 169.776 x 254.61 um, or 43,227 um2.

==============================  ======  =======  =========
Netlist                         Run     Cells    Registers
==============================  ======  =======  =========
Engine, first synthesis         S1      50,488   11,449
Engine, current                 S2      53,161   11,720
Top's own logic                 P3      15,932   5,057
Cluster, 8 x 53,161 + 15,932    S2, P3  441,220
==============================  ======  =======  =========

The plan estimated 47,000 cells per engine and 25,000 for the top's own
logic, and the requirements 35,000 per engine at P = 8. From synthesis the
planned size is corrected to 53,000 cells per engine and 16,000 for the top.
The top count is that of the netlist placed in run P3. P stays 12 for the
throughput reason given in `Why P is 12`_, which the cell count does not
change.

Period budget
-------------

The SRAM read cycle is the tightest fixed part of the engine. The access time
comes from a typical-only Liberty view, so the figures are estimates.

=====  ===========================================================
ps     Item
=====  ===========================================================
709    Core clock period
21     Setup uncertainty
688    Time per cycle after uncertainty
218    SRAM clock to rd_out
240    The same with the 10% SRAM derate
448    Left for the set select, the wire to the record register and
       its setup
=====  ===========================================================

Cells are derated 5% early and late. Hold uncertainty is 8 ps.

Port budgets
------------

Each budget counts from the mean clock arrival at the port registers, with a
minimum delay of 0, and every port is registered next to its pin.

===============================================  ==========  ===================  ==========
Ports                                            Func        Left inside in func  Shift
===============================================  ==========  ===================  ==========
``s_axis_*`` inputs and ``s_axis_tready``        355 ps      333 ps               2.5 ns
``m_axis_*`` outputs and ``m_axis_tready``       284 ps      404 ps               2.0 ns
``apb_*``                                        4.5 ns      5.2 ns               2.25 ns
``scan_in``, ``scan_out``, chains 0 to 32        213 ps      475 ps               1.5 ns
``scan_in[33]``, ``scan_out[33]``                3.0 ns      6.7 ns               1.5 ns
===============================================  ==========  ===================  ==========

``s_axis_tready`` goes back to the read buffer across the die, so it takes
the budget of its stream. The APB figure leaves 300 ps of uncertainty from
the 10 ns period. The scan ports take 30% of the period of their clock in
func. In shift every clock runs at 5 ns, the stream and APB ports keep the
share of the period that they have in func, and the scan ports take 1.5 ns,
so every port keeps at least 1.5 ns.

Engine port budgets
-------------------

Every engine input is registered at its first flop and every output comes
from a flop. Each bus between a strip register and an engine pin register
has one core cycle (688 ps after uncertainty), shared between the top and the
engine. The load bus runs about 611 um from a register of the west strip to
the pin of the farthest engine, and the result bus about 597 um from the
output register of an engine to the east strip. Both are timed at the slow
corner with 5% derate and BUFx12f repeaters, which stand only in the
channels and so drive M6 segments of about 192 um.

=============================================  ===============  =================
ps                                             Load bus         Result bus
=============================================  ===============  =================
Clock to output of the strip register          75
Strip buffer                                   30
Four repeater stages                           264
Wire and repeaters                                              272
Setup of the east strip register                                8
Skew between strip and engine registers        30               30
Detours                                        50               50
External delay at the engine pin               450              360
Left to the engine                             238              328
=============================================  ===============  =================

The load bus arrives at the farthest pin after 369 ps, and the 449 ps with
skew and detours are rounded up to 450 ps. The left part is what the engine
has from its pin to its pin register, or from its output register to its pin.

============================================================================  ===========  ============
Engine pins                                                                   Input delay  Output delay
============================================================================  ===========  ============
``load_*`` inputs, ``cfg_*``, ``result_ready``, ``core_rst_n``, ``scan_in``   450 ps
``load_ready``, ``result_*`` outputs, ``status_*``, ``scan_out``                           360 ps
============================================================================  ===========  ============

The minimum delays are 0, and the same figures hold in func and shift.

Clocks and resets
=================

Clocks
------

============  ===================  ==============  ====================
Clock         Functional mode      Shift mode      Notes
============  ===================  ==============  ====================
``core_clk``  0.709 ns (1.41 GHz)  5 ns (200 MHz)  Both levels. Uncertainty 21 ps setup and 8 ps hold
``apb_clk``   10 ns (100 MHz)      5 ns (200 MHz)  Top only, asynchronous to ``core_clk``. Uncertainty 300 ps setup and 8 ps hold
============  ===================  ==============  ====================

The core clock is timed at SS, 0.63 V and 100 C. ``clock_gate`` wraps
ICGx1_ASAP7_75t_L (pins ENA, SE, CLK, GCLK) with SE on ``scan_en``, so every
gated flop shifts in scan mode. Each engine has one gate, for the syndrome
file, and the top has one, for the counters.

Resets
------

Both resets are active low and asynchronous at their pins. ``reset_sync``
brings each into its own domain through two stages, and every flop behind it
uses a synchronous reset. No flop has an asynchronous reset. Control state is
reset. Data registers that the next load rewrites need no reset, and the held
snapshot register has none by design.

==============  =====================================================================
Reset           Minimum length at the pin
==============  =====================================================================
``core_rst_n``  72 ``core_clk`` cycles and five ``apb_clk`` cycles (50 ns at 100 MHz)
``apb_rst_n``   4 ``apb_clk`` cycles
==============  =====================================================================

Both edges of a reset pass the same synchronizer stages, so the logic sees
the reset for as many cycles as the pin, give or take one. The engines get
the core reset one register later at their pins, which shifts the window but
does not shorten it, and every control register clears in a single cycle of
reset.

The length of the core reset is set by the APB handshake. Once the APB side
has sampled the acknowledge of a read, it needs up to five ``apb_clk`` cycles
to capture the held snapshot and withdraw its request. A core that left reset
earlier would see the request still raised and load the snapshot again while
the APB side samples it. The core reset must therefore last five ``apb_clk``
cycles. At the rated clocks these are 50 ns, which 72 ``core_clk`` cycles
cover, since 72 cycles at the pin give at least 71 cycles at the logic, 50.3 ns
at 0.709 ns. In shift mode 72 cycles last 360 ns.

The APB reset withdraws the request of the handshake. Four cycles at the pin
keep the APB logic in reset until the withdrawn request has reached the core
and the core has dropped its acknowledge. The APB side thus leaves reset with
both ends of the handshake idle, and a core-side handshake in progress
finishes on its own. What each reset does at the ports is given in the
HOSUR-LDPC interface, section Resets.

Scan
====

Every flop is a scan flop, and shift runs at 200 MHz. Chains keep to one
clock domain and never end on the first stage of a synchronizer. Each engine
has four chains, and chain c of engine e reaches the top as ``scan_in[4e+c]``
and ``scan_out[4e+c]``. Chain 32 is the core clock chain of the top and chain
33 its APB clock chain. The chains are stitched after placement, so every
``scan_out`` is tied to 0 in the RTL. Each engine chain has 2,930 flops, top
chain 32 has 4,948 and chain 33 has 136 (release run R10).

The scan ports of the engines in the two west columns stand at the west end
of the center channel, those of the other engines at its east end, and
chain 33 on the south edge beside the APB pins. Chain 32 enters at the west
end, runs down the west strip and up the east strip, each row of flops in a
snake, and leaves at the east end. It thus crosses the engines once, from
the strip whose clock arrives first to the one whose clock arrives later.
An order that split the flops at their median rather than between the
strips crossed the die between rows many times, against the clock's skew,
and missed setup at sign-off by 37.3 ps (run R3).

Verification
============

Mutants
-------

The sign-off draws mutants of the RTL and runs both testbenches against each
of them. A mutant that no run catches needs either a better test or a proof
that it changes no output from any state that the cluster can reach. The
mutants below are of the second kind. Their proofs stand in formal/, and
``make formal`` runs them all. Every task must end PASS, so an undecided or
failed proof fails the target. ``make formal-selftest`` runs each proof once
more with one of its assumptions dropped, and every task must then find a
counterexample.

=============================  ==============================================  ========================  ==============================================
Mutant                         Change                                          Proof (formal/, task)     Why no output shows it
=============================  ==============================================  ========================  ==============================================
``merge_sorter.sv:55``         ``n2 != 3'd0`` stuck at 1 in the third fold     ``lane.sby``,             Entry 2 is empty, and an empty entry that
                                                                               ``sorter_55``             matches is raised to the added entry
``merge_sorter.sv:80``         match2 inverted at the ``if`` of line 80, in    ``lane.sby``,             As above: the raise of an empty entry 2 sorts
                               the third fold                                  ``sorter_80``             like an add
``merge_sorter.sv:81``         a bit of the value of lines 82 to 86 stuck at   ``lane.sby``,             No fold takes the match2 branch, because
                               1, in the first fold                            ``sorter_81``, ``table``  entry 2 is empty at every fold
``merge_sorter.sv:97``         ``n0 < score`` stuck at 0 at the ``if`` of      ``lane.sby``,             A table never holds two entries that an offer
                               line 96, in the third fold                      ``sorter_97``             misses, at thresholds 1 to 7
``merge_sorter.sv:191``        bit 57 of ``record_out`` stuck at 1 when the    ``lane.sby``,             It is the symbol of the empty entry 2, which
                               record does not flip                            ``sorter_191``            no fold and no output reads
``candidate_gen.sv:61``        ``entry_same[2][2]`` stuck at 1                 ``lane.sby``,             It marks entry 2, which is empty, and an
                                                                               ``candidates_61``         empty entry never matches
``engine_ctrl.sv:244``         ``active_q`` without its reset                  ``control.sby``,          It differs in the first two cycles of a
                                                                               ``proof``                 reset only, and is gone 16 cycles into it
``cdc_handshake.sv:100``       ``src_ready`` stuck at 1 where ``src_hold``     ``handshake.sby``,        The APB side starts only on an idle
                               loads                                           ``proof``                 handshake, and a withdrawn request leaves
                                                                                                         the core's synchronizer before it can start
=============================  ==============================================  ========================  ==============================================

The lane proofs follow one lane of the flip loop (``candidate_gen`` and
``merge_sorter``) from the record read to its write-back, with any samples
and coefficients and a threshold of 1 to 7 that holds over the codeword.
They take the record read in the form that the load writes (hard decision
c0, empty vote table): the hard decision is one of the three candidates, and
the table holds at most two entries, sorted by count, with distinct
candidates other than the hard decision, and every empty entry all zero.
Task ``table`` proves that the lane writes every record back in that form.
Because a decode reads only words that the load of the same codeword wrote,
every record that a decode reads has it. The mutated lane reads a similar
record, which may differ only in the symbols of empty entries, and must
write back a similar record and the same flip. At threshold 0, which the
configuration register refuses, the mutant of line 97 does change the flip.

The handshake proof runs ``apb_regs`` and ``cdc_handshake`` twice, the
mutant in one copy, from all registers at zero, with both resets and every
bus, served and response input free. It needs at least one rising
``core_clk`` edge between two rising ``apb_clk`` edges, where the clocks
above give 14. It compares the APB outputs and the request valid in every
step, and the request word while it is valid, which is when
``engine_counters`` takes it. With the clocks free, or with the APB side's
start free, the mutant shows.

The controller proof runs two copies of ``engine_ctrl`` on free inputs, with
every reset at the engine's logic lasting 24 cycles or more (71 above). From
the sixteenth cycle of the first reset on, both copies hold the same
registers and outputs, except in the first sixteen cycles of a later reset.
The other control registers of the engine are then held in reset, the
syndrome ring's clock enable among them, and the data pipelines refill
before the reset ends.

ECO 1: counter clear
====================

Release 1.1 makes the 32 counter registers clearable by a write, as an ECO
on the routed top of release 1.0 (commit c9cc727, run R10). An APB write to
a counter register at 0x100 + 16e + 4k (engine e from 0 to 7, counter k from
0 to 3) clears that counter to 0 and completes with ``apb_pslverr`` low. Its
data is ignored. Reads, the configuration registers and the refusal of
writes to ID, ENGINE_BUSY and unmapped addresses are unchanged. No port,
register address or crossing is added, because the write reaches
``engine_counters`` through the request handshake that every access already
uses. The engine is not touched, and the top keeps the GDS, LEF and Liberty
views of the 1.0 engine.

Clear against a status event
----------------------------

The counters update by read, add and write back over three core cycles. An
event in cycle t reads the four counters of its engine at the end of t, the
select stage adds in t + 1, and the update stage writes the sums back at the
end of t + 2. These stages and their adders are those of release 1.0.

Let C be the access cycle of the write, in which ``access_valid`` is high.
The clear holds the written counter at zero in C, C + 1 and C + 2 (the
cycles of ``access_valid``, ``reply_valid`` and ``served``) and takes
priority over a write-back. It is gated by the held ``access_write`` and
``access_counter_select``, which stay stable until the next request. An
event that reads the counter in or before C is therefore lost, and one that
reads it later counts from zero.

================  ================  ==========================  =================
Event cycle t     Counter read      Write-back at end of t + 2  Outcome
================  ================  ==========================  =================
C - 3 or earlier  Before the clear  Lands before the clear      Lost
C - 2 to C        Before the clear  Overridden by the clear     Lost
C + 1 or later    After the clear   Lands after the clear       Counted from zero
================  ================  ==========================  =================

Only the 1,024 counter register bits, the enable of the counter clock gate
and the error bit ``reply_error`` change, and no flop is added. The clock
gate also opens in the cycles of a clear, and a counter write no longer sets
``reply_error``. You find the rule that this gives at the ports in the
HOSUR-LDPC interface, section Where requests meet.

The clear tests must hit the three covers of the patched RTL, in which a
clear of an engine's counters meets that engine's event as it reads them
(``clear_event_seen``, t from C to C + 2), adds (``clear_select_seen``,
C - 1 to C + 1) and writes back (``clear_update_seen``, C - 2 to C).

Method
------

The RTL change is a patch of ``engine_counters.sv`` alone
(``eco/eco1_rtl.patch``). The cluster testbench has a patch of its own
(``eco/eco1_tb.patch``), which turns the released test of refused counter
writes into a check of the clear and adds the clear tests.
``make eco1-sources`` applies both to copies under ``build/eco1/``, which
``designs/hosur_ldpc_eco1.json`` reads, and ``make eco1-synth`` synthesizes
the patched top as the 1.0 top is synthesized.

``scripts/eco_cones.py`` (``make eco1-cones``) takes the fan-in cones of the
changed registers and of the clock gate's enable in the patched netlist back
to registers, ports and blocks. It maps each start to the register of the
same name in the routed 1.0 netlist and finds the cells of the 1.0 cones
that feed nothing else. From this count it writes the patch for the layout
and the frozen items and goals of the ECO's sign-off configuration
(``make eco1-config``), and the build fails when they differ from the count.

``make eco1-route`` runs ``flow/hosur_ldpc/eco1.tcl`` on the routed 1.0 top
database:

1. Lock every start cell, take the fillers out, open an incremental global
   route, copy the cones in and rewire the data pins of the changed
   registers and the enable of the clock gate.
2. Sweep the start cells that then drive nothing, and fail unless they are
   exactly the counted ones. Set every remaining start cell and every
   untouched net dont_touch.
3. Place each new cell at the mean of the start pins that it reaches and
   legalize it in the free sites of the east strip beside
   ``engine_counters``.
4. Open the wires of every touched net, close the incremental global route,
   lay the fillers back and route in detail.
5. Repair only the touched paths on extracted wires. Start cells and nets
   stay dont_touch, so repair can only size new cells and add buffers.
6. Mend the router's markers, give the start cells their placement status
   back, and save the database, DEF, netlists and SPEF.

``make eco1-gds`` merges the GDS with that of the 1.0 engine,
``make eco1-views`` writes the LEF, a Liberty view per corner and the SDC,
and ``make eco1-equiv`` compares the routed netlist with the patched RTL.

Cells added and removed
-----------------------

The count of ``scripts/eco_cones.py`` gives the size of the ECO.

==============================================================  =====
Item                                                            Count
==============================================================  =====
Changed register bits (1,024 counter bits and ``reply_error``)  1,025
Changed clock gate enables                                      1
Cells of the patched cones, all added                           2,222
Cells of the routed 1.0 cones                                   1,926
Of these, cells that feed nothing else, removed                 1,781
Cone start pins                                                 1,199
Nets opened (1,336 start nets and 2,222 new nets)               3,558
==============================================================  =====

The cones of the synthesized 1.0 netlist hold 1,845 cells, of which 1,703
feed nothing else. The 78 cells more that the routed netlist removes are
repair buffers of the 1.0 layout (22 hold, 31 load_slew and 25 rebuffer).

Frozen items and goals
----------------------

The ``[frozen]`` table of the ECO's sign-off configuration starts from the
DEF of the routed 1.0 top and keeps its ports, pins, pin order, outline,
clock tree and placement. The 1,781 removed start cells are listed by name
as exceptions, with the reason that the ECO replaces their cones. The goals
are set from the count before the first ECO sign-off run and are never
loosened.

=================  =====  ========================================================
Figure             Max    Derivation
=================  =====  ========================================================
``cells_added``    2,445  2,222 and a tenth more for the buffers of repair
``cells_removed``  1,781  The removed start cells of the count
``cells_moved``    0      Every start cell is locked
``cells_resized``  0      Every start cell is dont_touch
``nets_rerouted``  7,116  Twice the 3,558 nets opened, since the router may move a
                          neighbor's wire to make way for each
=================  =====  ========================================================

The configuration includes the locked limits of the top unchanged, as the
1.0 configuration does, reads ``designs/hosur_ldpc_eco1.json`` and runs the
patched cluster testbench.

The ECO configuration keeps all eleven runs of the 1.0 cluster testbench and
adds ``test=counter_clear,seed=10``, twelve runs in all, which is the most
that sign-off takes of a testbench. The twelve took 35.9 s together in the
first whole sign-off of the ECO top (run E1), against the 40 s that
sign-off allows, so no 1.0 run is left out. The counter_clear run clears
every counter in traffic, places a clear in each core cycle from three
before to three after a status event of the same engine and of another
engine, clears in the first APB cycle after each reset, and cuts a clearing
write with a core reset and with an APB reset at their minimum lengths.

The project's own checks run on the ECO top as on the 1.0 top
(``make eco1-check``): flat timing with the eight engines in both modes at SS
and FF, scan shift through every chain, four-state reset on the RTL and the
routed netlist, targets, memory vias and drop. ``make signoff`` builds and
signs off the engine, the 1.0 top and the ECO top, and ``make handoff``
writes the 1.1 views beside those of 1.0.

ECO 2: spare cells and input-chain trim
=======================================

Release 1.2 places spare cells in the engine and in the top, so that later
fixes can be made in metal alone, and shortens the hold chains on the top's
stream inputs. Its function, ports, registers and pins are those of release
1.1, and no RTL, testbench or test case changes. Both levels are made as
ECOs on routed databases, beside the released stages, which make still
rebuilds to the hand-off files of releases 1.0 and 1.1. Engine 1.2 starts
from the routed 1.0 engine, and top 1.2 from the routed 1.1 top (commit
d44f7c8) with the engine 1.2 views.

Neither released level has a spare cell, so every fix up to release 1.1
changed the base layers. The revision also takes three known weaknesses of
the released levels at their causes:

* The stream inputs carry hold chains about twice as long as the fast
  corner needs, because hold was repaired on the global route's longer
  clock estimate (run R8). About four of the eight buffers on each of the
  258 used stream inputs can go.
* The engine's route-stage SPEF, which flat timing and the engine's views
  read, comes from the router's extraction, which leaves out the vias'
  resistance. It reads 4.2 ps less setup and 2.5 ps more hold than sign-off
  (run R7).
* The slow view of the top asks 6.3 ps more setup at ``m_axis_tready`` than
  its layout needs (run V1). The cause is the timing model's writer, which times every input check with each output loaded to its driver's capacitance limit and ignores the constraints' 10 fF load. ``m_axis_tdata[22]`` is an output that the collector also reads, so its slow transition at 184 fF reached a gate on the way to ``u_collector.event_iterations[3]`` and raised that flop's setup time by 5.5 ps.

Spare cells
-----------

Every spare group holds the same 15 cells:

========  =======================  =====  ==========
Kind      Cell                     Count  Area (um2)
========  =======================  =====  ==========
``inv``   ``INVx1_ASAP7_75t_R``    4      0.175
``nand``  ``NAND2x1_ASAP7_75t_R``  2      0.175
``nor``   ``NOR2x1_ASAP7_75t_R``   2      0.175
``aoi``   ``AOI21x1_ASAP7_75t_R``  1      0.117
``oai``   ``OAI21x1_ASAP7_75t_R``  1      0.117
``xor``   ``XOR2x1_ASAP7_75t_R``   1      0.175
``flop``  ``SDFHx1_ASAP7_75t_R``   2      0.729
``tie``   ``TIELOx1_ASAP7_75t_R``  2      0.087
Group                              15     1.750
========  =======================  =====  ==========

The mix serves a fix of about 20 gates and a few flops in any unit. A spare
is named ``spare_<group>_<kind><index>``, with the index counted from 0
within its kind (``spare_lane3a_nand1``, ``spare_lane3a_flop0``,
``spare_lane3a_tie0``). Tie cell 0 holds every input of the gates low
through net ``spare_<group>_low0``, and tie cell 1 holds the flops' D, SI,
SE and CLK low through net ``spare_<group>_low1``. The outputs stay
open. The spare cells, their tie cells and their tie nets are dont_touch.
With SI, SE and CLK tied, the spare flops are on no scan chain and on no
clock tree, so the clock tree of the start layout is unchanged.

The spares are drawn in RVT because they idle until a fix. From the typical
Liberty, averaged over the input states, a group leaks 1.6 nW in RVT and
15.4 nW in LVT. The engine's 30 groups thus add 0.05 uW, which fits in the
0.1 uW between release 1.1's 78.6899 mW and the engine's power goal of
78.69 mW, where LVT spares (0.46 uW) would not. In the kit's delay tables
these RVT cells are about a quarter slower than their LVT versions, which a
fix on a critical path must allow for. The flows read the RVT views only in
the ECO 2 stages and checks.

======  ==============================  ==========================================  =====
Level   Groups                          Placed at                                   Count
======  ==============================  ==========================================  =====
Engine  ``lane0a``, ``lane0b`` to       The logic of each lane, two per lane        24
        ``lane11a``, ``lane11b``
Engine  ``check0`` to ``check3``        The four quadrants of ``syndrome_file``     4
Engine  ``control0``, ``control1``      ``engine_ctrl`` and the load and unload     2
                                        units
Top     ``dispatch0`` to ``dispatch3``  The dispatcher, west strip                  4
Top     ``collect0`` to ``collect3``    The collector, east strip                   4
Top     ``apb0``, ``apb1``              The APB block, south end of the east strip  2
Top     ``counters0``, ``counters1``    ``engine_counters``, east strip             2
======  ==============================  ==========================================  =====

Each engine holds 30 groups, 450 cells and 52.5 um2 of spares, and the top
12 groups, 180 cells and 21.0 um2 outside the engines. Each group is
legalized at the centroid of its unit's cells, found by instance name. The
two groups of a lane stand one below and one above its centroid.

The scan check skips exactly the flops on the spare list that the spare-cell
report writes, and still fails on any other flop off a chain. A fix that
uses a spare flop must stitch it into its unit's scan chain in the same
metal change, and the flop then leaves the spare list.

Method
------

``make eco2-engine-route`` runs ``flow/ldpc_engine/eco2.tcl`` on the routed
1.0 engine database. It locks every start cell and puts each spare in the
nearest free site where the cell's own metal and a way to each tied pin stay
clear of the start wires. It then puts back every start filler that no spare
covers, fills the rest, and routes the tie nets with every start wire held
as special wiring, since the router otherwise moves neighbouring wires, the
clock tree's among them, however they are marked. The stage stops on a
router violation or a wiring fault, and on any start net or cell that
differs from the start DEF. It repairs and resizes nothing. The engine 1.2 SPEF comes from the
extraction below, and the released view script writes the LEF and Liberty
views from it. The LEF must keep the 1.0 engine's pins and obstructions.

The engine keeps every hold buffer. Its flow repairs hold at the memories'
clock pins with 15 ps beyond the constraints' 8 ps uncertainty, because the
memory model is typical-only, and most of the 5,705 hold buffers of an
engine sit within one buffer of that margin. A trim down to +3 ps would
spend that allowance and recover little else.

``make eco2-top-trim`` runs a timing-only pass
(``flow/hosur_ldpc/eco2_trim.tcl``) on the routed 1.1 top with the engine
1.2 views, at FF and SS in func and shift mode, on the extraction below.
Each session loads one corner and reads the wires before the constraints,
as sign-off does, since otherwise the port budgets take another reference
register. On each stream input it removes the longest run of consecutive
hold buffers of one load whose delay, edge by edge, fits within the
input's worst hold slack less 5 ps. That is the +3 ps that each
stream-input path must keep at sign-off, and 2 ps for the rerouted wire.
The first cell on each port's net stays, so that no long port wire is
routed again.
``make eco2-config`` writes the list into the top's sign-off configuration
before the layout, and ``make eco2-config-check`` fails when the
configuration differs from what the pass gives.

``make eco2-top-route`` then runs ``flow/hosur_ldpc/eco2.tcl`` on the routed
1.1 top database:

1. Lock every start cell and take the fillers out.
2. Remove the listed buffers and join the loads of each to its input net.
   The stage stops if a listed cell is missing or is not a one-input buffer,
   and if its removals differ from the list.
3. Place the 12 spare groups in free sites of the strips.
4. Route and fill as the engine stage does, with the same stops.

The top stage repairs nothing. Its GDS holds the engine 1.2 layout, and its
views are written without the cause of the slow view's miss.

Extraction
----------

Every SPEF of release 1.2 comes from ``scripts/extract_rc.tcl``, which runs
in OpenROAD outside the router. It reads the LEFs and the routed DEF, gives
each cut layer the platform's via resistance and extracts with the
platform's rules. The router's own extraction leaves the cuts out (run R7),
and OpenROAD cannot read the router's newer database, hence the DEF. On the
routed 1.0 engine it gives sign-off's SS parasitics net for net.

``make eco2-engine-correlation`` times the engine 1.2 netlist on this SPEF
and compares the result with sign-off's timing on the worst 100 setup and
the worst 100 hold endpoints of each corner (SS, TT and FF, func mode).
It fails on any difference above 1 ps that is not listed with its cause.
Its self-test runs the same comparison on the router-extracted SPEF of the
1.0 engine, which must fail. Flat timing of the 1.2 top reads the engine 1.2
SPEF.

Margins and goals
-----------------

Setup at SS may lose at most 2 ps against release 1.1's sign-off, and hold
at FF must keep +3 ps, in both modes:

======  =====  ===============  ==========  =================
Level   Mode   Setup at SS      Hold at FF  Release 1.1 setup
======  =====  ===============  ==========  =================
Engine  func   >= +16.09 ps     >= +3 ps    +18.09 ps
Engine  shift  >= +4,307.09 ps  >= +3 ps    +4,309.09 ps
Top     func   >= +21.35 ps     >= +3 ps    +23.35 ps
Top     shift  >= +2,167.35 ps  >= +3 ps    +2,169.35 ps
======  =====  ===============  ==========  =================

Flat timing of the 1.2 top with its eight 1.2 engines must give at least
+10 ps of setup and +3 ps of hold in both modes at SS and FF. It counts the
port budgets from the register that the top's own timing takes as its mean
clock arrival, as sign-off does with the engines as macros. The engine's
utilization stays within 2 points of 62%.

The ``[frozen]`` table of each configuration keeps ports, pins, pin order,
outline, clock tree and placement. The engine's starts from the routed 1.0
engine DEF with no exception. The top's starts from the routed 1.1 top DEF
and lists the removed buffers by name as exceptions, written from the pass.
Power must stay at or below release 1.1's figure. It is no goal of the
release beyond that, since the trim saves well under 1% of the cluster's
656.6 mW at the workload.

=================  ======  ======================  ==================================================
Figure             Engine  Top                     Derivation
=================  ======  ======================  ==================================================
``cells_added``    495     198                     Spare cells and expected repair cells, and a tenth
                                                   more
``cells_removed``  0       934                     The list of the timing-only pass
``cells_moved``    0       0                       Every start cell is locked
``cells_resized``  0       0                       No start cell is sized
``nets_rerouted``  1,920   2,462                   Twice the estimate
``power_mw``       78.69   656.55                  Release 1.1's figure
=================  ======  ======================  ==================================================

The estimate was written before the first ECO 2 layout, from the pass, the
spare plan and the per-instance power of release 1.1's sign-off:

=======================  ==================  ========================
Item                     Engine              Top
=======================  ==================  ========================
Cells removed            0                   934
Spare cells added        450                 180
Repair cells expected    0                   0
Nets rerouted            960                 1,231
Power at the workload    78.6900 mW          656.01 mW
=======================  ==================  ========================

The engine's nets are its 60 tie nets and up to two neighbors for each of
the 450 new cells. Sign-off counts a net as rerouted when it is gone, new or wired otherwise, so the top's are the 934 nets that the removed buffers drove, the 24 tie nets, and the 257 opened input nets with ECO 1's share of rewired neighbours (1,415 for 1,336 opened). The top's power is release 1.1's less the 0.539 mW that the removed buffers drew in its sign-off, with 0.02 uW of spare leakage.

Sign-off and checks
-------------------

Both configurations include the locked limits unchanged, and the top's
reads the ECO 1 design and bench. The equivalence checker proves each 1.2
netlist equal to its level's RTL, the top's with the ECO 1 patch, with the
spare cells seen as unconnected logic.

``make eco2-check`` runs the project's own checks on both 1.2 levels as on
1.0 and 1.1, with flat timing at the bounds above. ``make eco2-spare-report``
counts the spares by kind and group and fails on an input off a tie net, a
connected output or a spare on a chain. ``make eco2-scan-shift`` shifts
through every chain with the spare lists, and its self-test on a
spare-named flop that is not on the list must fail. ``make check-manifests``
rebuilds the hand-off files of releases 1.0 and 1.1 and compares them with
their manifests. Run E3 records the ECO and run E4 the release.

ECO 3: sector error bit in metal
================================

Release 1.3 adds a sector error bit to the status word, so that the host can
pass or retire a sector on one bit. Bit 27 of the status beat is 1 when
decoding ended with a nonzero syndrome (bit 24 low), when the computed CRC
differs from the stored CRC (bit 25) or when a framing error was seen
(bit 26), and 0 otherwise. Bits 31:28 stay 0. Data beats are unchanged,
because bit 27 of a data beat is a data bit. Counters, registers,
handshakes and resets are those of release 1.2. You find the field in the
HOSUR-LDPC interface, section Status word.

Release 1.3 is a metal-only revision of the top, made on the routed 1.2 top
with the spare cells that release 1.2 placed beside the collector. The
engine stays at release 1.2, with the same GDS, abstract and views. It is
the first use of the spares and the first layout whose base layers are
frozen.

Tap point
---------

The RTL change is ``eco/eco3_rtl.patch``, a patch of ``collector.sv`` on
top of ECO 1's patch. ``make eco3-sources`` applies it to a copy under
``build/eco3/``. The flag ``sector_error`` is formed as
``!word_zero || crc_error || word_framing`` and takes bit 27 of
``status_beat``. It therefore enters the next state of the beat register
``gen_data[27]`` at the status load, where the CRC compare is final. A
later tap would be wrong. The CRC unit clears as the status beat leaves
``gen_data``, and under back-pressure the output register loads the status
beat from the skid register a cycle or more later, so a flag formed there
from the live compare would mark clean sectors as bad. The netlist change
sits in the same register's next state, so that equivalence compares like
with like.

``flow/eco3/tap.tcl`` finds the nets in the routed 1.2 netlist by query
from the named registers:

======================  =================================================================
Net                     Tap
======================  =================================================================
``_11244_``             D of ``gen_data[27]``, from its AO32 load gate
``_05049_``             QN of ``word_zero``, the inverted zero flag
``_05050_``             QN of ``word_framing``, the inverted framing flag
``_11164_``             CRC input of the load gate of ``gen_data[25]``
``net7734``             Status load input of the load gate of ``gen_data[24]``
======================  =================================================================

Note that ``_11164_`` carries ``crc_error`` OR NOT status load. It equals
``crc_error`` whenever the status beat loads, which is the only cycle in
which the new logic acts.

Spare cells and logic
---------------------

The tap script takes the spare group nearest to the register and the first
free cell of each kind in it. That group is ``collect1`` in the east strip,
centred at (760.9, 252.8) um and 18.1 um from the register. Its cells are
RVT and stay where release 1.2 placed them.

========================  =======  ==========================  ==========================
Cell                      Type     Inputs                      Output
========================  =======  ==========================  ==========================
``spare_collect1_nor0``   NOR2x1   ``_05049_``, ``_11164_``    ``eco3_zero_crc_clean``
``spare_collect1_nand0``  NAND2x1  ``eco3_zero_crc_clean``,    ``eco3_sector_error``
                                   ``_05050_``
``spare_collect1_aoi0``   AOI21x1  ``net7734`` AND             ``eco3_status_data27_n``
                                   ``eco3_sector_error``,
                                   ``_11244_``
``spare_collect1_inv0``   INVx1    ``eco3_status_data27_n``    ``eco3_status_data27``
========================  =======  ==========================  ==========================

The NOR2 gives 1 when the syndrome is zero and the CRC is clean, and the
NAND2 turns this and the inverted framing flag into the sector error. The
AOI21 ANDs the sector error with the status load, ORs the old D and
inverts, and the inverter restores the polarity. The inverter's output
``eco3_status_data27`` is the new D of ``gen_data[27]``, which thus loads
the old next state OR (status load AND sector error). No spare flop is
used, so the scan chains are unchanged. The used cells leave the spare
list, and ``collect1`` keeps three INVx1, one NAND2x1, one NOR2x1, its
OAI21x1, its XOR2x1 and both SDFHx1 free. The other 41 groups are not
touched.

Ten nets change:

* ``_11244_``, which now drives the AOI21 instead of the register
* ``_05049_``, ``_05050_``, ``_11164_`` and ``net7734``, which each gain a
  load
* ``spare_collect1_low0``, the group's gate tie net, which loses the used
  inputs
* the four new nets ``eco3_zero_crc_clean``, ``eco3_sector_error``,
  ``eco3_status_data27_n`` and ``eco3_status_data27``

Estimate
--------

The estimate was made and the goals written before the first layout
(``make eco3-estimate``, ``make eco3-config``, run E5). A timing-only pass
(``flow/hosur_ldpc/eco3_estimate.tcl``) makes the change on the routed 1.2
top and times it at SS and FF in both modes. Every other net keeps its
extracted wire. ``scripts/eco3_estimate_spef.py`` estimates each changed
net from its pins as 1.5 times the Manhattan distance plus 2 um of M2
(46.2 ohm and 0.185 fF per um) with a V1 of 17.2 ohm at each end. The pass
covers the new paths and every existing path through a net that gains a
load.

Each changed path must clear its floor by a guard of 10 ps. That is five
times the 1.93 ps by which ECO 2's routed trim fell short of its own
timing-only pass (run E3), because here every changed net is routed anew.
``scripts/eco3_config.py`` fails when a path falls short. The worst path
through each net, in ps:

==========================  ===============  ===============  ===========
Net                         Setup, SS func   Setup, SS shift  Hold, FF
==========================  ===============  ===============  ===========
``_11244_``                 +90.56           +4,381.56        +76.14
``_05049_``                 +365.65          +4,656.65        +29.07
``_05050_``                 +403.41          +4,694.41        +28.79
``_11164_``                 +103.68          +4,394.68        +61.15
``net7734``                 +155.05          +4,446.05        +87.72
``eco3_zero_crc_clean``     +103.68          +4,394.68        +80.24
``eco3_sector_error``       +103.68          +4,394.68        +73.15
``eco3_status_data27_n``    +90.56           +4,381.56        +73.15
``eco3_status_data27``      +90.56           +4,381.56        +73.15
Floor                       +26.81           +2,179.88        +3.00
Floor and guard             +36.81           +2,189.88        +13.00
==========================  ===============  ===============  ===========

Hold is the same in both modes. The tie net ``spare_collect1_low0`` has no
timed path. The worst setup path is bit 27's D, and the worst hold path runs
from the QN of ``word_framing`` to a scan input.

The power estimate adds the new wires and pins at the activity of release
1.2's sign-off, at TT and 0.7 V. The spares' own switching is taken equal to
that of the net each drives. Coupling to neighbouring nets is counted at
ECO 2's measured 0.065 fF per um of new wire and 0.092 uW per fF.

==========================  ==================  ========  ========
Net                         Toggles per second  Added fF  uW
==========================  ==================  ========  ========
``_11244_``                 2.285e8             2.74      0.154
``_05049_``                 0                   4.17      0.000
``_05050_``                 0                   4.55      0.000
``_11164_``                 6.319e6             1.73      0.003
``net7734``                 6.319e6             4.18      0.006
``spare_collect1_low0``     0                   0.00      0.000
``eco3_zero_crc_clean``     6.319e6             1.40      0.004
``eco3_sector_error``       6.319e6             1.55      0.005
``eco3_status_data27_n``    2.349e8             1.61      0.185
``eco3_status_data27``      2.349e8             5.75      0.661
Coupling of 104.5 um                                      0.622
Total                                                     1.641
==========================  ==================  ========  ========

Margins and goals
-----------------

Setup at SS may lose at most 2 ps against release 1.2's sign-off, and hold
at FF must keep +3 ps, in both modes:

=====  =================  ==========  =================
Mode   Setup at SS        Hold at FF  Release 1.2 setup
=====  =================  ==========  =================
func   >= +26.808 ps      >= +3 ps    +28.808 ps
shift  >= +2,179.882 ps   >= +3 ps    +2,181.882 ps
=====  =================  ==========  =================

Flat timing of the 1.3 top with its eight 1.2 engines must give at least
+10 ps of setup and +3 ps of hold in both modes at SS and FF.

The ``[frozen]`` table starts from the DEF of the routed 1.2 top and keeps
ports, pins, pin order, outline, clock tree, placement and base layers. It
also keeps V7, M8, V8 and M9, the power-only layers above the signal stack.
It has no exception. The goals were written from the estimate and are never
loosened. ECO 2's engine power goal was set at the previous figure and left
nothing for the change's own wires, so this goal counts them.

=================  ==========  ==========================================================
Figure             Max         Derivation
=================  ==========  ==========================================================
``cells_added``    0           The change uses placed spares
``cells_removed``  0           No cell is removed
``cells_moved``    0           No cell is moved
``cells_resized``  0           No cell is sized
``nets_rerouted``  20          Twice the 10 changed nets
``power_mw``       655.969239  Release 1.2's 655.959239 mW and the greater of twice the
                               estimate (3.3 uW) and 0.01 mW
=================  ==========  ==========================================================

Layout
------

``make eco3-top-route`` runs ``flow/hosur_ldpc/eco3.tcl`` on the routed 1.2
top database:

1. Find the tap nets and the spares by query, and stop unless the changed
   nets are those of the sign-off configuration.
2. Move each used input from the tie net to its new net, connect the
   outputs and move the D pin of ``gen_data[27]`` to the inverter.
3. Destroy the wires of the changed nets and hold every other routed net's
   wires as special wiring. Shapes of nets with the clock tree's
   non-default rule are drawn wider by the rule's extra spacing.
4. Route the 10 nets and check antennas. A violation may be repaired by a
   metal bridge only.
5. Give the held nets their wires back, check the rules, and compare every
   start net and cell with the start layout. The stage stops on any
   difference outside the list of changed nets.

The clock shapes are widened because the router keeps only its plain
spacing from special wiring. A first run without them put a rerouted net on
the track beside a clock net, inside the clock rule's double spacing. The
stage moves, adds, removes and resizes no cell and changes no filler.

After the stage, ``scripts/eco3_compare_def.py`` compares the start and
final DEFs and fails on any other changed net or any changed cell. Its
self-test must first catch seven faulty DEFs.
``make eco3-top-gds`` merges the GDS with engine 1.2's, the SPEF comes from
the extraction with via resistance, and ``make eco3-top-views`` writes the
1.3 views by release 1.2's script.

The layout of run E5:

===========================  ================================
Figure                       Result
===========================  ================================
Router violations            0
Antenna violations           0
New wire                     113 um (M2 20, M3 40, M4 46, M5 6)
Changed nets routed          10
Other start nets changed     0
Cells changed                0
Wall time                    24 s
===========================  ================================

``make eco3-top-timing`` times the layout on its extraction and sets it
beside the estimate (run E5). Setup at SS of the paths through the new cells came
out 47 to 68 ps above the estimate (bit 27's D at +149.63 ps in func). The
worst path through ``net7734`` ends at ``gen_data[39]`` and gains only a
pin load, and it came out 3.1 ps below its estimate. Hold at FF came out
0.7 to 26 ps below the estimate, because the estimate's pessimistic wire
resistance added delay, which favours hold. The lowest routed hold on a
changed path is +25.74 ps (QN of ``word_zero``). Hold at the stream inputs
stays at +3.8 ps. The equivalence checker finds the 1.3 netlist equal to
the RTL with the ECO 1 and ECO 3 patches (``make eco3-top-equiv``).

Not covered
-----------

The model and every test case file stay as released, and the released
status files hold bit 27 at 0. The cluster testbench therefore leaves bit
27 out of the file comparison and checks it on every status beat against
the expected bits 24 to 26. No counter counts sector errors. The guard of
the estimate bounds a loss of setup only. Hold can come out well below an
estimate made with pessimistic wires, and this change passed on its
margin. Run E5 records the ECO and run E6 the release.

ECO 4: power recovery in the engine
===================================

ECO 4 was planned as release 1.4, which would recover switching and
internal power in the engine by resizing cells in place on the routed
engine 1.2. Function, ports, registers, pins and every case file would stay
as in release 1.3, and the top would be the routed 1.3 top with eight
resized engines. The plan stops after its estimate when the saving falls
below 1% of engine 1.2's power. It did, at 0.707 mW against 0.79 mW, so
release 1.3 stays the newest release and no 1.4 level exists (run E7).

Power of engine 1.2
-------------------

Engine 1.2 draws 78.69 mW at TT (0.7 V) with the activity of its sign-off's
workload run. ``make eco4-breakdown`` splits sign-off's figure by group, by
unit and by cell type. The integration notes give the tables, and run E7
the rules behind them.

====================================  ========  =======
Group                                 mW        Share
====================================  ========  =======
Record memories, Liberty              24.85     31.6%
Record memories, assumed 1.5 mW each  9.00      11.4%
Registers                             25.18     32.0%
Clock tree and clock gate             8.04      10.2%
Hold buffers                          2.38      3.0%
Other logic and repair buffers        9.24      11.7%
Total                                 78.69     100%
====================================  ========  =======

Leakage is 0.88 mW of the total, 0.77 mW of it in the memories' model.
Threshold swaps therefore recover almost nothing, and only smaller cells,
which load their drivers less and draw less internal power, can save power
in the logic.

Candidates
----------

A cell may move to a smaller drive of the same function and threshold, with
the same pins and no greater width, keeping its origin and orientation. The
pass leaves alone:

* registers, latches and clock gates, whose clock pins belong to the tree
* every other cell of the clock network traced from ``core_clk``
* the record memories, the spare cells and their tie cells, and tap, tie,
  filler and decap cells
* every cell with a pin on a net of a port cone, from an input port to the
  first registers or from the last registers to an output port, the other
  sinks of such a net included, so that the engine's views and the top's
  port budgets stay those of release 1.2

The stage would reroute every net on a swapped cell's pins, so the rules
apply to those nets, not only to the cell:

* Every path through any net on the cell's pins, the driver's other sinks
  included, keeps at least +40 ps of setup at SS in func. That is about 6%
  of the period and more than twice the engine's worst slack of +17.8 ps,
  so paths below +40 ps keep all their cells and wires.
* Every path through a rerouted net, or through a net with coupling
  capacitance to one in the extraction, keeps an estimated hold of at least
  +5 ps at FF in both modes, a guard of 2 ps over the margin. Scan hops from
  a register's QN are among them.
* No slew or capacitance limit breaks at SS, TT or FF.

Setup is estimated on the longest pin access, which adds 1.5 times the move
of each swapped pin's centre plus 2 um of M2 and two V1 vias at that pin.
Hold is estimated on the shortest, which takes every coupling capacitor off
the rerouted nets and off their neighbours' side.

Estimate
--------

``make eco4-estimate`` runs the pass on the routed 1.2 engine and its
extraction with via resistance. Every candidate starts at its smallest size.
Each round times the engine with the swaps at SS and FF in both modes and at
TT for the limits, and takes power at TT. A cell whose net misses a floor
grows one size, or keeps its start size once none is left, and the pass ends
with a round that finds no miss. ``make eco4-estimate-report`` writes the
tables of run E7.

=================================  ==============  ==============
Figure                             Every size      Flow's sizes
=================================  ==============  ==============
Candidates                         19,082          3,850
Swaps after the last round         11,203          3,271
Nets rerouted                      21,344          4,948
Nets beside them                   33,598          38,100
Saving at TT                       0.707 mW        0.386 mW
Share of engine 1.2's power        0.90%           0.49%
Saving with no floor kept          1.077 mW        0.409 mW
=================================  ==============  ==============

The plan allows every size of a function. The flow never places the x1p and
xp sizes, and the second column shows what the sizes of the layout give.
Every rerouted net keeps at least +40.41 ps of setup at SS in func, and
every rerouted or neighbouring net at least +5.14 ps of hold at FF in both
modes. Run E7 gives the swaps by cell and by unit and the slack of each group
of nets. The list itself, 11,203 cells, is written by ``make eco4-estimate``
into the build folder.

Stop rule
---------

If the estimated saving is below 1% of engine 1.2's power (0.79 mW), the job
stops after the estimate, and its record gives the breakdown and the reason.
The estimate gave 0.707 mW. The floors, not the candidate list, set this
figure, since the candidates at their smallest sizes would save 1.077 mW but
break 17,908 setup floors and 47,806 slew and capacitance checks. ECO 4
therefore ends at the estimate. Engine 1.2's power goal stays open on its
listed row.

Had the estimate passed, release 1.4 would have gone on as follows. Engine
1.4 would keep engine 1.2's worst setup less 2 ps at SS and +3 ps of hold at
FF in each mode, and its ``[frozen]`` table would keep ports, pins, pin
order, outline, clock tree, placement and logic from the routed 1.2 engine,
with goals of no cell added, removed or moved, the listed count resized,
twice the estimate's nets rerouted, and power at most engine 1.2's figure
less half the estimated saving. A scripted stage would swap the listed
cells by query, fill the freed sites, reroute only the nets on the swapped
cells' pins with every other wire held as special wiring, and repair
antennas by layer changes only. The top would be the routed 1.3 top with the
1.4 engines, its goals allowing no change and power at most the 1.3 top's
figure less eight times half the saving.

The estimate showed one gap in the setup rule. The timer passes a gate's
worst input slew to its output, so a swap can slow a path that touches no
rerouted net through a slower slew on another input of a gate on that path.
In the estimate, 288 nets whose paths stay below +40 ps lost more than 0.5 ps
this way, up to 5.8 ps (run E7). The engine's worst path fell from +17.98 to
+16.74 ps in the pass, still above the margin of engine 1.2's worst less
2 ps. A later resizing change must bound every path below its floor, not
only the nets on the swapped cells' pins.
