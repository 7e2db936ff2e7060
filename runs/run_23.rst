Run 23: the fixes of run 21, on run 19's placement
===================================================

Run 23 ran the flow of 8b0370f from the tree on, on run 19's placement, in a
build folder of its own (8 threads for the tree stage and global route, 12
for the rest). Against run 21 its tree stage had the fitted layer values,
every port held against the other clock's mean, the clock network
dont_touch ahead of the repair after the tree, the re-stitch keeping each
chain's last flop, and a re-stitch headroom of 5 ps. It was judged at global
route, and routed and taken through the ECO afterwards. It was not signed
off.

Tree and global route
---------------------

::

  [INFO FLW-1100] Clock skew before: core_clk registers 339.6 to 395.8 ps at the slow corner, target 376.0 ps, ceiling 389.3 ps.
  [INFO FLW-1104] Clock skew after 9 delay buffers: core_clk registers 361.9 to 395.3 ps at the slow corner, mean 373.2 ps.
  [INFO FLW-1106] Clock balance: 12 buffers, reg_clk -6.4 ps before core_clk on the placement estimate.
  [INFO FLW-1051] Scan chain wire after the tree: 18530 um as stitched after placement, 25027 um re-stitched.
  [INFO FLW-1053] Scan links asking over 5 ps of hold at the fast corner: 857 before, 109 after; most 39.0 and 23.2 ps.
  [INFO FLW-1110] 1359 cells of the clock network set dont_touch.
  [INFO RSZ-0032] Inserted 477 hold buffers.
  [INFO FLW-0914] SLVT: 2939 of 81061 cells (3.6%).

The VDD_MSG root gate, ``clkbuf_0_core_clk`` and the two wire buffers at the
port stayed LVT through the repair (SLVT in run 21). The tree differs from
run 21's, since the builder now sizes the tree on the fitted M5 values.

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - Run 19
     - Run 21
     - Run 23
   * - FF endpoints under the margin before the repair
     - 266 (5 ps)
     - 713 (13 ps)
     - 667 (13 ps)
   * - Hold buffers inserted by its repairs
     - 174
     - 466
     - 668
   * - Setup and hold on the estimate at the end
     - +13.5, +4.2 ps
     - +39.8, +13.0 ps
     - +40.1, +12.1 ps
   * - Hold-repair cells in the database (named ``hold*``)
     - 1,380
     - 1,192
     - 1,145
   * - Overflow
     - 0
     - 0
     - 0

The repair at global route inserted more buffers than in run 21, since the
ports are now held against both clocks' means before routing, as the ECO
holds them; the database still holds fewer hold-repair cells, since the
re-stitch's smaller headroom left fewer shift links for the repairs.

Detailed route and ECO
----------------------

The detailed route ended with no violation in 41 min on 12 threads. The
ECO then read, on its own extraction::

  [INFO FLW-0950] ECO before: setup 4.9 ps (TNS 0.0 ps, 0 endpoints), hold 7.5 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0954] ECO: 2 cells swapped to SLVT.
  [INFO FLW-0950] ECO after the swaps: setup 27.4 ps (TNS 0.0 ps, 0 endpoints), hold 7.5 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0958] ECO: 15 hold buffers added, 1 hold buffers taken out.
  [INFO FLW-0959] ECO: 15 cells new, resized or moved; 33 nets to route again.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 155 s.
  [INFO FLW-0950] ECO after: setup 27.4 ps (TNS 0.0 ps, 0 endpoints), hold 10.1 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0965] ECO summary: 2 cells swapped for setup and 0 for slew, 0 sized, 15 hold buffers added, 1 taken out, 11 new or resized cells on clear sites, 3 held nets routed again, 33 nets routed again in all, 0 violations after detailed routing, 0 modes and corners failing, 964 s.

The router's check after it::

  [INFO FLW-0971] ECO check 0: 33 nets in 26 tiles, 1 markers on them, 1 found again, 0 not.
  [INFO FLW-0972] ECO check 0: Corner Spacing on M2 at 92.705 52.812 um: _26958_, net30088.

As in run 21, the router counted no violation where its checker confirmed
one corner-spacing marker on M2, so the target of no marker after one route
is missed by one. The round that routes its nets again was stopped
unfinished at the end of the session.

The ECO's own changes are now within the job's bars: 15 hold buffers, one
taken out and 2 swaps against 200 cells, and 33 nets routed again against
500 (run 19: 854 and 1,905; run 21: 55 and 119). Eight of the hold
buffers went to ``u_ingress`` registers fed from the ports and seven to
scan links (``SI`` pins in ``u_combiner``, ``u_correlator``, ``u_occasion``
and ``u_regs``), two of them on the same link.

Setup did not come back with the clock cells kept. The extraction read
+4.9 ps before the ECO's swaps, where global route had ended at +40.1 ps on
its estimate, and +27.4 ps after them, against release 1.2's +49.0 ps. So
the setup loss of run 21 was not the SLVT swaps alone: the global-route
estimate, with the clock network on the placement estimate, reads the worst
setup paths about 35 ps better than the extraction, and its repair stops at
its 40 ps margin. After the ECO the worst setup path ends at
``u_frontend.u_correlator.g_lane[3].u_lane.y_diff[12]``, the same lane sums
as in run 21. Its setup error has not been measured path by path on this
run.

Not run
-------

* No final stage, no sign-off and no project script ran on run 23, and the
  powerdown control run was not repeated, so the chain-end fix is untested
  in simulation.
* The skew at sign-off, the hold census and the result of the check's
  first round are not known for this run.
