Run 25: the ECO of 3379b8b on run 23's routed database
======================================================

Run 23 had read setup at +4.9 ps on the ECO's extraction before its swaps and
+27.4 ps after them, against +40.1 ps at global route and release 1.2's
+49.0 ps at sign-off. Run 25 measured where that difference comes from and
ran the ECO of 3379b8b on run 23's ``5_3_fillcell.odb``, on 3 threads, in
run 23's build folder. The layout and its extraction are run 23's.

Setup on the estimate and on the extraction
-------------------------------------------

scripts/eco_census.tcl timed run 23 on both sides: a fresh global route of
``5_1_grt.odb`` with the clock network on the placement estimate
(``MAD_CENSUS_CLOCK=placement``), as the flow times it at global route, and
the ECO's own extraction of ``5_3_fillcell.odb``::

  [INFO FLW-1031] Census estimate: hold 12.095 ps at FF, setup 40.101 ps at SS, 0 hold endpoints under 10 ps at FF.
  [INFO FLW-1031] Census extraction: hold 7.472 ps at FF, setup 4.907 ps at SS, 14 hold endpoints under 10 ps at FF.

For the worst path to each ``core_clk`` endpoint we split the slack into the
arrival at the startpoint's output (launch clock and clock to output), the
data path after it and the capture clock, each as the extraction less the
estimate (ps, medians):

.. list-table::
   :header-rows: 1

   * - Endpoints by slack on the extraction
     - Count
     - Slack
     - Launch
     - Data
     - Capture clock
   * - under 50 ps
     - 21
     - -9.0
     - +8.7
     - -5.7
     - -1.4
   * - under 100 ps
     - 530
     - +4.1
     - +1.0
     - -5.5
     - -1.4
   * - under 150 ps
     - 1,522
     - +6.0
     - +1.3
     - -6.7
     - -2.0

The estimate is pessimistic for most paths and optimistic for the worst
few. Those are the correlator lanes' ``y_sum`` and ``y_diff`` registers,
started by the RE memory read registers and the lane stream registers. The
worst, ``g_lane[1].u_lane.y_diff[11]``, reads +42.6 ps on the estimate and
+4.9 ps on the extraction. On five of the startpoints we read the clock pin
and the output at SS on both sides (``5_1_grt.odb`` with the SPEF that
global route had timed, and the extraction):

.. list-table::
   :header-rows: 1

   * - Register
     - Clock, estimate / extraction (ps)
     - Clock to output, estimate / extraction (ps)
     - Loads
   * - ``u_re3.rd_data[84]``
     - 391.1 / 404.7
     - 76.2 / 78.6
     - 5
   * - ``u_re1.rd_data[2]``
     - 386.8 / 393.0
     - 115.3 / 127.4
     - 6
   * - ``u_re2.rd_data[85]``
     - 391.6 / 406.8
     - 93.7 / 104.3
     - 6
   * - ``g_lane[0].u_lane.stream[9]``
     - 397.9 / 402.6
     - 107.0 / 112.0
     - 8
   * - ``u_re1.rd_data[24]``
     - 388.0 / 394.3
     - 92.9 / 97.1
     - 6

These registers are clocked 5 to 15 ps later on the extraction than on the
placement estimate of the clock, and their outputs into the lane buses are 2
to 12 ps slower, while the lanes' capture clocks agree within 3 ps. The
error is therefore in a few branches and bus nets, not in the layer values,
and a wider setup margin at global route would repair many paths that the
estimate already reads pessimistically. The ECO, which times the extraction,
takes these paths instead (doc/plan.rst, "Setup after routing").

ECO
---

Against run 23, the ECO's setup target went from 25 to 52 ps, and its swaps
are kept when they raise the worst slack or the summed shortfall below the
target. A first trial with the worst slack alone as the gain kept one swap
(+4.9 to +27.2 ps), and the sizing after it changed 125 cells to reach
+52.1 ps. With the shortfall::


  [INFO FLW-0950] ECO before: setup 4.9 ps (TNS 0.0 ps, 0 endpoints), hold 7.5 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0953] ECO swap _58193_ MAJx2_ASAP7_75t_R -> MAJx2_ASAP7_75t_SL: 192.6 ps on the paths, setup 4.9 -> 27.2 ps, shortfall -277.0 -> -232.4 ps.
  [INFO FLW-0953] ECO swap _57824_ AND5x1_ASAP7_75t_L -> AND5x1_ASAP7_75t_SL: 51.1 ps on the paths, setup 50.7 -> 52.1 ps, shortfall -1.3 -> 0.0 ps.
  [INFO FLW-0954] ECO: 34 cells swapped to SLVT.
  [INFO FLW-0951] ECO after the swaps: SLVT 4644 of 81803 cells (5.68%).
  [INFO FLW-0955] ECO: 0 cells sized.
  [INFO FLW-0958] ECO: 15 hold buffers added, 1 hold buffers taken out.
  [INFO FLW-0988] ECO: 3 held signal nets at the pins of changed cells routed again: _06362_, net29324, net30088.
  [INFO FLW-1111] ECO: 378 held signal nets near 109 pins of the nets routed again, by 15 changed cells, are routed plain.
  [INFO FLW-0959] ECO: 15 cells new, resized or moved; 411 nets to route again.

The swaps keep every footprint, so the cells and nets that the ECO changes
are those of run 23 (15 hold buffers, one taken out, 33 nets) and the 34
swaps. Eight of the hold buffers went to ``u_ingress`` registers fed from
the ports, and seven to scan links (``SI`` pins), two of them on the same
link of ``g_lane[1].u_lane.w_cos[3]``.

The marker of runs 21 and 23 lay between ``net30088`` and ``_26958_``.
``net30088`` has 68 pins over 15 by 9 um; the ECO routed it again in full
because ``hold_eco_32028`` found no clear site and was placed on its wires.
``_26958_`` is a two-pin net inside that area, on the B pin of the cell
whose A2 pin ``net30088`` reaches, 4 um from the buffer. A first rule that
routed plain every held net within 1 um of a changed net's pin, or of the
box of a changed net's pins up to 20 um, gave 2,469 nets. Within 0.2 um of
every changed net's pin it gave 539, over the limit of 400. The rule that
went into 3379b8b took only the pins within 5 um of a changed cell (109
pins, 378 nets). Run 24's second ECO then confirmed 34 markers with it,
and a9316b3 took it out again (runs/run_24.rst).

Not finished
------------

The ECO's detailed route of the 411 nets was killed by the kernel's
out-of-memory handler in its first iteration (at 15 GB, 60% through it with
646 violations), because the release run's detailed route beside it had
grown to about 33 GB. The ECO waits for 20 GB before its route, but not for
what the other run still takes after that. So the route, the router's check
and the timing after the ECO were not seen on this database. The first
trial, with the worst slack alone as the swaps' gain, stopped on a script
that had been edited while it ran.
