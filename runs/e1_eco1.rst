E1 ECO 1 on the routed 1.0 top
==============================

ECO 1 makes the 32 counters clearable by an APB write (HOSUR-LDPC
specification, section ECO 1: counter clear). The patched top was
synthesized, ``scripts/eco_cones.py`` counted the cones, and
``flow/hosur_ldpc/eco1.tcl`` laid the change onto the routed top database of
release 1.0, which make rebuilds unchanged from the release's scripts. The
ECO layout ran on eight threads and again on four, as CI and the release run
E2 run it, and gave the same DEF both times. The ECO's layout script is that
of commit eb22027, whose layout is the one that the release commit d44f7c8
builds (the later commits moved the repair hook into a file of its own and
left the DEF unchanged). The whole sign-off of the ECO top below ran on that
layout with ``--record``, which wrote the ECO's rows of runs/signoff.csv.

Count against the layout
------------------------

The count was written before the first ECO layout, and the goals of the
ECO's sign-off configuration come from it alone.

========================  =========  ==========================  ===========
Figure                    Count      Layout (sign-off, frozen)   Goal
========================  =========  ==========================  ===========
Cells added               2,222      2,345                       2,445
Cells removed             1,781      1,781                       1,781
Cells moved               0          0                           0
Cells resized             0          0                           0
Nets opened or rerouted   3,558      5,541                       7,116
========================  =========  ==========================  ===========

The layout adds the 2,222 cells of the patched cones and 123 buffers of the
repair (82 for slew and load, 41 for hold). The sweep removed exactly the 1,781 cells that the count found:
1,703 gates of the 1.0 synthesis and 78 buffers of the 1.0 repair (22 hold,
31 load_slew and 25 rebuffer). The layout script checks the two lists
against each other and stops if they differ. Sign-off counts a net as rerouted
when it is gone, new or wired otherwise. Of the 5,541, counted again from the
start and final DEFs while ECO 2 was planned, 1,781 nets are gone with the
removed cells, 2,345 are new and 1,415 are start nets wired otherwise, of the
1,336 start nets that the ECO opened and a few neighbours. An earlier version
of this record took about 1,860 of them for neighbours that the router moved,
which was wrong.

Only the 1,024 counter registers, the counter clock gate's enable and the
error bit ``reply_error`` have new fan-in. No register, port, pin, clock
tree cell or start cell changed place, and the frozen check passed all
seven items.

Timing before and after repair
------------------------------

Worst slack in ps in func mode, from the flow's extraction before the ECO
and on the routed ECO before repair, and from sign-off after repair:

=======================================  ========  =========  ========  =========
Layout                                   SS setup  SS hold    FF setup  FF hold
=======================================  ========  =========  ========  =========
1.0 top (start), flow                    +26.8     +30.6      +158.5    +8.9
ECO, before repair, flow                 -198.8    +30.7      +158.5    +8.9
ECO, after repair, flow                  +26.8     n/a        n/a       +8.9
ECO, after repair, sign-off              +23.4     +30.0      +142.2    +8.7
1.0 top, sign-off (R10)                  +23.3     +30.0      +141.9    +8.7
=======================================  ========  =========  ========  =========

The flow's report after repair gives setup at SS and hold at FF alone.
Before repair, 252 counter endpoints missed setup (TNS -78.2 ns). The worst
ran from ``u_engine_counters.update_engine[2]`` through five copied gates
(an INVx1, an AND4x1 and a NOR2x1 decoding the engine, and an OA21x2
driving 34 loads) into ``failures[4][9]``, with slews of 215 to 295 ps: the
synthesis had sized the cones for its own wire estimate, and the copied
cells stand beside the counters over some 120 um of the strip. The repair
on extracted wires resized 78 copied cells, added 82 buffers for slew and
load and 41 hold buffers, and the worst path of the ECO top is again the
1.0 top's, outside the ECO's cones (``s_axis_tdata[6]`` into the
dispatcher at SS, ``apb_pwdata[22]`` into the APB block at FF).

Power and drop
--------------

================================  ==============  ==============
Figure                            1.0 top (R10)   ECO top
================================  ==============  ==============
Power at the workload             656.5 mW        656.6 mW
Static drop, sign-off             1.280%          1.280%
Own drop check, VDD / VSS         0.627%, 0.560%  0.627%, 0.560%
Cell area                         4,835 um2       4,856 um2
Placed cells                      26,730          27,294
SLVT share of the cells           6.94%           7.13%
Wire length                       1,074,651 um    1,089,180 um
================================  ==============  ==============

The cells added lie in the east strip beside ``engine_counters``, in rows
that were filled before, so the drop and the channels do not change.

.. image:: e1_east_strip.png
   :width: 300

The picture shows the east strip from 23.5 to 195.5 um above the die's
lower edge, the copied cells in red, the repair's buffers in orange and the
start cells in grey (``make eco1-picture``).

Own checks
----------

``make eco1-check`` passed on the ECO top: flat timing with the eight
engines (func +13.9 / +13.0 ps at SS and +155.3 / +7.6 ps at FF, shift
+2,179.2 / +13.0 ps and +2,301.3 / +7.6 ps), the scan shift through all 34
chains, the four-state reset check on the patched RTL and the routed
netlist, the targets (utilization 61.91%, SLVT 4.65% and 7.13%, channels
11.964 to 12.000 um and free of logic), the 18,069 memory vias, the drop
above and the feed points of the configuration. ``make eco1-equiv`` proved
the routed netlist equal to the patched RTL.

The four-state reset check of the top watches the five control outputs and
makes no APB access, so a lost reset in the counters would not show there.
Two such edits of the patched RTL passed it, and only the benches and the
sign-off's rtl check cover the counters' resets.

Whole sign-off
--------------

The first whole sign-off of ``signoff/hosur_ldpc_eco1.toml`` ran with
``--record`` and ten jobs:

::

    FAIL  drc          3 of 5 items passed, 3080 s
            fail rule/M4.S.2: 466 of 'Min. horizontal spacing between M4 : 40nm' at (521.75, 97.87) in hosur_ldpc, ...
            fail rule/M4.W.3: 746 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (521.93, 94.02) in hosur_ldpc, ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL hosur_ldpc_eco1 (not signed off): 29 passed; failed: drc; not applicable: antenna, rebuilt, faults, record

Every check but the rule deck passed, frozen, equiv, rtl, gatesim, mutants
and the goals among them. The 1,212 markers of the two judged rules are the
1.0 top's, marker for marker (a comparison of the two runs' marker lists),
and a mapping through the engine placements put every one inside a record
memory's outline. The row ``hosur_ldpc_eco1:drc`` of signoff/pending
followed, with the same reason as the 1.0 top's. The markers of the rules
that stock blocks also break, which sign-off does not judge, moved with the
east strip's new wires.

The mutants of the default draw left the survivors of the 1.0 top,
``merge_sorter.sv:80`` and ``cdc_handshake.sv:100``, both with proofs under
formal/. The twelve bench runs took 35.9 s together.
