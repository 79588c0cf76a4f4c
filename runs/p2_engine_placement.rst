P2 Engine placement after the pipeline changes
==============================================

RTL of commit 37e9b59, synthesized (S2) to 53,161 cells with 11,720 registers,
0.75% SLVT, and placed with ``make place-engine``.

===========================  ===========  ===========
Figure                       P1           P2
===========================  ===========  ===========
Setup WNS                    -47.3 ps     +14.4 ps
Setup TNS                    -4,158 ps    0 ps
WNS before repair            -171 ps      -142 ps
Utilization (core)           60.5%        60.47%
Cell area over free rows     n/a          36.8%
Route overflow (derated)     n/a          5 edges
===========================  ===========  ===========

The worst remaining path is the port path that the slice leaves, an input
buffer and a buffer tree to about 100 flops::

    450.00  450.00 ^ input external delay
    469.35 ^ result_ready (in)
    ...
    644.58 ^ u_unload.result_last$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    658.96   data required time
     14.38   slack (MET)

Next are the second and third vote folds (+37 ps), the code table lookup
(+58 ps) and the delta into ``update_q`` (+58 ps). Hold with ideal clocks reads
-10.8 ps at the macros' ``ce_in`` pins, which is left to the clock tree stage.
The early sign-off of this DEF gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passing.

Not checked: clock tree, routing and extracted timing.
