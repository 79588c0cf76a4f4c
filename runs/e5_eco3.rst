E5 ECO 3 on the routed 1.2 top
==============================

ECO 3 sets bit 27 of the status word to the sector error in metal alone, on
four spare cells that release 1.2 placed beside the collector (HOSUR-LDPC
specification, section ECO 3: sector error bit in metal).
``flow/hosur_ldpc/eco3.tcl`` rewires the routed 1.2 top, which make
rebuilds unchanged from the released scripts, and the engine stays at 1.2.
The stage ran on eight threads in 24 s. The figures below come from the
whole sign-off of the 1.3 top with ``--record`` on the layout of commit
4d0a09f, which wrote its rows of runs/signoff.csv, and from the flow's own
reports named in each table.

Spares and nets
---------------

The tap script took group ``collect1``, 18.1 um from ``gen_data[27]``, and
its first free cell of each kind: ``spare_collect1_nor0``,
``spare_collect1_nand0``, ``spare_collect1_aoi0`` and
``spare_collect1_inv0``. Ten nets changed: the register's old D, the two
flag outputs, the CRC term and the status load, which each gained a load,
the group's gate tie net, which lost eight inputs, and four new nets. The
DEF comparison found 6 start nets changed and 4 added, and none other:

::

   compare: 27753 start nets, 27747 unchanged, 6 changed, 0 missing; 4 added
   compare: 1128377 start cells, 1128377 cells, 0 added, moved or changed
   compare: PASS, only the listed nets differ

The router laid 113 um of new wire (M2 20, M3 40, M4 46, M5 6 um) with no
violation and no antenna fault, so no bridge was needed.

The first run routed the nets beside every held wire at the plain spacing.
It put the rerouted status load ``net7734`` on the M4 track beside the
clock net ``clknet_12_27__f_core_clk`` for 3.7 um, 24 nm away, inside the
double spacing of the clock tree's rule (the router's checker warned
DRT-9801 after the wires were given back). The router keeps only the
layer's spacing from special wiring, so the stage now draws the held
shapes of every net with a wider rule wider by the rule's extra spacing
(1,988 shapes). The second run kept the clock nets' spacing, and the
checker's counts on the final layout equal those of the 1.2 layout (0
violations, 1,388 line ends and 1,773 cuts by its stricter reading).
Sign-off's routing check notes that it holds rule nets to the LEF's
spacing only, so it would not have seen the first run's fault.

Frozen items and goals
----------------------

==========================  ==============  ==============
Figure                      Goal            Layout
==========================  ==============  ==============
Cells added, removed        0, 0            0, 0
Cells moved, resized        0, 0            0, 0
Nets rerouted               20 (10)         10
Power at the workload       655.9692 mW     655.9597 mW
==========================  ==============  ==============

The estimate stands in parentheses. Power rose 0.45 uW over release 1.2's
655.9592 mW, against the estimate of 1.64 uW: the four spares draw 0.26 uW
(0.15 uW of it in the inverter that drives the register), and the cells
outside the engines 26.4170 mW against 26.4166 mW. Every frozen item of sign-off passed
with 0 changes: ports, pins, pin order, outline, clock tree, placement,
base layers, and the layers V7, M8, V8 and M9.

The goals were written into the configuration by ``make eco3-config``
before the first layout run and committed unchanged after it (commit
6bc9954), with the stage that the layout ran (commit e65a4d8).

Estimate against the layout
---------------------------

``make eco3-top-timing`` times the changed paths on the routed layout's
extraction with via resistance, beside the timing-only pass, in ps:

==========================  ==============  ==============  ==============  ==============
Worst path through          Setup SS, est.  Setup SS, lay.  Hold FF, est.   Hold FF, lay.
==========================  ==============  ==============  ==============  ==============
``_11244_`` (old D)         +90.56          +149.63         +76.14          +50.18
``_05049_`` (zero QN)       +365.65         +433.77         +29.07          +25.74
``_05050_`` (framing QN)    +403.41         +463.31         +28.79          +26.08
``_11164_`` (CRC term)      +103.68         +150.95         +61.15          +59.75
``net7734`` (status load)   +155.05         +151.91         +87.72          +87.02
``eco3_sector_error``       +103.68         +150.95         +73.15          +49.23
``gen_data[27]`` D          +90.56          +149.63         +73.15          +49.23
==========================  ==============  ==============  ==============  ==============

Func mode is shown; shift gives the same hold and the same setup change.
Setup came out 47 to 68 ps better than estimated on the paths through the
new gates, since the estimate's wires were 1.5 times the Manhattan distance
on M2 and the router took M3 and M4 as well. The status load lost 3.1 ps
more than estimated, within the 10 ps guard. Hold came out up to 26 ps
below the estimate (``_11244_``), more than the guard, because the same
pessimistic wires that cost setup added delay that hold gains from. Every
changed path still keeps at least 22 ps over its +3 ps floor. A hold
estimate should take the shortest wire, which this pass does not.

Margins
-------

Sign-off, func mode at SS and FF (shift gives the same hold), in ps:

=================================================  ===========  ===========
Figure                                             Release 1.2  Release 1.3
=================================================  ===========  ===========
Top setup at SS, func                              +28.81       +28.81
Top setup at SS, shift                             +2,181.88    +2,181.85
Top hold at FF                                     +3.77        +3.77
Top hold at FF at the stream inputs                +3.77        +3.77
Setup at SS of ``gen_data[27]``                    +192.97      +149.63
Static drop, sign-off                              1.280%       1.280%
=================================================  ===========  ===========

The stream-input tables of release 1.2's pass (``make eco3-top-trim``) are
identical for the 1.2 and 1.3 layouts at FF in both modes.

Own checks and equivalence
--------------------------

``make eco3-check`` passed. Flat timing with the eight 1.2 engines gave
+19.2 ps setup and +9.5 ps hold at SS, +3.8 ps hold at FF, in both modes.
The top's slow port budgets now count from ``u_collector.fifo_data[1][73]``
where 1.2's counted from ``u_engine_counters.crc_errors[4][25]``: the
coupling of the new wires moved the clock arrivals by fractions of a ps,
and the mean fell nearest another register. That raised slow hold from
+7.5 to +9.5 ps and shift setup by 2.0 ps. The scan shift went through all
34 chains (98,844 flops) with the same lengths as 1.2 and the 504 spare
flops of both lists skipped. The spare-cell report names the four used
cells with the nets on their pins and finds the other 152 spares of the
top still tied, and its self-test caught all seven bad copies (a used input
back on the tie, a used output open or on the tie, an unused cell on a
design net, a used cell left off the list, a design cell and a tie cell on
the list). A report run with an unused inverter on the list failed, as it
must. The four-state reset check passed on the RTL with the ECO 1 and ECO 3
patches and on the 1.3 netlist. The static drop of the top reads 0.617% on
VDD and 0.552% on VSS, as in release 1.2.

The equivalence checker proved the 1.3 netlist equal to the RTL with the
ECO 1 and ECO 3 patches (``make eco3-top-equiv``), and sign-off's ``equiv``
and ``rtl`` checks passed.

Bench
-----

The twelve runs of the ECO 3 bench passed in 36.7 s against the 40 s
budget, with 100% of lines and branches. The covers of the sector error
were each hit: a nonzero syndrome alone 40 times, a CRC error with a zero
syndrome 4 (codeword 4 of the basic set, tag ec9a, among them), a framing
error alone once, no cause 111 and two causes 107. Sign-off's mutants gave
28 of 30 and 20 of 20, as for ECO 1, with the same two survivors, since
its draw did not reach the new expression. Its 16 one-bit mutants (each
operand and the output inverted and held at 0 and 1, the inner OR held
and inverted, AND for OR) were run by hand in scratch copies, and the
bench caught all 16. The bench fails on the released collector in 8 of its
12 runs (workload: ``tag 56f6: sector error 0, expected 1 (zero 0, CRC
error 1, framing 0)``) and on a collector without the framing cause in the
framing run alone (``tag c156``).

.. image:: e5_east_strip.png
   :width: 200

The picture shows the east strip around the collector, with the used
spares in red, the other spares of the group in green and the changed
nets' wires in blue.

Sign-off and the rule deck
--------------------------

The whole sign-off passed 28 checks and failed ``drc``, with ``levels``
open on engine 1.2's listed power row::

   FAIL  drc          3 of 5 items passed, 2861 s
           fail rule/M4.S.2: 466 of 'Min. horizontal spacing between M4 : 40nm' at (521.75, 97.87) in hosur_ldpc ...
           fail rule/M4.W.3: 746 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   SIGNOFF FAIL hosur_ldpc_eco3 (not signed off): 28 passed; failed: drc; open: levels

The deck's row of the 1.2 top was tried again with the same command
(``--only drc`` on the 1.2 layout) and gave the same 466 and 746 markers.
The whole marker list of the 1.3 top, 1,333,764 lines with the markers
of the rules that stock blocks break too, equals that of the 1.2 top line
for line, and all 1,212 judged markers lie inside the outlines of the 48
record memories. The new wires add no marker. The 1.3 top's row of
signoff/pending says so, with ``make eco3-memory-vias`` standing in, as
the rows of the earlier tops do. With the row listed, the top gives
SIGNOFF OPEN (run E6).

Not done
--------

The hand mutants of the new expression ran outside sign-off and CI. A
framing error alone occurs once in the twelve runs. The hold estimate did
not bound the layout's hold, as said above. No counter counts sector
errors.
