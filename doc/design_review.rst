========================
HOSUR-LDPC design review
========================

The first plan of the cluster (eight lanes, 32 fakeram7_256x32 per engine,
macros in lane columns) was checked against the requirements before any
design work. Concrete cases were worked through it in ordinary operation, at
limits, errors and mode changes, and against the budgets. Each finding below
has a failing case, and the plan was fixed before the RTL was written. No
requirement was eased, and the fixes are part of the HOSUR-LDPC
specification. Where a test has not landed yet, it is marked as planned.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - High
     - At 8 lanes an engine is busy 656 + 432 N cycles, eight engines have
       3,456 cycles per codeword, and the input has no buffer. With 5 or 7
       iterations at random (mean 6) all engines are busy at one codeword
       start in four, and the cluster takes 451 cycles per codeword. A
       spread of 4 to 8 gives 461, and a mean of 5.5 still gives 444.
     - 12 lanes. An iteration takes 288 cycles, an engine is busy 2,384
       cycles at N = 6, and the same cases give 432.0.
     - Model, queue model of the dispatcher (run ``model queue``, table in
       the HOSUR-LDPC specification, section Why P is 12) and its
       self-test ``queue_reproduces_review``. Cluster bench, run
       ``test=workload``, which gives cycles_per_codeword 432.0,
       mean_iterations 5.800 and peak_iterations 20.
   * - R2
     - Medium
     - A flip could stay hidden from words read up to six cycles after it.
       Symbol 95 of block j updates its check in cycle 9, while symbol 47 of
       block j + 1, which shares the check when the offset steps by 48,
       samples it a cycle earlier.
     - Offset steps of 0 to 12 on every row, the wrap included, so words
       that share a check are at least 7 apart. Updates are applied as XOR
       and forwarded into a sample in the same cycle.
     - Model self-tests ``table_passes_checks`` and
       ``broken_tables_fail``. Engine assertion ``separation`` with its
       cover ``write_through``, hit in both testbenches.
   * - R3
     - Medium
     - Word g zeroes the syndrome in its cycle 9 while word g + 1 flips on a
       sample taken before it, so the status reports a zero syndrome and the
       sector fails its CRC. The unload could also meet write-backs still
       landing in its set.
     - Stop after the word whose update zeroes the syndrome, write the
       words behind it back unchanged without counting them, and start the
       unload after the last write-back. The model applies the same rule.
     - Engine cover ``zero_stop_in_flight`` of a zero stop with words in
       flight, and assertion ``unload_after_writes`` with its cover, both
       hit in both testbenches. An assertion that a codeword with a zero
       syndrome gives a zero syndrome when it is recomputed from its
       unloaded symbols could never fail, because only the data symbols
       leave the engine and any data has a parity that zeroes the syndrome.
       Every run of both testbenches compares every output with the model
       instead.
   * - R4
     - Medium
     - The configuration was read live. A change of the threshold from 4 to
       3 during a decode acted in a cycle set by the synchronizer, so
       neither the model nor the interface could give the result. Lowering
       the iteration limit below the current iteration either never stopped
       or stopped at once.
     - Each codeword takes the configuration in force when its first beat
       is accepted, and its engine keeps it until its status beat. The
       iteration limit accepts 1 to 20, other values are refused, and a
       write completes once the dispatcher's copy holds the value.
     - Cluster bench, run ``test=config,seed=4``. Writes swept across the
       first beats of codewords, including codewords that wait while every
       engine is busy, each codeword checked against the model at the
       values it took.
   * - R5
     - Medium
     - After the threshold was written to 5, a core reset alone returned
       the core copy to its default while the APB copy still read 5. An APB
       reset alone gave the opposite case.
     - The configuration lives only in the core domain and is read back
       through the snapshot. A core reset restores the defaults and the
       readback shows them, and an APB reset leaves them.
     - Cluster bench, runs ``test=core_reset,seed=5``,
       ``test=apb_reset,seed=6``,
       ``test=reset_both,seed=7,verilator+rand+reset+2`` and
       ``test=reset_step,seed=8``. Each domain reset alone and both
       together, in traffic and in the cycles of a configuration access,
       a readback in the first APB cycle after the reset, then decoding
       against the model.
   * - R6
     - Low
     - A core reset between the acknowledge of a counter read and the APB
       capture cleared the held register on the capture edge and gave a
       mixed value. Simulation shows only the old count or zero, and the
       crossing check does not judge data stability.
     - The held snapshot register has no reset and loads only on its
       capture enable.
     - The snapshot stability assertion in ``cdc_handshake``. Cluster
       bench, run ``test=reset_step,seed=8``, with a core reset stepped
       through every core cycle of reads of ID and the threshold, and
       through a counter read at three offsets (before the request reaches
       the core, in the middle of the read and after ``apb_pready``). Each
       core reset clears the counters, so every counter read needs a
       decoded codeword first, while ID and the threshold need none. ID
       is not 0, so a cleared snapshot shows.
   * - R7
     - Low
     - The tag and framing flag were kept in the west strip, but the status
       beat is built in the east strip, and no bus joined them.
     - The dispatcher sends both on the load bus, and the engine returns
       them on its status outputs.
     - Cluster bench, run ``test=framing,seed=2``. The tag and framing bit
       of every status beat with completion out of order, including a
       codeword whose tlast comes one beat early.
   * - R8
     - Medium
     - With 32 macros of 1.5 mW an engine drew 48 mW of macro power
       (1.7 W/mm2). Scaled from the measured drop of the kit, the top would
       reach 2.9 to 3.8% with one feed point per bump, above its 2% share.
     - Six fakeram7_256x256 per engine (9 mW), and the top grid fed at
       pad-sized regions on the bump pitch.
     - Sign-off IR check at both levels: 0.968% in the engine (run R2). At
       the top, fed at 40 um bumps with each engine at the 78.7 mW of its
       own run, the top's cells drop 0.74% and the check fails at 2.2% on
       the way it loads the engine's supply pins; the own drop check
       ``make top-ir`` gives 0.651% (run R5).
   * - R9
     - Low
     - Thirty-two narrow macro columns with 2 um halos left 11,000 um2 of
       rows for about 8,000 to 8,800 um2 of cells after scan, repair and
       hold buffers, 70 to 80% of the rows.
     - Two edge columns of three large macros, so that halos take little of
       the core.
     - Engine placement run P2, with cell area over free row area at
       36.8% and 5 global-route edges over derated capacity. The early
       sign-off of the placed DEF.
   * - R10
     - Low
     - Crossings of the macro columns were planned on M5, which is vertical,
       over macros that block M1 to M4. The default M6 stripes of the engine
       left only 29% of M6 free in the band, not a third.
     - All logic between the two macro columns, crossings on M6 outside the
       band, and no engine M6 shape in the band, where M5 stripes carry the
       grid.
     - The floorplan check (``scripts/check_floorplan.py``) holds the band
       free of engine M6 shapes in the placed engine and in its abstract.

Second review
=============

The fixed plan was worked through again for the decoding rules, framing and
resets, and four more cases failed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - Medium
     - Vote counts are 3 bits wide and saturate, and no rule said what
       happens at saturation or after a flip. With ties kept in order, a
       wrongly flipped symbol holding a count of 7 could never flip back.
     - Scores of 2 or 3, counts saturating at 7, a stable tie order and a
       replacement rule. A flip clears the table, so the new decision starts
       with no votes and correct offers can flip it back. The model decodes
       noisy codewords with this rule.
     - Model self-test ``wrong_flip_is_undone``.
   * - C2
     - Medium
     - Recovery after an early or late tlast was undefined, and counting
       432 beats misaligns every later codeword.
     - Only tlast ends a codeword, in the dispatcher and in the engine. An
       early tlast ends the load, the engine pads zero records, and a
       flagged result follows. Beats after the 432nd are dropped up to and
       including the one with tlast.
     - Cluster bench, run ``test=framing,seed=2``, with an early tlast at
       431 and at 430 beats and a late one at 434 beats, each followed by
       good codewords.
   * - C3
     - High
     - An error-free codeword could run all 20 iterations, because no
       update ever happens to stop it.
     - The syndrome is tested after the load, before word 0, and a zero
       syndrome goes straight to the unload with zero iterations.
     - Cluster bench, run ``test=clean``, error-free codewords sustained at
       432 cycles each.
   * - C4
     - Low
     - A short core reset during an APB read could let the core capture the
       snapshot again while the APB side samples it.
     - The core reset lasts at least 72 core cycles and five APB cycles
       (50 ns at 100 MHz). An assertion checks that the snapshot is stable
       from acknowledge to capture.
     - Cluster bench, run ``test=reset_step,seed=8``, and the snapshot
       stability assertion in ``cdc_handshake``.

ECO 1 review
============

The ECO 1 section of the plan was checked against the requirements and the
released RTL before the ECO's work began. Concrete cases were worked through
the clear, its meeting with status events, the layout method and the goals.
Five cases failed, and the plan was fixed. The fixes are part of the
HOSUR-LDPC specification, section ECO 1: counter clear.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R11
     - High
     - A write to ITERATIONS of engine 2 (0x12C) has its access cycle C
       while the event of engine 2 from cycle C - 2 is in the update stage.
       A clear that zeroed the operand in flight, so that this event counts
       from zero, changes the next state of the select and update
       registers. The ECO must then copy the four 32-bit sums and the
       one-of-eight counter read. A synthesis of those sums once built a
       chain that missed setup by 62 ps at ``update_iteration_sum[31]``
       (run R7), and a repair of the touched paths alone could not recover
       it.
     - The select and update stages stay as in 1.0. The clear holds the
       counter at zero in the access cycle and the two after it, with
       priority over a write-back, so the event of C - 2 is lost. Only the
       counter registers, the clock gate's enable and the error bit change
       (HOSUR-LDPC specification, section ECO 1: counter clear).
     - Run E1, with the changed registers and the setup of the
       ECO top at SS before and after repair. Cluster bench of the ECO
       configuration, run ``test=counter_clear,seed=10``, with a clear in
       each core cycle from three before to three after a status event of
       the same engine, and the covers ``clear_event_seen``,
       ``clear_select_seen`` and ``clear_update_seen``.
   * - R12
     - Medium
     - A status beat is accepted 30 core cycles after the setup cycle of a
       write that clears the CODEWORDS counter of its engine. Whether it is
       counted depends on where the synchronizers place the request, which
       no port shows, so a testbench written from the interface cannot
       know whether a read after the write returns 1 or 0.
     - The interface states the rule at the ports, with at most one beat in
       doubt (HOSUR-LDPC interface, section Where requests meet).
     - Cluster bench of the ECO configuration, run
       ``test=counter_clear,seed=10``. Every read after a clear is checked
       against the stated value, or against the two allowed values when a
       beat is in doubt.
   * - R13
     - Medium
     - Goals taken from an estimate of one added gate per changed bit
       (about 1,300 cells) fail at once. Replacing the cone of a changed
       register adds its new cone and removes the old one, at least one
       cell each way for each of the 1,024 counter bits.
     - The size is counted from the cones before the first run
       (``scripts/eco_cones.py``), 2,222 cells added and 1,781 removed, and
       the frozen items and goals are written from that count (HOSUR-LDPC
       specification, section ECO 1: counter clear).
     - Run E1 compares the count with ``cells_added`` and
       ``cells_removed`` of the ECO sign-off. The layout script fails unless
       its sweep removes exactly the counted cells.
   * - R14
     - Low
     - Repair upsizes a start cell that drives a counter select bit, which
       gains 32 new loads (the bits of the counter that it clears).
       Legalization then moves the cell, and the kept placement of the
       ``[frozen]`` table fails.
     - Every start cell is locked and dont_touch through the ECO's
       placement and repair, so repair only inserts buffers and sizes new
       cells. The goals ``cells_moved`` and ``cells_resized`` are 0
       (HOSUR-LDPC specification, section ECO 1: counter clear).
     - The frozen check of the ECO sign-off and its ``cells_moved``
       figure.
   * - R15
     - Low
     - Run ``test=apb_errors,seed=9`` of the released cluster bench writes
       0x5A5A0001 to the counters at 0x100, 0x104, 0x108, 0x13C and 0x17C
       and fails on ``write to read-only 100 accepted``. A bench patch that
       only adds tests therefore fails the ECO configuration on its first
       run.
     - The bench patch turns that part into a check that each write
       completes with ``apb_pslverr`` low and clears its counter, and keeps
       ID, ENGINE_BUSY and unmapped addresses in the refusal test
       (HOSUR-LDPC specification, section ECO 1: counter clear).
     - The bench check of the ECO's sign-off configuration.

ECO 2 review
============

The ECO 2 section of the plan, first written as a power recovery that
removed hold buffers and downsized cells in both levels, was checked against
the requirements and the released project before the ECO's work began. Five
cases failed, and the plan was fixed. The engine now keeps its hold buffers,
and power is no longer a goal of the release. The fixes are part of the
HOSUR-LDPC specification, section ECO 2: spare cells and input-chain trim.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R16
     - High
     - The engine flow repairs hold at the memories' clock pins with 15 ps
       beyond the constraints' 8 ps uncertainty, because the memory model
       is typical-only. A trim down to +3 ps at sign-off takes one buffer of
       10 to 14 ps off nearly every one of the 1,596 memory inputs of an
       engine, which leaves them at +3 to +7 ps where they had about
       +17.5 ps. It spends the memory model's allowance and recovers little
       else. The first plan also read run R7 the wrong way round. The
       flow's extraction reads more hold than sign-off, so the engine flow
       added too few buffers rather than too many.
     - The engine keeps every hold buffer, and its stage adds spare cells
       only. The specification gives the reason.
     - Run E3, with the engine's hold buffer count and the worst hold slack
       at the memory inputs before and after.
   * - R17
     - High
     - Spare flops without a scan input, or scan flops on no chain, stop
       ``scripts/scan_shift.py`` ("flops or latches have no scan input",
       "scan flops are on no chain"). Both 1.2 levels then fail the own
       checks and ``make signoff`` fails. A fix that later used such a flop
       would leave a working flop outside scan.
     - Spare flops are ``SDFHx1`` with SI and SE tied. The scan check skips
       exactly the flops on the spare list that the spare-cell report
       writes, and still fails on any other flop off a chain. A fix that
       uses a spare flop stitches it into its unit's chain in the same metal
       change.
     - ``make eco2-scan-shift`` on both 1.2 levels, and its self-test on a
       spare-named flop that is not on the spare list, which must fail.
       ``make eco2-spare-report`` on both levels.
   * - R18
     - Medium
     - Flat timing reads the engine's route-stage SPEF, which the router
       extracts without via resistance. It gives +13.9 ps of setup where the
       engine's sign-off gives +18.1 ps (run R10), and 2.5 ps too much
       hold, so a path at +0.5 ps of hold passes flat timing at +3 ps.
     - The engine 1.2 SPEF and views come from an extraction with the
       platform's via resistance, which must agree with sign-off within
       1 ps on the worst 100 setup and hold paths of each corner. Flat
       timing of the 1.2 top reads that SPEF.
     - ``make eco2-engine-correlation``, with its self-test on the
       router-extracted SPEF, and the correlation table of run E3. Flat
       timing of the 1.2 top in ``make eco2-check``.
   * - R19
     - Medium
     - The frozen placement item fails on every removed start cell that is
       not listed as an exception. About four buffers come off each of the
       258 used stream inputs, so the first run fails on about 1,000 cells
       of the top, whose names are known only after timing. A wildcard such
       as ``hold*`` would take every hold buffer out of the check.
     - A timing-only pass chooses the removals and writes the list. The
       exceptions and the goals are written from it before the layout, and
       the layout stage stops if its removals differ from the list.
     - ``make eco2-config-check``, and the frozen check of the 1.2 top with
       its ``cells_removed`` figure against the list (run E3).
   * - R20
     - Medium
     - A power maximum set at the estimate fails on an error of a fraction
       of a milliwatt. Removing all 5,705 hold buffers of every engine would
       save about 10.6 mW (1.6% of 656.6 mW), and the chain trim alone well
       under 1%.
     - Power is not a goal of the release. The estimate comes from the
       per-instance power of release 1.1's sign-off, and the goal is power
       at most release 1.1's figure.
     - The power figure and goal of each 1.2 sign-off, and the
       before-and-after table of run E4.

ECO 3 review
============

Release 1.2 showed the fix of R20 to be wrong. It set power at most release
1.1's figure, and the engine's spares and their tie wires, which the
estimate left out, missed that goal by 2.9 uW (run E3). The power goal of
ECO 3 therefore counts the change's own cells and wires. The ECO 3 section
of the plan was then checked against the requirements and the released
project before the ECO's work began. Five cases failed, and the plan was
fixed. The fixes are part of the HOSUR-LDPC specification, section ECO 3:
sector error bit in metal.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R21
     - Medium
     - Codeword 4 of the basic set (tag ec9a) already decodes to a zero
       syndrome with a wrong stored CRC, so the new case folder of the
       plan was not needed. Nor was there room for its run, since the
       twelve bench runs of the ECO 1 configuration take 35.9 of the 40 s
       that sign-off allows. The status beat of that codeword carries bit
       27 at 1, which the locked bench rejects, because bits 31:27 must be
       0 and every beat is compared with the released stream files. A
       model that gave the bit would change 9 of the 10 released status
       files and break the lock.
     - The model and the case files stay as released. The bench patch
       leaves bit 27 out of the file comparison and the format check, and
       checks it on every status beat against NOT bit 24 OR bit 25 OR bit
       26 of the expected status. The released sets reach each cause
       alone, no cause and two together.
     - Cluster bench of the ECO 3 configuration on its twelve runs, with
       the covers ``sector_syndrome_seen``, ``sector_crc_seen``,
       ``sector_framing_seen``, ``sector_clean_seen`` and
       ``sector_two_causes_seen``.
   * - R22
     - Medium
     - A tap at the output stage fails under back-pressure. With data beat
       143 held, the status beat moves to the skid register and the CRC
       unit clears at that edge. The output register loads the status beat
       from the skid register a cycle later, when a flag formed from the
       live compare sets the cleared CRC against the stored one and marks
       a clean sector as bad.
     - The flag enters the next state of ``gen_data[27]`` at the status
       load, where the compare is final. The RTL patch puts it in the same
       register as the netlist change does.
     - Cluster bench of the ECO 3 configuration, run
       ``test=backpressure,seed=3``. The equivalence checker on the 1.3
       netlist against the RTL with the ECO 1 and ECO 3 patches
       (``make eco3-top-equiv``).
   * - R23
     - Medium
     - About ten nets change, so ``nets_rerouted`` is set near 20. An
       unheld incremental route in ECO 2 moved 194 neighbouring nets for
       60 tie nets, clock leaf nets among them (run E3). At that rate about
       32 neighbours move and the goal fails. A moved collector clock leaf
       would also take hold from the stream inputs, which keep +3.8 ps
       against the +3 ps margin.
     - The changed nets are routed with every other start wire held as
       special wiring, and the stage stops if any other start net or any
       cell differs from the 1.2 layout.
     - The frozen check and the ``nets_rerouted`` figure of the ECO 3
       sign-off, and hold at the stream inputs in run E5.
   * - R24
     - Low
     - The stop rule compared the estimated slack with the floors
       directly. A tap estimated at +28.0 ps passes, and a loss of 1.93 ps,
       as ECO 2's routed trim had against its timing-only pass (run E3),
       leaves +26.07 ps against the +26.81 ps floor, found only at
       sign-off. The estimate also left out the existing paths through the
       nets that gain a load.
     - Each estimated slack must clear its floor by a stated guard, 10 ps
       for wires that are routed anew, and the estimate covers every path
       through a net that gains a load.
     - ``make eco3-config``, which fails on a path short of its floor and
       guard. The estimate against the routed slack of each changed path
       in run E5.
   * - R25
     - Low
     - ECO 3 patches the collector's RTL, but CI ran only its bench, so no
       mutant of the new expression would run. The 30 minutes given for
       CI were not measured with ECO 1's 601 s of mutants already sharing
       the machine.
     - CI adds the ECO 3 cover count and mutants after its bench, and the
       wall time is measured.
     - CI on a clean clone, with the measured wall time in run C1.

ECO 4 review
============

The ECO 4 section of the plan was checked against the requirements and the
released project before the ECO's work began. Three cases failed, and the
plan was fixed. The fixes are part of the HOSUR-LDPC specification, section
ECO 4: power recovery in the engine. The estimate then fell below the stop
rule, so the layout that R26 and R28 name as their test was never made (run
E7).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 27 28

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R26
     - High
     - The first rule timed only the paths through a swapped cell, while
       the stage reroutes every net on the cell's pins. A sink at +60 ps on
       a net of the engine's worst path (+17.83 ps) would pass, and that net
       would be rerouted among held wires. Losing 3.1 ps there, as ECO 3's
       rerouted status load did against its estimate (run E5), leaves
       +14.7 ps against the +15.83 ps goal in both modes. Swapping an
       internal sink of an output register's Q net reroutes that net too,
       and the engine's views change although the port cones are kept.
     - The setup rule applies to every path through any net on the swapped
       cell's pins, the driver's other sinks included, and every sink of a
       port-cone net counts as part of the cone.
     - The estimate of run E7: every rerouted net at +40.41 ps or more at SS
       in func, and no cell with a pin on a port-cone net among the
       candidates. The estimate also showed that slew passed through other
       gate inputs slows paths that touch no rerouted net, by up to 5.8 ps,
       which this rule does not bound. No layout was made.
   * - R27
     - Medium
     - The hold rule let a swap through at the +3 ps floor itself, with no
       guard and with no look at the nets beside the rerouted ones. The
       engine's worst hold is +4.68 ps. Shrinking a functional sink of a
       register's QN net, which also drives the next register's scan input,
       reroutes that net. A scan hop estimated at +3.5 ps then lands near
       +1.6 ps after a loss like the 1.93 ps of ECO 2's routed trim against
       its pass (run E3), and the engine fails hold, which keeps the top's
       levels check open as well.
     - Every path through a rerouted net, or through a net beside one,
       keeps an estimated hold of at least +5 ps at FF, a 2 ps guard, in
       both modes.
     - The estimate of run E7: every rerouted net and every net with
       coupling capacitance to one at +5.14 ps or more at FF in both modes,
       with all coupling taken off. No layout was made.
   * - R28
     - Low
     - Both 1.4 spare reports were to find every spare tied. The 1.3 top,
       which the 1.4 top keeps, uses four spares of group ``collect1``, and
       a report run without ECO 3's list of used cells fails on them, since
       its self-test takes a used cell missing from the list as a fault
       (run E5).
     - Only the engine's report expects every spare tied. The top's report
       takes ECO 3's list of four used cells.
     - None. The 1.4 levels were not made, because the estimate fell below
       the stop rule (run E7).
