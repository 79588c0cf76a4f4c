C1 CI schedule and coverage
===========================

``make ci`` runs the steps in ``CI_STEPS`` as a make graph, each step in a make of its
own, so that the top's synthesis finds the engine's timing view once the engine flow has
written it. A step writes its output to ``build/ci/STEP.log`` and prints one line,
``CI PASS|FAIL STEP N s``, when it ends. A failed step also prints the last 40 lines of
its log, each marked with the step's name, and the last line of ``make ci`` gives the
number of failed steps, the wall time and the sum of the step times. The target fails if
any step failed. Both bench steps now run coverage beside the bench
(``--only lock,design,bench,coverage``).

You can run a subset on an existing build with ``make ci CI_STEPS="check equiv"``. A step
then waits only for those of its predecessors that are in the list. Note that ``make -n
ci`` on a built tree lists layout stages as if they would run again, because a dry run
cannot rewrite a stage stamp to find it unchanged.

Cause
-----

The CI of commit ff121ae on a clean clone ran its 17 steps one after another in 3,102 s
(52 minutes). The mutants (835 s) and the own checks (1,211 s) made two thirds of that,
and neither needs the other, nor does either hold up the layout.

Schedule
--------

The layout stages follow one another, and every other step starts as soon as the steps
that make its inputs have ended. The steps that need only the sources run in chains beside
the layout, so that their threads stay bounded however long one of them takes. The own
checks start on the routed top and start the static drop first, since it takes longest.

==================  ==================================  =======  ====
Step                Waits for                           Threads  Jobs
==================  ==================================  =======  ====
model               nothing                             1        1
synth               nothing                             4        1
bench-engine        nothing                             2        1
bench-top           nothing                             2        1
mutants-top         nothing                             4        1
mutants-engine      bench-engine                        3        1
covers              bench-top                           4        1
early-engine        place-engine, mutants-engine        2        1
early-top           place-top, covers                   2        1
place-engine        synth                               4        1
engine-route        place-engine                        4        2
engine-gds          engine-route                        4        1
engine-views        engine-route                        4        1
place-top           engine-views                        4        1
top-route           place-top                           4        2
top-gds             top-route, engine-gds               4        1
top-views           top-route                           4        1
check               top-route, engine-gds               2        3
equiv               top-views                           2        1
==================  ==================================  =======  ====

The layout stages keep the default ``THREADS`` of 4. The two jobs of a route step run the
slow and fast clock tree reports side by side after routing. The covers step builds each
bench with four compile jobs and takes no ``THREADS``.

Each stage stamp is written only by the step that makes its stage (synth, engine-route,
engine-gds, engine-views, place-top for the top's second synthesis, top-route, top-gds and
top-views). Every other step takes the stamps as they stand (``make -o``). Without this,
two makes that hash one stamp at once can both write it and find it changed, and then
rebuild a stage under each other. In every run below, each stamp changed only in its own
step, the top's synthesis stamp in synth and again in place-top, as in the serial CI.

Results
-------

Runs cd46cee and 18dfb1d are the CI on a fresh clone of the repository, started by
``bash .ci/run`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PDK`` set. The
ff121ae column is the log of the last clean-clone CI before this change. Other users' jobs
shared the machine's 15 cores in both new runs, so their times are noisy. The load average
over the run was 22.1 for cd46cee and 12.1 for 18dfb1d, and is not known for ff121ae.

==============================  ============  ============  ============
Step (s)                        ff121ae       cd46cee       18dfb1d
==============================  ============  ============  ============
model                           13            22            14
bench (engine, top)             85            65, 383       48, 172
covers                          165           581           183
mutants (engine, top)           835           617, 1,391    176, 736
synth                           29            28            30
place-engine                    31            40            29
engine-route                    213           182           237
engine-gds                      11            10            12
engine-views                    13            16            25
place-top                       24            31            29
top-route                       192           172           170
top-gds                         38            55            38
top-views                       12            20            14
early-engine                    128           462           259
early-top                       71            532           140
check                           1,211         729           616
equiv                           31            40            30
Sum of steps                    3,102         5,376         2,958
Wall time of ``make ci``        3,102 in      1,391         1,136
                                series
==============================  ============  ============  ============

The ff121ae run's bench had no coverage, and it ran each of bench and mutants as one step
for both levels. Run cd46cee still ran the steps beside the layout at lowered priority and
without the chains. Under that load its top mutants took 1,391 s and set the wall time,
and the running steps' threads times jobs added up to 24 when the checks started. Commit
18dfb1d chained those steps and dropped the lowered priority, and its CI took 1,136 s (19
minutes) against 52 minutes in series. It ended so::

   CI PASS mutants-top 736 s
   CI PASS check 616 s
   ci: 0 of 19 steps failed, 1136 s wall time, 2958 s of steps
   21 passed, 0 failed

The CI's own running threads were sampled every 5 s in run 18dfb1d, counting the threads
of every process whose working folder lay in the clone. They reached 14 at most and were
4.9 on average.

The critical path of run 18dfb1d is the layout and the checks: synth 30 s, place-engine
29 s, engine-route 237 s, engine-views 25 s, place-top 29 s, top-route 170 s and check
616 s, which add up to its wall time. Of the check, the static drop took about 610 s in
one session (115 s to load, 230 s on VDD and 260 s on VSS, one after the other). The clock
tree reports at the end of the route steps took 74 s at the engine and 62 s at the top.

The schedule changes no result. The engine's routed DEF is byte-identical in all three
runs and in two trial runs of commit 2700748 with earlier forms of this schedule, the
second of which also gave the same routed GDS of both levels as ff121ae. The top's routed
DEF is identical between cd46cee and 18dfb1d (the top's flow changed after ff121ae). The
mutants leave the same survivors in every run (19 at the engine, 7 and 13 at the top),
and coverage passes at both levels::

   PASS  coverage     5 of 5 items passed, 46 s
   PASS  coverage     6 of 6 items passed, 170 s

The failure path was seen once on commit 7809f06. ``make ci CI_STEPS="model
no-such-step"`` printed the step's tail and ``CI FAIL no-such-step 0 s`` and ended with
exit 2, and ``make ci CI_STEPS="synth place-engine" SYNTH=false`` printed ``CI FAIL`` for
both steps, place-engine having run after synth failed, and ended with exit 2.

After the release
-----------------

A clean clone of commit b0dd6ba, which adds the ``short`` and ``zero_groups``
runs to both benches and the check of their case sets to ``make model``,
ran ``.ci/run`` with an empty HOME while the top's ``--release`` run took eight
more cores beside it::

   ci: 0 of 19 steps failed, 1216 s wall time, 3021 s of steps

The longest steps were mutants-top (724 s), check (668 s) and early-engine
(256 s), and ``.ci/run`` ended with 21 passed and 0 failed.

ECO 1
-----

Release 1.1 adds five steps for the ECO top: its bench with coverage, its
cover count, its mutants, its layout through detailed routing and its
equivalence. A clean clone of commit 40df30b, the first with the ECO's
bench patch, ran ``.ci/run`` with an empty HOME while no other build ran::

   ci: 0 of 24 steps failed, 1260 s wall time, 3507 s of steps

``.ci/run`` ended with 26 passed and 0 failed after 21 min of wall time.
The ECO's steps took 163 s (bench), 179 s (covers), 73 s (layout) and 9 s
(equivalence), and its mutants (601 s) ran beside the top's. The longest steps were
again mutants-top (658 s) and check (604 s).

ECO 2
-----

Release 1.2 adds three steps: the engine 1.2 stage through detailed routing
with its parasitics and views, the top 1.2 stage with the check of the
configuration's list against the timing-only pass, and the equivalence of
both 1.2 netlists. A clean clone of commit f23324a, the release commit of
1.2, ran ``.ci/run`` with an empty HOME while the release run E4 built its
layouts and signed off the engine beside it::

   ci: 0 of 27 steps failed, 1275 s wall time, 3692 s of steps

``.ci/run`` ended with 29 passed and 0 failed after 21 min of wall time. The
new steps took 70 s (engine 1.2), 62 s (top 1.2) and 27 s (equivalence), and
the longest steps were again mutants-top (673 s), eco1-mutants (601 s) and
check (574 s).

ECO 3
-----

Release 1.3 adds five steps: the ECO 3 bench with coverage, its cover
count, its mutants, the metal-only stage on the routed 1.2 top through
detailed routing (with its DEF comparison) and the equivalence of the 1.3
netlist. The mutants run beside ECO 1's, after the top's. A clean clone of
commit 97ce34f ran ``.ci/run`` with an empty HOME while the release run E6
built its layouts beside it::

   ci: 0 of 32 steps failed, 1286 s wall time, 4619 s of steps

``.ci/run`` ended with 34 passed and 0 failed after 21 min of wall time. The
new steps took 150 s (bench), 185 s (covers), 648 s (mutants), 49 s
(layout) and 15 s (equivalence). The longest steps were eco1-mutants (651
s), eco3-mutants (648 s) and mutants-top (635 s), and the chain of the top's
mutants and either ECO's mutants set the wall time, as it did for release
1.2 (1,275 s).

ECO 4
-----

ECO 4 ended at its estimate (run E7), so it adds no step. A clean clone of
commit 788fde6, which holds the estimate's scripts and the manifest check of
releases 1.0 to 1.3, ran ``.ci/run`` with an empty HOME while nothing else
ran on the machine::

   ci: 0 of 32 steps failed, 1331 s wall time, 5142 s of steps

``.ci/run`` ended with 34 passed and 0 failed after 1,331 s of wall time.
The longest steps were mutants-top (696 s), check (645 s), eco1-mutants
(634 s) and eco3-mutants (632 s).

Timing ECO scripts removed
--------------------------

A clean clone of commit 5fd35bd, which removes the two timing ECO scripts
that no step ran, ran ``.ci/run`` with an empty HOME while the release
rebuild of run E8 shared the machine::

   ci: 0 of 32 steps failed, 1354 s wall time, 5279 s of steps

``.ci/run`` ended with 34 passed and 0 failed after 1,354 s of wall time.
The longest steps were check (802 s), mutants-top (692 s), eco3-mutants
(662 s) and eco1-mutants (661 s).

Not measured
------------

Each commit's CI was run once, so the spread of its times is unknown, and no run had the
machine to itself. The thread counts of the steps were not swept. The thread sample counts
only processes working inside the clone. The lock check is not applicable in a clean
clone, where sign-off finds no lock to compare with. The shorter wall time that splitting
the static drop by net or starting the checks before the clock tree reports would give
was not tried.
