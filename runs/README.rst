Runs
====

Every layout or synthesis run that decided something is listed here, with the
commit of the RTL and scripts it ran on. Stage names follow the make targets.
Slack is setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on
the SRAM macros and 21 ps of uncertainty, on ideal clocks until the clock tree
exists. Hold is read from the same placed database with ideal clocks, so it is
only an early sign of the hold work left for the clock tree stage. Overflow is
the global-route estimate against capacity derated by 25%. Route runs give the
extracted slack of the flow (R2 from sign-off), hold at the fast corner, and
the router's violation count; run R5 gives sign-off's figures on the layout of
R4. Sign-off excerpts stand in signoff_*.txt. Run E7 made no layout: its
figures are the timer's on the routed 1.2 engine with the estimate's swaps
and wires, and it ended the ECO at its stop rule.

====  ===========  ========  =========  ========  ========  ========  ===========  =====  ===========  =========
Run   Level        Commit    Stage      WNS (ps)  TNS (ps)  Hold      Overflow     DRC    Die (um2)    Record
====  ===========  ========  =========  ========  ========  ========  ===========  =====  ===========  =========
S1    ldpc_engine  db32707   synthesis  -132.7    n/a       n/a       n/a          n/a    n/a          s1_
P1    ldpc_engine  db32707   placement  -47.3     -4,158    n/a       n/a          n/a    43,291       p1_
S2    ldpc_engine  37e9b59   synthesis  -81.0     n/a       n/a       n/a          n/a    n/a          p2_
P2    ldpc_engine  37e9b59   placement  +14.4     0         -10.8     5 edges      n/a    43,291       p2_
T1    hosur_ldpc   db32707   placement  -1,500    n/a       n/a       n/a          n/a    407,200      t1_
P3    hosur_ldpc   dbc8bc6   placement  +7.8      0         -10.0     3,636 edges  n/a    407,200      p3_
P4    hosur_ldpc   c0930e8   placement  +24.3     0         n/a       3,649 edges  n/a    406,720      p4_
R1    ldpc_engine  565501d   route      +20.9     0         +1.5      8 edges      0      43,227       r1_
R2    ldpc_engine  5c04926   route      +18.1     0         +4.7      782 edges    0      43,227       r2_
R3    hosur_ldpc   c7fc8e1   route      +13.8     0         +9.2      7 edges      0      406,720      r3_
R4    hosur_ldpc   a527b7b   route      +27.9     0         +9.5      5 edges      0      406,720      r4_
R5    hosur_ldpc   632622b   sign-off   +21.0     0         +9.6      5 edges      0      406,720      r5_
R10   ldpc_engine  c9cc727   sign-off   +18.1     0         +4.7      n/a          0      43,227       r10_
R10   hosur_ldpc   c9cc727   sign-off   +23.3     0         +8.7      n/a          0      406,720      r10_
E1    hosur_ldpc   eb22027   ECO        +23.4     0         +8.7      n/a          0      406,720      e1_
E2    ldpc_engine  d44f7c8   sign-off   +18.1     0         +4.7      n/a          0      43,227       e2_
E2    hosur_ldpc   d44f7c8   sign-off   +23.3     0         +8.7      n/a          0      406,720      e2_
E2    hosur_ldpc   d44f7c8   ECO        +23.4     0         +8.7      n/a          0      406,720      e2_
E3    ldpc_engine  f23324a   ECO        +17.8     0         +4.7      n/a          0      43,227       e3_
E3    hosur_ldpc   f23324a   ECO        +28.8     0         +3.8      n/a          0      406,720      e3_
E4    ldpc_engine  f23324a   sign-off   +17.8     0         +4.7      n/a          0      43,227       e4_
E4    hosur_ldpc   f23324a   sign-off   +28.8     0         +3.8      n/a          0      406,720      e4_
E5    hosur_ldpc   4d0a09f   ECO        +28.8     0         +3.8      n/a          0      406,720      e5_
E6    ldpc_engine  97ce34f   sign-off   +17.8     0         +4.7      n/a          0      43,227       e6_
E6    hosur_ldpc   97ce34f   sign-off   +28.8     0         +3.8      n/a          0      406,720      e6_
E7    ldpc_engine  897d85c   estimate   +16.7     0         +5.1      n/a          n/a    43,227       e7_
E8    ldpc_engine  5fd35bd   sign-off   +17.8     0         +4.7      n/a          0      43,227       e8_
E8    hosur_ldpc   5fd35bd   sign-off   +28.8     0         +3.8      n/a          0      406,720      e8_
====  ===========  ========  =========  ========  ========  ========  ===========  =====  ===========  =========

.. _s1: s1_engine_synthesis.rst
.. _p1: p1_engine_placement.rst
.. _p2: p2_engine_placement.rst
.. _t1: t1_top_placement.rst
.. _p3: p3_top_placement.rst
.. _p4: p4_top_placement.rst
.. _r1: r1_engine_route.rst
.. _r2: r2_engine_grid.rst
.. _r3: r3_top_route.rst
.. _r4: r4_top_route.rst
.. _r5: r5_top_signoff.rst
.. _r10: r10_release.rst
.. _e1: e1_eco1.rst
.. _e2: e2_release.rst
.. _e3: e3_eco2.rst
.. _e4: e4_release.rst
.. _e5: e5_eco3.rst
.. _e6: e6_release.rst
.. _e7: e7_eco4.rst
.. _e8: e8_deck_and_drop.rst

The synthesis slack is the raw figure before the layout buffers long nets; the
synthesis tool's own layout estimate met the period in both S1 and S2.

The placement in CI on commit 43b0d56 gave the top -113.9 ps (TNS -768 ps),
missing on the 32-bit counter adders of engine_counters; run P4 placed the
top at +24.3 ps after the counter read select became one-hot.

Run E1 lays ECO 1 onto the routed 1.0 top and gives sign-off's figures of
the ECO top (level ``hosur_ldpc``, configuration ``hosur_ldpc_eco1``), and
the release run E2 rebuilds and signs off the engine, the 1.0 top and the
ECO top from a clean checkout of release 1.1. Run E3 lays ECO 2 onto the
routed 1.0 engine and 1.1 top (configurations ``ldpc_engine_eco2`` and
``hosur_ldpc_eco2``), and the release run E4 rebuilds every level from a
clean checkout of release 1.2 and signs off its two levels. Run E5 makes ECO 3
in metal on the routed 1.2 top (configuration ``hosur_ldpc_eco3``), and the
release run E6 rebuilds every level from a clean checkout of release 1.3 and
signs off engine 1.2 and the 1.3 top. Run E8 rebuilds and signs off the same
levels from a later commit whose layouts are unchanged, and runs the rule
deck on the 1.0 to 1.2 tops again. Each release's
hand-off manifest stands in manifest_1.0.txt, manifest_1.1.txt,
manifest_1.2.txt and manifest_1.3.txt. The
release run R10 gives sign-off's figures at both levels on layouts that
it rebuilt from a clean checkout. Its DRC column is the router's count, as
for the other route runs, and the rule deck's markers of the open ``drc`` row
are given in its record. These records decided questions on the layouts of the
release without a layout run of their own:

====  ========  =================================================================  ===========
Run   Commit    Question                                                           Record
====  ========  =================================================================  ===========
R6    51eaea3   Where the engines' current enters the top grid, M7 straps moved    r6_
                onto the engines' pitch (sign-off drop 2.196% to 1.28%)
R7    51eaea3   Extraction with via resistance in the flow (tried, not taken)      r7_
R8    632622b   Why the stream inputs carry hold buffers                           r8_
R9    51eaea3   Rule deck markers at the top, other draws of windows               r9_
V1    20a029b   Timing views against the routed layouts                            v1_
C1    18dfb1d   CI steps side by side, with coverage                               c1_
M1    c9cc727   Survivors of the mutant draws, default and seed 1                  m1_
====  ========  =================================================================  ===========

.. _r6: r6_top_drop.rst
.. _r7: r7_via_extraction.rst
.. _r8: r8_input_capture.rst
.. _r9: r9_drc.rst
.. _v1: v1_views.rst
.. _c1: c1_ci_time.rst
.. _m1: m1_mutants.rst
