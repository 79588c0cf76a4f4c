E8 Rule deck on every top again, and the top's drop check behind the built tree
===============================================================================

A clean checkout of commit 5fd35bd, with an empty build/ and an empty HOME,
ran ``make signoff THREADS=4 SIGNOFF_JOBS=10`` from 19:00:46 to 20:50:05
(1 h 49 min). The commit removes the two timing ECO scripts that no stage
ran and makes the top's drop check (``scripts/top_ir.tcl``) read the
constraints with the clock tree marked as built, as every routed stage does.
The CI run of run C1 shared the machine for the first 23 minutes. In the same
checkout, ``signoff run --only drc`` then ran on the 1.0 top (four cores,
from 19:54), and on the 1.1 and 1.2 tops side by side (five cores each, from
20:51), each with its own output folder. The sign-off command was version
1.6d, as in runs E1 to E6.

Verdicts
--------

::

    signoff: ldpc_engine_eco2: SIGNOFF OPEN ldpc_engine_eco2 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: hosur_ldpc_eco3: SIGNOFF OPEN hosur_ldpc_eco3 (not signed off): 28 passed; open: drc, levels; not applicable: lock, antenna, rebuilt, faults
    signoff: PASS, ldpc_engine_eco2 hosur_ldpc_eco3 PASS or OPEN on pending rows, own checks pass

Both verdicts are those of run E6. The 1.3 top's figures agree with
runs/signoff.csv (``record``, 20 of 20), and all 15 goals pass.

Rule deck
---------

The deck gives every top the same two failing rules as before, each marker
inside the outline of one of the 48 record memories. The marker places were
compared with the memory outlines placed from each top's DEF and its
engine's DEF, and a marker moved outside every outline was reported as
outside.

=====  ====================  =====  ======  ======  ======================  ==================  ======
Top    Command               Cores  M4.S.2  M4.W.3  Inside memory outlines  Stock rule markers  Time
=====  ====================  =====  ======  ======  ======================  ==================  ======
1.0    ``--only drc``        4      466     746     1,212 of 1,212          1,327,811           4808 s
1.1    ``--only drc``        5      466     746     1,212 of 1,212          1,331,973           4044 s
1.2    ``--only drc``        5      466     746     1,212 of 1,212          1,332,552           4066 s
1.3    ``make signoff``      10     466     746     1,212 of 1,212          1,332,552           2636 s
=====  ====================  =====  ======  ======  ======================  ==================  ======

The sorted M4.S.2 and M4.W.3 lines are the same at all four tops, and the
whole sorted marker list of the 1.3 top, 1,333,764 lines, equals that of the
1.2 top, as in run E5. The rows ``hosur_ldpc:drc`` to ``hosur_ldpc_eco3:drc``
of signoff/pending therefore stay as they are, with their memory via checks
standing in.

Drop check
----------

Once the constraints see the built tree, the timer propagates the clocks
through it, so the clock buffers' internal power follows their routed slews
rather than the ideal clock's. The top's own cells switch nothing else in
this check, and the worst drop, at ``clkbuf_leaf_59_core_clk``, fell by
about 0.01 mV. The script of commit 4b0398f ran once more on the same 1.2 layout
for the figures before.

=====  =====================  =====================  =====================
Top    Before (script)        After (this run)       Limit
=====  =====================  =====================  =====================
1.0    0.627% / 0.560% (R10)  0.626% / 0.560%        2%
1.2    0.617% / 0.552% (E8)   0.616% / 0.551%        2%
1.3    0.617% / 0.552% (E6)   0.616% / 0.551%        2%
=====  =====================  =====================  =====================

Figures are VDD / VSS. The 1.0 top's came from ``make top-ir`` in the same
checkout, and the 1.2 and 1.3 tops' from ``make eco2-check`` and ``make
eco3-check`` inside ``make signoff``. The integration notes give the 1.0 top's
figure of this run.

Hand-off
--------

``make handoff`` (5 min 25 s) and ``make check-manifests`` (19 s) then ran
in the same checkout, and every release's hand-off files came out as
released::

   check_manifest: runs/manifest_1.0.txt, 22 files at commit c9cc7279a3b1
   check_manifest:   22 of 22 files as released
   check_manifest: runs/manifest_1.1.txt, 33 files at commit d44f7c8d0b3c
   check_manifest:   33 of 33 files as released
   check_manifest:   55 of 55 files as released, 6 of them without the date line
   check_manifest:   66 of 66 files as released, 9 of them without the date line
   check_manifest: PASS

Not run
-------

The release bars (``--release``) and the view checks were not run, since no
database, view or hand-off file changes. The 1.1 top's drop check (``make
eco1-check``) was not run, and neither were other draws of the deck's
windows.
