Run 27: release 1.3's release run
=================================

Run 27 was ``make signoff`` on a clean checkout of aaf3ac6 with an empty
build folder, on 12 threads for the flow, followed by ``signoff run
--release`` and ``signoff run --record`` on the same build (``-j 12``). A
first start from 374f812 was stopped in placement, twelve minutes in, the
build folder emptied and the run started again from aaf3ac6, which adds the
move of registers off branch nets of the clock tree (flow/cts.tcl,
REGISTERS ON BRANCH NETS). Against run 24 the flow differs in that move and
in the ECO's allowance for its own route (374f812); synthesis and placement
have the same inputs.

Tree and global route
---------------------

::

  [INFO FLW-1112] Clock tree: 2 registers moved from branch nets to leaf nets.
  [INFO FLW-1100] Clock skew before: core_clk registers 340.5 to 403.2 ps at the slow corner, target 380.0 ps, ceiling 400.6 ps.
  [INFO FLW-1104] Clock skew after 7 delay buffers: core_clk registers 364.9 to 405.2 ps at the slow corner, mean 381.9 ps.
  [INFO FLW-1106] Clock balance: 12 buffers, reg_clk -0.1 ps before core_clk on the placement estimate.
  [INFO FLW-1051] Scan chain wire after the tree: 18271 um as stitched after placement, 25681 um re-stitched.
  [INFO FLW-1053] Scan links asking over 5 ps of hold at the fast corner: 858 before, 112 after; most 39.9 and 20.0 ps.
  [INFO FLW-1110] 1355 cells of the clock network set dont_touch.
  [INFO RSZ-0032] Inserted 571 hold buffers.

The two registers that moved are the two that set run 24's early end
(``u_frontend.u_correlator.re_rd_addr[7]`` and
``u_occasion.cand_row[26][37]``), each onto a leaf net 0.8 um away. The
delay stages then took the early end from 340.5 to 364.9 ps on the
placement estimate (run 24: 315.9 to 345.9 ps), and the tree stage's repair
left 4,544 SLVT cells of 81,298 (5.6%).

Global route ended with no overflow (16.49% usage). Its repair found 673
endpoints under the 13 ps hold margin (``RSZ-0046``; run 24: 677, run 23:
667) and inserted 318 hold buffers, and the estimate then read setup
+40.37 ps and hold +11.54 ps. The detailed route ended with no violation in 42 minutes, at a
peak of 34.3 GB.

ECO
---

::

  [INFO FLW-0950] ECO before: setup 26.7 ps (TNS 0.0 ps, 0 endpoints), hold 2.8 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0951] ECO before: SLVT 4887 of 82030 cells (5.96%).
  [INFO FLW-0954] ECO: 46 cells swapped to SLVT.
  [INFO FLW-0996] ECO slew swap u_occasion.cand_row[8][40]$_DFFE_PP_ SDFHx2_ASAP7_75t_R -> SDFHx2_ASAP7_75t_SL.
  [INFO FLW-0950] ECO after the swaps: setup 52.3 ps (TNS 0.0 ps, 0 endpoints), hold 2.8 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0958] ECO: 94 hold buffers added, 1 hold buffers taken out.
  [INFO FLW-0988] ECO: 26 held signal nets at the pins of changed cells routed again: _35204_, scan_en_leaf_113_out, net30465, _35132_, _06191_, _07675_, _35216_, net10631, _44749_, _20744_, _07581_, net29698, net10649, u_ingress.beat_data\[65\], net31703, net10664, net10698, net24981, net29743, net31206, _04835_, net10669, _07450_, net31321, net31236, _04824_.
  [INFO FLW-0959] ECO: 94 cells new, resized or moved; 211 nets to route again.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 386 s.
  [INFO FLW-0950] ECO after: setup 52.3 ps (TNS 0.0 ps, 0 endpoints), hold 11.0 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0951] ECO after: SLVT 4934 of 82123 cells (6.01%).
  [INFO FLW-0990] ECO func fast: setup 173.7 ps at scan_out[12], hold 11.0 ps at u_ingress.beat_data[13]$_DFF_P_/D.
  [INFO FLW-0990] ECO scan_shift fast: setup 3600.5 ps at scan_out[12], hold 12.0 ps at u_occasion.cand_row[25][89]$_SDFFCE_PN0P_/SI.
  [INFO FLW-0965] ECO summary: 46 cells swapped for setup and 1 for slew, 0 sized, 94 hold buffers added, 1 taken out, 71 new or resized cells on clear sites, 26 held nets routed again, 211 nets routed again in all, 0 violations after detailed routing, 0 modes and corners failing, 1500 s.

The router's check after it::

  [INFO FLW-0971] ECO check 0: 211 nets in 65 tiles, 4 markers on them, 4 found again, 0 not.
  [INFO FLW-0972] ECO check 0: Lef58EolKeepOut on M4 at 157.094 136.704 um: re_wr_data\[30\], u_msg/_00403_.
  [INFO FLW-0972] ECO check 0: Lef58SpacingEndOfLine on M4 at 157.094 136.704 um: re_wr_data\[30\], u_msg/_00403_.
  [INFO FLW-0973] ECO check 1: 2 nets routed again with 82234 held, 0 violations counted by the router, 76 s.
  [INFO FLW-0971] ECO check 1: 2 nets in 5 tiles, 0 markers on them, 0 found again, 0 not.
  [INFO FLW-0974] ECO check 2: no confirmed marker on the 2 nets of round 1.

The ECO changed 142 cells against the bar of 200 (46 setup swaps, one slew
swap, 94 hold buffers, one buffer taken out; run 19: 854 buffers and 28
taken out) and routed 211 nets again against 500: the nets of the new and removed
buffers, and the 26 held signal nets of ``FLW-0988`` above, whose metal lay
at a pin of a new or resized cell and which the ECO therefore routes again
rather than move the cell (flow/eco.tcl, HELD METAL AT CHANGED CELLS).
Every other net was held as special wiring, so that the router routes
only the changed nets.
Of the 94 buffers, 30 went to endpoints under 10 ps and 64 to endpoints
from 10 to 12 ps (``MAD_ECO_HOLD_ROUTE``); 35 are on ``u_ingress.beat_data``
inputs and 33 on scan links.

The router's checker confirmed four markers at one spot on M4, end-of-line
rules between ``re_wr_data[30]`` and ``u_msg/_00403_``, which the router
had not counted against the held metal. One more round routed those two
nets again and the check after it found none. Release 1.3's bar asks for no
marker after the ECO's one route, so this run misses it; runs 24 and 26 met
it.

Sign-off
--------

``make signoff`` ran every step; ``signoff run`` inside it (build/signoff/full)
ended "SIGNOFF PASS nuthatch_mad: 29 passed" and ``hold-buffers`` failed on
the shift-path bar alone (below). The tallies of ``make signoff``,
``--release`` and ``--record`` are in the table at the end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.2)
     - Run 24
     - Run 27
   * - Setup at SS, ``func`` and ``msg_off``
     - +49.0 ps
     - +52.3 ps
     - +52.3 ps
   * - Hold at SS, TT and FF, worst mode
     - +24.3, +15.1, +8.9 ps
     - +12.4, +12.5, +8.2 ps
     - +18.7, +17.7, +10.8 ps
   * - ``core_clk`` registers at SS, extracted (spread; p1 to p99)
     - 334.5 to 387.0 ps (52.5)
     - 344.1 to 405.3 ps (61.2; 39.0)
     - 360.6 to 405.3 ps (44.7; 39.1)
   * - Port-register skew at SS, TT and FF
     - 30.4, 29.4, 31.1 ps
     - 33.3, 24.4, 21.4 ps
     - 27.6, 22.0, 21.4 ps
   * - Clock slew at the registers, TT
     - 18.5 ps
     - 17.9 ps
     - 19.8 ps
   * - Worst clock-tree pin at SS
     - 77.0 ps
     - not recorded
     - 67.3 ps (``clkbuf_leaf_180_core_clk_regs/A``)
   * - Standard-cell area
     - 11,205 um2
     - 11,134 um2
     - 11,138 um2
   * - Power, of it the clock network
     - 114.1, 10.09 mW
     - 113.9, 9.91 mW
     - 113.95, 9.91 mW
   * - Static IR drop, VDD, VDD_MSG, VSS
     - 1.70, 2.09, 2.15%
     - 1.67, 2.09, 2.15%
     - 1.67, 2.10, 2.15%
   * - Utilization, cells and macros
     - 51.8%
     - 51.6%
     - 51.6%
   * - SLVT share
     - 5.79%
     - 6.07%
     - 6.01% (4,934 of 82,123)
   * - Wire length
     - 472,920 um
     - 478,326 um
     - 478,651 um

Worst paths at sign-off:

* Setup at SS, ``func``: ``u_frontend.u_correlator.chirp[2]`` to
  ``g_lane[1].u_lane.u_rom.sin_value[0]``, +52.3 ps; the capture register
  sits behind the lanes' clock gate.
* Hold at FF, ``func`` and ``msg_off``: ``s_axis_tdata[13]`` to
  ``u_ingress.beat_data[13]``, +10.8 ps; ``scan_shift`` the same path,
  +11.0 ps. The capture leaf, ``clkbuf_leaf_164``, adds 35.1 ps at FF.

Insertion delay from scripts/insertion_delay.tcl on the sign-off extraction
of each corner (mean, minimum, maximum; p1 and p99 of the ``core_clk``
registers):

.. list-table::
   :header-rows: 1

   * - Pins
     - SS
     - TT
     - FF
   * - ``core_clk`` registers (9,992)
     - 377.7, 360.6, 405.3; p1 361.8, p99 400.9
     - 279.2, 262.2, 301.2; p1 265.1, p99 297.2
     - 223.4, 206.4, 244.8; p1 209.0, p99 242.6
   * - of them in VDD_MSG (2,677)
     - 381.8, 371.1, 392.4
     - 280.3, 271.7, 288.6
     - 222.8, 215.3, 229.6
   * - ``reg_clk`` registers (214)
     - 388.9, 386.1, 391.5
     - 285.9, 283.8, 287.8
     - 224.9, 223.0, 226.4
   * - Memory clock pins (10)
     - 363.4, 351.3, 379.6
     - 270.0, 261.9, 284.2
     - 217.0, 210.8, 230.0

The five earliest ``core_clk`` registers are lane registers on
``clknet_leaf_63`` of the lanes' gated branch (360.6 ps at SS); the latest
are the ingress port registers on ``clknet_leaf_179_core_clk_regs`` (405.3
ps), as in run 24. The spread is 44.7 ps against the 35 ps target of
doc/plan.rst ("Clock skew"): missed, with the late branch of
``clkbuf_5_10_0`` unchanged. ``make estimate-correlation`` reads ``reg_clk``
1.8 ps after ``core_clk`` on the fitted clock wires and 11.1 ps after on the
extraction, 9.3 ps to match, inside the 10 ps within which the flow carries
no latency of its own.

Hold-repair census
------------------

From ``make hold-buffers`` on the final database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.2)
     - Run 24
     - Run 27
     - Release 1.3 bar
   * - Hold-repair cells (all BUFx2)
     - 2,206
     - 1,266
     - 1,322
     - 1,500
   * - Area
     - 160.82 um2
     - 92.29 um2
     - 96.37 um2
     - 109.35 um2
   * - Summed delay at FF
     - 35,329.0 ps
     - 19,430.7 ps
     - 20,349.1 ps
     - 24,022.4 ps
   * - On scan shift paths
     - 1,178
     - 452
     - 470
     - 300
   * - At ports, memory inputs, functional paths
     - 617, 136, 275
     - 529, 135, 150
     - 554, 138, 160
     -
   * - Within 50 ps of setup at SS
     - 0
     - 0
     - 0
     - 0

The cells draw 42.0 uW, 0.037% of the block's power. ``hold-buffers``
fails on the shift-path bar alone, the third setting of the re-stitch to
miss it (runs 21, 24 and 28; doc/plan.rst, "Scan").

Layout
------

.. image:: run_27_layout.png

Drawn from run 27's final database by ``make layout-picture``.

Tallies
-------

``make signoff`` ran from 11:17:42 to 14:41:30 (12,227 s, peak 35.2 GB in
the detailed route), ``--release`` from 14:41:30 to 14:59:07 and
``--record`` from 14:59:07 to 15:16:15, each with ``-j 12``. ``--record``
wrote runs/signoff.csv; its own record check is not applicable in that
run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - signoff: 25 passed, 1 failed
   * - ``signoff run`` inside it
     - SIGNOFF PASS nuthatch_mad: 29 passed
   * - ``signoff run --release``
     - SIGNOFF PASS nuthatch_mad: 29 passed
   * - ``signoff run --record``
     - SIGNOFF PASS nuthatch_mad: 28 passed

Missed and not checked
----------------------

* Release 1.3's targets missed here: ``core_clk`` skew (44.7 against
  35 ps), hold-repair cells on shift paths (470 against 300), and no marker
  after the ECO's one route (four at one spot, cleared by one more round).
* Moved against release 1.2 while inside their limits: hold at SS (+18.7
  against +24.3 ps, on the shift link from ``scan_in[10]`` into
  ``g_lane[3].u_lane.prod_im[5]``), the SLVT share (6.01 against 5.79%),
  register clock slew at TT (19.8 against 18.5 ps), data slew at SS (277.7
  against 269.4 ps) and VDD_MSG's static drop (2.10 against 2.09%).
* The four end-of-line markers lie on ``re_wr_data[30]``, the memory write
  data net that the ECO routed again for two of its buffers, at
  ``u_frontend.u_re2.u_macro/wd_in[30]`` and ``u_re3.u_macro/wd_in[30]``
  (hold 10.0 and 10.7 ps before, both within the 2 ps allowance for the
  ECO's own route), against the held net ``u_msg/_00403_`` on M4. Why the
  router counted no violation there was not traced; runs 24 and 26 had no
  marker.
* The clock slew rise was not traced. Its worst pin,
  ``u_msg/u_engine.u_lane1.base_re[15]``, sits on a leaf of the VDD_MSG
  branch.
