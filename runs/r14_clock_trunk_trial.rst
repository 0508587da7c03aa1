================================================
r14 clock trunk trial: the tree stage's estimate
================================================

Why
===

r12 and r13 missed the specification's 0.6 ns skew within ``clk_h`` at the
slow corner (0.702 ns on the routed database, 0.775 ns after r13's ECO).
The tree stage balances the leaves and pads the branch roots against a
placement estimate of the wires; after routing, the regions farthest from
the root came out earliest.

Cause
=====

Measured on r12's databases: the tree stage's estimate (``4_cts.odb``, as the
flow estimates it), global routing's (``5_1_grt.odb`` with
``estimate_parasitics -global_routing``) and sign-off's slow extraction of
the routed database, latency at the slow corner in ns (least / mean / most;
these sessions read about 0.045 ns below the crossing report on the same
database):

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - Tree stage
     - Global route
     - Routed
     - Tree stage less routed (mean)
   * - clk_h_region19086
     - 300
     - 3.193 / 3.248 / 3.370
     - 3.199 / 3.250 / 3.374
     - 3.011 / 3.053 / 3.182
     - +0.195
   * - clk_h_region19089
     - 306
     - 3.309 / 3.376 / 3.530
     - 3.385 / 3.456 / 3.611
     - 3.327 / 3.406 / 3.554
     - -0.029
   * - clk_h_region19091
     - 176
     - 3.301 / 3.349 / 3.406
     - 3.280 / 3.354 / 3.432
     - 3.185 / 3.244 / 3.316
     - +0.105
   * - clk_h_region19092
     - 554
     - 3.197 / 3.284 / 3.376
     - 3.041 / 3.168 / 3.286
     - 2.901 / 3.027 / 3.135
     - +0.256
   * - clk_h_region19094
     - 171
     - 3.368 / 3.403 / 3.497
     - 3.193 / 3.230 / 3.326
     - 3.111 / 3.141 / 3.228
     - +0.261
   * - clk_h_region19098
     - 173
     - 3.272 / 3.326 / 3.415
     - 3.149 / 3.193 / 3.276
     - 3.061 / 3.097 / 3.176
     - +0.229
   * - clk_h_region19101
     - 282
     - 3.209 / 3.273 / 3.333
     - 3.196 / 3.248 / 3.314
     - 3.098 / 3.143 / 3.211
     - +0.130
   * - clk_h_region19104
     - 878
     - 3.213 / 3.308 / 3.350
     - 2.968 / 3.088 / 3.132
     - 2.855 / 2.969 / 3.002
     - +0.339
   * - clk_f_capture (mean)
     - 131
     - 2.953
     - 3.035
     - 2.624
     - +0.329
   * - clk_f_leaf (mean)
     - 141
     - 2.681
     - 2.705
     - 2.487
     - +0.194

Three causes, in order of weight:

1. The ``clk_h`` trunk (branch root, repeaters, region buffer inputs) is made
   by ``insert_buffer``, whose nets are signal nets, so the estimate took
   them at the signal wire values (2.07 ohm/um). In region19104 the trunk
   wire read 0.358 ns estimated against 0.139 ns routed, and the trunk
   buffers 0.617 ns against 0.493 ns, from an input slew of 0.433 ns
   against 0.240 ns. The trees inside the regions were estimated within
   0.02 to 0.06 ns.
2. The router takes the long clock nets up to Metal3 to Metal5 (r12's root
   net: Metal2 103 um, Metal3 479, Metal4 584, Metal5 591), where sign-off's
   slow extraction reads 0.77 ohm/um and 0.18 fF/um; the platform's clock
   value, 2.49 ohm/um, is about Metal2. It also made the ``clk_f`` trees,
   which the tree builder makes, 0.2 to 0.33 ns late in the estimate.
3. The branch root drove all eight trunks on one net of 1,756 um, whose
   routed topology was the router's own: with the right wire values the
   estimate still missed single branches by up to 0.08 ns.

Global routing's estimate predicts the ``clk_h`` spread better (sink error
range 0.19 ns against 0.44) but reads the rule-spaced trees 0.2 to 0.43 ns
late, so it is no place to balance again.

On r12's tree database, the range of the sink errors against routed was
0.44 ns for ``clk_h`` and 0.17 ns for ``clk_f`` as the flow estimated; 0.40
and 0.06 with the clock wire values alone; 0.44 and 0.17 with the trunk
marked as clock nets alone; 0.23 and 0.06 with both.

Change
======

- ``flow/clock_rc.tcl``: ``set_wire_rc -clock`` at 0.75 ohm/um and
  0.175 fF/um, from r12's extracted trunk. The tree step sources it before
  the tree builder, so the builder, leaf balancing and root padding use it;
  so do the one-corner sessions (``flow/corner_session.tcl``) and the clock
  report when it has no extraction.
- ``flow/clock_tree.tcl``: the nets of the branch roots, repeaters and region
  buffers are marked as clock nets, and each region's first repeater stands
  beside the root, so that the root drives short wires and each trunk is a
  chain of two-pin nets (one ``buf_16`` more a region).

Trials
======

Both from r12's placed database (copied, not placed again), through the tree,
global and detailed routing at 2 threads, judged by sign-off's extraction
and the project's crossing report on the routed database, before any ECO.
Trial B has the clock wire values and the marked trunk; trial A, the change
as committed, has the buffer beside the root too.

.. list-table::
   :header-rows: 1

   * - Slow corner, routed
     - r12
     - Trial B
     - Trial A
   * - ``clk_h`` skew / mean (ns)
     - 0.702 / 3.133
     - 0.466 / 3.372 (insertion outside 5%)
     - 0.477 / 3.268
   * - ``clk_f`` skew / mean (ns)
     - 0.171 / 2.574
     - 0.357 / 2.754
     - 0.299 / 2.709
   * - ``clk_q`` skew / mean (ns)
     - 0.225 / 3.109
     - 0.223 / 3.110
     - 0.224 / 3.117
   * - Worst ``clk_h`` to ``clk_f_capture`` (ns)
     - -0.530
     - -0.415
     - -0.411
   * - Worst ``clk_h`` to ``clk_q`` (ns)
     - -0.457
     - -0.565
     - -0.513
   * - Worst ``clk_q`` to ``clk_h`` (ns)
     - +0.453
     - +0.502
     - +0.458
   * - ``clk_h`` skew at global route (ns)
     - 0.643
     - 0.460
     - 0.482
   * - Tree stage against routed, ``clk_h`` sink error range / mean (ns)
     - 0.44 / +0.22
     - 0.27 / -0.02
     - 0.22 / +0.03

Trial A passed the crossing report at both corners before any ECO (fast:
skew 0.174 / 0.212 / 0.116 ns for ``clk_f`` / ``clk_h`` / ``clk_q``, worst
crossing -0.239 ns). Its global routing had no overflow and setup +0.016 ns
after repair; the tree stage's hold repair added 79 / 6 / 76 / 146 buffers
(func fast / func slow / shift fast / shift slow) against r12's
354 / 6 / 228 / 184.

Not done and open
=================

- Neither trial ran the ECO or full sign-off: no sign-off setup, hold, DRC
  or LVS figures. The change is in the flow (commit after r13) without a
  record run; release 1.1 does not contain it.
- Trial A's routed database has one antenna violation on a data net,
  ``u_buffer/net16986`` (Metal2, ratio 466 against 200), which five rounds
  of repair did not mend; r12 had none. Not looked into.
- The tightest crossing margin in trial A is ``clk_h`` to ``clk_q``,
  0.087 ns inside the limit, before the ECO's trims.
- About 0.1 ns of ``clk_h`` error remains: two trunks that the router takes
  round the SRAMs (regions 19090 and 19107) came out 0.06 to 0.08 ns later
  than estimated, and the balancing allows 0.35 ns of estimated skew by
  design (window 0.25 ns and the 0.10 ns that is left).
- The tree stage's last reading of the branch latencies lies 0.05 to 0.09 ns
  below the same database read in a new session (``clk_h`` 3.221 against
  3.311 ns in trial B), probably from the repair and legalisation after the
  padding; trial B's insertion miss shows it. Not mended.
- The tree stage's hold repair moves ``clk_q``'s source latency 0.139 ns
  earlier at the ``u_mux_q`` output, through the divider (1.179 to 1.040 ns);
  r12 had it too (-0.11 ns).
- Each variant ran once.

The trial folders and analysis scripts are build results outside the
repository.
