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
     - Model, queue model of the dispatcher (planned). Cluster bench, run
       workload, cycles per codeword at most 432 (planned).
   * - R2
     - Medium
     - A flip could stay hidden from words read up to six cycles after it.
       Symbol 95 of block j updates its check in cycle 9, while symbol 47 of
       block j + 1, which shares the check when the offset steps by 48,
       samples it a cycle earlier.
     - Offset steps of 0 to 12 on every row, the wrap included, so words
       that share a check are at least 7 apart. Updates are applied as XOR
       and forwarded into a sample in the same cycle.
     - Model self-test of the code table (planned). Engine bench, separation
       assertion with its write-through cover (planned).
   * - R3
     - Medium
     - Word g zeroes the syndrome in its cycle 9 while word g + 1 flips on a
       sample taken before it, so the status reports a zero syndrome and the
       sector fails its CRC. The unload could also meet write-backs still
       landing in its set.
     - Stop after the word whose update zeroes the syndrome, squash the
       words behind it and start the unload after the last write-back. The
       model applies the same rule.
     - Engine bench, zero-stop cover with a flip in flight and the
       assertion of unload reads against write-backs with its cover
       (planned). Every bench run compares the results with the model
       (planned).
   * - R4
     - Medium
     - The configuration was read live. A change of the threshold from 4 to
       3 during a decode acted in a cycle set by the synchronizer, so
       neither the model nor the interface could give the result. Lowering
       the iteration limit below the current iteration either never stopped
       or stopped at once.
     - Each engine takes the configuration with the first beat of its
       codeword and keeps it until its status beat. The iteration limit
       accepts 1 to 20, other values are refused, and a write completes
       once the core holds the value.
     - Cluster bench, run config (planned). Writes to each field in every
       core cycle phase with all engines busy, each codeword checked
       against the model at the values it took.
   * - R5
     - Medium
     - After the threshold was written to 5, a core reset alone returned
       the core copy to its default while the APB copy still read 5. An APB
       reset alone gave the opposite case.
     - The core holds the only copy, read back through the snapshot. A core
       reset restores the defaults and the readback shows them, and an APB
       reset leaves them.
     - Cluster bench, run resets (planned). Every field programmed, each
       domain reset alone at its minimum length and in each cycle of a
       configuration handshake, a readback in the first APB cycle after
       the reset, then decoding against the model.
   * - R6
     - Low
     - A core reset between the acknowledge of a counter read and the APB
       capture cleared the held register on the capture edge and gave a
       mixed value. Simulation shows only the old count or zero, and the
       crossing check does not judge data stability.
     - The held snapshot register has no reset and loads only on its
       capture enable.
     - Cluster bench, run resets (planned). An assertion that the snapshot
       is stable from acknowledge to capture, and a core reset stepped
       through every core cycle of a counter read on RTL and netlist.
   * - R7
     - Low
     - The tag and framing flag were kept in the west strip, but the status
       beat is built in the east strip, and no bus joined them.
     - The dispatcher sends both on the load bus, and the engine returns
       them on its status outputs.
     - Cluster bench, runs workload and framing (planned). The tag and
       framing bit of every status beat with completion out of order,
       including a codeword whose tlast comes one beat early.
   * - R8
     - Medium
     - With 32 macros of 1.5 mW an engine drew 48 mW of macro power
       (1.7 W/mm2). Scaled from the measured drop of the kit, the top would
       reach 2.9 to 3.8% with one feed point per bump, above its 2% share.
     - Six fakeram7_256x256 per engine (9 mW), and the top grid fed at
       pad-sized regions on the bump pitch.
     - Sign-off IR check at both levels with the sources on the bump array
       and 1.5 mW on every macro (planned).
   * - R9
     - Low
     - Thirty-two narrow macro columns with 2 um halos left 11,000 um2 of
       rows for about 8,000 to 8,800 um2 of cells after scan, repair and
       hold buffers, 70 to 80% of the rows.
     - Two edge columns of three large macros, so that halos take little of
       the core.
     - Engine placement run with cell area over free row area and
       global-route overflow, and the early sign-off check on the placed
       DEF (planned).
   * - R10
     - Low
     - Crossings of the macro columns were planned on M5, which is vertical,
       over macros that block M1 to M4. The default M6 stripes of the engine
       left only 29% of M6 free in the band, not a third.
     - All logic between the two macro columns, crossings on M6 outside the
       band, and no engine M6 shape in the band, where M5 stripes carry the
       grid.
     - Engine global route with the band blocked, reporting M6 use and the
       free tracks of the band in the abstract, and the floorplan check in
       CI that holds the band (planned).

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
     - Model self-test of a wrong flip that recovers (planned). Cluster
       bench, run workload (planned).
   * - C2
     - Medium
     - Recovery after an early or late tlast was undefined, and counting
       432 beats misaligns every later codeword.
     - Only tlast ends a codeword, in the dispatcher and in the engine. An
       early tlast ends the load, the engine pads zero records, and a
       flagged result follows. Beats after the 432nd are dropped up to and
       including the one with tlast.
     - Cluster bench, run framing, with good codewords after each case
       (planned).
   * - C3
     - High
     - An error-free codeword could run all 20 iterations, because no
       update ever happens to stop it.
     - The syndrome is tested after the load, before word 0, and a zero
       syndrome goes straight to the unload with zero iterations.
     - Cluster bench, run clean, error-free codewords sustained at 432
       cycles each (planned).
   * - C4
     - Low
     - A short core reset during an APB read could let the core capture the
       snapshot again while the APB side samples it.
     - The core reset lasts at least 72 core cycles and 50 ns (five APB
       cycles). An assertion checks that the snapshot is stable from
       acknowledge to capture.
     - Cluster bench, run resets (planned).
