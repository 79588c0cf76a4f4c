M1 Mutants: survivors of the default draw and of seed 1
=======================================================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs both testbenches against each. This record gives the survivors of the
default draw in the release runs (run R10, commit c9cc727) and of a second
draw, ``signoff run signoff/LEVEL.toml --only mutants --seed 1``, run on
commit c9cc727 and again on commit 190cd5d with its own output folder at
each level.

Results
-------

==========  =======  =============  =============  ===================================
Level       Draw     All modules    Control        Survivors
==========  =======  =============  =============  ===================================
Engine      default  29 of 30       20 of 20       ``merge_sorter.sv:55``
Engine      seed 1   28 of 30       20 of 20       ``merge_sorter.sv:97``,
                                                   ``engine_ctrl.sv:244``
Top         default  28 of 30       20 of 20       ``merge_sorter.sv:80``,
                                                   ``cdc_handshake.sv:100``
Top         seed 1   26 of 30       20 of 20       ``merge_sorter.sv:81``,
                                                   ``candidate_gen.sv:61``,
                                                   ``merge_sorter.sv:191``,
                                                   ``syndrome_file.sv:139``
==========  =======  =============  =============  ===================================

Sign-off replaced four mutants that it proved equivalent (two of the
engine's seed-1 control draw, one of the top's seed-1 draw over all modules
and one of the top's default control draw), and one control mutant of the
top's default draw hung a run, which counts as caught. The bars are 26 of 30
and 14 of 20, so every draw passes.

Survivors with a proof
----------------------

Eight of the nine survivors change no output from any state that the
cluster can reach. Each has an equivalence proof of the mutated and the
original module under the constraints that the design guarantees, listed in
the specification's section on verification and run by ``make formal``. All
ten proof tasks end PASS, and ``make formal-selftest``, which drops one
assumption from each, finds a counterexample in all ten:

::

    formal: lane table PASS (expected PASS) 283 s ok
    formal: lane sorter_55 PASS (expected PASS) 28 s ok
    formal: lane sorter_80 PASS (expected PASS) 32 s ok
    formal: lane sorter_81 PASS (expected PASS) 24 s ok
    formal: lane sorter_97 PASS (expected PASS) 30 s ok
    formal: lane sorter_191 PASS (expected PASS) 25 s ok
    formal: lane candidates_61 PASS (expected PASS) 26 s ok
    formal: handshake proof PASS (expected PASS) 10 s ok
    formal: handshake reach PASS (expected PASS) 1 s ok
    formal: control proof PASS (expected PASS) 70 s ok

The six lane mutants touch entry 2 of a lane's vote table, which is empty in
every record that a decode reads. The handshake mutant needs an APB start on
a busy handshake, which the register block never makes, and the controller
mutant differs only in the first cycles of a reset.

Survivors found by a test
-------------------------

Before commit 3b488b4 the top's seed-1 draw also left the dispatcher's claim
with its reset inverted (``dispatcher.sv:233``) and the load unit's PAD state
stuck off (``load_unit.sv:84``). The short codewords added to the framing run
in that commit make both fail, as the draw on commit c9cc727 shows
(mutants 15 and 97, caught by ``test=framing,seed=2``).

``syndrome_file.sv:139`` forces the zero part of one group of eight checks
of one syndrome ring to read as zero (ring 2, group 11 of ``u_engine_2``, as
the mutated netlist shows), so the engine stops, or skips the decode, while
the only nonzero checks lie in that group. With the workload run and the
mutant on, the output was the same as without it, because no run loaded a
word, or reached a decode state, of that kind. This mutant changes the
output of such a word, so it needed a test and not a proof.

Commit 190cd5d adds the set ``zero_groups``, written from the model by
``tb/bench_sets.py``: 48 codewords, one for each group of each ring, whose
syndrome after the load is nonzero in exactly one check inside that group.
The errors lie in parity symbols and are solved so that they cancel in every
other check, and no candidate takes an offer, so the decode runs its one
iteration (``max_iter`` 1) while the check passes through every group of its
ring. The engine bench runs all 48 codewords (0.8 s). The cluster bench runs
the first 32 in four batches of eight with the output held, so that every
engine gets one codeword of each ring (3.3 s). The top's seed-1 draw on that
commit catches the mutant with ``test=zero_groups``:

::

    30,all,caught,test=zero_groups,"rtl/syndrome_file.sv:139: '~|ring[r][8*group +: 8]' stuck at 0 ..."

Both seed-1 draws on commit 190cd5d gave:

==========  =======  =============  =============  ===================================
Level       Draw     All modules    Control        Survivors
==========  =======  =============  =============  ===================================
Engine      seed 1   28 of 30       20 of 20       ``merge_sorter.sv:97``,
                                                   ``engine_ctrl.sv:244``
Top         seed 1   27 of 30       20 of 20       ``merge_sorter.sv:81``,
                                                   ``candidate_gen.sv:61``,
                                                   ``merge_sorter.sv:191``
==========  =======  =============  =============  ===================================

A scratch copy of the RTL with a switch that forces any one group to read as
zero was used to see the test's reach. It was not committed. In the engine
bench each of the 48 groups failed the run, on the 12 codewords of its ring.
In the cluster bench each of the 384 engine, ring and group cases failed the
run, and the skip at the end of the load was seen for the 32 pairs of engine
and group that the set's summary lists. The decode path covers the others.
Every survivor that remains has a proof.

Not run
-------

No draw with another seed was run. The default draws of the release runs
match those of the earlier runs, because the draw follows each expression's
own text.
