E2 Release 1.1
==============

Release 1.1 is commit d44f7c8. A clean checkout of it, with an empty build/
and an empty HOME, ran ``make signoff THREADS=4 SIGNOFF_JOBS=10`` and then
``make handoff THREADS=4``. The layout stages ran on four threads, as in CI,
and each whole sign-off run of ``make signoff`` took ten jobs. Beside it, in
the same checkout and each with its own output folder, ``signoff run
--release`` ran once on the engine (four jobs, during the engine's and the
1.0 top's sign-off) and once on the ECO top (five jobs, during the 1.0 top's
and the ECO top's), which slowed the runs of ``make signoff`` that they met.

=====================================  ==========  ==========  ==========
Step                                   Start       End         Wall time
=====================================  ==========  ==========  ==========
Layouts: engine, 1.0 top, ECO top      16:42:47    16:52:36    9 min 49 s
Engine sign-off                        16:52:36    17:06:02    13 min 26 s
1.0 top sign-off                       17:06:02    17:48:37    42 min 35 s
ECO top sign-off                       17:48:37    18:30:15    41 min 38 s
Own checks (``make check``)            18:30:15    18:45:08    14 min 53 s
Own checks (``make eco1-check``)       18:45:08    18:54:24    9 min 16 s
``make handoff``                       18:54:24    18:57:07    2 min 43 s
All                                    16:42:47    18:57:07    2 h 14 min 20 s
=====================================  ==========  ==========  ==========

Verdicts
--------

::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN hosur_ldpc (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF OPEN hosur_ldpc_eco1 (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults

The engine and the 1.0 top give the verdicts of release 1.0 (run R10). The
ECO top passes every check but the rule deck, frozen and its goals among
them, and its rule deck shows the 1.0 top's markers:

::

    OPEN  drc          3 of 5 items passed, 2490 s
            fail rule/M4.S.2: 466 of 'Min. horizontal spacing between M4 : 40nm' at (521.75, 97.87) in hosur_ldpc, ...
            fail rule/M4.W.3: 746 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (521.93, 94.02) in hosur_ldpc, ...

Release bars
------------

::

    SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    FAIL  drc          3 of 5 items passed, 4436 s
    SIGNOFF FAIL hosur_ldpc_eco1 (not signed off): 29 passed; failed: drc; not applicable: lock, antenna, rebuilt, faults

The engine passes the release bars. The ECO top fails them, because at a
release its open ``drc`` row counts as a failure. Release 1.1 is therefore
not signed off. The 1.0 top's ``--release`` run was not repeated, since its
verdict, layout and deck markers are those of run R10, where it failed on
the same row.

Timing by mode and corner
-------------------------

Worst slack in ps from sign-off:

===============  ======  ==========  =======  ==========  =======  ==========  =======
Level            Mode    SS setup    SS hold  TT setup    TT hold  FF setup    FF hold
===============  ======  ==========  =======  ==========  =======  ==========  =======
ldpc_engine      func    +18.1       +11.8    +73.6       +6.4     +100.8      +4.7
ldpc_engine      shift   +4,309.1    +11.8    +4,364.6    +6.4     +4,391.8    +4.7
hosur_ldpc       func    +23.3       +30.0    +99.2       +17.3    +141.9      +8.7
hosur_ldpc       shift   +2,169.3    +30.0    +2,245.2    +17.3    +2,287.9    +8.7
hosur_ldpc_eco1  func    +23.4       +30.0    +98.8       +17.3    +142.2      +8.7
hosur_ldpc_eco1  shift   +2,169.4    +30.0    +2,244.8    +17.3    +2,288.2    +8.7
===============  ======  ==========  =======  ==========  =======  ==========  =======

The worst paths of the ECO top are those of the 1.0 top, outside the
counters.

Other figures
-------------

========================================  ==============  ==============  ==============
Figure                                    ldpc_engine     hosur_ldpc      hosur_ldpc_eco1
========================================  ==============  ==============  ==============
Cells after synthesis                     53,161          15,563          15,889
Placed cells                              61,345          26,730          27,294
Wire length                               580,844 um      1,074,651 um    1,089,180 um
Power at the workload                     78.69 mW        656.54 mW       656.55 mW
Static drop, sign-off                     0.968%          1.280%          1.280%
Cells added, removed (goals 2,445,        n/a             n/a             2,345, 1,781
1,781)
Cells moved, resized (goals 0, 0)         n/a             n/a             0, 0
Nets rerouted (goal 7,116)                n/a             n/a             5,541
========================================  ==============  ==============  ==============

Own checks
----------

``make signoff`` ended with exit 0 and these lines:

::

    signoff: ldpc_engine: SIGNOFF PASS ldpc_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff: hosur_ldpc: SIGNOFF OPEN hosur_ldpc (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: hosur_ldpc_eco1: SIGNOFF OPEN hosur_ldpc_eco1 (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
    signoff: PASS, the engine and both tops PASS or OPEN on pending rows, own checks pass

Every own check passed on both tops, each with its self-test where it has
one:

==========================  ================================  ================================
Check                       1.0 top (``make check``)          1.1 top (``make eco1-check``)
==========================  ================================  ================================
Flat timing, func SS        +13.9 / +13.0 ps                  +13.9 / +13.0 ps
(setup / hold)
Flat timing, func FF        +155.0 / +7.6 ps                  +155.3 / +7.6 ps
Flat timing, shift SS       +2,179.1 / +13.0 ps               +2,179.2 / +13.0 ps
Flat timing, shift FF       +2,301.0 / +7.6 ps                +2,301.3 / +7.6 ps
Scan shift                  34 top chains and the engine's 4  34 top chains
Four-state reset            RTL and routed netlist            Patched RTL and routed netlist
Targets                     SLVT 6.94%, channels 11.964 to    SLVT 7.13%, channels 11.964 to
                            12.000 um, engine 61.91%          12.000 um, engine 61.91%
Memory vias                 18,069 on their bars              18,069 on their bars
Drop, VDD / VSS             0.627% / 0.560%                   0.627% / 0.560%
Feed points                 897 VDD and 915 VSS, as listed    897 VDD and 915 VSS, as listed
==========================  ================================  ================================

``make check`` also ran the floorplan, cell, routing and view checks of
both levels as in run R10, all passing.

1.0 rebuilt from the 1.1 commit
-------------------------------

``make handoff`` wrote 33 files, eleven for each of the engine, the 1.0 top
and the 1.1 top, and one manifest (runs/manifest_1.1.txt, beside the
release's runs/manifest_1.0.txt). The 22 files of the engine and the 1.0 top
have the sha256 and sizes of release 1.0's, every one, so the 1.0 levels
rebuild from the 1.1 commit to the same hand-off files as from c9cc727. The
engine's and the 1.0 top's routed DEF and the engine's GDS are byte for byte
those of run R10 too. Their whole sign-off runs above give release 1.0's
verdicts, slacks and figures.

The 1.1 set keeps the 1.0 set's LEF byte for byte (same pins, outline and
obstructions). Its two SDC files differ from 1.0's in the reference
register of the port budgets alone, ``u_collector.capture_data[507]`` in
place of ``capture_data[496]``: the constraints take the register whose
clock arrives nearest the mean, and the ECO's wires moved the arrivals by
fractions of a picosecond. Each of the four cluster SDC files stood alone
and was read back at every corner with no message.

Timing views against the layouts
--------------------------------

``make -k check-views`` ran on the release build after ``make handoff``
(11 min 34 s, four threads). Its self-test caught the bad views. The engine
and the 1.0 top give the figures of run R10, 251 of 252 agreeing. The 1.1
top's views give 131 of 132, and miss at the same figure as the 1.0 top's:

::

    check_views:   setup          m_axis_tready          core_clk     -181.1    -187.3     6.3  FAIL: beyond 5.0 ps
    check_views: hosur_ldpc slow: 43 of 44 figures agree, 2 not compared
    check_views: FAIL, 1 figures or views disagree

The slow view of the 1.1 top asks 6.3 ps more setup at ``m_axis_tready``
than its layout needs, as the 1.0 top's does, which errs on the safe side.
``make check-views`` therefore fails, on this listed weakness alone.

Mutants of the ECO configuration
--------------------------------

The default draw ran in the ECO top's whole sign-off above. The draw of
seed 1 ran with ``signoff run signoff/hosur_ldpc_eco1.toml --only mutants
--seed 1`` on the ECO's bench as released but for two comments and a count
in one progress line, which were not taken into the release:

=======  ===========  =========  ======================================================
Draw     All modules  Control    Survivors and their proofs under formal/
=======  ===========  =========  ======================================================
default  28 of 30     20 of 20   ``merge_sorter.sv:80`` (lane.sby sorter_80),
                                 ``cdc_handshake.sv:100`` (handshake.sby proof)
seed 1   27 of 30     20 of 20   ``merge_sorter.sv:81`` (lane.sby sorter_81),
                                 ``candidate_gen.sv:61`` (lane.sby candidates_61),
                                 ``merge_sorter.sv:191`` (lane.sby sorter_191)
=======  ===========  =========  ======================================================

Every survivor is one that the 1.0 top's draws left too (run M1), and
``make formal`` proved all ten tasks again on this commit's tree. Every
mutant drawn in ``engine_counters.sv`` was caught (three in the default
draw and four with seed 1). One of them, with seed 1, made FAILURES of
engine 4 take every update, and survived a first form of the bench. The
counter_clear run now reads each counter right after an update of another
engine with a different value, which catches it and the same fault in three
other counters tried by hand.

Open
----

* ``hosur_ldpc_eco1:drc`` and ``hosur_ldpc:drc`` stay open as faults of the
  check, with ``make eco1-memory-vias`` and ``make check-memory-vias``
  standing in (above and run R10).
* The weaknesses of release 1.0 stand: the engine flow's extraction without
  via resistance (run R7), the surplus hold buffers on the stream inputs
  (run R8), the slow views' 6.3 ps at ``m_axis_tready`` (run V1 and above)
  and the engine's drop margin of 0.03 points.
* Not run in this release: the rule deck on other draws of windows, and
  ``make formal-selftest``.
