R9 Rule deck: the top's memory markers and other draws of windows
=================================================================

Sign-off's deck checks a sample of each die's windows. This run looked at one
of the top's markers in detail and ran the deck on other draws of windows:
``signoff run signoff/LEVEL.toml --only drc --seed N``, each with its own
output folder, side by side, on the layouts that the final runs rebuild
(engine of run R2, top of commit 51eaea3).

One marker at the top
---------------------

Run R5's ``drc/violations.txt`` lists this M4.S.2 marker (rule, then x and y
of its two ends in um) and the two M4.W.3 markers on the edges of the via
patch beside it:

::

    M4.S.2 521.726 97.856 521.726 97.88
    M4.W.3 521.928 97.808 521.928 97.904
    M4.W.3 521.75 97.808 521.75 97.904

The marker lies in ``u_engine_2`` (origin 386.256, 1.088 um, unmirrored) at
x = 135.470 to 135.494 um and y = 96.768 to 96.792 um of the engine, inside
the memory ``u_records.g_set[1].g_macro[1].u_sram.u_macro`` (origin 135.446,
85.2 um). In the memory's own coordinates the shapes are:

============================  =====================================  ===================
Shape (M4)                    Memory coordinates (um)                Source
============================  =====================================  ===================
Signal pin ``rd_out[80]``     0.000, 11.568 to 0.024, 11.592         memory LEF
Supply bar ``VSS``            0.048, 11.520 to 33.202, 11.616        memory LEF
Power via patch               0.048, 11.520 to 0.226, 11.616         engine grid (GDS)
Router's wire to the pin      -0.264, 11.568 to 0.024, 11.592        engine routing (GDS)
============================  =====================================  ===================

The 24 nm gap that M4.S.2 marks lies between the memory's pin and its supply
bar, as the memory's LEF draws them, and the via patch (0.178 x 0.096 um,
M4.W.3) lies inside the bar. In the engine's own run the memory is drawn as
its LEF pins, so the patch merges with the bar and the run does not count the
gap; at the top the memory inside the hardened engine is not drawn, so the
patch and the pin stand alone. The pending row ``hosur_ldpc:drc`` stays, and
``make check-memory-vias`` passes (all 18,069 grid via shapes inside the
memories stand on their bars).

Other draws of windows
----------------------

=======  ======  ================  ==============================  ===========
Level    Seed    Windows checked   Markers in stock rules (not     Result
                                   judged)
=======  ======  ================  ==============================  ===========
engine   1       89 of 442         125,466 in 12 rules             PASS
engine   2       89 of 442         124,101 in 12 rules             PASS
engine   3       89 of 442         125,420 in 12 rules             PASS
engine   4       89 of 442         124,265 in 12 rules             PASS
=======  ======  ================  ==============================  ===========

=======  ======  ================  ==============================  ===========
Level    Seed    Windows checked   M4.S.2 / M4.W.3 markers, all    Result
                                   inside a memory's outline
=======  ======  ================  ==============================  ===========
top      none    827 of 4,134      448 / 720 (run R5)              OPEN, row
top      1       827 of 4,134      640 / 1,068                     OPEN, row
top      2       827 of 4,134      354 / 596                       OPEN, row
=======  ======  ================  ==============================  ===========

No engine draw has a marker outside the rules that stock blocks break too. At
the top, the only markers outside those rules are M4.S.2 and M4.W.3, and a
script run on each draw's ``violations.txt`` placed every one of them inside
the outline of one of the 48 memories (mapped through each engine's
placement and the engine's DEF): none lies elsewhere. The stock rules held
1,331,746 (seed 1) and 1,311,066 (seed 2) markers, which sign-off does not
judge. How far the draws overlap was not counted.
