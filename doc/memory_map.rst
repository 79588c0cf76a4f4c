=====================
HOSUR-LDPC memory map
=====================

Each engine keeps one 64-bit record for every symbol of its codeword, 3,456
records or 221,184 bits. The records are split into two sets, one for even
and one for odd words, so that the write-back of one word never meets the
read of the next (see the HOSUR-LDPC specification, section Record memory).
A bank is one lane of one set, which gives 24 banks of 144 words at 12 lanes.
The memory release withdrew fakeram_256x64, on which the engine was first
planned at 8 lanes, and the banks now sit on fakeram7_256x256.

Banks before and after
======================

=================================  =========================  ==========================================
Item                               Before                     After
=================================  =========================  ==========================================
Lanes                              8                          12
Banks per engine                   16 (8 lanes x 2 sets)      24 (12 lanes x 2 sets)
Shape of a bank                    one fakeram_256x64         one 64-bit quarter of a fakeram7_256x256
Words used per bank                216 of 256                 144 of 256
Macros per engine                  16                         6
Macro size                         16.720 x 42.000 um         33.250 x 84.000 um
Macro area per engine              16 x 702.2 = 11,236 um2    6 x 2,793.0 = 16,758 um2
Signal pins per macro              139                        523
Signal pins per engine             2,224                      3,138
Macro power per engine (assumed)   16 x 1.5 = 24 mW           6 x 1.5 = 9 mW
Bits used of bits installed        221,184 of 262,144         221,184 of 393,216
=================================  =========================  ==========================================

The macro sizes are the SIZE lines of the LEF views of fakeram_256x64 and
fakeram7_256x256 in the ASAP7 platform. They give 16.720 x 42.000 =
702.24 um2 and 33.250 x 84.000 = 2,793.0 um2, so 11,235.84 um2 for 16 of the
former and 16,758.0 um2 for 6 of the latter. The signal pins of each macro
are ``clk``, ``ce_in``, ``we_in``, ``addr_in[7:0]``, ``wd_in`` and
``rd_out``, the last two as wide as the word. The power figure is the
assumption of 1.5 mW for every 256-word macro.

The macro area grows because 144 words per bank leave 112 of every 256 words
unused, which any 256-word shape would. Two fakeram7_256x32 per bank would
need 48 macros of 351.1 um2 (16,854 um2), eight times the macro power and 48
halos.

Mapping
=======

Word g (0 to 287) holds symbols 12g to 12g + 11, and lane l of it holds
symbol 12g + l. Word g lies in set g mod 2 at address g / 2 (0 to 143).
Lane 4m + k of a set lies in macro m of that set at bits 64k + 63 to 64k.
Addresses 144 to 255 are never used.

=====  =====  =======  ==========
Set    Macro  Lanes    Words
=====  =====  =======  ==========
0      0      0 to 3   even words
0      1      4 to 7   even words
0      2      8 to 11  even words
1      0      0 to 3   odd words
1      1      4 to 7   odd words
1      2      8 to 11  odd words
=====  =====  =======  ==========

Symbol v is thus in set (v / 12) mod 2, address v / 24, macro (v mod 12) / 4
and bits 64k + 63 to 64k with k = v mod 4. The layout of the 64-bit record is
given in the HOSUR-LDPC specification, section Record. Every write sets bit
63 of each record to 0.

Accesses
========

Every access covers whole 256-bit macro words, because the macro has no
write mask.

=================================  ===========  ==============  ==============================================
Access                             Set          Macros          Address
=================================  ===========  ==============  ==============================================
Decode read of word g              g mod 2      all three       g / 2
Write-back of word g               g mod 2      all three       g / 2
Load of group q                    (q/3) mod 2  q mod 3         (q/3) / 2
Unload read of beat k = 3p + f     both         all six         Set 0 at 2p + (f > 0), set 1 at 2p + (f = 2)
=================================  ===========  ==============  ==============================================

A load beat b writes the groups 2b and 2b + 1 of four symbols each, which
always fall in two different macros. The write-back of word g comes nine
cycles after its read, while word g + 9 is read from the other set.

The unload reads both sets once for each of its 192 result beats, each set at
its own address. Beat k (p from 0 to 63, f from 0 to 2) holds symbols 16k to
16k + 15, so it takes 12, 8 or 4 symbols from set 0 and 4, 8 or 12 from set 1
for f = 0, 1 and 2, and every address from 0 to 127 is read. In the table a
comparison counts 1 when it holds and 0 otherwise. A beat whose data arrives
while both registers of the result port hold a beat is read again.

Each macro updates ``rd_out`` at the rising edge of ``clk`` when ``ce_in`` is
high and holds it otherwise. A write returns the word as it was before the
write. The testbenches use a model of the macro with this behavior in which a
write replaces the word. The engine testbench can also make this model reshape
the records written during a load, to reach vote tables that a load never
gives. The engine registers the address at one edge, the
macro samples it at the next, ``rd_out`` is valid 218 ps later (from a
typical-only Liberty view, so an estimate), and the record register takes it
through the set select at the third edge.

The placement of the macros in the engine is given in the HOSUR-LDPC
specification, section Engine outline.
