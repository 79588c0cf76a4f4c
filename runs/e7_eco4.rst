E7 ECO 4 estimate on the routed 1.2 engine
==========================================

ECO 4 was to recover power in the engine by moving combinational cells of
the routed engine 1.2 to a smaller drive of the same function and threshold,
in place (HOSUR-LDPC specification, section ECO 4: power recovery in the
engine). Its plan stops after the estimate if the estimated saving is below
1% of engine 1.2's power, 0.79 mW of 78.69 mW. The estimate gives 0.707 mW
(0.90%) with every smaller size of the library, and 0.386 mW (0.49%) with
the sizes that the flow places. The job therefore stopped after the
estimate. No layout, sign-off configuration or release 1.4 was made, and
release 1.3 stays the newest release.

The figures come from ``make eco4-breakdown``, ``make eco4-estimate``,
``make eco4-estimate ECO4_SIZES=flow`` and ``make eco4-estimate-report``
with the scripts of commit 897d85c, and the tables with the report script
of commit a05ba0d. They ran on the build of engine 1.2 that release 1.3
hands off (its GDS has the digest of runs/manifest_1.3.txt) and on that
engine's sign-off output, whose power of 78.6928 mW equals run E6's.
Each timing session of the pass ran on one thread and each power session on
two, six sessions a round. The two estimates ran side by side and took 24
and 20 minutes.

Breakdown
---------

Engine 1.2 draws 78.69 mW at TT and the workload activity of its sign-off
(``test=workload``, random ready with gaps, seed 4). Registers, the clock
tree and the record memories take 85% of it. The memories' figure rests on
their Liberty model and on the 1.5 mW per memory that the limits assume, so
it is an estimate. ``scripts/eco4_breakdown.py`` reads sign-off's power of
each instance and traces the clock tree and the units in the routed netlist.
Its groups add up to sign-off's total, internal, switching and leakage
figures, and it fails when they do not (seen on a table with one hold
buffer's switching raised by 2 uW).

===================================  =======  ===========  ============  ==========  ==========  ==========  ========  =======
Group                                  Cells  Internal mW  Switching mW  Dynamic mW  Leakage mW  Assumed mW  Total mW  Share %
===================================  =======  ===========  ============  ==========  ==========  ==========  ========  =======
Clock tree buffers and clock gate        301       2.2185        5.8218      8.0403      0.0011                8.0414     10.2
Registers (clock pins and internal)   11,720      22.9966        2.1514     25.1480      0.0305               25.1786     32.0
Hold buffers                           5,705       1.1640        1.2102      2.3741      0.0069                2.3811      3.0
Other logic and repair buffers        43,595       3.0547        6.1190      9.1737      0.0685                9.2422     11.7
Spare cells, tied                        450       0.0000        0.0000      0.0000      0.0000                0.0000      0.0
Tap, tie, filler and decap cells      96,451       0.0000        0.0000      0.0000      0.0000                0.0000      0.0
Memories (Liberty)                         6      22.8557        1.2204     24.0761      0.7734               24.8495     31.6
Memories, assumed 1.5 mW each              6                                                         9.0000    9.0000     11.4
-----------------------------------  -------  -----------  ------------  ----------  ----------  ----------  --------  -------
Total                                158,228      52.2895       16.5228     68.8123      0.8805      9.0000   78.6928    100.0
===================================  =======  ===========  ============  ==========  ==========  ==========  ========  =======

A logic cell's power is split equally among the units whose registers,
memory inputs, clock gate enables or output ports it reaches first going
forward. Lanes are summed into one row per unit.

============================  =====  =========  ========  ===========  ============  ===========  =======  ========  ========  =======
Unit                          Lanes  Registers  Memories  Other cells  Registers mW  Memories mW  Hold mW  Other mW  Total mW  Share %
============================  =====  =========  ========  ===========  ============  ===========  =======  ========  ========  =======
u_records                                1,684         6        7,595        3.8822      33.8495   2.0395    2.9351   42.7063     54.3
g_lane[*].u_merge                12      3,504         0       11,530        8.0790       0.0000   0.0941    0.9366    9.1096     11.6
u_syndrome                               3,010         0       19,663        5.5036       0.0000   0.1031    2.7684    8.3751     10.6
g_lane[*].u_candidates           12      2,160         0        7,577        5.1658       0.0000   0.0455    2.3077    7.5190      9.6
u_ctrl                                     716         0        1,090        1.3227       0.0000   0.0086    0.0573    1.3887      1.8
u_load                                     402         0          935        0.7863       0.0000   0.0860    0.0721    0.9444      1.2
u_unload                                   243         0          902        0.4371       0.0000   0.0043    0.1650    0.6064      0.8
ldpc_engine                                  1         0            8        0.0018       0.0000   0.0000    0.0000    0.0018      0.0
(clock tree)                                 0         0          301        0.0000       0.0000   0.0000    8.0414    8.0414     10.2
(spare cells)                                0         0          450        0.0000       0.0000   0.0000    0.0000    0.0000      0.0
(tap, tie, filler and decap)                 0         0       96,451        0.0000       0.0000   0.0000    0.0000    0.0000      0.0
----------------------------  -----  ---------  --------  -----------  ------------  -----------  -------  --------  --------  -------
Total                                   11,720         6      146,502       25.1786      33.8495   2.3811   17.2837   78.6928    100.0
============================  =====  =========  ========  ===========  ============  ===========  =======  ========  ========  =======

The twenty largest cell types:

====  ===================  ======  ===========  ============  ==========  ==========  ========  =======
Rank  Cell type             Count  Internal mW  Switching mW  Leakage mW  Assumed mW  Total mW  Share %
====  ===================  ======  ===========  ============  ==========  ==========  ========  =======
1     fakeram7_256x256          6      22.8557        1.2204      0.7734      9.0000   33.8495     43.0
2     SDFHx1_ASAP7_75t_L   11,668      22.9005        2.1404      0.0304               25.0713     31.9
3     BUFx12f_ASAP7_75t_L     228       1.8126        4.8080      0.0009                6.6215      8.4
4     AO32x1_ASAP7_75t_L   11,936       1.1830        0.9677      0.0091                2.1598      2.7
5     BUFx2_ASAP7_75t_L     4,171       0.5987        1.3584      0.0041                1.9611      2.5
6     INVx1_ASAP7_75t_L     7,914       0.2400        1.0509      0.0028                1.2938      1.6
7     BUFx4_ASAP7_75t_L     2,126       0.6346        0.3314      0.0035                0.9694      1.2
8     BUFx3_ASAP7_75t_L       656       0.0866        0.5895      0.0010                0.6772      0.9
9     BUFx8_ASAP7_75t_L        79       0.1388        0.4065      0.0003                0.5456      0.7
10    XOR2x2_ASAP7_75t_L    2,227       0.2461        0.2760      0.0040                0.5261      0.7
11    INVx3_ASAP7_75t_L       346       0.0302        0.4844      0.0004                0.5151      0.7
12    INVx2_ASAP7_75t_SL      450       0.0295        0.4723      0.0035                0.5054      0.6
13    BUFx10_ASAP7_75t_L       39       0.1137        0.2840      0.0002                0.3978      0.5
14    INVx4_ASAP7_75t_L       111       0.0142        0.3486      0.0002                0.3630      0.5
15    OR2x2_ASAP7_75t_L     4,019       0.1868        0.0849      0.0051                0.2767      0.4
16    OAI22x1_ASAP7_75t_L   1,890       0.1657        0.1084      0.0019                0.2760      0.4
17    BUFx6f_ASAP7_75t_L      109       0.0557        0.1962      0.0004                0.2522      0.3
18    BUFx12_ASAP7_75t_L       34       0.0594        0.1559      0.0002                0.2155      0.3
19    XOR2x1_ASAP7_75t_L    1,556       0.0925        0.0878      0.0027                0.1830      0.2
20    AO332x1_ASAP7_75t_L     908       0.1172        0.0592      0.0009                0.1774      0.2
----  -------------------  ------  -----------  ------------  ----------  ----------  --------  -------
Top   twenty types         50,473                                                      76.8375     97.6
====  ===================  ======  ===========  ============  ==========  ==========  ========  =======

Candidates
----------

``flow/ldpc_engine/eco4_estimate.tcl`` takes the routed 1.2 engine and its
extraction with via resistance. Of the engine's 158,228 cells, it leaves
out registers, clock gates, memories, tap, tie, filler and decap cells
(108,298), the 300 other cells of the clock network traced from
``core_clk``, the 330 spare logic cells (their 120 spare flops are among the
registers), and the 1,453 cells with a pin on one of the 1,804 nets of the
port cones, a sink of such a net included. A cell is a candidate if a
smaller drive of its function and threshold exists with the same pins and
no greater width, and if every net on its pins has at least +40 ps of setup
at SS in func on the start layout:

==================================  ===============  ===============
Count                               Every size       Flow's sizes
==================================  ===============  ===============
No smaller size of the same pins    28,657           43,970
Below +40 ps on a net of its pins   108              27
Candidates                          19,082           3,850
==================================  ===============  ===============

The flow never places the x1p and xp sizes (the platform bars them to
ease congestion), so the second column keeps to the sizes of the layout.
The plan allows every size, and the first column is the estimate that the
stop rule is read on.

Rounds
------

``scripts/eco4_estimate.py`` starts every candidate at its smallest size
and times the engine with the swaps in each round, in five sessions of one
corner each: func and shift at SS on the longest access wires, func and
shift at FF on the shortest, and func at TT for the slew and capacitance
limits. A sixth session in OpenROAD takes power at TT. A cell whose net
misses a floor grows one size, or keeps its start size once none is left.
The floors are those of the plan:

* Setup at SS in func of at least +40 ps through every net that a swapped
  cell's pins touch, the driver's other sinks included (R26). A miss grows
  the net's driver if it was swapped, and else the swapped sinks.
* Hold at FF of at least +5 ps, in both modes, through every such net and
  every net with coupling capacitance to one in the extraction (R27). A miss
  drops the swaps of the rerouted nets concerned.
* No slew or capacitance limit broken at SS, TT or FF. A miss grows the
  driver.

The longest access wire adds, at each swapped pin, 1.5 times the move of its
pin centre plus 2 um of M2 (46.2 ohm and 0.185 fF per um) and two vias of
17.2 ohm, as ECO 3's estimate did. The shortest takes every coupling
capacitor off the rerouted nets and off their neighbours' side, so that the
neighbours also run fast. The pass stops when a round finds no miss.

=====  ======  =============  ===========  ====================================  =========
Round  Swaps   Nets rerouted  Nets beside  Misses                                Saving mW
=====  ======  =============  ===========  ====================================  =========
1      19,082  37,154         23,871       setup 17,908, limits 47,806, hold 34  1.0768
2      14,734  28,308         29,328       setup 5,506, limits 18,593            0.8657
3      11,406  21,637         33,698       setup 492, limits 8,453               0.7046
4      11,271  21,433         33,679       setup 163, limits 574                 0.7058
5      11,220  21,368         33,622       setup 45                              0.7065
6      11,204  21,346         33,599       setup 2                               0.7063
7      11,203  21,344         33,598       none                                  0.7063
=====  ======  =============  ===========  ====================================  =========

The flow's sizes took six rounds: 3,850 swaps and 0.409 mW in round 1,
3,271 swaps on 4,948 rerouted nets with 38,100 nets beside them and 0.387
mW in round 6. Their rerouted nets keep at least +40.18 ps of setup and
every rerouted or neighbouring net +5.99 ps of hold, and the engine's worst
setup falls from +17.98 to +16.81 ps and its worst hold from +4.68 to
+4.05 ps. Round 1 of the first column, every candidate at its smallest
size with no floor kept, bounds the saving at 1.077 mW.

Saving
------

The saving is the power pass's total before and after the swaps, on the
start wires, at the activity and port loads of engine 1.2's sign-off:

===========================  ===============  ===============
Figure                       Every size       Flow's sizes
===========================  ===============  ===============
Swaps                        11,203           3,271
Nets rerouted                21,344           4,948
Nets beside them             33,598           38,100
Saving, start wires          0.707 mW         0.386 mW
Saving, longest access       0.706 mW         0.387 mW
Share of 78.69 mW            0.90%            0.49%
Stop rule (1%)               0.79 mW          0.79 mW
===========================  ===============  ===============

The power pass totals 68.37 mW before the swaps, against the 69.69 mW of
sign-off's instances. Sign-off reads its own copies of the register
Liberty, and the difference lies in the registers, which no swap touches.
The saving is a difference of two totals of the same pass, so it is taken
as estimated.

The swaps by cell type and new size, with each type's own saving. The cells that drive the swapped cells' inputs save the rest, since they see less load:

====================================  ======================  =====  =========
Cell                                  Resized to              Cells  Saving mW
====================================  ======================  =====  =========
BUFx4_ASAP7_75t_L                     BUFx2_ASAP7_75t_L       1287   0.1825
INVx1_ASAP7_75t_L                     INVxp33_ASAP7_75t_L     5214   0.1099
XOR2x2_ASAP7_75t_L                    XOR2xp5_ASAP7_75t_L     560    0.0435
BUFx4_ASAP7_75t_L                     BUFx3_ASAP7_75t_L       353    0.0267
OAI22x1_ASAP7_75t_L                   OAI22xp33_ASAP7_75t_L   326    0.0217
OAI22x1_ASAP7_75t_L                   OAI22xp5_ASAP7_75t_L    363    0.0176
INVx1_ASAP7_75t_L                     INVxp67_ASAP7_75t_L     1309   0.0096
INVx2_ASAP7_75t_SL                    INVxp67_ASAP7_75t_SL    186    0.0096
BUFx3_ASAP7_75t_L                     BUFx2_ASAP7_75t_L       162    0.0076
INVx3_ASAP7_75t_L                     INVxp67_ASAP7_75t_L     136    0.0075
BUFx8_ASAP7_75t_L                     BUFx2_ASAP7_75t_L       7      0.0058
INVx3_ASAP7_75t_L                     INVx1_ASAP7_75t_L       65     0.0051
76 other pairs                                                1235   0.0569
Drivers of the swapped cells' inputs                                 0.2030
Total                                                         11203  0.7070
====================================  ======================  =====  =========

By unit, with each instance's saving shared as the breakdown shares its power:

======================  =============  =========
Unit                    Cells resized  Saving mW
======================  =============  =========
u_records               2692           0.2775
u_syndrome              2258           0.1752
g_lane[*].u_merge       3534           0.1532
g_lane[*].u_candidates  2067           0.0877
u_ctrl                  487            0.0082
u_unload                82             0.0027
u_load                  84             0.0024
Total                   11203          0.7070
======================  =============  =========

Slack
-----

The estimate keeps every floor. ``make eco4-estimate-report`` times the
same nets on the start layout and fails when one lies below its floor (seen
on a copy of the flow's-sizes pass with one rerouted net's setup set to
+39 ps). Setup and hold of every rerouted net and
every net beside one, on the start layout and with the swaps and estimated
wires, in ps:

========  =====  ========  =====  =======  ==============  =================  =================  ========  =====
Mode      Check  Nets      Count  Untimed  Start worst ps  Estimate worst ps  Largest change ps  Floor ps  Below
========  =====  ========  =====  =======  ==============  =================  =================  ========  =====
func SS   setup  rerouted  21344  0        +42.83          +40.41             -190.15            +40       0
func SS   setup  beside    33598  436      +17.98          +16.74             -190.31                      0
shift SS  setup  rerouted  21344  0        +4333.83        +4331.41           -190.15                      0
shift SS  setup  beside    33598  436      +4308.98        +4307.74           -190.31                      0
func FF   hold   rerouted  21344  0        +7.58           +5.14              -61.28             +5        0
func FF   hold   beside    33598  436      +6.30           +5.14              -61.28             +5        0
shift FF  hold   rerouted  21344  0        +7.58           +5.14              -61.28             +5        0
shift FF  hold   beside    33598  436      +6.33           +5.14              -61.28             +5        0
========  =====  ========  =====  =======  ==============  =================  =================  ========  =====

The worst slack of the whole engine, on the start and with the swaps:

========  =====  ========  ===========
Mode      Check  Start ps  Estimate ps
========  =====  ========  ===========
func SS   setup  +17.98    +16.74
shift SS  setup  +4308.98  +4307.74
func FF   hold   +4.68     +5.14
shift FF  hold   +4.68     +5.14
========  =====  ========  ===========

Nets beside rerouted ones have no setup floor in the plan, and 390 of them
stay below +40 ps in the estimate, on paths that touch no rerouted net.
Yet 288 of them lost more than 0.5 ps, up to 5.8 ps (``_004422_``, from
+24.28 to +18.50 ps), and the worst fell 1.2 ps, from +17.98 to +16.74 ps.
The timer passes the worst input slew of a gate to its output, so a slower
slew on another input of a gate on the path slows the path too. On the path
through ``_011685_`` (QN of ``g_lane[6].u_merge.high_c`` to
``votes_c[6]``), the NOR2 ``_058425_`` took a slew of 35.2 ps from its other
input instead of 26.4 ps, and the path lost 2.1 ps with the swaps alone and
0.2 ps more on the longest access wires. The rule of R26, which looks at the
nets on a swapped cell's pins, does not bound this. Engine 1.2's worst setup
of +17.83 ps would have kept about +16.6 ps against the +15.83 ps margin,
but a path closer to its neighbours' swaps could lose more.

Decision
--------

The saving of 0.707 mW is below the 0.79 mW of the stop rule, and the
bound of 1.077 mW with no floor kept is above it, so the floors, not the
candidate list, set the result. Three quarters of the engine's power lies
in registers, the clock tree and the memories, which the rules keep, and
the resizable logic draws 6.35 mW, 8.1% of the total
(``build/eco4/ldpc_engine/breakdown/headroom.txt``). Round 1 showed that
shrinking all of it breaks 47,806 slew and capacitance checks and 17,908
setup floors, and the rounds gave back a third of the bound to mend them.
With the flow's sizes, even the bound (0.409 mW) is half the rule.

ECO 4 therefore ends with this record. Engine 1.2's power goal stays open
on its listed row, release 1.3 stays the newest release, and the hand-off,
own checks, equivalence, CI stage and release of a 1.4 were not made.

Manifests of releases 1.2 and 1.3
---------------------------------

The manifest check was open after run E6, because the extraction writes its
run's date into each SPEF header, so the rebuilt 1.2 SPEF files never match
their released digests. The hand-off folders of the release runs E4 and E6
were kept, and ``scripts/handoff_spef_undated.py`` took the digest of each
SPEF file there without its ``*DATE`` line, after checking that the file's
full digest is the one its manifest lists. It wrote
runs/spef_undated_1.2.txt (6 of 6 files matched manifest 1.2) and
runs/spef_undated_1.3.txt (9 of 9 matched manifest 1.3). Run on E4's files
against manifest 1.3, it failed on all six, as it should.

``make check-manifests`` now compares a rebuilt SPEF of 1.2 or 1.3 by that
digest when, and only when, its full digest differs. Its self-test first
fails a changed digest, a missing file, an unparsed line, a wrong undated
digest and a record row for a file that the manifest lists with another
digest. On the build of this run:

::

   check_manifest: runs/manifest_1.0.txt, 22 files at commit c9cc7279a3b1
   check_manifest:   22 of 22 files as released
   check_manifest: runs/manifest_1.1.txt, 33 files at commit d44f7c8d0b3c
   check_manifest:   33 of 33 files as released
   check_manifest: runs/manifest_1.2.txt, 55 files at commit f23324af6aec
   check_manifest:   55 of 55 files as released, 6 of them without the date line
   check_manifest: runs/manifest_1.3.txt, 66 files at commit 97ce34f04024
   check_manifest:   66 of 66 files as released, 9 of them without the date line
   check_manifest: PASS

The row ``check-manifests`` leaves signoff/pending. The build was not a clean
checkout, so the next release run must repeat the check from one.

Not checked
-----------

* The activity comes from a run without cell delays, so glitch power, which
  smaller cells would also change, is left out.
* The estimate does not route. How much of the saving the rerouted wires
  would keep, and the pin access of the xp sizes that the flow has never
  placed, were not tried.
* The unit split of logic cells is a convention. The power of a cell that
  reaches several units is shared equally.
