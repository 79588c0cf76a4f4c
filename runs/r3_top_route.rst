R3 Top clock trees and route
============================

The top was taken from placement through both clock trees, routing, GDS and
views with ``make top-route top-gds top-views`` on commit c7fc8e1, against the
routed engine of run R2.

Placement first overflowed 3,649 gcell edges of derated capacity (run P4).
Repair had put the load buses' repeaters at the height of the engines' pins,
which lie outside the M6 bands, and the wires between them then found no
horizontal layer over the engines except the core margin along the die's north
and south edges. The floorplan now keeps rows in the vertical channels only at
band height and at the center crossings, the flow puts one BUFx12f in every
channel that a bus crosses at a height inside its band (3,860 repeaters), and
the cross-die retiming registers are fenced into the lower band. The west
strip is held to 33% density in global placement, where the dispatcher had
packed to 68% at the lower band's edge. The engines' clock, reset and scan pins
keep 15 um of rows in the center channel, because their drivers inside the
engine could not reach the nearest crossing.

================================  ============  ============
Figure                            P4            R3
================================  ============  ============
Global-route edges over derated   3,649         7 (placed 25)
Router violations                 n/a           0
Setup WNS, extracted (flow)       +24.3 ps      +13.8 ps
Hold WNS, extracted (flow)        n/a           +9.2 ps
core_clk latency, slow (mean)     n/a           601.6 ps
core_clk skew / port skew, slow   n/a           22.4 / 8.6 ps
apb_clk latency / skew, slow      n/a           69.2 / 1.2 ps
Engine registers against strips   n/a           -38.3 to -31.4 ps
Channel widths                    12.0 (3 at    11.964 to
                                  12.028 um)    12.000 um
================================  ============  ============

The channel check then found three engines a track too far north: the
floorplan kept one gap per engine, so an upper engine's horizontal gap hid its
vertical one. The script now keys gaps by channel (commit c7fc8e1).

Flat timing of the routed top with all eight engines' netlists and SPEF
(``make flat-timing``) gives +13.9 ps setup at the slow corner and +6.2 ps hold
at the fast corner in func mode, and both pass in shift mode. The scan shift
through all 34 chains and the four-state reset check on the routed netlist
pass.

The top's GDS first placed the four MX engines a block height too low, because
the engine's cell is empty while the DEF is read; LVS in sign-off reported it
(``u_engine_4 (ldpc_engine) is not at its place in the GDS``). The GDS script
now sets the hardened blocks' transformations from the DEF (commit 01789eb).
