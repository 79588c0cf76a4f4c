R7 Via resistance in the flow's extraction
==========================================

Sign-off extracts the routed wires with a resistance on every cut layer (V1
to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3 a via), while
the flow's routed timing and the engine's timing views came from the router's
own extraction. This run measured what that leaves out and tried an
extraction that counts the vias, at commit 51eaea3 with the changes below
applied to a scratch copy.

Router extraction
-----------------

The top's route stage gives the cut layers the platform's via resistance
before extraction (run R4). The router's extraction ignores it. On the
engine's routed database, two extractions in one session, one before and one
after the cut layers got their resistance, wrote byte-identical SPEF files.
The router's help gives the reason: its extraction takes resistance from
the rules file unless ``-lef_res`` is given, and with ``-lef_res`` the wire
resistance also comes from the platform's estimate values. Compared net by
net with sign-off's SS extraction of the same layout (63,132 nets above
50 ohm):

=========================================  ======================  ==================
Flow extraction                            Resistance vs sign-off  Median difference
=========================================  ======================  ==================
Router, rules file (as built)              -1.96%                  -3.1 ohm
Router, ``-lef_res``                       -7.0%                   -13.5 ohm
OpenROAD, rules file and cut resistance    0.00%                   0.0 ohm
=========================================  ======================  ==================

The OpenROAD extraction (a script that reads the routed DEF, sets the cut
layers as sign-off does and extracts with the rules file) reproduced
sign-off's resistances exactly, so it was put into both levels' route stage
in place of the router's.

Effect
------

The engine's layout did not change (the DEF is identical), only its SPEF and
the timing views written from it:

=====================================  ==============  =============
Engine, routed                         Setup SS (ps)   Hold FF (ps)
=====================================  ==============  =============
Flow, router extraction (run R2)       +13.9           +7.2
Flow, extraction with vias             +17.6           +6.2
Sign-off (run R2)                      +18.1           +4.7
=====================================  ==============  =============

With the new engine views the top's synthesis gave a different netlist
(15,464 cells against 15,563), and the top's routed setup fell from +26.8 ps
to -62.1 ps. Two causes were found:

- The first reset stage ``top_reset_n`` and the inverter behind it were not
  fenced. In the new netlist the register went to the west strip and the
  inverter, which feeds reset registers in both strips, to the east, so the
  dispatcher's reset crossed the die twice in one cycle (-203 ps). The reset
  registers are now fenced into the strip beside their loads (commit
  51eaea3), which removed that path.
- The counters' 32-bit sums were built as a chain of OR and majority gates
  that misses by 62 ps (``u_engine_counters.update_iteration_sum[31]``), a
  choice of the synthesis that the layout's repairs can't undo.

Outcome
-------

The extraction with vias is not in the flow at the freeze, since the top
closes only on the netlist that the earlier views give. With the fenced
resets and the router's extraction the top routes at +26.8 ps setup and
+8.9 ps hold. The engine flow's setup stays 4.2 ps below sign-off's, on the
safe side, and its hold 2.5 ps above. This stays an open item in the README.
The top's synthesis reacting to a few picoseconds of change in the engine's
views, with a 62 ps miss in logic that the views do not touch, is listed as
a weakness of the flow.
