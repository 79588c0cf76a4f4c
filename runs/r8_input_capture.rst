R8 Input capture at the top
===========================

The worst setup path of run R5 (+21.0 ps, func, SS) runs from
``s_axis_tdata[62]`` through eight hold buffers into
``u_dispatcher.in_data[62]``. This record reads why the stream inputs carry a
delay chain, from sign-off's timing of the R5 layout at each corner (the same
libraries, SPEF and constraints, one corner a session) and from the flow's
own databases after the clock tree and after global routing.

Clock arrival against the budget's reference
--------------------------------------------

The port budgets count from the mean clock arrival at the top's registers:
the constraints give each input a minimum delay of 0 and a maximum of 355 ps
against the register whose arrival lies nearest that mean. At FF that is
``u_collector.gen_data[105]`` in the east strip, at SS
``u_collector.capture_data[585]``.

======  ==================================  ===================================
Corner  Reference pin, early / late (ps)    ``in_data[62]`` clock, early / late
======  ==================================  ===================================
FF      322.6 / 367.5                       318.0 / 361.4
SS      (launch, late) 574.9                (capture, early) 499.9
======  ==================================  ===================================

At FF the input registers in the west strip are clocked within 5 ps of the
reference, so they are not late. Hold at FF compares the reference's early
arrival with the register's late one, and the timer gives no common-path
credit between a port's reference pin and the capturing register. The hold
check without a chain is then:

====================================================  ==========
Term (FF)                                             ps
====================================================  ==========
Reference early, plus the port and its wire           339.0
Register late                                         361.4
Hold uncertainty                                      8.0
Library hold                                          6.9
Slack without a delay on the input                    -37.3
====================================================  ==========

So about 40 ps of delay at FF is needed on every stream input for any
placement of the input registers: 39 to 45 ps of it is the 5% derate on the
two unshared clock paths of about 340 ps each, and 15 ps is uncertainty and
hold time, against a minimum input delay of 0. Clocking the input registers
earlier would buy hold at the same setup cost, so a delay chain on the input
is the right fix. Nothing else shortens it short of a shorter tree, and the
tree's latency is set by balancing the strips to the engines' insertion
delay.

Size of the chain
-----------------

The chain is longer than the need. Sign-off's hold slack on
``s_axis_tdata[62]`` at FF is +52.6 ps, so about 45 ps (four of the eight
buffers, about 90 ps at SS) could go. The hold repair that built it worked
on estimates with a longer tree:

===========================  =================================  ===========
Stage                        Reference early / register late    Hold slack
===========================  =================================  ===========
Clock tree (placement RC)    361.6 / 406.9                      +17.9
Global route (estimate)      388.9 / 440.9                      +35.8
Routed, extracted            313.4 / 352.1                      +50.8
===========================  =================================  ===========

The global route's estimate reads the tree 25% longer than the extracted
wires, which widens the derated gap between the two clock paths by 13 ps,
and the repair adds whole buffers of about 10 ps at FF. The chain costs the
stream inputs that much setup at SS, where they still meet timing (+21.0 ps
in R5). The chain was left as built, since trimming it after routing would
take an ECO on every stream input for setup that is already met; the
surplus is listed as a weakness in the README. The figures of the final
layout stand in the sign-off record of the release.
