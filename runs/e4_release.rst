E4 Release 1.2
==============

Release 1.2 is commit f23324a. A clean checkout of it, with an empty build/
and an empty HOME, ran ``make signoff THREADS=4 SIGNOFF_JOBS=10``, then
``make handoff THREADS=4`` and ``make check-manifests THREADS=4``. The layout
stages ran on four threads, as in CI, and each whole sign-off run took ten
jobs. ``make signoff`` builds every release's levels and signs off release
1.2's engine and top. After it, in the same checkout and each with its own
output folder, ``signoff run --release`` ran on the 1.2 engine (six jobs)
and the 1.2 top (eight jobs) side by side. The CI run of run C1 shared the
machine during the layouts and the engine's sign-off.

=====================================  ==========  ==========  ==========
Step                                   Start       End         Wall time
=====================================  ==========  ==========  ==========
Layouts: 1.0 engine and top, 1.1 top,  01:51:16    02:05:06    13 min 50 s
1.2 engine and top
Engine 1.2 sign-off                    02:05:06    02:17:16    12 min 10 s
Top 1.2 sign-off                       02:17:16    02:57:19    40 min 3 s
Own checks (``make eco2-check``)       02:57:19    03:07:42    10 min 23 s
``make handoff``                       03:07:42    03:12:08    4 min 26 s
``make check-manifests``               03:12:08    03:12:13    5 s
All                                    01:51:16    03:12:13    1 h 20 min 57 s
=====================================  ==========  ==========  ==========

The layouts of the 1.2 levels, their parasitics and views came out byte for
byte as in the layout runs of run E3.

Verdicts
--------

::

    signoff: ldpc_engine_eco2: SIGNOFF OPEN ldpc_engine_eco2 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: hosur_ldpc_eco2: SIGNOFF OPEN hosur_ldpc_eco2 (not signed off): 28 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults
    signoff: PASS, ldpc_engine_eco2 hosur_ldpc_eco2 PASS or OPEN on pending rows, own checks pass

``make signoff`` ended with exit 0. The engine passes every check but one
goal, its power of 78.6928 mW against the 78.69 mW of release 1.1 (run E3
gives the cause and the three attempts). Its frozen items and the other ten
goals pass: 450 cells added, none removed, moved or resized, 60 nets
rerouted. The top passes every check but the rule deck, with the same 1,212
markers inside the record memories as the 1.0 and 1.1 tops, and the levels
check, which is open because the engine's run is. Its frozen items and all
16 goals pass, 934 buffers removed among them. Both open items stand in
signoff/pending. The pending row of the engine's power, as committed at
f23324a, gave an earlier estimate of its cause, which run E3 and commit
dbc9944 correct; the figures are the same.

Release bars
------------

::

    FAIL  goals        10 of 11 items passed, 0 s
    SIGNOFF FAIL ldpc_engine_eco2 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

    FAIL  drc          3 of 5 items passed, 2944 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL hosur_ldpc_eco2 (not signed off): 28 passed; failed: drc, levels; not applicable: lock, antenna, rebuilt, faults

Both levels fail the release bars, because at a release their open rows
count as failures: the engine's power goal, and the top's rule deck and
levels. The engine's run ended at 03:31:35 and the top's at 04:01:26.
Release 1.2 is therefore not signed off.

Timing by mode and corner
-------------------------

Worst slack in ps from sign-off:

================  ======  ==========  =======  ==========  =======  ==========  =======
Level             Mode    SS setup    SS hold  TT setup    TT hold  FF setup    FF hold
================  ======  ==========  =======  ==========  =======  ==========  =======
ldpc_engine_eco2  func    +17.8       +11.6    +73.9       +6.8     +100.7      +4.7
ldpc_engine_eco2  shift   +4,308.8    +11.6    +4,364.9    +6.8     +4,391.7    +4.7
hosur_ldpc_eco2   func    +28.8       +9.5     +114.7      +6.0     +157.8      +3.8
hosur_ldpc_eco2   shift   +2,181.9    +9.5     +2,260.7    +6.0     +2,303.8    +3.8
================  ======  ==========  =======  ==========  =======  ==========  =======

The top's worst setup path no longer runs through a stream input's chain
(``u_dispatcher.skid_count[0]`` to ``u_dispatcher.row_data[279]``), and its
worst hold path is the trimmed stream input ``s_axis_tdata[86]``
(runs/timing_hosur_ldpc_eco2.txt).

Before and after
----------------

Release 1.1's figures are those of run E2.

========================================  ==============  ==============  ==============  ==============
Figure                                    Engine 1.1      Engine 1.2      Top 1.1         Top 1.2
========================================  ==============  ==============  ==============  ==============
Hold buffers                              5,705           5,705           3,013           2,079
Spare cells                               0               450             0               180
Cell area                                 9,341.8 um2     9,394.3 um2     4,856.4 um2     4,793.2 um2
Placed cells                              61,345          61,795          27,294          26,540
Power at the workload                     78.69 mW        78.69 mW        656.55 mW       655.96 mW
Setup at SS (func)                        +18.1 ps        +17.8 ps        +23.4 ps        +28.8 ps
Hold at FF                                +4.7 ps         +4.7 ps         +8.7 ps         +3.8 ps
Static drop, sign-off                     0.968%          0.968%          1.280%          1.280%
Mutants caught                            29 of 30        29 of 30        28 of 30        28 of 30
========================================  ==============  ==============  ==============  ==============

The engine's power is 78.6899 mW in release 1.1 and 78.6928 mW in 1.2. The
top's cell area falls by the 934 buffers and rises by the 180 spares.

Own checks and hand-off
-----------------------

``make eco2-check`` passed on both 1.2 levels: the spare-cell reports
(450 and 180 cells, inputs tied, outputs open, none on a chain) with their
self-tests, scan shift through every chain with the 504 spare flops of both
lists skipped and its self-test, four-state reset on the ECO 1 RTL and the
1.2 netlists, targets (engine utilization 62.03%, SLVT 4.62% and 7.33%,
channels 11.964 to 12.000 um), memory vias (18,069 shapes), the top's drop
(0.617% VDD, 0.552% VSS) and its feed points, and flat timing:

==============  ============  ==========
Flat run        Setup         Hold
==============  ============  ==========
SS, func        +19.2 ps      +7.5 ps
FF, func        +157.7 ps     +3.8 ps
SS, shift       +2,179.8 ps   +7.5 ps
FF, shift       +2,303.7 ps   +3.8 ps
==============  ============  ==========

``make handoff`` wrote the five sets with one manifest of 55 files
(runs/manifest_1.2.txt). ``make check-manifests`` passed its self-test
(a changed digest, a missing file and an unparsed line each fail) and then
found the 22 files of release 1.0 and the 33 of release 1.1 equal to their
manifests.

Not run
-------

The 1.0 and 1.1 levels were rebuilt but not signed off again: their layouts
and hand-off files equal those of runs R10 and E2 (``make
check-manifests``). ``make check-views`` was run on the 1.2 sets in run E3
and not in this checkout. The engine's correlation with sign-off (run E3)
needs the 1.0 engine's sign-off and was not repeated.
