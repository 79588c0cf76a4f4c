R10 Release 1.0
===============

Release 1.0 is commit c9cc727. A clean checkout of it, with an empty build/
and an empty HOME, ran ``make signoff THREADS=4 SIGNOFF_JOBS=10`` and then
``make handoff THREADS=4``. The layout stages ran on four threads, as in CI,
so the layouts are those of every other build of this commit, and each whole
sign-off run took ten cores.

=====================================  ==========  ==========  ==========
Step                                   Start       End         Wall time
=====================================  ==========  ==========  ==========
Layouts of both levels to GDS, views   07:31:36    07:38:26    6 min 50 s
Engine sign-off                        07:38:26    07:49:23    10 min 57 s
Top sign-off                           07:49:28    08:27:17    37 min 49 s
Own checks (``make check``)            08:27:22    08:44:08    16 min 46 s
``make handoff``                       08:44:09    08:46:20    2 min 11 s
All                                    07:31:36    08:46:20    1 h 14 min 44 s
=====================================  ==========  ==========  ==========

Verdicts
--------

::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hosur_ldpc (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a checkout that stands alone. The top's
one open check is the rule deck, on the row of signoff/pending:

::

    OPEN  drc          3 of 5 items passed, 2267 s
            fail rule/M4.S.2: 466 of 'Min. horizontal spacing between M4 : 40nm' at (521.75, 97.87) in hosur_ldpc, ...
            fail rule/M4.W.3: 746 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (521.93, 94.02) in hosur_ldpc, ...
            note: the deck ran on 827 of the die's 4134 windows; --seed draws others

A script run on the deck's ``violations.txt`` mapped each of the 1,212
markers through the engine placements and found every one inside the
outline of one of the 48 record memories (it flags a marker placed at
5, 5 um as outside). Run R9 traced one of them to the memory's pin and the
grid via beside it.

Timing by mode and corner
-------------------------

Worst slack in ps from sign-off, which times the top with the engines' views.

===========  ======  ===========  =========  ===========  =========  ===========  =========
Level        Mode    SS setup     SS hold    TT setup     TT hold    FF setup     FF hold
===========  ======  ===========  =========  ===========  =========  ===========  =========
ldpc_engine  func    +18.1        +11.8      +73.6        +6.4       +100.8       +4.7
ldpc_engine  shift   +4,309.1     +11.8      +4,364.6     +6.4       +4,391.8     +4.7
hosur_ldpc   func    +23.3        +30.0      +99.2        +17.3      +141.9       +8.7
hosur_ldpc   shift   +2,169.3     +30.0      +2,245.2     +17.3      +2,287.9     +8.7
===========  ======  ===========  =========  ===========  =========  ===========  =========

The top's worst setup path runs from ``s_axis_tdata[6]`` through eight hold
buffers into ``u_dispatcher.in_data[6]``, and its worst hold path from
``apb_pwdata[22]`` into ``u_apb_regs.pwdata_q[22]`` (runs/timing_hosur_ldpc.txt).
The flow's own routed timing reads +13.9 / +7.2 ps in the engine and
+26.8 / +8.9 ps at the top.

Flat timing of the top with its eight engines' netlists and parasitics, in
ps:

======  ======  ==========  ========  =================  ================
Mode    Corner  Setup       Hold      Boundary setup     Boundary hold
======  ======  ==========  ========  =================  ================
func    SS      +13.9       +13.0     +69.8              +41.7
func    FF      +155.0      +7.6      +254.3             +18.4
shift   SS      +2,179.1    +13.0     +3,103.4           +41.7
shift   FF      +2,301.0    +7.6      +3,258.3           +18.4
======  ======  ==========  ========  =================  ================

Other figures
-------------

========================================  ====================  ====================
Figure                                    ldpc_engine           hosur_ldpc
========================================  ====================  ====================
Die                                       169.776 x 254.61 um   776.88 x 523.53 um
Cells after synthesis                     53,161                15,563
Placed cells                              61,345                26,730
Wire length                               580,844 um            1,074,651 um
Power at the workload                     78.69 mW              656.5 mW
Static drop, VDD / VSS                    0.968% / 0.932%       1.280% / 1.278%
Clock latency (SS mean), skew             237.7 ps, 23.6 ps     521.9 ps, 15.5 ps
Mutants caught, all / control             29 of 30, 20 of 20    28 of 30, 20 of 20
Line and branch coverage                  100% / 100%           100% / 100%
Rule deck windows                         89 of 442             827 of 4,134
========================================  ====================  ====================

Own checks
----------

``make signoff`` ended with exit 0 and these lines:

::

    signoff: ldpc_engine: SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: hosur_ldpc: SIGNOFF OPEN hosur_ldpc (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: PASS, both levels PASS or OPEN on pending rows, own checks pass

Every own check passed, each with its self-test where it has one:

==========================  ==================================================================
Check                       Result
==========================  ==================================================================
Cells after synthesis       53,161 and 15,563 cells, SLVT 0.7% and 1.6%
Floorplan                   Both placed levels, 0 failed, scan chains 4 x 2,930 in the engine,
                            4,948 and 136 at the top
Routing                     0 router violations, flow slack +13.9 / +7.2 ps (engine) and
                            +26.8 / +8.9 ps (top)
Targets                     Utilization 61.91%, SLVT 4.65% (engine) and 6.94% (top) of the
                            cells, channels 11.964 to 12.000 um and free of logic cells
Flat timing                 Four runs pass (table above)
Memory vias                 18,069 via shapes inside the memories, all on their bars
Bump feeds                  897 VDD and 915 VSS points, as the sign-off configuration lists
Top drop (``make top-ir``)  0.627% VDD, 0.560% VSS, engine pins in 2,496 pieces of 5.4 um
Scan shift                  All 4 engine chains and all 34 top chains shift, none inverts
Four-state reset            Every output known after reset, RTL and routed netlist, both levels
==========================  ==================================================================

Hand-off
--------

``make handoff`` wrote 22 files, eleven for each level (routed GDS, netlist,
LEF, Liberty and SPEF at the slow, typical and fast corners, and the SDC of
each mode), and a manifest with their sha256 at commit c9cc727 on a clean
tree. Each of the four SDC files stood alone and was read back at every
corner with no message.

Timing views against the layouts
--------------------------------

``make check-views`` ran on the release build afterwards, as in run V1. Its
self-test caught both bad views (a fast view against slow timing, 39
figures, and a slow view without one input's setup arcs, 1 figure). Of the
252 figures, 251 agree and the same one misses as in V1:

::

    check_views:   setup          m_axis_tready          core_clk     -178.8    -185.1     6.3  FAIL: beyond 5.0 ps
    check_views: hosur_ldpc slow: 43 of 44 figures agree, 2 not compared
    check_views: FAIL, 1 figures or views disagree

The top's slow view asks 6.3 ps more setup at ``m_axis_tready`` than its
layout needs, which errs on the safe side. The reset inputs, timed by a
maximum delay, are not compared at the top. The engine's 120 figures all
agree.

Checks after the release
------------------------

Commit 190cd5d added the ``zero_groups`` runs to both benches (run M1). On
that commit, against the release layouts, ``signoff run ... --only
lock,design,bench,coverage,gatesim,mutants`` passed at both levels: 15 bench
items at each level, line and branch coverage 100%, the gate-level
simulation of every run on the synthesized and the final netlists (24 items
in the engine, 22 at the top), and mutants with the survivors of the
release's draw (``merge_sorter.sv:55`` in the engine, ``merge_sorter.sv:80``
and ``cdc_handshake.sv:100`` at the top), all of which have proofs. The
cluster bench's runs took 33.4 s together on a loaded machine, close to the
40 s that sign-off asks of a bench, and the engine's 7.5 s.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran once at each level in the
release checkout, each with its own output folder. Its last lines:

::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    FAIL  drc          3 of 5 items passed, 3304 s
            fail rule/M4.S.2: 466 of 'Min. horizontal spacing between M4 : 40nm' at (521.75, 97.87) in hosur_ldpc, ...
            fail rule/M4.W.3: 746 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (521.93, 94.02) in hosur_ldpc, ...
    SIGNOFF FAIL hosur_ldpc (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The engine passes the release bars. The top fails them, because at a release
an open row counts as a failure, and its ``drc`` row is open. Release 1.0 is
therefore not signed off.

Open
----

* ``hosur_ldpc:drc`` stays open as a fault of the check (above).
* One mutant of the top's seed-1 draw survived this commit's benches, and
  the runs of commit 190cd5d catch it (run M1).
* The engine flow's extraction without via resistance (run R7), the surplus
  hold buffers on the stream inputs (run R8) and the top's slow view, which
  asks 6.3 ps more setup at ``m_axis_tready`` than its layout (run V1), stand
  as listed weaknesses.
