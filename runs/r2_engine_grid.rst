R2 Engine grid across the band
==============================

Run R1 lost 87 mV in the middle of the engine's band without M6, against the
engine's 1% share of the 3% drop. The voltage files of that sign-off run show
each rail's whole band current (about 27 mA into the band's logic, and about
20 mA entering from each edge) climbing the 85 um band on M5 alone. M2 and M4
run horizontally and add nothing there. With 0.12 um M5 stripes at 5.4 um the
effective sheet resistance is 0.463 x 5.4 / 0.12 = 20.8 ohm/sq, and the drop
J Rs H^2 / 8 at the band's middle accounts for 79 of the 87 mV.

The grid of commit 5c04926 uses 0.984 um M5 stripes at 2.4 um up to x = 84 um
and at 2.55 um from x = 109 um (about 1.1 ohm/sq), 0.6 um at 2.7 um between,
where the load is about half, and five extra M6 pairs packed against each edge
of the band. The via stacks from M2 to M5 keep to four columns, so that M3
tracks under the wide stripes stay free for vertical signals, and the M5 to M6
vias take the same count, because columns that did not line up left one band
edge unused in the drop analysis.

=====================================  ===========  ===========
Figure                                 R1           R2
=====================================  ===========  ===========
Static drop VDD                        12.456%      0.968%
Static drop VSS                        12.407%      0.932%
Global-route edges over derated        8            782
Router violations                      0            0
Setup WNS, sign-off (SS)               +25.7 ps     +18.1 ps
Hold WNS, sign-off (FF)                +1.3 ps      +4.7 ps
Clock latency and skew, sign-off (SS)  217 / 18 ps  238 / 24 ps
Power at the workload                  77.7 mW      78.7 mW
=====================================  ===========  ===========

The whole sign-off of this layout passed (SIGNOFF PASS, excerpt in
signoff_ldpc_engine.txt) once the testbench runs of commit 139baba caught 29 of
30 mutants. Grids that were tried and dropped: 0.6 um at 2.7 um everywhere
(1.32%), eight via columns (up to 6,700 overflowing edges and -41.5 ps at
route), M3 stripes under M5 (the grid generator either dropped the rail vias or
drew M4 walls), and a lighter east side (VSS 1.003%).

The margin to the limit is 0.03 points. Lowering the drop to about 0.8% would
take over 80% of M5 in the band as supply metal, which did not route. In the
west columns the supply covers 82% of M5; the rule deck passed.
