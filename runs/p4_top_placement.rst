P4 Top placement on the routed engine
=====================================

The top was placed with ``make place-top`` on commit c0930e8, against the views
of the routed engine (169.776 x 254.61 um, the memory gap of the route trial).
Its RTL reads the counters through a one-hot select, which took 386 cells off
the counter read path that missed by 113.9 ps in CI on commit 43b0d56.

The floorplan stopped first with ``ODB-0359`` (``Attempt to change the origin
of FIRM instance u_engine_4``) when the new engine outline left a channel a
track too wide and the script pulled the engine back. The engine is now set
back to placed before it moves.

===========================  ===========  ===========
Figure                       CI, 43b0d56  P4
===========================  ===========  ===========
Setup WNS                    -113.9 ps    +24.3 ps
Setup TNS                    -768 ps      0 ps
Top cells over free rows     n/a          10.5%
Route overflow (derated)     3,241 edges  3,649 edges
===========================  ===========  ===========

The worst core path is an engine's ``scan_out[1]`` to the top's ``scan_out[5]``
against the 213 ps scan budget in func mode (required 475 ps, arrival
450.69 ps). The same figure came out of CI on commit 9d5f774.

Not checked: the clock tree, routing and extracted timing of the top.
