R1 Engine clock tree and route
==============================

The engine was taken from placement through the clock tree and detailed
routing with ``make engine-route engine-gds engine-views`` on commit 565501d.
The record memories are taken off the clock before the tree is built and then
hung on a buffer beside the nearest leaf buffer of the register tree, so that
they are clocked with the registers around them rather than on a macro tree of
their own. The views are written from the routed database and its SPEF, one
corner a session, from an SDC without the driving cells.

==================================  ================
Figure                              R1
==================================  ================
Setup WNS, extracted, slow          +20.9 ps
Hold WNS, extracted, fast           +1.5 ps
Global-route edges over derated     8
Router violations                   0
Clock latency, slow (min to max)    213.0 to 233.0 ps
Clock skew, slow                    20.0 ps
Port register skew, slow            12.8 ps
Utilization                         61.89%
==================================  ================

The whole sign-off of this layout failed on four checks:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: load_valid
   FAIL  ir           fail drop/VDD: 12.456 % (at most 1), 87.2 mV at hold2452 (37.665, 127.17)
                      fail drop/VSS: 12.407 % (at most 1), 86.8 mV at clkbuf_leaf_27_core_clk (39.474, 126.9)
   FAIL  mutants      25 of 30 caught (83.3%, bar 85%)
   ERROR record       runs/signoff.csv has no row for ldpc_engine

The clock stage now puts a buffer on every input that meets a logic gate
directly. The drop sits in the middle of the band without M6, which is fed
only from its edges over 0.12 um M5 stripes at 5.4 um; run R2 rebuilds the
grid. The mutants were caught by new testbench runs (commit 139baba).
