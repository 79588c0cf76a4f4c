R6 Top drop: M7 straps on the engines' pitch
============================================

Run R5 left the top's static drop at 2.196% (VDD) and 2.178% (VSS) against
its 2% share. This run changed the top's M7 straps and judged the routed top
with ``signoff run signoff/hosur_ldpc.toml --only levels,power,ir`` (commit
51eaea3, the layout that the final runs rebuild).

Where the engines' current enters
---------------------------------

Each engine is a hardened block whose supply pins are its M6 stripes, 167.6 um
long. R5's ``ir/VDD.current.csv`` shows that the analysis connects each
engine's power to the middle of every pin shape, x = 107.592 um for
``u_engine_0``, and the current leaves that node along the stripe to the
nearest M7 straps, 6.4 um to the west and 4.4 um to the east
(columns: layer, x, y of both nodes, then amperes):

::

    M6,101.1760,172.8480,M6,107.5920,172.8480,1.290e-03
    M6,107.5920,172.8480,M6,111.9760,172.8480,1.522e-03

At 0.38 ohm a square, 4.4 um of the 0.288 um stripe is 5.8 ohm, so 1.5 mA
drops 8.8 mV there, most of the 15.4 mV worst drop. For ``u_engine_3`` the
straps lay 0.9 um from the middle, and it dropped least. The straps stood
on a 10.8 um pitch, which does not divide the engines' 181.776 um pitch, so
every column of engines met them at a different place.

Grid change
-----------

The M7 straps now repeat on the engines' pitch, 181.776 / 17 = 10.693 um,
with the offset chosen so that a VSS and a VDD strap stand 0.45 um either
side of the middle of every engine's pins (flow/hosur_ldpc/power.tcl reads
the engines' columns and width from the placed database). The M8 and M9
straps, the 40 um bump array and its feed points are unchanged, and so is the
engine's abstract. The current now enters the strap beside the middle:

::

    M6,107.5920,172.8480,M6,108.0430,172.8480,2.373e-03
    M6,108.0430,172.8480,M7,108.0430,172.8070,2.117e-03

================================  ============  ============  ======================
Layout                            VDD drop      VSS drop      Worst instance
================================  ============  ============  ======================
R5, straps on a 10.8 um pitch     2.196%        2.178%        ``u_engine_4``
R6, straps on the engines' pitch  1.28%, PASS   1.28%, PASS   ``u_engine_2``, ``_0``
================================  ============  ============  ======================

The worst places are now the engines' centers (8.96 mV VDD, 8.95 mV VSS),
of which about 1.4 mV is the 0.45 um of stripe and the rest the M7 to M9
path to the bumps. The ir check passed with the note that nothing fails
under the pending row ``hosur_ldpc:ir``, so the row is removed. The top's
routed timing with the new straps is +26.8 ps setup (SS) and +8.9 ps hold
(FF), against +27.9 and +9.5 ps in R4; the router reported no violation and
no overflow.

What was not done
-----------------

``make top-ir``, which draws the engines' current along their pins, was not
rerun in this run; it runs in ``make check`` of the release. The drop without
the engines' power was 0.72%, the top's own cells alone: an ``--only ir``
run without ``levels`` counts each engine at 0 W, and one such run was made
on the same grid before the reset registers were fenced.
