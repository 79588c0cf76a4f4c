P1 First engine placement
=========================

The engine was placed on its planned floorplan (set 0 macros mirrored in the
west column, set 1 in the east column, the M6 band free) from the S1 RTL.

Result
------

Placed setup slack was -47.3 ps with -4,158 ps of TNS after repair, and -171 ps
before it. The worst groups were:

* ``result_ready`` to ``u_unload.result_data``, ``expect_beat`` and
  ``issue_beat``. The input reached the unload control through logic, so the
  450 ps input budget left no room for the fanout to about 100 flops.
* ``u_syndrome.zero_part`` through the zero flag and the stop decision to
  ``u_ctrl.coefficient_q``, ``inverse_q``, ``step_q`` and ``select_q``
  (12 levels plus 39- and 50-fanout enables). The zero flag steered the code
  table row in the same cycle.
* ``u_load.state`` to ``u_syndrome.update_q``, 15 cells behind a select with a
  fanout of 114 (-98 to -133 ps with estimated wires).
* The third vote fold in ``merge_sorter`` (about 16 cells).

Fix
---

The RTL was changed (commit 37e9b59): a register slice at the result port so
that ``result_ready`` only loads the output and skid registers, one more
register stage on the zero flag with the stop decided at pipeline index 12,
the code table looked up from the registered word, the load contribution
computed from a registered word, match flags formed one stage before the folds,
and the ring clear and shift selects copied per ring quarter. The result is P2.
