==========================
Worst paths after sign-off
==========================

``make worst-paths`` takes these paths from the whole sign-off of run S6, the release run (commit
25972d3, ``make signoff`` from a clean clone). Run S5 (commit f1e513f) gave the same paths and
figures on the same layout. The setup and hold paths are copied from the sign-off
reports, and the crossing paths come from the layout tool's timer on the same run's parasitics
and effective constraints, because the sign-off report keeps only the five worst max-delay paths.
The full paths are in ``runs/worst_paths.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 36

   * - Path
     - From and to
     - Slack
     - Limited by
   * - Worst setup, func, SS
     - ``scan_in[9]`` to the scan input of ``u_cfg_ring.forward_valid`` (``clk_ring``)
     - +17.3 ps
     - The 833 ps bound of the crossing from ``clk`` to ``clk_ring``, less the 300 ps
       budget of the scan inputs in func, and 220 ps of hold buffers (HB3, HB3, HB2) that
       shift-mode hold repair put on the port.
   * - Worst setup from ``clk`` to ``clk``, func, SS
     - ``rpt_ready`` to ``u_rpt_format.prefetch_count[1]``
     - +24.9 ps
     - The 440 ps input budget, and 134 ps of hold buffers on the port's fan-out to the
       prefetch counter.
   * - Worst hold, func, FF
     - ``g_engine[0].u_mx_engine.weight[2]`` to the scan input of ``operand[46]``
     - +12.0 ps
     - A direct scan hop between two flops on one leaf buffer. The slack is the SLVT
       launch flop's clock-to-output (25.5 ps) less the hold time (5.9 ps) and the 8 ps
       uncertainty.
   * - Worst hold, shift, FF
     - The same hop
     - +12.0 ps
     - As in func.
   * - Crossing ``clk`` to ``clk_ring``
     - The worst setup path above. Between registers, the worst is
       ``u_cfg_ring.status_hold[16]`` to ``status_copy[16]``
     - +17.3 ps, +384.6 ps
     - The same as the worst setup path.
   * - Crossing ``clk_ring`` to ``clk``
     - ``u_cfg_ring.config_hold[4]`` to ``u_cfg_ring.config_copy[4]``
     - +530.7 ps
     - The wire from the ring node at the south edge to the copy registers, 278.5 ps
       against the 833 ps bound.

Both setup paths are limited by hold buffers on input ports. The fast corner leaves
45.3 ps of hold slack at the scan input of ``forward_valid`` (shift) and 48.1 ps at
``prefetch_count[1]`` (func and shift), so the first change if margin were needed is an ECO
that removes one hold buffer from each of these two ports and keeps at least the 12 ps of the
worst hold path. The worst hold path needs no change, but a delay cell on that scan hop alone
would raise it without touching a functional path. The ring-to-core crossing has ample margin.

The sign-off slack for ``status_hold[16]`` comes from its setup report, and the figures in
the other rows from the reports and paths in ``runs/worst_paths.txt``. On the ``rpt_ready``
path, the layout tool's timer reads 18.3 ps where the sign-off reads 24.9 ps, with the same
parasitics and constraints. It agrees within 0.2 ps on the other paths, so the flow's own timing is the more
pessimistic of the two there.
