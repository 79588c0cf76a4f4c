T1 First top placement
======================

The top was placed with the first engine abstract on the RTL of commit
db32707. Three RTL paths failed by far:

* The collector's round-robin pick loop (capture valid to grant and
  ``result_ready``), about 20 levels in series, -80 to -350 ps.
* ``engine_busy`` sampled in the east strip straight from each engine's
  ``load_ready`` pin on the west edge, -1.5 ns.
* The configuration registers in the east strip feeding the engines, fixed
  once the dispatcher kept its own copy of the configuration.

The crossing paths also read -700 ps, because the two sides of
``cdc_handshake`` were placed far apart.

The collector arbiter was pipelined, ``engine_busy`` and the configuration
copy were registered near their sources, and the strip registers were fenced
into their strip during global placement. The result is P3.
