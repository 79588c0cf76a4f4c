V1 Timing views against the routed layouts
==========================================

Sign-off times the cluster by the engine's Liberty views as given and never
holds a view to the layout it was written from. Run V1 compares every view of
both levels with the routed level's own timing. It is ``make check-views`` on
commit 20a029b, and the tables below were printed from its figures with
``scripts/check_views.py --tables`` (commit e328a77). The layouts and views
were those in the build at the time, named here by the first twelve digits of
their sha256:

===========  ============  ============  ============  ============  ============
Level        Netlist       SPEF          Slow view     Typical view  Fast view
===========  ============  ============  ============  ============  ============
ldpc_engine  ebab05cabe25  570d8f63d700  239f7853cb62  2c20e002e317  1d36bdfbf535
hosur_ldpc   91862b8e65ea  dff9c3c626f0  ec1e0d716889  b031ab951262  ab1f26b94ecc
===========  ============  ============  ============  ============  ============

Of the 252 figures compared, 251 agree. The cluster's slow view asks
6.3 ps more setup at ``m_axis_tready`` than its layout needs, beyond the
5.0 ps allowed, so ``make check-views`` fails. No layout script was changed.

How the figures are formed
--------------------------

Each view is compared in an sta session of its own, with one corner's
Liberty loaded, the routed netlist and the route stage's SPEF, propagated
clocks and the level's constraints in func mode without ``set_driving_cell``,
which is how the views are written. At the cluster, the engines are timed by
their own views of the same corner. A figure agrees when view and layout lie
within 5 ps or 2% of the layout's figure, whichever is more.

* Setup and hold of an input are worked out path by path, as the view holds
  them. Each is the delay from the port to the capturing pin, less (setup)
  or plus (hold) the capture clock's latency, plus the check's own time,
  with the constraints' 5% derates. The reference pin of the port's input
  delay and its pessimism credit therefore drop out. Ports are grouped by bus name
  (``load_data[*]``), and each group gives its worst bit over both edges.
* Clock to output is the arrival at the port from the launching clock edge,
  latest and earliest, at the constraints' 10 fF load. The view's table is
  read at a clock slew of 0 and at the pin's capacitance plus 10 fF.
* Insertion delay is the view's ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on each clock pin, against the earliest and latest
  arrival at any clock sink of the level. The sinks include the record
  memories' clock pins in the engine, and at the cluster each engine pin
  with the engine's own tree from its view, as
  ``report_clock_latency -include_internal_latency`` gives them.

The views hold their delay arcs (clock to output and insertion) without the
on-chip derate and their checks (setup and hold) with it. This is consistent
as long as the parent derates the view's delay arcs again, and it does. In
the cluster's slow timing with all derates, ``u_engine_0/load_ready`` takes
394.9 ps, and 376.1 ps once the late cell derate is 1.0, which is the factor
of 1.05. The layout's delay figures are therefore taken with the derates
unset, and its setup and hold figures with them.

The miss at ``m_axis_tready``
-----------------------------

The input's 142 paths run across the die to the collector's registers. At the
slow corner the worst is ``u_collector.event_iterations[3]`` (260.1 ps of
data against 468.5 ps of capture latency). The router's own timer, with the
same constraints, an input delay of 0 and no uncertainty, gives -184.8 ps for
that setup figure, where sta gives -185.1 ps and the view -178.8 ps. The view
therefore differs from the router's timing as well, and in the safe
direction, since it asks the data to arrive 6.3 ps earlier than the layout
needs. The typical and fast views are within bounds (4.2 and 2.1 ps).

Hold at the same input is within bounds but near them (5.9 ps of 7.3 at the
slow corner). Here the view equals the router's timer (372.75 ps) and sta
reads 366.8 ps. The two timers take the early paths 181.8 and 186.6 ps long
and the hold time 9.0 and 8.0 ps, so this 6 ps is a difference of timers and
not of the view. Every other figure agrees within 1.4 ps.

An earlier session of the check ran while the cluster was being routed again
after its views had been written. It failed 43 of 46 figures (the APB clock's
insertion delay by 57 to 67 ps), which is what a stale view looks like.

Self-test
---------

``make check-views`` starts with ``scripts/check_views.py --selftest``, which
exits 0 only when both bad inputs fail. The engine's fast view against its
slow layout timing failed 39 of 40 figures (late clock to output of
``status_iterations[*]`` by up to -204.6 ps), and the slow view with the setup
arcs of ``cfg_max_iter[0]`` removed failed its group.

Not compared
------------

* Setup at ``core_rst_n`` and ``apb_rst_n`` of the cluster, whose paths end
  under ``set_max_delay -ignore_clock_latency``, a bound that no Liberty arc
  can express. The view's figures are listed in the tables.
* ``min_pulse_width`` and ``minimum_period`` arcs, output transitions, pin
  capacitances and the views' slew and load limits.
* All table points other than zero slew and the 10 fF load.
* Shift mode, since the views are written in func mode only.
* Ports without a timed path on either side, which are ``scan_en``, held by
  case analysis, and the cluster's unread ``apb_penable``.
* The engine views inside the cluster's comparison, which the cluster's
  layout timing takes as given. Each engine view is compared on its own in
  the first three tables.

The session logs and ``figures.json`` stay under ``build/check_views``. The
run took about 20 minutes with its self-test, on a machine shared with other
runs.

Hand-off set
------------

``make handoff`` then wrote the hand-off set of the same layouts to
``build/handoff`` (manifest at commit e328a77, the tree dirty with one bench
file changed elsewhere). Each level's func and shift SDC passed the
stand-alone check and was read back by sta at all three corners without a
message. The three SPEF files of a level are byte-identical, because ASAP7's
extraction rules hold one model. The hand-off SPEF equals the route stage's
net by net in total capacitance. Like it, it takes its resistance from the
extraction rules alone, since the router's extraction ignores the cut layers'
resistance in the database.

Figures
-------

``ldpc_engine`` at the slow corner (SS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ========================  ========  =========  ===========  ===============  ======
Figure         Group                     Clock     View (ps)  Layout (ps)  Difference (ps)  Result
=============  ========================  ========  =========  ===========  ===============  ======
setup          ``cfg_max_iter[*]``       core_clk  -110.5     -110.4       0.0              pass
setup          ``cfg_threshold[*]``      core_clk  -116.3     -116.4       0.0              pass
setup          ``core_rst_n``            core_clk  -41.2      -41.2        0.0              pass
setup          ``load_data[*]``          core_clk  -60.9      -61.1        0.2              pass
setup          ``load_framing``          core_clk  -121.6     -121.6       0.0              pass
setup          ``load_last``             core_clk  -119.7     -119.7       0.0              pass
setup          ``load_tag[*]``           core_clk  -115.0     -115.0       0.0              pass
setup          ``load_valid``            core_clk  -91.9      -92.0        0.1              pass
setup          ``result_ready``          core_clk  -42.3      -42.4        0.1              pass
setup          ``scan_in[*]``            core_clk  -63.3      -63.2        -0.1             pass
hold           ``cfg_max_iter[*]``       core_clk  186.8      186.8        0.0              pass
hold           ``cfg_threshold[*]``      core_clk  185.5      185.6        -0.1             pass
hold           ``core_rst_n``            core_clk  120.9      120.8        0.0              pass
hold           ``load_data[*]``          core_clk  195.3      195.4        -0.1             pass
hold           ``load_framing``          core_clk  188.8      188.9        -0.1             pass
hold           ``load_last``             core_clk  187.2      187.2        -0.1             pass
hold           ``load_tag[*]``           core_clk  193.9      194.0        -0.1             pass
hold           ``load_valid``            core_clk  168.4      168.5        -0.1             pass
hold           ``result_ready``          core_clk  181.5      181.5        0.0              pass
hold           ``scan_in[*]``            core_clk  198.3      198.2        0.1              pass
late           ``load_ready``            core_clk  387.1      386.7        0.3              pass
late           ``result_data[*]``        core_clk  492.5      492.1        0.4              pass
late           ``result_last``           core_clk  411.8      411.6        0.2              pass
late           ``result_valid``          core_clk  427.7      427.5        0.3              pass
late           ``scan_out[*]``           core_clk  395.8      395.7        0.1              pass
late           ``status_framing``        core_clk  454.7      454.6        0.2              pass
late           ``status_iterations[*]``  core_clk  472.8      472.6        0.2              pass
late           ``status_syndrome_zero``  core_clk  455.1      455.1        0.1              pass
late           ``status_tag[*]``         core_clk  468.8      468.7        0.1              pass
early          ``load_ready``            core_clk  357.0      357.3        -0.3             pass
early          ``result_data[*]``        core_clk  364.6      364.6        -0.1             pass
early          ``result_last``           core_clk  378.8      378.9        -0.1             pass
early          ``result_valid``          core_clk  391.5      391.4        0.1              pass
early          ``scan_out[*]``           core_clk  334.8      334.9        -0.1             pass
early          ``status_framing``        core_clk  416.9      416.8        0.1              pass
early          ``status_iterations[*]``  core_clk  406.6      407.2        -0.6             pass
early          ``status_syndrome_zero``  core_clk  417.3      417.2        0.1              pass
early          ``status_tag[*]``         core_clk  405.1      405.1        0.0              pass
insertion min  ``core_clk``              core_clk  171.3      171.2        0.1              pass
insertion max  ``core_clk``              core_clk  243.9      243.9        0.0              pass
=============  ========================  ========  =========  ===========  ===============  ======

``ldpc_engine`` at the typical corner (TT)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ========================  ========  =========  ===========  ===============  ======
Figure         Group                     Clock     View (ps)  Layout (ps)  Difference (ps)  Result
=============  ========================  ========  =========  ===========  ===============  ======
setup          ``cfg_max_iter[*]``       core_clk  -84.8      -84.7        -0.1             pass
setup          ``cfg_threshold[*]``      core_clk  -88.0      -87.9        -0.1             pass
setup          ``core_rst_n``            core_clk  -49.4      -49.3        0.0              pass
setup          ``load_data[*]``          core_clk  -47.0      -47.0        0.0              pass
setup          ``load_framing``          core_clk  -92.5      -92.4        -0.1             pass
setup          ``load_last``             core_clk  -91.1      -91.0        -0.1             pass
setup          ``load_tag[*]``           core_clk  -86.4      -86.3        -0.1             pass
setup          ``load_valid``            core_clk  -77.2      -77.2        -0.1             pass
setup          ``result_ready``          core_clk  -32.8      -33.0        0.2              pass
setup          ``scan_in[*]``            core_clk  -61.0      -61.0        0.0              pass
hold           ``cfg_max_iter[*]``       core_clk  143.6      143.5        0.1              pass
hold           ``cfg_threshold[*]``      core_clk  139.1      139.0        0.1              pass
hold           ``core_rst_n``            core_clk  105.9      105.8        0.1              pass
hold           ``load_data[*]``          core_clk  148.4      148.3        0.1              pass
hold           ``load_framing``          core_clk  142.0      141.8        0.1              pass
hold           ``load_last``             core_clk  140.6      140.5        0.1              pass
hold           ``load_tag[*]``           core_clk  146.6      146.4        0.1              pass
hold           ``load_valid``            core_clk  131.2      131.2        0.0              pass
hold           ``result_ready``          core_clk  139.3      138.0        1.4              pass
hold           ``scan_in[*]``            core_clk  150.5      150.5        0.0              pass
late           ``load_ready``            core_clk  288.2      287.9        0.4              pass
late           ``result_data[*]``        core_clk  358.8      358.4        0.5              pass
late           ``result_last``           core_clk  304.5      304.2        0.3              pass
late           ``result_valid``          core_clk  311.7      311.5        0.2              pass
late           ``scan_out[*]``           core_clk  289.5      289.3        0.2              pass
late           ``status_framing``        core_clk  330.8      330.4        0.4              pass
late           ``status_iterations[*]``  core_clk  341.1      340.8        0.3              pass
late           ``status_syndrome_zero``  core_clk  332.4      332.1        0.3              pass
late           ``status_tag[*]``         core_clk  338.3      337.9        0.5              pass
early          ``load_ready``            core_clk  270.5      270.7        -0.3             pass
early          ``result_data[*]``        core_clk  275.3      275.5        -0.2             pass
early          ``result_last``           core_clk  284.8      284.8        -0.1             pass
early          ``result_valid``          core_clk  291.4      291.4        0.0              pass
early          ``scan_out[*]``           core_clk  251.6      251.5        0.0              pass
early          ``status_framing``        core_clk  311.2      311.2        0.0              pass
early          ``status_iterations[*]``  core_clk  300.1      300.5        -0.4             pass
early          ``status_syndrome_zero``  core_clk  313.7      313.8        -0.1             pass
early          ``status_tag[*]``         core_clk  299.9      299.9        -0.1             pass
insertion min  ``core_clk``              core_clk  141.6      141.6        0.0              pass
insertion max  ``core_clk``              core_clk  188.9      188.9        0.0              pass
=============  ========================  ========  =========  ===========  ===============  ======

``ldpc_engine`` at the fast corner (FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ========================  ========  =========  ===========  ===============  ======
Figure         Group                     Clock     View (ps)  Layout (ps)  Difference (ps)  Result
=============  ========================  ========  =========  ===========  ===============  ======
setup          ``cfg_max_iter[*]``       core_clk  -69.3      -69.3        -0.1             pass
setup          ``cfg_threshold[*]``      core_clk  -71.8      -71.8        -0.1             pass
setup          ``core_rst_n``            core_clk  -48.5      -48.5        0.0              pass
setup          ``load_data[*]``          core_clk  -37.4      -37.4        0.0              pass
setup          ``load_framing``          core_clk  -76.2      -76.1        -0.1             pass
setup          ``load_last``             core_clk  -74.9      -74.8        -0.1             pass
setup          ``load_tag[*]``           core_clk  -70.3      -70.2        -0.1             pass
setup          ``load_valid``            core_clk  -66.9      -66.8        0.0              pass
setup          ``result_ready``          core_clk  -23.2      -23.3        0.1              pass
setup          ``scan_in[*]``            core_clk  -58.6      -58.6        0.0              pass
hold           ``cfg_max_iter[*]``       core_clk  119.5      119.4        0.0              pass
hold           ``cfg_threshold[*]``      core_clk  113.8      113.7        0.1              pass
hold           ``core_rst_n``            core_clk  95.7       95.7         0.0              pass
hold           ``load_data[*]``          core_clk  123.2      123.1        0.1              pass
hold           ``load_framing``          core_clk  116.5      116.4        0.1              pass
hold           ``load_last``             core_clk  115.3      115.2        0.1              pass
hold           ``load_tag[*]``           core_clk  120.6      120.5        0.1              pass
hold           ``load_valid``            core_clk  109.7      109.6        0.1              pass
hold           ``result_ready``          core_clk  115.5      115.4        0.1              pass
hold           ``scan_in[*]``            core_clk  123.0      123.0        0.0              pass
late           ``load_ready``            core_clk  233.2      232.8        0.4              pass
late           ``result_data[*]``        core_clk  292.6      292.4        0.2              pass
late           ``result_last``           core_clk  245.0      244.7        0.3              pass
late           ``result_valid``          core_clk  247.2      246.9        0.3              pass
late           ``scan_out[*]``           core_clk  239.0      238.7        0.3              pass
late           ``status_framing``        core_clk  261.5      261.3        0.2              pass
late           ``status_iterations[*]``  core_clk  268.0      267.5        0.4              pass
late           ``status_syndrome_zero``  core_clk  264.1      263.8        0.3              pass
late           ``status_tag[*]``         core_clk  269.6      269.2        0.4              pass
early          ``load_ready``            core_clk  222.1      222.3        -0.1             pass
early          ``result_data[*]``        core_clk  224.3      224.6        -0.3             pass
early          ``result_last``           core_clk  232.1      232.2        -0.1             pass
early          ``result_valid``          core_clk  234.9      234.9        0.0              pass
early          ``scan_out[*]``           core_clk  205.5      205.5        0.0              pass
early          ``status_framing``        core_clk  250.8      250.7        0.1              pass
early          ``status_iterations[*]``  core_clk  240.1      240.5        -0.4             pass
early          ``status_syndrome_zero``  core_clk  253.7      253.7        0.0              pass
early          ``status_tag[*]``         core_clk  239.6      239.5        0.1              pass
insertion min  ``core_clk``              core_clk  122.3      122.3        0.0              pass
insertion max  ``core_clk``              core_clk  160.5      160.4        0.0              pass
=============  ========================  ========  =========  ===========  ===============  ======

``hosur_ldpc`` at the slow corner (SS)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===================  ========  =========  ===========  ===============  ============
Figure         Group                Clock     View (ps)  Layout (ps)  Difference (ps)  Result
=============  ===================  ========  =========  ===========  ===============  ============
setup          ``apb_paddr[*]``     apb_clk   42.5       42.4         0.0              pass
setup          ``apb_psel``         apb_clk   31.7       31.7         0.0              pass
setup          ``apb_pwdata[*]``    apb_clk   49.0       49.0         0.0              pass
setup          ``apb_pwrite``       apb_clk   47.8       47.8         0.0              pass
setup          ``m_axis_tready``    core_clk  -178.8     -185.1       6.3              FAIL
setup          ``s_axis_tdata[*]``  core_clk  -249.0     -248.9       -0.1             pass
setup          ``s_axis_tlast``     core_clk  -294.9     -294.9       -0.1             pass
setup          ``s_axis_tuser[*]``  core_clk  -248.6     -248.6       0.0              pass
setup          ``s_axis_tvalid``    core_clk  -257.7     -257.8       0.1              pass
setup          ``scan_in[*]``       apb_clk   24.9       24.9         0.0              pass
setup          ``scan_in[*]``       core_clk  -192.7     -192.7       0.0              pass
setup          ``apb_rst_n``        apb_clk   -8.2                                     not compared
setup          ``core_rst_n``       core_clk  -434.6                                   not compared
hold           ``apb_paddr[*]``     apb_clk   19.1       19.1         0.0              pass
hold           ``apb_psel``         apb_clk   8.7        8.7          0.0              pass
hold           ``apb_pwdata[*]``    apb_clk   12.1       12.1         0.0              pass
hold           ``apb_pwrite``       apb_clk   -7.4       -7.4         0.0              pass
hold           ``m_axis_tready``    core_clk  372.8      366.8        5.9              pass
hold           ``s_axis_tdata[*]``  core_clk  408.7      408.7        0.0              pass
hold           ``s_axis_tlast``     core_clk  404.0      403.9        0.1              pass
hold           ``s_axis_tuser[*]``  core_clk  414.4      414.3        0.1              pass
hold           ``s_axis_tvalid``    core_clk  379.6      379.5        0.1              pass
hold           ``scan_in[*]``       apb_clk   15.0       15.0         0.0              pass
hold           ``scan_in[*]``       core_clk  437.5      437.4        0.1              pass
late           ``apb_prdata[*]``    apb_clk   174.3      174.1        0.2              pass
late           ``apb_pready``       apb_clk   165.5      165.3        0.1              pass
late           ``apb_pslverr``      apb_clk   170.8      170.6        0.2              pass
late           ``m_axis_tdata[*]``  core_clk  696.7      696.4        0.3              pass
late           ``m_axis_tlast``     core_clk  740.5      739.9        0.6              pass
late           ``m_axis_tvalid``    core_clk  733.0      732.5        0.5              pass
late           ``s_axis_tready``    core_clk  700.9      700.5        0.4              pass
late           ``scan_out[*]``      apb_clk   172.3      172.3        0.0              pass
late           ``scan_out[*]``      core_clk  820.0      819.1        0.8              pass
early          ``apb_prdata[*]``    apb_clk   154.0      154.0        0.0              pass
early          ``apb_pready``       apb_clk   153.7      153.7        0.0              pass
early          ``apb_pslverr``      apb_clk   158.2      158.2        0.0              pass
early          ``m_axis_tdata[*]``  core_clk  601.4      601.5        -0.1             pass
early          ``m_axis_tlast``     core_clk  702.7      702.9        -0.2             pass
early          ``m_axis_tvalid``    core_clk  694.9      694.9        0.0              pass
early          ``s_axis_tready``    core_clk  675.5      675.6        -0.1             pass
early          ``scan_out[*]``      apb_clk   160.1      160.2        -0.1             pass
early          ``scan_out[*]``      core_clk  664.6      664.8        -0.2             pass
insertion min  ``apb_clk``          apb_clk   51.1       51.1         0.0              pass
insertion min  ``core_clk``         core_clk  447.8      447.7        0.1              pass
insertion max  ``apb_clk``          apb_clk   59.7       59.7         0.0              pass
insertion max  ``core_clk``         core_clk  554.2      554.2        0.0              pass
=============  ===================  ========  =========  ===========  ===============  ============

``hosur_ldpc`` at the typical corner (TT)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===================  ========  =========  ===========  ===============  ============
Figure         Group                Clock     View (ps)  Layout (ps)  Difference (ps)  Result
=============  ===================  ========  =========  ===========  ===============  ============
setup          ``apb_paddr[*]``     apb_clk   25.8       25.7         0.0              pass
setup          ``apb_psel``         apb_clk   19.5       19.4         0.0              pass
setup          ``apb_pwdata[*]``    apb_clk   28.6       28.5         0.0              pass
setup          ``apb_pwrite``       apb_clk   27.4       27.3         0.0              pass
setup          ``m_axis_tready``    core_clk  -146.9     -151.1       4.2              pass
setup          ``s_axis_tdata[*]``  core_clk  -207.6     -207.5       -0.1             pass
setup          ``s_axis_tlast``     core_clk  -233.3     -233.2       -0.1             pass
setup          ``s_axis_tuser[*]``  core_clk  -208.1     -208.1       -0.1             pass
setup          ``s_axis_tvalid``    core_clk  -208.1     -208.1       0.0              pass
setup          ``scan_in[*]``       apb_clk   15.6       15.6         0.0              pass
setup          ``scan_in[*]``       core_clk  -162.2     -162.2       0.0              pass
setup          ``apb_rst_n``        apb_clk   -8.3                                     not compared
setup          ``core_rst_n``       core_clk  -333.1                                   not compared
hold           ``apb_paddr[*]``     apb_clk   18.0       18.0         0.0              pass
hold           ``apb_psel``         apb_clk   10.8       10.9         0.0              pass
hold           ``apb_pwdata[*]``    apb_clk   13.8       13.8         0.0              pass
hold           ``apb_pwrite``       apb_clk   0.2        0.2          0.0              pass
hold           ``m_axis_tready``    core_clk  288.6      285.0        3.7              pass
hold           ``s_axis_tdata[*]``  core_clk  314.4      314.2        0.1              pass
hold           ``s_axis_tlast``     core_clk  313.8      313.7        0.1              pass
hold           ``s_axis_tuser[*]``  core_clk  313.5      313.4        0.1              pass
hold           ``s_axis_tvalid``    core_clk  295.4      295.3        0.1              pass
hold           ``scan_in[*]``       apb_clk   15.3       15.3         0.0              pass
hold           ``scan_in[*]``       core_clk  336.9      336.8        0.1              pass
late           ``apb_prdata[*]``    apb_clk   124.2      124.3        0.0              pass
late           ``apb_pready``       apb_clk   117.7      117.7        0.0              pass
late           ``apb_pslverr``      apb_clk   121.4      121.4        0.0              pass
late           ``m_axis_tdata[*]``  core_clk  521.9      521.3        0.6              pass
late           ``m_axis_tlast``     core_clk  554.7      554.1        0.6              pass
late           ``m_axis_tvalid``    core_clk  548.4      547.7        0.6              pass
late           ``s_axis_tready``    core_clk  528.2      527.7        0.4              pass
late           ``scan_out[*]``      apb_clk   123.5      123.6        -0.1             pass
late           ``scan_out[*]``      core_clk  617.1      616.5        0.6              pass
early          ``apb_prdata[*]``    apb_clk   111.5      111.5        0.0              pass
early          ``apb_pready``       apb_clk   111.3      111.3        0.0              pass
early          ``apb_pslverr``      apb_clk   114.4      114.5        0.0              pass
early          ``m_axis_tdata[*]``  core_clk  456.7      456.8        0.0              pass
early          ``m_axis_tlast``     core_clk  534.7      534.9        -0.2             pass
early          ``m_axis_tvalid``    core_clk  525.0      525.2        -0.2             pass
early          ``s_axis_tready``    core_clk  511.9      511.8        0.1              pass
early          ``scan_out[*]``      apb_clk   114.8      115.0        -0.1             pass
early          ``scan_out[*]``      core_clk  509.2      509.4        -0.1             pass
insertion min  ``apb_clk``          apb_clk   38.9       38.9         0.0              pass
insertion min  ``core_clk``         core_clk  355.2      355.1        0.1              pass
insertion max  ``apb_clk``          apb_clk   44.2       44.2         0.0              pass
insertion max  ``core_clk``         core_clk  424.2      424.1        0.1              pass
=============  ===================  ========  =========  ===========  ===============  ============

``hosur_ldpc`` at the fast corner (FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ===================  ========  =========  ===========  ===============  ============
Figure         Group                Clock     View (ps)  Layout (ps)  Difference (ps)  Result
=============  ===================  ========  =========  ===========  ===============  ============
setup          ``apb_paddr[*]``     apb_clk   19.1       19.1         0.0              pass
setup          ``apb_psel``         apb_clk   13.8       13.8         0.0              pass
setup          ``apb_pwdata[*]``    apb_clk   21.4       21.4         0.0              pass
setup          ``apb_pwrite``       apb_clk   20.4       20.3         0.0              pass
setup          ``m_axis_tready``    core_clk  -127.6     -129.7       2.1              pass
setup          ``s_axis_tdata[*]``  core_clk  -179.3     -179.2       -0.1             pass
setup          ``s_axis_tlast``     core_clk  -196.4     -196.3       -0.1             pass
setup          ``s_axis_tuser[*]``  core_clk  -182.1     -182.1       0.0              pass
setup          ``s_axis_tvalid``    core_clk  -176.6     -176.5       -0.1             pass
setup          ``scan_in[*]``       apb_clk   10.8       10.8         0.0              pass
setup          ``scan_in[*]``       core_clk  -145.7     -145.8       0.0              pass
setup          ``apb_rst_n``        apb_clk   -7.2                                     not compared
setup          ``core_rst_n``       core_clk  -274.5                                   not compared
hold           ``apb_paddr[*]``     apb_clk   18.4       18.4         0.0              pass
hold           ``apb_psel``         apb_clk   13.4       13.4         0.0              pass
hold           ``apb_pwdata[*]``    apb_clk   15.2       15.3         0.0              pass
hold           ``apb_pwrite``       apb_clk   5.5        5.5          0.0              pass
hold           ``m_axis_tready``    core_clk  240.5      238.1        2.4              pass
hold           ``s_axis_tdata[*]``  core_clk  261.9      261.8        0.1              pass
hold           ``s_axis_tlast``     core_clk  262.0      261.9        0.1              pass
hold           ``s_axis_tuser[*]``  core_clk  256.9      256.8        0.1              pass
hold           ``s_axis_tvalid``    core_clk  247.5      247.4        0.1              pass
hold           ``scan_in[*]``       apb_clk   13.5       13.5         0.0              pass
hold           ``scan_in[*]``       core_clk  280.8      280.7        0.1              pass
late           ``apb_prdata[*]``    apb_clk   95.9       95.8         0.1              pass
late           ``apb_pready``       apb_clk   90.8       90.8         0.1              pass
late           ``apb_pslverr``      apb_clk   93.2       93.2         0.0              pass
late           ``m_axis_tdata[*]``  core_clk  429.8      429.7        0.1              pass
late           ``m_axis_tlast``     core_clk  451.7      451.4        0.3              pass
late           ``m_axis_tvalid``    core_clk  443.9      443.6        0.3              pass
late           ``s_axis_tready``    core_clk  431.5      431.1        0.4              pass
late           ``scan_out[*]``      apb_clk   95.6       95.7         -0.1             pass
late           ``scan_out[*]``      core_clk  507.8      507.7        0.1              pass
early          ``apb_prdata[*]``    apb_clk   86.5       86.5         0.0              pass
early          ``apb_pready``       apb_clk   86.2       86.3         -0.1             pass
early          ``apb_pslverr``      apb_clk   89.0       89.0         0.0              pass
early          ``m_axis_tdata[*]``  core_clk  374.5      374.5        -0.1             pass
early          ``m_axis_tlast``     core_clk  436.3      436.6        -0.3             pass
early          ``m_axis_tvalid``    core_clk  427.4      427.6        -0.2             pass
early          ``s_axis_tready``    core_clk  418.0      417.9        0.1              pass
early          ``scan_out[*]``      apb_clk   89.4       89.4         0.0              pass
early          ``scan_out[*]``      core_clk  421.1      421.3        -0.2             pass
insertion min  ``apb_clk``          apb_clk   32.1       32.1         0.0              pass
insertion min  ``core_clk``         core_clk  300.8      300.7        0.1              pass
insertion max  ``apb_clk``          apb_clk   35.9       35.9         0.0              pass
insertion max  ``core_clk``         core_clk  358.9      358.9        0.1              pass
=============  ===================  ========  =========  ===========  ===============  ============
