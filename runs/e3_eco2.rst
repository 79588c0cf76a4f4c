E3 ECO 2 on the routed 1.0 engine and 1.1 top
=============================================

ECO 2 adds spare cells to both levels and trims the hold chains of the
top's stream inputs (HOSUR-LDPC specification, section ECO 2: spare cells
and input-chain trim). ``flow/ldpc_engine/eco2.tcl`` places 30 spare groups
on the routed 1.0 engine, and ``flow/hosur_ldpc/eco2.tcl`` removes the
listed buffers and places 12 groups on the routed 1.1 top, which make
rebuilds unchanged from the released scripts. Both stages ran on four
threads and gave the same DEF on a second run. The figures below come from
the whole sign-off of each level with ``--record`` on the layouts of commit
f23324a, which wrote their rows of runs/signoff.csv, and from the
flow's own reports named in each table.

Estimate against the layout
---------------------------

The estimate and the goals were committed before the first layout of each
level: the engine's with its configuration (commit 0e4d61f), the top's from
the timing-only pass (commit 21a0eef).

==========================  ==============  ==============  ==============  ==============
Figure                      Engine, goal    Engine, layout  Top, goal       Top, layout
==========================  ==============  ==============  ==============  ==============
Cells added                 495 (450)       450             198 (180)       180
Cells removed               0               0               934             934
Cells moved, resized        0, 0            0, 0            0, 0            0, 0
Nets rerouted               1,920 (960)     60              2,462 (1,231)   1,229
Power at the workload       78.69 mW        78.6928 mW      656.55 mW       655.96 mW
==========================  ==============  ==============  ==============  ==============

The estimates stand in parentheses. The top's 1,229 rerouted nets are the
934 nets of the removed buffers' outputs, the 24 tie nets and 271 start
nets wired otherwise, of the 257 input nets that the trim opened and a few
neighbours. Its power estimate, release 1.1's 656.55 mW less the 0.539 mW
that the removed buffers drew in release 1.1's sign-off, was 656.01 mW.

The engine misses its power goal by 2.9 uW (0.004%), which signoff/pending
lists. Three layouts were made. The first drew the spares in LVT, as the plan
first had them, which by the typical Liberty leak 0.46 uW, more than the
0.10 uW between release 1.1's measured 78.6899 mW and the goal of 78.69 mW.
The spares were redrawn in RVT (0.045 uW) before any sign-off. The second
layout let the router lay the tie nets among the routed wires. It moved 194
start nets, two clock leaf nets among them, and sign-off read 78.6929 mW.
The third holds every
start wire as special wiring while the tie nets are routed, puts each spare
where its pins can be reached without touching a start wire, and puts the
start fillers back. Its DEF keeps every one of the 63,156 start nets as it
was, and sign-off counts 60 rerouted nets, the new tie nets, yet reads
78.6928 mW. Switching power rose 2.68 uW, spread over 16,719 instances by a
few parts in ten thousand each. The activity of all 258,167 start pins is
the same as in release 1.1, and in sign-off's extraction 2,935 start nets
with unchanged wires gained 29.2 fF of coupling to the 450 um of tie wires
(87 fF of their own). Each net's change times its activity gives the
2.68 uW exactly. The largest are clock leaf nets (``clknet_leaf_64`` gains
0.22 fF and 151 nW). After the spares' leakage the goal leaves about
0.075 uW for the tie wiring, 2.5% of what it now adds.

Hold buffers and margins
------------------------

Sign-off at FF and SS, func mode (shift gives the same hold), in ps:

=================================================  ===========  ===========
Figure                                             Release 1.1  Release 1.2
=================================================  ===========  ===========
Engine hold buffers                                5,705        5,705
Engine setup at SS                                 +18.09       +17.83
Engine hold at FF                                  +4.72        +4.68
Engine hold at FF at the memory inputs             +29.09       +29.10
Top hold buffers                                   3,013        2,079
Top hold buffers on the 258 stream inputs          2,107        1,173
Top setup at SS                                    +23.35       +28.81
Top hold at FF                                     +8.74        +3.77
Top hold at FF at the stream inputs                +42.45       +3.77
Top setup at SS at the stream inputs               +22.55       +33.83
=================================================  ===========  ===========

The stream inputs held the top's worst setup path in release 1.1 and now
hold its worst hold path. Trimmed to the pass's estimate of at least +5 ps,
the layout came out at most 1.93 ps below the estimate
(``s_axis_tdata[233]``), within the 2 ps guard, and sign-off reads +3.77 ps
at ``s_axis_tdata[86]``. The pass's figures agreed with release 1.1's
sign-off within 0.13 ps on all 516 stream-input path ends. The first cell
on each port's net stays: a first trial that also took those cells
rerouted 70 long port wires, whose coupling moved a neighbouring input
(``s_axis_tdata[186]``) 6.7 ps below its estimate.

The engine's hold at the memory inputs keeps the flow's 15 ps beyond the
constraints, since every hold buffer stays (review row R16).

Correlation
-----------

``make eco2-engine-correlation`` times the 1.2 engine on its SPEF in the
router and compares the worst 100 setup and 100 hold endpoints of each
corner with sign-off's:

=======  ========================  =========================
Corner   Setup, worst difference   Hold, worst difference
=======  ========================  =========================
SS       +0.22 ps (3 listed)       +0.33 ps
TT       -0.55 ps                  -0.28 ps
FF       -0.32 ps                  -0.15 ps
=======  ========================  =========================

597 of the 600 endpoints agree within 1 ps. The three listed ones are SS
setup ends in the lanes' merge units (``g_lane[6].u_merge.votes_c[6]``
-10.8 ps, ``g_lane[6].u_merge.later_b[0]`` -7.9 ps,
``g_lane[5].u_merge.later_b[1]`` -4.7 ps), where the router's timer gives
OA331, OA332 and AO332 stages 4 to 8 ps more delay than OpenSTA. It does so
on sign-off's own SPEF too, and OpenSTA on the first 1.2 layout's SPEF
agreed with sign-off within 0.06 ps on all 600 endpoints, so the extraction
is not the cause. The self-test on the 1.0 engine's route-stage SPEF, extracted
without via resistance, misses the bound on 79 endpoints (4.2 ps less setup
at SS and 2.58 ps more hold, as run R7 found).

Views
-----

The 1.2 engine's LEF equals the 1.0 engine's byte for byte. The top's slow
view asked 6.3 ps more setup at ``m_axis_tready`` than the layout (run V1).
The timing model's writer ignores ``set_load`` and times each input check
with every output loaded to its driver's capacitance limit (184 fF for the
INVx4 behind ``m_axis_tdata[22]``). That output is also read by the
collector, so its slow transition reached an AO32 gate on the way to
``u_collector.event_iterations[3]`` and raised the flop's setup time from
23.30 to 28.79 ps. Loading every output that way in the router reproduced
the view to 0.01 ps. ``flow/hosur_ldpc/abstract_eco2.tcl`` sets a
capacitance limit on the design of the largest output net under the
constraints' 10 fF (31.59 fF on the 1.1 top, 33.29 to 33.37 fF from the
slow to the fast corner on the 1.2 top) before it writes the views, which the 1.2
views then carry on every output. On the 1.1 top the slow view then read
-186.7 ps against the layout's -187.3 ps. On the 1.2 layouts ``make check-views-eco2`` passed with all 252 figures in
agreement (120 of the engine, 132 of the top), the slow view reading
-189.3 ps at ``m_axis_tready`` against the layout's -189.9 ps, and its
self-test failed on both bad views. Hold at ``m_axis_tready`` still differs
by 5.9 ps at SS (bound 7.3 ps), a difference between the router's timer and
OpenSTA in how they treat the input's joint paths, as run V1 found.

Spare cells
-----------

======  ======  =====  =====  =====  =====  =====  =====  =====  =====  ==========
Level   Groups  inv    nand   nor    aoi    oai    xor    flop   tie    Area (um2)
======  ======  =====  =====  =====  =====  =====  =====  =====  =====  ==========
Engine  30      120    60     60     30     30     30     60     60     52.49
Top     12      48     24     24     12     12     12     24     24     21.00
======  ======  =====  =====  =====  =====  =====  =====  =====  =====  ==========

Each group stands within 8.7 um of its target in the engine, where each
cell goes to the nearest site whose metal and pin access stay clear of the
routed wires, and within 2.4 um at the top. The target is the centroid of
its unit's cells (two per lane, four at the syndrome file's quadrants and two at the
control in the engine, four each at the dispatcher and collector and two
each at the APB block and counters at the top). The integration notes list
every group's center. The engine's utilization rose from 61.91% to 62.03%.
The spare-cell report of each level passes, and its self-test fails on each
of its four bad copies.

.. image:: e3_engine_spares.png
   :width: 200

.. image:: e3_top_strips.png
   :width: 80

The first picture is the 1.2 engine with its spare groups in red between
the two memory columns. The second shows the top's west and east strips
side by side, the engines between them left out, with the spare groups in
red and the sites of the removed buffers in blue beside the dispatcher.

Own checks and drop
-------------------

``make eco2-check`` passed on the 1.2 layouts. Flat timing with the eight
1.2 engines on the engine's 1.2 SPEF gave +19.2 ps setup and +7.5 ps hold
at SS, and +3.8 ps hold at FF, in both modes, against the release's +10 ps
and +3 ps. It counts the port budgets from the register that the top's own
timing takes as its mean clock arrival. Over every register of the flat
netlist the constraints' helper chose another register, which read the
stream inputs' hold 4.7 ps lower (-0.9 ps at FF), and 0.86 ps lower with
only the engines' registers left out. The scan shift went through all 34
chains of the top (98,844 flops) with the 504 spare flops of both lists
skipped, and its self-test failed on a spare-named flop left off the list.
The static drop of the top reads 0.617% on VDD and 0.552% on VSS with the
engine at 78.69 mW, against 0.627% and 0.560% for release 1.1.

Sign-off's rule deck marks the same 466 M4.S.2 and 746 M4.W.3 markers at
the 1.2 top as at the 1.0 and 1.1 tops, at the same coordinates, all
inside the record memories. The 1.2 top's row of signoff/pending says so,
and ``make eco2-memory-vias`` stands in.

Not done
--------

The correlation table rests on the router's timer, as the views do, and
was run against sign-off's timing of this commit, outside ``make signoff``.
The spares were not exercised: no metal fix was tried on them.
