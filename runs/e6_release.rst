E6 Release 1.3
==============

Release 1.3 is commit 97ce34f. A clean checkout of it, with an empty build/
and an empty HOME, ran ``make signoff THREADS=4 SIGNOFF_JOBS=10``, then
``make handoff THREADS=4``, ``make check-manifests THREADS=4`` and ``make
check-views-eco3 THREADS=4``. The layout stages ran on four threads, as in
CI, and each whole sign-off run took ten jobs. ``make signoff`` builds every
release's levels and signs off release 1.3's engine, which is engine 1.2,
and its top. After it, in the same checkout and each with its own output
folder, ``signoff run --release`` ran on engine 1.2 (six jobs) and the 1.3
top (eight jobs) side by side. The CI run of run C1 shared the machine
during the layouts and the engine's sign-off.

=====================================  ==========  ==========  ==========
Step                                   Start       End         Wall time
=====================================  ==========  ==========  ==========
Layouts: 1.0 engine and top, 1.1 top,  07:02:34    07:17:47    15 min 13 s
1.2 engine and top, 1.3 top
Engine 1.2 sign-off                    07:17:47    07:31:55    14 min 8 s
Top 1.3 sign-off                       07:31:55    08:15:40    43 min 45 s
Own checks (``make eco2-check``)       08:15:40    08:27:04    11 min 24 s
Own checks (``make eco3-check``)       08:27:04    08:40:30    13 min 26 s
``make handoff``                       08:40:30    08:45:48    5 min 18 s
``make check-manifests``               08:45:48    08:45:57    9 s (failed)
``make check-views-eco3``              08:45:57    08:49:14    3 min 17 s
All                                    07:02:34    08:49:14    1 h 46 min 40 s
=====================================  ==========  ==========  ==========

The 1.3 layout, its netlist, GDS and views came out byte for byte as in
run E5, and its SPEF differs only in the date of its header. The 1.2 top
that it starts from equals the one of run E4.

Verdicts
--------

::

    signoff: ldpc_engine_eco2: SIGNOFF OPEN ldpc_engine_eco2 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: hosur_ldpc_eco3: SIGNOFF OPEN hosur_ldpc_eco3 (not signed off): 28 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults
    signoff: PASS, ldpc_engine_eco2 hosur_ldpc_eco3 PASS or OPEN on pending rows, own checks pass

``make signoff`` ended with exit 0. Engine 1.2 gives the verdict of run
E4: every check but its power goal (78.6928 mW against 78.69 mW). The 1.3
top passes every check but the rule deck, with the same 1,212 markers inside
the record memories as the 1.0 to 1.2 tops, and the levels check, which is
open because the engine's run is. Its frozen items (ports, pins, pin order,
outline, clock tree, placement, base layers and the layers V7, M8, V8 and
M9) and all 15 goals pass: no cell added, removed, moved or resized, 10
nets rerouted against 20, power 655.9597 mW against 655.9692 mW, setup
+28.81 ps against +26.81 ps and hold +3.77 ps against +3 ps. Its figures
agree with runs/signoff.csv from run E5 (``record``, 20 of 20).

Release bars
------------

::

    FAIL  goals        10 of 11 items passed, 0 s
    SIGNOFF FAIL ldpc_engine_eco2 (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults

    FAIL  drc          3 of 5 items passed, 3030 s
    FAIL  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL hosur_ldpc_eco3 (not signed off): 28 passed; failed: drc, levels; not applicable: lock, antenna, rebuilt, faults

Both levels fail the release bars, because at a release their open rows
count as failures: the engine's power goal, and the top's rule deck and
levels. The engine's run ended at 09:08:12 and the top's at 09:39:52.
Release 1.3 is therefore not signed off.

Timing by mode and corner
-------------------------

Worst slack in ps from sign-off:

================  ======  ==========  =======  ==========  =======  ==========  =======
Level             Mode    SS setup    SS hold  TT setup    TT hold  FF setup    FF hold
================  ======  ==========  =======  ==========  =======  ==========  =======
ldpc_engine_eco2  func    +17.8       +11.6    +73.9       +6.7     +100.7      +4.7
ldpc_engine_eco2  shift   +4,308.8    +11.6    +4,364.9    +6.7     +4,391.7    +4.7
hosur_ldpc_eco3   func    +28.8       +9.4     +114.7      +5.9     +157.8      +3.8
hosur_ldpc_eco3   shift   +2,181.8    +9.4     +2,260.7    +5.9     +2,303.8    +3.8
================  ======  ==========  =======  ==========  =======  ==========  =======

The top's worst setup path (``u_dispatcher.skid_count[0]`` to
``u_dispatcher.row_data[279]``) and worst hold path (the stream input
``s_axis_tdata[86]``) are those of release 1.2, with the same slack
(runs/timing_hosur_ldpc_eco3.txt). The slow hold moved from +9.5 to
+9.4 ps.

Before and after
----------------

Release 1.2's figures are those of run E4.

========================================  ==============  ==============
Figure                                    Top 1.2         Top 1.3
========================================  ==============  ==============
Spare cells in use                        0 of 180        4 of 180
Cell area                                 4,793.2 um2     4,793.2 um2
Placed cells                              26,540          26,540
Wire length                               1,088,294 um    1,088,330 um
Power at the workload                     655.9592 mW     655.9597 mW
Setup at SS (func)                        +28.8 ps        +28.8 ps
Hold at FF                                +3.8 ps         +3.8 ps
Static drop, sign-off                     1.280%          1.280%
Mutants caught                            28 of 30        28 of 30
========================================  ==============  ==============

Own checks and hand-off
-----------------------

``make eco2-check`` passed on engine 1.2 and the 1.2 top, and ``make
eco3-check`` on the 1.3 top: the spare-cell report (4 used cells named, 152
spares tied) with its self-test, scan shift through every chain with the
spare flops of both lists skipped, four-state reset on the RTL with the ECO
1 and ECO 3 patches and on the 1.3 netlist, targets, memory vias (18,069
shapes), the drop (0.617% VDD, 0.552% VSS), the feed points, and flat
timing:

==============  ============  ==========
Flat run        Setup         Hold
==============  ============  ==========
SS, func        +19.2 ps      +9.5 ps
FF, func        +157.7 ps     +3.8 ps
SS, shift       +2,181.8 ps   +9.5 ps
FF, shift       +2,303.7 ps   +3.8 ps
==============  ============  ==========

``make handoff`` wrote the six sets with one manifest of 66 files
(runs/manifest_1.3.txt), the 11 files of the 1.3 top's set among them.
``make check-views-eco3`` found 132 of 132 compared figures of the 1.3
views in agreement with the routed timing (44 at each corner, the two
reset inputs' maximum delays not compared).

``make check-manifests`` passed its self-test (a changed digest, a missing
file and an unparsed line each fail) and then failed::

   check_manifest: runs/manifest_1.0.txt, 22 files at commit c9cc7279a3b1
   check_manifest:   22 of 22 files as released
   check_manifest: runs/manifest_1.1.txt, 33 files at commit d44f7c8d0b3c
   check_manifest:   33 of 33 files as released
   check_manifest: runs/manifest_1.2.txt, 55 files at commit f23324af6aec
   check_manifest:   FAIL hosur_ldpc_eco2/hosur_ldpc_fast.spef: sha256 4d4b3a937519, released 4e86c281bafe
   ...
   check_manifest:   49 of 55 files as released
   check_manifest: FAIL, 6 files differ from their release or are missing

The six are the SPEF files of the 1.2 sets, three copies each of the
engine's and the top's. The extraction with via resistance, which release
1.2 introduced, writes the date of its run into the SPEF header (``*DATE
"07:15:04 Saturday December 26, 2026"`` here, ``"02:04:22 ..."`` in run
E4), so no rebuild can give their released digests, and run E4's manifest
check covered only the 1.0 and 1.1 files. With that line left out, the
rebuilt SPEF of each 1.2 set equals the file that run E4 handed off, which
still stood on this machine, line for line. Every other 1.2 file, the
layouts, netlists, GDS, Liberty views and SDC among them, equals its
manifest. The miss stands in signoff/pending under ``check-manifests``.
The 1.3 set's SPEF carries the same header, so the next release's manifest
check will find it changed too, unless the hand-off writes the SPEF with
a fixed header from then on.

Not run
-------

The 1.0 and 1.1 levels and the 1.2 top were rebuilt but not signed off
again: their hand-off files equal those of their releases, apart from the
headers of the 1.2 SPEF files (above). The engine's correlation with sign-off (run E3)
was not repeated.
