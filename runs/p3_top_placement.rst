P3 Top placement
================

The top was placed with the P2 engine abstract (LEF and one timing view per
corner, each written in a session of its own) with ``make place-top``.

===========================  ===========
Figure                       P3
===========================  ===========
Setup WNS                    +7.8 ps
Setup TNS                    0 ps
Hold, ideal clocks           -10.0 ps
Utilization (with engines)   86.8%
Top cells over free rows     10.5%
Route overflow (derated)     3,636 edges
===========================  ===========

The worst path runs from an engine's ``scan_out`` to the top's ``scan_out``
port against the 213 ps scan budget. The 32-bit counter adders follow at +13 to
+24 ps. The global-route estimate overflows the derated capacity on 3,636
edges, all with free real tracks, mostly where the strips' buses turn into the
rows. That has to be cleared before detailed routing.

Not checked: clock tree, routing and extracted timing.
