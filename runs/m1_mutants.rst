M1 Mutants: survivors of the default draw and of seed 1
=======================================================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs both testbenches against each. This record gives the survivors of the
default draw in the release runs (run R10, commit c9cc727) and of a second
draw, ``signoff run signoff/LEVEL.toml --only mutants --seed 1``, run on
commit c9cc727 with its own output folder at each level.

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

``syndrome_file.sv:139`` forces one group of eight checks of one syndrome
ring of ``u_engine_2`` to read as zero in the reduction of the zero flag.
With the workload run and the mutant on, the output is the same as without
it, because no run loads a word, or reaches a decode state, whose only
nonzero checks lie in one group. This mutant changes the output of such a
word, so it needs a test and not a proof. It stays open as a survivor of
this draw.

Not run
-------

No draw with another seed was run. The default draws of the release runs
match those of the earlier runs, because the draw follows each expression's
own text.
