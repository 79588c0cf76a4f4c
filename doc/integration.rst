============================
HOSUR-LDPC integration notes
============================

``hosur_ldpc`` is a hard block of 776.88 x 523.53 um in ASAP7 that you place
once in the SSD controller. It contains eight hardened ``ldpc_engine`` blocks
in two rows of four, with the cluster logic in a west and an east strip.
Its signal pins lie on the west, east and south edges. It has one supply
domain (VDD and VSS), whose pins are M9 straps fed from bumps above the block,
and it owns every routing layer up to M9 over its outline. The behavior of
the ports is given in the HOSUR-LDPC interface, and the design in the
HOSUR-LDPC specification.

Figures in these notes come from release 1.0, run R10 on commit c9cc727,
which rebuilt both levels from a clean checkout and ran their whole sign-off,
unless another run is named. Release 1.1 changes only the counter registers
and is described in `Release 1.1`_, with its own figures from run E2 on
commit d44f7c8. Release 1.2 adds spare cells and trims the stream inputs'
hold chains, and is described in `Release 1.2`_ with its figures. Everything
else in these notes holds for all three releases. The block is not signed
off. Releases 1.0 and 1.1 end SIGNOFF OPEN at the cluster with one check
open, which is listed in `Open items`_, and SIGNOFF PASS at the engine.

Release 1.1
===========

Release 1.1 makes the 32 counter registers (0x100 to 0x17C) clearable. A
write to a counter now completes with ``apb_pslverr`` low and clears that
counter, where release 1.0 refused it. Its data is ignored. Reads, the
configuration registers and every other register behave as in release 1.0,
and the HOSUR-LDPC interface gives the rule for a status beat that meets a
clearing write. Drivers that wrote to a counter and relied on the refusal
must change.

The change is ECO 1, laid onto the routed 1.0 cluster. Its sign-off keeps
the ports, pin shapes, pin order, outline, clock tree and the place of every
cell of release 1.0, so the outline and pins, clocks, port budgets, resets,
scan chains, power and bump feeds in these notes hold unchanged. It adds
2,345 cells in the east strip beside the counters and removes 1,781 (run E1).

==================================  ==================  ==================
Figure                              Release 1.0 (R10)   Release 1.1 (E2)
==================================  ==================  ==================
Setup slack, sign-off (SS)          +23.3 ps            +23.4 ps
Hold slack, sign-off (FF)           +8.7 ps             +8.7 ps
Flat timing, setup / hold           +13.9 / +7.6 ps     +13.9 / +7.6 ps
Power at the workload               656.5 mW            656.6 mW
Static drop, sign-off               1.280%              1.280%
Placed cells                        26,730              27,294
==================================  ==================  ==================

Take the 1.1 views from ``build/handoff/hosur_ldpc_eco1/`` (see `Hand-off
views`_). They hold the same engine views as release 1.0.

Release 1.3
===========

Release 1.3 sets bit 27 of the status beat to the sector error, which was
0 in releases 1.0 to 1.2. The bit is 1 when decoding ended with a nonzero
syndrome (bit 24 low), when the CRC compare failed (bit 25) or when a
framing error was seen (bit 26), so the host can pass or retire a sector
on one bit (HOSUR-LDPC interface, section Status word). Data beats, bits
31:28 of the status word, counters, registers, handshakes and resets are
those of release 1.2. The change is made in metal alone on the routed 1.2
cluster with four spare cells of group ``collect1``, and the engine stays
at release 1.2 with the same GDS, abstract and views. Ports, pins, outline,
clock tree, placement and the base layers are those of release 1.2, so
every other section of these notes holds for release 1.3. Its figures come
from run E5 on commit 4d0a09f.

==================================  ============================  ============================================
Figure                              Release 1.2 (E4)              Release 1.3 (E5)
==================================  ============================  ============================================
Cluster setup slack, sign-off (SS)  +28.8 ps                      +28.8 ps
Cluster hold slack, sign-off (FF)   +3.8 ps                       +3.8 ps
Flat timing, setup / hold           +19.2 / +3.8 ps               +19.2 / +3.8 ps
Power at the workload, cluster      655.959 mW                    655.960 mW
Static drop, sign-off               1.280%                        1.280%
Spare cells of the cluster in use   0 of 180                      4 of 180
==================================  ============================  ============================================

Spares in use
-------------

Release 1.3 uses ``spare_collect1_nor0``, ``spare_collect1_nand0``,
``spare_collect1_aoi0`` and ``spare_collect1_inv0`` (HOSUR-LDPC
specification, section ECO 3: sector error bit in metal). Group
``collect1`` keeps three inverters, one NAND2, one NOR2, its OAI21, its
XOR2 and both scan flops tied, and the other eleven groups of the cluster
and the 30 groups of the engine are all still tied. The spare-cell report
of the 1.3 cluster (``make eco3-spare-report``) names the used cells with
the nets on their pins, and its list of spares leaves them out.

1.3 views
---------

Take the 1.3 cluster views from ``build/handoff/hosur_ldpc_eco3/``, built
in ``build/eco3/hosur_ldpc/``, with the engine 1.2 set from
``build/handoff/ldpc_engine_eco2/``. The views are written as the 1.2 views
are, with the same output capacitance limit (33.29 fF in the slow view,
33.32 fF in the typical and 33.37 fF in the fast view), and ``make
check-views-eco3`` gives 132 of 132 compared figures in agreement with the
routed 1.3 timing (run E6).

Release 1.2
===========

Release 1.2 keeps the function, ports, registers, pins and outline of
release 1.1. It adds spare cells to every engine and to the cluster, so
that later fixes can be made in metal alone, and it shortens the hold
chains on the stream inputs. Both levels are ECOs on routed layouts, the
engine from the 1.0 engine and the cluster from the 1.1 cluster. Their
sign-off keeps the ports, pin shapes, pin order, outline, clock tree and
the place of every start cell, so the outline and pins, clocks, port
budgets, resets, scan chains, power and bump feeds in these notes hold
unchanged. The figures of release 1.2 come from run E4 on commit
f23324a. Its sign-off ends SIGNOFF OPEN at the engine, on its power goal
(2.9 uW over release 1.1's figure), and SIGNOFF OPEN at the cluster, on the
rule deck and on the engine's open run, both listed in `Open items`_.

==================================  ============================  ============================================
Figure                              Release 1.1 (E2)              Release 1.2 (E4)
==================================  ============================  ============================================
Engine setup slack, sign-off (SS)   +18.1 ps                      +17.8 ps
Engine hold slack, sign-off (FF)    +4.7 ps                       +4.7 ps
Cluster setup slack, sign-off (SS)  +23.4 ps                      +28.8 ps
Cluster hold slack, sign-off (FF)   +8.7 ps                       +3.8 ps
Flat timing, setup / hold           +13.9 / +7.6 ps               +19.2 / +3.8 ps
Hold buffers on the stream inputs   2,107  1,173
Spare cells, engine / cluster       0 / 0                         450 / 180
Power at the workload, engine       78.69 mW                      78.69 mW (78.6928)
Power at the workload, cluster      656.6 mW                      656.0 mW
Static drop, sign-off               1.280%                        1.280%
Placed cells, cluster               27,294                        26,540
==================================  ============================  ============================================

The cluster removes 934 hold buffers from the chains of the 258
used stream inputs (``s_axis_tdata[239:0]``, ``s_axis_tuser``,
``s_axis_tvalid`` and ``s_axis_tlast``). These inputs now keep at least
+3 ps of hold at the fast corner against the budgets' minimum delay of 0,
where release 1.1 kept +42.5 ps. A register of yours that
launches onto ``s_axis`` and is clocked earlier than the cluster's mean
arrival takes the difference off this margin, so check hold at the stream
inputs with your own clock arrival.

Spare cells
-----------

Every group holds four inverters, two NAND2, two NOR2, an AOI21, an OAI21,
an XOR2 and two scan flops (``SDFHx1``), all RVT, with two tie cells that
hold every input low. The outputs are open, and the cells, tie cells and
tie nets are dont_touch. The HOSUR-LDPC specification, section ECO 2: spare
cells and input-chain trim, gives the cells and their names. Engine centers
are in the engine's own coordinates, and each of the eight engines holds
the same 30 groups, placed by its origin and orientation (see `Macros`_).
Each group holds its 15 cells within 8.7 um of the center below in the
engine, where each cell stands clear of the routed wires, and within 2.4 um
at the top. The layout stages print the centers (run E3). The spare-cell report (``make
eco2-spare-report``) lists every cell by name.

=============  =======  ===============================  ================
Group          Level    Region                           Center x, y (um)
=============  =======  ===============================  ================
``lane0a``     Engine   Lane 0                           61.4, 30.5
``lane0b``     Engine   Lane 0                           61.3, 40.7
``lane1a``     Engine   Lane 1                           76.4, 39.6
``lane1b``     Engine   Lane 1                           76.0, 49.1
``lane2a``     Engine   Lane 2                           55.9, 56.9
``lane2b``     Engine   Lane 2                           55.5, 67.3
``lane3a``     Engine   Lane 3                           69.8, 64.9
``lane3b``     Engine   Lane 3                           69.6, 75.0
``lane4a``     Engine   Lane 4                           51.3, 92.9
``lane4b``     Engine   Lane 4                           52.0, 103.4
``lane5a``     Engine   Lane 5                           62.6, 88.4
``lane5b``     Engine   Lane 5                           63.1, 98.5
``lane6a``     Engine   Lane 6                           49.3, 127.2
``lane6b``     Engine   Lane 6                           50.4, 138.2
``lane7a``     Engine   Lane 7                           63.1, 137.1
``lane7b``     Engine   Lane 7                           63.2, 146.9
``lane8a``     Engine   Lane 8                           49.9, 167.8
``lane8b``     Engine   Lane 8                           49.2, 178.9
``lane9a``     Engine   Lane 9                           72.4, 177.7
``lane9b``     Engine   Lane 9                           71.9, 187.4
``lane10a``    Engine   Lane 10                          56.9, 197.8
``lane10b``    Engine   Lane 10                          56.9, 207.5
``lane11a``    Engine   Lane 11                          67.7, 202.2
``lane11b``    Engine   Lane 11                          67.8, 212.4
``check0``     Engine   ``syndrome_file``, quadrant 0    100.5, 81.8
``check1``     Engine   ``syndrome_file``, quadrant 1    120.0, 93.6
``check2``     Engine   ``syndrome_file``, quadrant 2    98.6, 179.7
``check3``     Engine   ``syndrome_file``, quadrant 3    119.9, 165.9
``control0``   Engine   ``engine_ctrl``                  82.1, 144.4
``control1``   Engine   Load and unload units            64.5, 127.0
``dispatch0``  Cluster  Dispatcher, west strip           13.2, 89.1
``dispatch1``  Cluster  Dispatcher, west strip           11.8, 172.8
``dispatch2``  Cluster  Dispatcher, west strip           9.6, 240.7
``dispatch3``  Cluster  Dispatcher, west strip           14.4, 391.7
``collect0``   Cluster  Collector, east strip            750.2, 137.6
``collect1``   Cluster  Collector, east strip            760.9, 252.8
``collect2``   Cluster  Collector, east strip            757.5, 280.1
``collect3``   Cluster  Collector, east strip            749.6, 385.5
``apb0``       Cluster  APB block, east strip            746.3, 2.3
``apb1``       Cluster  APB block, east strip            764.8, 2.4
``counters0``  Cluster  ``engine_counters``, east strip  754.7, 46.9
``counters1``  Cluster  ``engine_counters``, east strip  755.8, 71.9
=============  =======  ===============================  ================

To make a fix in metal, take the spares of the group nearest the logic that
changes, move each input that the fix uses from its tie net to its new net
and connect the output. A fix in the engine changes all eight engines,
because they are one hardened block. A fix that uses a spare flop must
stitch it into the scan chain of its unit in the same metal change. The
flop must then leave the spare list, since the scan check skips every flop
on that list.

1.2 views
---------

Take the 1.2 views from these folders, which ``make handoff`` writes beside
the 1.0 and 1.1 sets (see `Hand-off views`_):

===========  ===================================  ===========================
Set          Hand-off folder                      Built in
===========  ===================================  ===========================
Engine 1.2   ``build/handoff/ldpc_engine_eco2/``  ``build/eco2/ldpc_engine/``
Cluster 1.2  ``build/handoff/hosur_ldpc_eco2/``   ``build/eco2/hosur_ldpc/``
===========  ===================================  ===========================

The cluster set is timed on the engine 1.2 views, so use it with the engine
1.2 set. The engine 1.2 SPEF comes from an extraction that gives every cut
layer the platform's via resistance, as sign-off does, and its Liberty views
are written from that SPEF. The earlier engine sets took the router's
extraction, which leaves the vias out. Timing on the engine 1.2 SPEF agrees
with sign-off within 0.6 ps on the worst 100 setup and hold paths of each
corner, apart from three setup ends at SS where the router's timer reads
OA and AO gates slower than sign-off's (run E3). The 1.2 cluster views are written without
the cause of the slow view's extra 6.3 ps at ``m_axis_tready``, and ``make
check-views`` gives 252 of 252 figures in agreement for the 1.2 sets. They are written
with a capacitance limit on every output of the largest output net under
the constraints' 10 fF load (33.29 fF in the slow view, 33.32 fF in the
typical and 33.37 fF in the fast view), where the earlier views carried each
driver's own limit, so a load of more than about 10 fF on an output shows as
a limit violation in your timing.

Outline and pins
================

==================  ================================================
Item                Value
==================  ================================================
Die                 776.88 x 523.53 um (406,720 um2), origin at the lower left corner
Signal pins         560, none on the north edge
Pin shapes          0.024 um wide, reaching 0.4 um in from the die edge
West and east pins  M4
South pins          M5
Supply pins         VDD and VSS straps on M9 over the whole die (see `Power`_)
==================  ================================================

The tables give the pin centers in um from the die's lower left corner, as
y on the west and east edges and as x on the south edge. Within each bus the
bit index rises with the coordinate. The coordinates are read from the routed
DEF of run R10, and the abstract of the same run has the same shapes.

West edge (x = 0 to 0.4 um):

=========================================  =========  ========  ========
Pins                                       Direction  From y    To y
=========================================  =========  ========  ========
``s_axis_tdata[0:137]``                    in         85.452    254.172
``scan_in[0:7]``, ``scan_in[16:23]``       in         256.428   260.988
``core_rst_n``                             in         261.276
``core_clk``                               in         261.612
``scan_en``                                in         261.900
``scan_in[32]``                            in         262.236
``scan_out[0:7]``, ``scan_out[16:23]``     out        262.524   267.084
``s_axis_tdata[138:255]``                  in         269.388   414.492
``s_axis_tlast``                           in         415.740
``s_axis_tready``                          out        416.940
``s_axis_tuser[0:15]``                     in         418.188   436.812
``s_axis_tvalid``                          in         438.060
=========================================  =========  ========  ========

East edge (x = 776.48 to 776.88 um):

=========================================  =========  ========  ========
Pins                                       Direction  From y    To y
=========================================  =========  ========  ========
``m_axis_tdata[0:65]``                     out        86.124    253.500
``scan_in[8:15]``, ``scan_in[24:31]``      in         256.428   261.420
``scan_out[8:15]``, ``scan_out[24:32]``    out        261.756   267.084
``m_axis_tdata[66:127]``                   out        270.108   429.516
``m_axis_tlast``                           out        432.108
``m_axis_tready``                          in         434.748
``m_axis_tvalid``                          out        437.340
=========================================  =========  ========  ========

South edge (y = 0 to 0.4 um):

=========================================  =========  ========  ========
Pins                                       Direction  From x    To x
=========================================  =========  ========  ========
``apb_clk``                                in         717.180
``apb_rst_n``                              in         717.756
``apb_paddr[0:11]``                        in         718.380   726.012
``apb_penable``                            in         726.588
``apb_prdata[0:31]``                       out        727.212   748.236
``apb_pready``                             out        748.860
``apb_psel``                               in         749.436
``apb_pslverr``                            out        750.060
``apb_pwdata[0:31]``                       in         750.636   772.092
``apb_pwrite``                             in         772.668
``scan_in[33]``                            in         773.292
``scan_out[33]``                           out        774.588
=========================================  =========  ========  ========

Clocks
======

==============  ========================  ===================  ==============  ==========================
Clock           Pin                       Functional mode      Shift mode      Uncertainty, setup / hold
==============  ========================  ===================  ==============  ==========================
``core_clk``    west edge, y = 261.612    0.709 ns (1.41 GHz)  5 ns (200 MHz)  21 ps / 8 ps
``apb_clk``     south edge, x = 717.180   10 ns (100 MHz)      5 ns (200 MHz)  300 ps / 8 ps
==============  ========================  ===================  ==============  ==========================

The two clocks are asynchronous. Only the register handshake and the reset
synchronizers join the domains, and each crossing path is bounded by one
period of the receiving clock, with no hold check.

Both trees start at the cluster's clock pins. The routed clock-tree reports
of run R10 give this insertion delay to the registers outside the engines, in
ps. The reports cover the slow and the fast corner only, and the typical
corner is not measured there.

==============  ======  =========  =====  ========  ======  =====
Clock           Corner  Registers  Mean   Earliest  Latest  Skew
==============  ======  =========  =====  ========  ======  =====
``core_clk``    slow    4,948      517.4  507.9     528.3   20.4
``core_clk``    fast    4,948      326.3  320.8     331.9   11.1
``apb_clk``     slow    136        70.2   69.4      70.7    1.3
``apb_clk``     fast    136        41.1   40.4      41.8    1.4
==============  ======  =========  =====  ========  ======  =====

``core_clk`` reaches the clock pins of the eight engines at 282.4 to 285.2 ps
(slow) and 182.8 to 185.5 ps (fast). With the engines' internal insertion of
205.0 ps (slow) and 137.6 ps (fast) from their timing views, the engines'
registers are clocked 27.2 to 30.1 ps (slow) and 3.1 to 5.8 ps (fast) ahead
of the mean of the registers outside them (same reports).

The port budgets count from the mean clock arrival at the cluster's
registers, not from the clock pin. The constraints take as reference the
register whose arrival lies nearest that mean at every corner. Sign-off
extracts the layout afresh and read these mean arrivals in run R10, in ps:

==============  =====  =====  =====
Clock           SS     TT     FF
==============  =====  =====  =====
``core_clk``    521.9  401.9  333.3
``apb_clk``     71.9   52.9   42.0
==============  =====  =====  =====

For a budget to hold as given, clock the chip's registers at the far end of
a port at the cluster's mean arrival, about 522 ps (SS) after the clock edge
reaches the ``core_clk`` pin. Where your registers are clocked earlier or later, the
difference comes off or adds to the budget. The cluster's port registers lie
within 10.1 ps (slow) and 5.4 ps (fast) of the mean (clock-tree reports of
run R10).

Port budgets
============

Each budget below is the maximum delay outside the cluster, for inputs from
the chip's launching register to the pin and for outputs from the pin to the
chip's capturing register. The minimum delays are 0. The constraints drive the
inputs with BUFx4_ASAP7_75t_L, load the outputs with 10 fF and derate cells
and nets by 5% early and late. Inputs are registered next to their pins and
outputs come from flops.

=========================================  ==========  ============  ============
Ports                                      Clock       Functional    Shift
=========================================  ==========  ============  ============
``s_axis_*``                               core_clk    355 ps        2.5 ns
``m_axis_*``                               core_clk    284 ps        2.0 ns
``apb_p*``                                 apb_clk     4.5 ns        2.25 ns
``scan_in[0:32]``, ``scan_out[0:32]``      core_clk    213 ps        1.5 ns
``scan_in[33]``, ``scan_out[33]``          apb_clk     3.0 ns        1.5 ns
=========================================  ==========  ============  ============

The reset pins have no budget. Their paths to the synchronizers are bounded
by ``set_max_delay -ignore_clock_latency`` of one period of their clock
(709 ps for ``core_rst_n`` and 10 ns for ``apb_rst_n`` in functional mode,
5 ns in shift mode), with no hold check. ``scan_en`` is held by case analysis
(0 in functional mode, 1 in shift mode) and is not timed.

Sign-off met these budgets in run R10 with the worst slacks below, in ps.

==========  =========  ========  =========  ========  =========  ========
Mode        SS setup   SS hold   TT setup   TT hold   FF setup   FF hold
==========  =========  ========  =========  ========  =========  ========
Functional  +23.3      +30.0     +99.2      +17.3     +141.9     +8.7
Shift       +2,169.3   +30.0     +2,245.2   +17.3     +2,287.9   +8.7
==========  =========  ========  =========  ========  =========  ========

The worst setup path runs from ``s_axis_tdata[6]`` into the dispatcher's
input register, through the hold buffers that the fast corner needs there.
Sign-off times the engines by their timing views. Flat timing with all eight
engines' netlists and parasitics (``make flat-timing``, run R10) gives
+13.9 ps of setup at the slow corner and +7.6 ps of hold at the fast corner
in functional mode, and +2,179.1 ps and +7.6 ps in shift mode. These worst
paths lie inside the engines. In functional mode the worst paths across an
engine's boundary have +69.8 ps of setup (slow) and +18.4 ps of hold (fast).

Resets
======

Both resets are active low and asynchronous at their pins. Each passes a
two-stage synchronizer into its domain, and the flops behind it reset
synchronously. The clock of a domain must therefore run while its reset is
asserted.

==============  ======================================  =====================================================
Reset           Minimum length at the pin               Effect when asserted alone
==============  ======================================  =====================================================
``core_rst_n``  72 ``core_clk`` cycles and five         Engines, dispatcher, collector, counters and
                ``apb_clk`` cycles (50 ns at 100 MHz)   configuration return to their reset values, and the
                                                        codewords in the cluster are lost. ``s_axis_tready``
                                                        and ``m_axis_tvalid`` are low, and a codeword partly
                                                        sent on m_axis ends without its status beat. An APB
                                                        access in progress waits for the core.
``apb_rst_n``   4 ``apb_clk`` cycles                    The APB side returns to idle with ``apb_pready`` and
                                                        ``apb_pslverr`` low. Configuration and counters keep
                                                        their values, and both streams go on.
==============  ======================================  =====================================================

At power-up, assert both, which returns everything to its reset value. The
specification sets no order between the two, and either may be asserted alone
at any time. The five ``apb_clk`` cycles of the core reset let the APB side
finish a read capture before the core can answer again. In shift mode 72 core
cycles last 360 ns.

``apb_clk`` may stop between accesses while ``core_clk`` runs, and both
streams and the counters go on. It must run from the setup cycle of an
access to its ``apb_pready``, and while ``apb_rst_n`` is low.

Scan
====

Every flop is a scan flop. The 34 chains each keep to one clock domain and
shift at 200 MHz while ``scan_en`` is high. ``scan_en`` also drives the test
enable of the clock gates, which lets the gated flops shift.

========  =======================================  ===========  ==========  ==============  ==============
Chains    Contents                                 Flops each   Clock       ``scan_in``     ``scan_out``
========  =======================================  ===========  ==========  ==============  ==============
0 to 31   Chain c of engine e is chain 4e + c      2,930        core_clk    west edge for   as ``scan_in``
                                                                            engines 0, 1,
                                                                            4 and 5, east
                                                                            edge for the
                                                                            others
32        The core clock flops outside the         4,948        core_clk    west edge       east edge
          engines, down the west strip and up
          the east
33        The APB side                             136          apb_clk     south edge      south edge
========  =======================================  ===========  ==========  ==============  ==============

The lengths come from the scan shift check on the routed netlist of run R10,
which shifted through all 34 chains and found none that inverts from input to
output. Shift timing is in `Port budgets`_. Because both modes hold
``scan_en`` by case analysis, its change between shift and capture is not
timed. Change it with the clocks stopped or with a margin that your test
program sets.

Power
=====

The cluster has one supply domain with the nets VDD and VSS. Its supply pins
are the M9 straps, 2.0 um wide on a pitch of 6.0 um for each net, VDD and VSS
alternating every 3.0 um across the die and running from y = 1.071 to
522.459 um. M8 carries straps of the same width and pitch at right angles to
them, and M7 carries 0.544 um straps that land on the engines' M6 stripes.

================================  ==============================================  ======
Power at the workload             Value                                           Run
================================  ==============================================  ======
One engine                        78.69 mW                                        R10
Eight engines                     629.5 mW                                        R10
Cells outside the engines         27.0 mW                                         R10
Cluster                           656.5 mW, about 1.6 W/mm2                       R10
================================  ==============================================  ======

The activity comes from the steady window of the cluster testbench's
workload run (2,844.5 to 12,339.4 ns), without glitch power. Each engine
counts at the figure of the engine's sign-off run. The figures are estimates,
because the record memories count with what their Liberty view and the
assumed 1.5 mW per macro give.

Engine 1.2, which releases 1.2 and 1.3 place eight times, draws its power as
follows at TT and the workload activity of its sign-off (``make
eco4-breakdown``, run E7). The memories' rows are estimates for the reason
above, and the memories' leakage, 0.77 mW, is in their Liberty row.

====================================  =======  ========  =======
Group                                 Cells    mW        Share
====================================  =======  ========  =======
Record memories, Liberty              6        24.85     31.6%
Record memories, assumed 1.5 mW each           9.00      11.4%
Registers (clock pins and internal)   11,720   25.18     32.0%
Clock tree buffers and clock gate     301      8.04      10.2%
Hold buffers                          5,705    2.38      3.0%
Other logic and repair buffers        43,595   9.24      11.7%
Total                                 61,327   78.69     100%
====================================  =======  ========  =======

Tap, filler, decap and tie cells and the 450 tied spares draw nothing. By
unit, with the power of a logic cell shared among the units that it feeds:

==========================  =====  ========  =======
Unit                        Lanes  mW        Share
==========================  =====  ========  =======
``u_records``                      42.71     54.3%
``g_lane[*].u_merge``       12     9.11      11.6%
``u_syndrome``                     8.38      10.6%
``g_lane[*].u_candidates``  12     7.52      9.6%
``u_ctrl``                         1.39      1.8%
``u_load``                         0.94      1.2%
``u_unload``                       0.61      0.8%
Clock tree                         8.04      10.2%
==========================  =====  ========  =======

The record memories (33.85 mW) and the SDFHx1 registers (25.07 mW) are the
two largest cell types, and the clock tree's 228 BUFx12f leaf buffers
(6.62 mW) the third. Resizing the engine's logic in place would save at most
0.707 mW, 0.90% of its power, within the engine's timing and slew limits
(HOSUR-LDPC specification, section ECO 4: power recovery in the engine), so
no release changes this figure.

The specification allows a static drop of 3% per rail. It is shared as 1%
inside the engine and 2% in the cluster, since the drops of the two levels
add.

=====================================  =====  ===================  ===================  ======
Static drop                            Share  VDD                  VSS                  Run
=====================================  =====  ===================  ===================  ======
Engine, sign-off                       1%     0.968% (6.78 mV)     0.932% (6.52 mV)     R10
Cluster, sign-off                      2%     1.280% (8.96 mV)     1.278% (8.95 mV)     R10
Cluster, ``make top-ir``               2%     0.626%               0.560%               E8
=====================================  =====  ===================  ===================  ======

The cluster's worst drop lies at the middle of an engine, where the M7 straps
land on the engine's M6 supply pins on the engines' own pitch (run R6).
``make top-ir`` draws each engine's current along its pins in 5.4 um pieces
rather than at their middles, and so reads less.

The cluster's grid must be fed at flip-chip bumps over the whole die:

=================  ============================================================
Bumps              Value
=================  ============================================================
Pitch              40 um, VDD and VSS alternating in a checkerboard
Pad                16 um
Array              20 columns by 13 rows, 260 bumps (130 VDD, 130 VSS)
Centers            x = 8.44 + 40 i um (i = 0 to 19), y = 21.765 + 40 j um (j = 0 to 12)
Net                VDD where i + j is even, VSS where it is odd
=================  ============================================================

Each pad covers two or three M9 straps of its net. At a 60 um pitch the
cells outside the engines saw 8.7 mV (1.2%) of drop, most of the cluster's 2%
share, and at 40 um they see 5.2 mV (0.74%) (run R5). The package must
therefore offer the 40 um pitch over the whole block. The drop analysis holds
each bump at its ideal voltage, and the package's drop comes on top.

Routing layers
==============

The cluster's abstract obstructs M1 to M9 over the whole die. Route no chip
wire over the block on these layers. The supplies reach it from above M9
through the bumps.

==========  ====================================================================
Layer       Use inside the cluster
==========  ====================================================================
M1 to M5    Cells, rails and stripes, and the engines' internal wiring
M6          The engines' pins, wiring and supply stripes, and the cluster's buses
            in each engine's band
M7          The cluster's top signal layer, and power straps onto the engines
M8, M9      Power only
==========  ====================================================================

Each engine routes M1 to M6 and keeps the middle third of its height free of
M6, where the cluster runs its load and result buses. In the cluster's
coordinates these bands lie at y = 85.958 to 170.828 um in the lower row and
y = 352.532 to 437.402 um in the upper row.

Macros
======

=================  ===============  ==================  ===========
Instance           Master           Origin (um)         Orientation
=================  ===============  ==================  ===========
``u_engine_0``     ``ldpc_engine``  22.704, 1.088       R0
``u_engine_1``     ``ldpc_engine``  204.480, 1.088      R0
``u_engine_2``     ``ldpc_engine``  386.256, 1.088      R0
``u_engine_3``     ``ldpc_engine``  568.032, 1.088      R0
``u_engine_4``     ``ldpc_engine``  22.704, 267.662     MX
``u_engine_5``     ``ldpc_engine``  204.480, 267.662    MX
``u_engine_6``     ``ldpc_engine``  386.256, 267.662    MX
``u_engine_7``     ``ldpc_engine``  568.032, 267.662    MX
=================  ===============  ==================  ===========

Each engine is 169.776 x 254.61 um and holds six fakeram7_256x256 record
memories of 33.25 x 84.0 um, 48 in the cluster. The platform gives this
memory a LEF and a typical Liberty view but no layout, and the GDS holds
``fakeram7_256x256`` as an empty cell. Replace it with the memory's layout when
you merge the chip's GDS. Paths into the memories are timed from the
typical view with a 10% derate and are estimates. The record banks and their
mapping are described in the HOSUR-LDPC memory map.

Hand-off views
==============

``make handoff`` gathers the views of each level under
``build/handoff/LEVEL/``, where LEVEL is ``hosur_ldpc`` (release 1.0),
``hosur_ldpc_eco1`` (release 1.1), ``ldpc_engine`` (releases 1.0 and 1.1),
``ldpc_engine_eco2`` and ``hosur_ldpc_eco2`` (release 1.2), or
``hosur_ldpc_eco3`` (release 1.3, with the engine 1.2 set). You need one
of the cluster sets to integrate the block, with the engine set of its
release for flat timing. The files of the later sets keep the names of
the 1.0 set (``hosur_ldpc.gds`` and so on), and their top cells and modules
keep the level's name too. One manifest covers the six sets, and each
release's manifest is kept in runs/. ``make check-manifests`` makes the
files of releases 1.0 to 1.3 again and compares them with their manifests.
The SPEF files of releases 1.2 and 1.3 carry their extraction's date in the
header, so a rebuilt one is compared by its digest without that line, which
runs/spef_undated_1.2.txt and runs/spef_undated_1.3.txt give for the files
that the release runs E4 and E6 handed off.
The SPEF files of the 1.2 and 1.3 sets carry the date of their extraction
in their header, so a rebuilt copy differs from the released one in that
line alone (run E6).

=====================  ==============================================  ==================================================
View                   Content                                         How to read it
=====================  ==============================================  ==================================================
Routed GDS             The level's layout, with the engines' layouts   Read it with the ASAP7 layer map. The top cell
                       placed inside the cluster's                     has the level's name
Netlist                The routed Verilog netlist, with the engines    Read it with the ASAP7 cells, and with the engine's
                       as instances of ``ldpc_engine``                 netlist for flat timing
SPEF                   One file for each of the slow, typical and      ``read_spef -corner`` for each corner, and
                       fast corners                                    ``-path`` for each engine instance in flat timing
LEF                    The abstract, with its pins and obstructions    After the ASAP7 technology LEF
Liberty                One timing view for each of the slow, typical   One view per corner. Each is written in a separate
                       and fast corners                                session, without a driving cell on the inputs
SDC                    One file per mode (functional and shift),       Plain SDC in ps and fF. The reference registers
                       written from the routed timing session          and the budgets stand as numbers, and no helper
                                                                       is needed
Manifest               The sha256 of each file of the set, and the     Compare the sha256 with your copies before use
                       commit that built it
=====================  ==============================================  ==================================================

ASAP7 has one set of RC rules. The corners therefore differ in the cells'
timing and not in the wires' parasitics (sign-off's note in run R10).

``make handoff`` checks that each SDC stands alone, with no variable, no
sourced file and no helper command, and reads it back at every corner into a
timing session with only the routed netlist and the Liberty views, where any
message fails it. Run R10 built both sets with their manifests. ``make
check-views`` compares each Liberty view with the routed level's own timing
at the same corner (run V1). Of 252 figures, 251 agree within 5 ps or 2%.
The cluster's slow view asks 6.3 ps more setup at ``m_axis_tready`` than the
layout needs, which errs on the safe side. The 1.1 views give 131 of 132,
with the same miss (run E2).

Open items
==========

Sign-off run R10 left one check open at the cluster, listed as a fault of the
check itself, with a project check in its place:

===================  ======================================================  ==========================================
Open check           What sign-off saw                                       What stands in
===================  ======================================================  ==========================================
``hosur_ldpc:drc``   466 M4.S.2 and 746 M4.W.3 markers, all inside the       ``make check-memory-vias`` finds all 18,069
                     record memories, at the engine's power vias on the      grid vias inside the memories on their bars
                     memories' supply bars, which the deck judges alone
                     because it does not draw the memories inside the
                     engine. The engine's own run passes the same places
===================  ======================================================  ==========================================

Release 1.1's top has the same row, ``hosur_ldpc_eco1:drc``, with the same
markers. Release 1.2 leaves two items open (run E4):

=============================================  ======================================  ==================================
Open item                                      What sign-off saw                       What stands in
=============================================  ======================================  ==================================
``ldpc_engine_eco2:goals:power_mw``            78.6928 mW against the goal of at most  Nothing: the miss is listed with
                                               78.69 mW, release 1.1's figure. The     its cause after three attempts
                                               tie wires' coupling to routed nets
                                               costs 2.7 uW and the spares' leakage
                                               0.045 uW
``hosur_ldpc_eco2:drc``                        The same 1,212 markers as at the 1.0    ``make eco2-memory-vias``
                                               and 1.1 tops, inside the memories
=============================================  ======================================  ==================================

The 1.2 cluster's ``levels`` check is open because the 1.2 engine's run is.
Release 1.3 keeps the engine's row and adds the cluster's rule deck row,
``hosur_ldpc_eco3:drc``, with the same 1,212 markers inside the memories
(run E5), for which ``make eco3-memory-vias`` stands in. Its ``levels``
check is open on the engine's row, as at 1.2.

These weaknesses are known:

* The benches catch 29 of 30 mutants of the engine's draw and 28 of 30 of the
  cluster's (run R10). The survivors of this draw and of a second one (seed
  1, run M1) change no output from a reachable state, and each has a proof
  (``make formal``). One survivor of the second draw did change outputs, and
  the testbench runs added after release 1.0 catch it.
* The engine's drop of 0.968% leaves 0.03 points to its 1% share.
* The 1.0 engine's flow extracts with vias free of resistance. Sign-off,
  which gives the vias their resistance, passes the engine with +18.1 ps of
  setup slack (run R7). The 1.2 engine's SPEF and views take the vias'
  resistance (run E3).
* In releases 1.0 and 1.1 the hold buffers on the stream inputs are about
  twice what the fast corner needs (run R8). Release 1.2 trims them to
  +3.8 ps of hold at FF (run E3).

What was not checked
--------------------

* Clock insertion at the typical corner in the clock-tree reports, and flat
  timing at the typical corner.
* Whether the budgets of the two levels match. Sign-off does not judge it,
  and flat timing at the slow and fast corners stands in.
* The timing of the change of ``scan_en``. No test patterns and no fault
  coverage have been produced.
* Dynamic drop, electromigration (ASAP7 gives no current limits) and the
  package. The static drop assumes ideal supplies at the bumps.
* Devices in LVS. ASAP7 has no LVS deck. Sign-off traced metal and vias to
  the cells' pins, and the engines only to their pins at the cluster level.
* The whole rule deck. It ran on 827 of the cluster's 4,134 windows and 89
  of the engine's 442 in run R10, as sign-off samples them, and on four more
  draws of the engine's windows and two of the cluster's (run R9). ASAP7 has
  no antenna rules.
* The data stability, Gray coding and pulse widths of the clock crossings,
  which sign-off checks by structure only. 73 of 17,617 compare points of the
  cluster's RTL check rest on 20,000 random cycles rather than a proof.
* Equivalence with ``scan_en`` high. Both levels are proved with ``scan_en``
  at 0 and without the scan outputs, which the scan shift check covers.
* The hand-off files in another vendor's tools. They were read back with the
  tools of this flow only.
