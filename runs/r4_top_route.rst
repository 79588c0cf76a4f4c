R4 Top core chain order and routed via resistance
=================================================

The whole sign-off of run R3 missed setup in func mode at the slow corner by
37.3 ps on eight scan-in pins of the top's core chain (chain 32), and its
target check found the three flops of the core reset synchronizer in the
center channel's rows. Run R4 is the top taken again from the floorplan to
GDS and views with ``make top-route top-gds top-views`` on commit a527b7b,
against the routed engine of run R2, rebuilt unchanged (61.91% utilization,
9,341.8 um2 of cells, +13.9 ps routed setup in the flow).

Causes read from R3's sign-off paths and layout:

* The chain was ordered by splitting its 4,948 flops at their median x. The
  west strip holds fewer flops than the east one, so the split fell inside
  the east strip, and the western half, walked row by row, took flops of
  both strips in each row: the chain crossed the die between the strips many
  times. The failing hops
  ran east to west over about 700 um (0.64 ns of data), launched by the east
  strip's clock (0.66 ns) and captured by the west strip's (0.57 ns). The
  chain now splits at the die's middle, runs down the west strip and up the
  east one, each row in a snake, and crosses once, west to east, where the
  later capture clock helps. ``scan_in[32]`` moved to the west end of the
  center channel; ``scan_out[32]`` stays at the east end.
* The technology LEF gives the cut layers no resistance, so the flow's
  extraction counted vias as free, and read the worst hop at +29.4 ps where
  sign-off read -37.3 ps (arrival 1,221 against 1,297 ps). The route stage now
  sets each cut layer's resistance from the platform's wire model (17.2 ohm a
  via on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8) before
  repair on extracted wires and before writing the SPEF.
* The reset synchronizer was in no strip's unit list, so the fences left it
  free and global placement put it at the die's center. It is now fenced into
  the west strip beside ``core_rst_n``.

================================  ============  ============
Figure                            R3            R4
================================  ============  ============
Global-route edges over derated   7             5
Router violations                 0             0
Setup WNS, extracted (flow)       +13.8 ps      +27.9 ps
Hold WNS, extracted (flow)        +9.2 ps       +9.5 ps
Setup WNS, sign-off func SS       -37.3 ps      +21.0 ps
Hold WNS, sign-off func FF        n/a           +9.6 ps
core_clk latency / skew, slow     601.6 / 22.4  526.7 / 16.3
                                  ps            ps
Engine registers against strips   -38.3 to      -27.8 to
(slow)                            -31.4 ps      -19.8 ps
Top cell area                     n/a           4,833.1 um2
SLVT share (cells)                5.26%         8.52%
Channel logic cells               3             0
================================  ============  ============

The sign-off figures of R4 come from 'signoff run signoff/hosur_ldpc.toml
--only slack,electrical,clocks,corners' and were then read again in the
whole run (runs/signoff_hosur_ldpc.txt). The worst setup path at the slow
corner is now ``s_axis_tdata[62]`` into the dispatcher's input register
(+21.0 ps); the worst hold at the fast corner is a scan hop inside the
collector (+9.6 ps). The flow's routed setup lies 6.9 ps above sign-off's.

Own checks on R4 (``make check``): flat timing of the top with all eight
engines' netlists and SPEF gives +13.9 ps setup at the slow corner (inside
the engines; +50.7 ps across their boundaries) and +7.6 ps hold at the fast
corner in func mode, and passes in shift mode. The scan shift through all 34
chains (chain 32: 4,948 flops), the four-state reset check, the floorplan and
scan targets and the routed targets (no logic cell in a channel, channels
11.964 to 12.000 um, SLVT 8.52% of the top's cells) pass.
