Run 24: release 1.3's release run
=================================

Run 24 was ``make signoff`` on a clean checkout of da3e20b with an empty
build folder, on 12 threads for the flow, followed by ``signoff run
--release`` and ``signoff run --record`` on the same build. It is the first
run of the release 1.3 flow from synthesis: runs 21 and 23 had reused run
19's placement.

The run was stopped twice in its ECO and taken up again from that stage.
The checkout moved forward each time, and ``make signoff`` ran again in the
same build folder, so every stage up to the routed database was built once
and only the ECO and what follows it ran again. Up to a9316b3 the later
commits change only the ECO's script, the ECO section of flow/config.mk and
documents, so the stages before the ECO have the same inputs at every
commit that the run saw (their content stamps did not change, and make
reported only ``stamp: eco.sha changed``). c3b488b, taken before
``--release``, changes signoff/pending and a fault script:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages run
     - Why it stopped
   * - da3e20b, then 3379b8b from the detailed route on
     - synthesis to fill, first ECO
     - the layout brought 6.03% SLVT into the ECO, over its fixed 6% cap, so
       no swap was made and sizing alone had reached +39.2 ps with 91 cells
       against the 52 ps target
   * - 0b2cf62
     - second ECO and five rounds of the router's check
     - 34 confirmed markers after the ECO's route, 6 left after five rounds,
       and hold at +5.6 ps at FF
   * - a9316b3
     - third ECO, its check, the final stage and every group of ``make
       signoff``
     -
   * - c3b488b
     - ``signoff run --release`` and ``--record``, and ``clock-slew-fault``
       again
     -

Tree and global route
---------------------

::

  [INFO FLW-1100] Clock skew before: core_clk registers 315.9 to 403.2 ps at the slow corner, target 380.0 ps, ceiling 400.6 ps.
  [INFO FLW-1104] Clock skew after 7 delay buffers: core_clk registers 345.9 to 405.2 ps at the slow corner, mean 381.9 ps.
  [INFO FLW-1106] Clock balance: 12 buffers, reg_clk -0.1 ps before core_clk on the placement estimate.
  [INFO FLW-1051] Scan chain wire after the tree: 18271 um as stitched after placement, 25593 um re-stitched.
  [INFO FLW-1053] Scan links asking over 5 ps of hold at the fast corner: 855 before, 113 after; most 39.9 and 25.4 ps.
  [INFO FLW-1110] 1355 cells of the clock network set dont_touch.
  [INFO RSZ-0032] Inserted 572 hold buffers.

The placement of this run gave a tree whose registers spread over 87 ps
before the delay stages, against 56 ps on run 19's placement in run 23. The
stages took the early side up, but the late side stayed where the builder
left it: after the tree the placement estimate reads the ``core_clk``
registers from 341.8 to 400.5 ps (p1 363.7 ps, p99 396.4 ps). The two
earliest are single registers (``u_correlator.re_rd_addr[7]`` and
``u_occasion.cand_row[26][37]``), and the latest hang below one branch,
``clkbuf_6_21__f_core_clk_regs`` (114 registers, mean 398 ps). The delay stages only delay
early branches, so a late branch sets the spread.

Global route ended with no overflow (16.5% usage) and, on its estimate,
setup +35.8 ps and hold +12.0 ps after its repair, which inserted 316 hold
buffers. The detailed route ended with no violation in 44 minutes at
35.0 GB.

ECO
---

The third ECO, on a9316b3::


  [INFO FLW-0950] ECO before: setup 4.5 ps (TNS 0.0 ps, 0 endpoints), hold 1.3 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0951] ECO before: SLVT 4944 of 82025 cells (6.03%).
  [INFO FLW-0954] ECO: 37 cells swapped to SLVT.
  [INFO FLW-0950] ECO after the swaps: setup 52.3 ps (TNS 0.0 ps, 0 endpoints), hold 1.3 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0951] ECO after the swaps: SLVT 4981 of 82025 cells (6.07%).
  [INFO FLW-0958] ECO: 33 hold buffers added, 0 hold buffers taken out.
  [INFO FLW-0988] ECO: 6 held signal nets at the pins of changed cells routed again: net10688, u_ingress.beat_data\[67\], net31224, _04788_, _07625_, net31278.
  [INFO FLW-0959] ECO: 33 cells new, resized or moved; 70 nets to route again.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 157 s.
  [INFO FLW-0950] ECO after: setup 52.3 ps (TNS 0.0 ps, 0 endpoints), hold 8.4 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0990] ECO func fast: setup 174.2 ps at scan_out[12], hold 8.4 ps at u_ingress.beat_data[62]$_DFF_P_/D.

The router's check after it::

  [INFO FLW-0971] ECO check 0: 70 nets in 35 tiles, 0 markers on them, 0 found again, 0 not.
  [INFO FLW-0974] ECO check 1: no confirmed marker on the 70 nets of round 0.

The ECO made 70 changes against the bar of 200 (37 swaps and 33 hold
buffers; run 19: 854 buffers and 28 removed) and routed 70 nets again
against 500 (run 19: 1,905): the nets of the new buffers, and six held
signal nets on whose metal a new buffer had to be placed. Every other net
was held as special wiring. The router's checker then confirmed no marker,
so no further routing round ran (run 19: 50 markers, four rounds).

The swaps took setup from +4.5 ps to +52.3 ps. Their gain is the summed
shortfall below the 52 ps target, as in run 25; the first swap
(``_76330_``, an AO21 on 4.2 ns of the listed paths) took the shortfall from
-833.7 to -498.3 ps without moving the worst slack. One swap went to a
clamp (``u_iso/g_res_index[1].u_clamp``, AND2 to its SLVT twin), which keeps
its function and place. Of the 33 hold buffers, 21 went to ``u_ingress``
registers fed from the ports, 7 to scan links, 2 to memory write data, 2 to
``u_regs`` write data and one to the first stage of the core reset
synchronizer.

Hold at FF read +8.4 ps after the route, at ``u_ingress.beat_data[62]``,
which read 10 ps or more before the ECO and got no buffer. The ECO times
hold after its route but does not repair it again.

The two ECOs before it, on the same routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - Swaps, sized, hold buffers
     - Nets routed again
     - Setup after its edits
     - Hold after the route
     - Markers confirmed by the check
   * - first (3379b8b)
     - 0, 91 so far, none yet
     - not reached
     - +39.2 ps when stopped
     - not reached
     - not reached
   * - second (0b2cf62)
     - 37, 0, 33
     - 409 (339 held neighbours routed plain)
     - +52.3 ps
     - +5.6 ps
     - 34, then 13, 8, 13 and 6 in five rounds; stopped
   * - third (a9316b3)
     - 37, 0, 33
     - 70
     - +52.3 ps
     - +8.4 ps
     - 0

The second ECO routed plain every held signal net with M1 or M2 metal
within 0.2 um of a changed net's pin within 5 um of a changed cell, after
run 23's marker between a rerouted 68-pin net and a held neighbour. The
router counted no violation after its route, as with held nets, and its
checker confirmed 34 markers (9 corner spacing on M2, 20 end-of-line on M3
and M4, 4 corner spacing on M4 and M5, one metal spacing). The net into
``u_ingress.beat_data[79]``, one of the neighbours, left that port path at
+5.6 ps of hold at FF. The rule was taken out (a9316b3).

Sign-off
--------

``make signoff`` ended "signoff: 23 passed, 3 failed". Its ``signoff run``
ended "SIGNOFF FAIL nuthatch_mad (not signed off): 28 passed; failed:
record", and the record check's one failing item was signoff/pending
itself::

  fail pending/*: nothing fails under the pending row nuthatch_mad:record: remove the row

Every comparison with release 1.2's record passed within its tolerance:
setup read +52.3 against +49.0 ps, and hold +8.2 against +8.9 ps, within
the record's 20.3 ps. The row was removed (c3b488b), and ``signoff run
--release`` on the same build then ended "SIGNOFF PASS nuthatch_mad: 29 passed".

``signoff run --record`` on the build then ended "SIGNOFF PASS
nuthatch_mad: 28 passed" and wrote, against release 1.2's record: cell
area 11,133.9 um2 (11,204.6), hold 0.008236 ns (0.008858), power 113.937 mW
(114.092), setup 0.052338 ns (0.049016) and wire length 478,326 um
(472,920), every other figure unchanged.

The second failure was ``clock-slew-fault``. Its weakened leaf buffer is
dont_touch, like the rest of the clock network since b166cbd, and the swap
stopped with ODB-0368. With the dont_touch cleared first (c3b488b) it
caught its fault on this build, 13 pins over the limit. The third was
``hold-buffers`` (below). Every other step passed, faults included, and so
did ``powerdown-sim``'s control run, which had failed in run 21 (17 of 17
report beats, no unknown output).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.2)
     - Run 24
     - Release 1.3 target
   * - Setup at SS, ``func`` and ``msg_off``
     - +49.0 ps
     - +52.3 ps
     - at least +49.0 ps
   * - Hold at SS, TT, FF (worst mode)
     - +24.3, +15.1, +8.9 ps
     - +12.4, +12.5, +8.2 ps
     - at least +8.9 ps at FF
   * - ``core_clk`` registers at SS (``scripts/insertion_delay.tcl``)
     - 334.5 to 387.0 ps (52.5 ps)
     - 344.1 to 405.3 ps (61.2 ps); p1 to p99 361.3 to 400.3 ps
     - 35 ps
   * - VDD_MSG registers at SS
     - mean 364.3 ps
     - 369.4 to 392.3 ps, mean 381.4 ps
     -
   * - ``reg_clk`` registers at SS, mean
     - 345.3 ps (11.2 ps before ``core_clk``)
     - 388.6 ps (11.5 ps after ``core_clk``)
     -
   * - Port-register skew at SS, TT, FF
     - 30.4, 29.4, 31.1 ps
     - 33.3, 24.4, 21.4 ps
     - at most 45.8 ps
   * - Register clock slew at TT
     - 18.5 ps
     - 17.9 ps
     -
   * - Cell area
     - 11,205 um2
     - 11,134 um2
     - at most 11,205 um2
   * - Power, peak workload (clock network)
     - 114.1 mW (10.09 mW)
     - 113.9 mW (9.91 mW)
     - at most 114.1 mW
   * - IR drop VDD, VDD_MSG, VSS
     - 1.70, 2.09, 2.15%
     - 1.67, 2.09, 2.15%
     -
   * - SLVT share
     - 5.79%
     - 6.07% (6.03% before the ECO)
     -
   * - Utilization
     - 51.8%
     - 51.6%
     -
   * - Wire length
     - 472,920 um
     - 478,326 um
     -
   * - ECO cells, rerouted nets, confirmed markers
     - 854 + 28 removed, 1,905, 50 (four rounds)
     - 70, 70, 0
     - 200, 500, 0

Hold at FF is +8.2 ps in ``func`` and ``msg_off`` and +8.5 ps in
``scan_shift``, all on ``s_axis_tdata[62]`` into
``u_ingress.beat_data[62]``, 0.7 ps short of release 1.2. The ECO had read
that path at 10 ps or more, left it without a buffer, and read it at
+8.4 ps after routing the six held nets at the pins of its new buffers
(``u_ingress.beat_data[67]`` among them). Its register is among the
latest on the tree (Skew, below), which shortens hold on every path from an
input port. Hold at SS and TT is lower than in release 1.2 (+12.4 and
+12.5 against +24.3 and +15.1 ps); its cause was not traced.

The SLVT share rose from 5.79% to 6.07%. The layout brought 6.03% into the
ECO, against 5.64% on run 19's placement in run 23. Which repair before
routing added the difference was not traced.

Worst paths
-----------

Setup at SS in ``func``: ``u_occasion.eng_act_thr[13]`` to
``u_msg/u_engine.u_scale.done_accept``, +52.3 ps, a path into VDD_MSG. The
lane sums that ended runs 21 and 23 now have at least the ECO's 52 ps.

Hold at FF in every mode: ``s_axis_tdata[62]`` to
``u_ingress.beat_data[62]``, +8.2 ps.

Skew
----

The ``core_clk`` registers spread 61.2 ps at SS against the 35 ps target
(run 19: 52.5 ps; run 21: 46.1 ps). Between the 1st and 99th percentiles
they lie within 39.0 ps. The two earliest registers,
``u_occasion.cand_row[26][37]`` and ``u_correlator.re_rd_addr[7]`` (344.1
and 344.4 ps), on ``clknet_6_45__leaf_core_clk_regs`` and
``clknet_6_23__leaf_core_clk_regs_split2``, come 15 ps ahead of the next. The
latest, at 405.3 ps, are ``u_ingress`` port registers (``beat_data`` and
``re_wr_data``) on ``clknet_leaf_179_core_clk_regs``, below
``clkbuf_6_21__f_core_clk_regs``, which the placement estimate already read
20 ps after the mean. The delay stages after the
tree only delay early branches of 50 registers or more, so they can move
neither a lone register nor a late branch. ``reg_clk`` lies 11.5 ps after
``core_clk``'s mean on the extraction, where the balance had read -0.1 ps
on its estimate. ``make estimate-correlation`` on this tree reads the gap
8.9 ps short with the fitted clock wires (2.5 ps on the estimate against
11.4 ps extracted), inside the 10 ps within which the flow carries no
``reg_clk`` latency of its own.

Hold-repair census
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19 (release 1.2)
     - Run 21
     - Run 24
     - Release 1.3 bar
   * - Hold-repair cells (all BUFx2)
     - 2,206
     - 1,243
     - 1,266
     - 1,500
   * - Area
     - 160.82 um2
     - 90.61 um2
     - 92.29 um2
     - 109.35 um2
   * - Summed delay at FF
     - 35,329.0 ps
     - 19,336.4 ps
     - 19,430.7 ps
     - 24,022.4 ps
   * - On scan shift paths
     - 1,178
     - 508
     - 452
     - 300
   * - At ports, memory inputs, functional paths
     - 617, 136, 275
     - 515, 142, 78
     - 529, 135, 150
     -
   * - Within 50 ps of setup at SS
     - 0
     - 2
     - 0
     - 0

``hold-buffers`` fails on the shift-path bar alone. The re-stitch after the
tree left 113 links asking over 5 ps of hold at FF on the placement
estimate (855 before it), and the repairs before routing still put 452
cells on shift links.

Layout
------

.. image:: run_24_layout.png

Drawn from run 24's final database by ``make layout-picture``.

Missed and not checked
----------------------

* Release 1.3's targets missed here: hold at FF (+8.2 against +8.9 ps),
  ``core_clk`` skew (61.2 against 35 ps), hold-repair cells on shift paths
  (452 against 300), and the SLVT share, which rose from 5.79% to 6.07%.
  Release 1.3 therefore does not go out, and release 1.2 stays current.
* The run is not one uninterrupted ``make signoff``: it was taken up again
  twice at the ECO, and the pending row and a fault script changed before
  ``--release`` (table above).
* ``make signoff``'s own ``signoff run`` failed on the stale pending row,
  and ``clock-slew-fault`` passed only when run again on this build with
  c3b488b's script.
* The skew's percentiles and the registers at its ends come from a working
  copy of ``scripts/insertion_delay.tcl`` that also prints them. The
  committed script prints the mean, minimum and maximum.
* ``signoff run --record`` wrote run 24's figures into the build folder
  only. runs/signoff.csv keeps release 1.2's, since release 1.3 did not go
  out.
* The fitted layer values and the clock skew stages were judged on this one
  routed tree. The estimate's fit was not refitted on it.
