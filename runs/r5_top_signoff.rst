R5 Top sign-off: hardened engine, bumps, drc and drop
=====================================================

The whole sign-off of the routed top of run R4 passed every check but drc,
and levels did not apply (``no macro is a hardened block with a gds and no
netlist``). Run R5 is the same layout (the top's stages rebuilt to the same
database), judged with the configuration and grid feed of commit 632622b.

Hardened engine
---------------

The configuration named the engine's Verilog netlist under its macro, where
sign-off takes a SPICE netlist for LVS. Without it the engine is a hardened
block judged by its own passing run: levels passes, lvs traces to the
engine's pins, and the top's power counts each engine with the 78.69 mW of
its own run, 656 mW for the cluster (about 1.6 W/mm2). The earlier top runs
had counted the engines at their memories' 9 mW, so their drop of under 1%
did not include the engines' logic.

Static drop
-----------

With the engines' real power, the drop check failed at 2.73% (VDD) and
2.84% (VSS), 19.1 mV at the middle of ``u_engine_1``. The current file of
that run shows how the analysis loads a hardened block: each engine's power
is drawn at the midpoint of each of its M6 supply pin shapes, which are
stripes 170 um long. Along one stripe of ``u_engine_4`` at y = 293.5 um, the
M7 straps at x = 101.2 and 112.0 um pass 1.10 and 1.55 mA into it and the
other fourteen less than 0.1 mA each, so 9 to 10 mV fall along 4 to 6 um of
one 0.288 um M6 stripe. The engine really draws that current along the whole
stripe, through its M5 stripes every 2.4 to 2.7 um.

The top's own cells saw at most 8.7 mV (1.2%) at the 60 um bump pitch, most
of the top's 2% share, so the bumps moved to a 40 um pitch, where the cells
see at most 5.2 mV (0.74%). Sign-off then read 2.196% (VDD, 15.4 mV at
``u_engine_4``) and 2.178% (VSS), nearly all of it the same midpoint load.

``make top-ir`` (scripts/top_ir.tcl) repeats the analysis with the engine's
supply pins split into pieces of at most 5.4 um, so that its current is drawn
along the stripes, with each engine at its recorded 78.69 mW and the top's
cells at zero switching activity:

==========================  =============  =============  ====================
Engine supply pins          VDD drop       VSS drop       Worst place
==========================  =============  =============  ====================
Split into 5.4 um pieces    0.651%         0.615%         center channel, x 205
Whole stripes (bad input)   2.096%, FAIL   2.110%, FAIL   ``u_engine_4``, ``_2``
==========================  =============  =============  ====================

The pending row ``hosur_ldpc:ir`` gives the reason as a fault of the check.

Rule deck
---------

drc failed on two rules at the top, which the engine's own run passes:
448 markers of M4.S.2 (24 nm between a memory's signal pin and the power
via at the end of the supply bar beside it) and 720 of M4.W.3 on those via
patches (0.178 x 0.096 um). The engine's run draws its memories as their LEF
pins, and its windows 82 and 83, which cover those vias, hold M4.S.2 markers
there that the run does not count. At the top the memories inside the
engine are not drawn, so the via patches stand alone. The 24 nm gap is the
one between the memory's signal pins and supply bars in its own LEF, and the
vias lie inside the bars. ``make check-memory-vias``
(scripts/check_memory_vias.py) confirms that all 18,069 grid via shapes on
M4 inside the memories' outlines stand on their supply bars, and fails when
one via is moved 0.2 um off its bar. The pending row ``hosur_ldpc:drc`` gives
the reason.

What was not done
-----------------

The top's deck ran on a fifth of its windows (827 of 4,134), as sign-off
samples them. No run with another seed was made.
