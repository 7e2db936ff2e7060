Run 17: the ECO's router check in a full run
============================================

Run 17 was one ``make signoff`` from a clean checkout of ed128a5 with an
empty build folder and the locked limits beside it, on 12 threads. Before its
ECO stage began, flow/eco_check.tcl was replaced and flow/eco_check_round.tcl
added from commit c526e48, since the check's rounds of ed128a5 stop at a
``return`` outside a procedure (runs/eco_check.rst). With that change to its
checkout it is a trial of the flow, not a release run.

Four earlier starts of the same run were stopped by hand before routing, each
for a fault that the trials of run 16 found in the check: the in-session
reroute (ec40197), bus-bit names (cfd23ce), the pin-access catalogue
(46305df) and the guides of rerouted nets (532a855).

Tree and repairs
----------------

The flow carried the refitted 12.4 ps ``reg_clk`` latency. The balance read,
at SS on the fitted clock wires::

  [INFO FLW-0932] Clock balance at the slow corner: core_clk 363.4 ps, reg_clk 352.7 ps; fast corner 215.4 and 209.9 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 363.4 ps, reg_clk 376.8 ps; fast corner 215.4 and 224.0 ps.
  [INFO FLW-0932] Clock balance at the slow corner after removing one buffer: core_clk 363.4 ps, reg_clk 352.7 ps.

so it stopped one stage before run 14's, with ``reg_clk`` 10.7 ps before
``core_clk`` on its estimate (12.4 ps of it the latency). The repair after the
tree met 657 hold endpoints and added 383 buffers, and the one at global route
266 and 174, as in run 14.

The ECO
-------

The stage took about 45 minutes, against 107 in run 14::

  [INFO FLW-0950] ECO before: setup 49.6 ps (TNS 0.0 ps, 0 endpoints), hold -10.2 ps (TNS -68.3 ps, 22 endpoints).
  [INFO FLW-0918] ECO: 28 surplus hold-repair cells taken out; after 0 of them a load reads under 20 ps.
  [INFO FLW-0959] ECO: 854 cells new, resized or moved; 1905 nets to route again.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 720 s.
  [INFO FLW-0950] ECO after: setup 49.4 ps (TNS 0.0 ps, 0 endpoints), hold 8.8 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0990] ECO func fast: setup 173.0 ps at scan_out[14], hold 9.1 ps at u_frontend.u_correlator.job_lag[0][6]$_SDFFCE_PN0P_/SI.
  [INFO FLW-0990] ECO scan_shift fast: setup 3599.7 ps at scan_out[14], hold 9.5 ps at u_occasion.next_number[0]$_SDFFE_PP0P_/SI.

It added 854 hold buffers where run 14's added 783, and its extraction read
hold 10.2 ps short before it, against 2.3 ps in run 14.

The router's check
------------------

The ECO listed its 1,933 routed nets, and the driver ran four rounds, each
in a session of its own on 12 threads with four checker sessions
(5_4_eco_check_round_N.log)::

  [INFO FLW-0971] ECO check 0: 1905 nets in 101 tiles, 94 markers on them, 50 found again, 44 not.
  [INFO FLW-0973] ECO check 1: 60 nets routed again with 82995 held, 0 violations counted by the router, 303 s.
  [INFO FLW-0971] ECO check 1: 60 nets in 53 tiles, 32 markers on them, 19 found again, 13 not.
  [INFO FLW-0973] ECO check 2: 19 nets routed again with 83036 held, 0 violations counted by the router, 147 s.
  [INFO FLW-0971] ECO check 2: 19 nets in 37 tiles, 22 markers on them, 13 found again, 9 not.
  [INFO FLW-0973] ECO check 3: 14 nets routed again with 83041 held, 0 violations counted by the router, 96 s.
  [INFO FLW-0971] ECO check 3: 14 nets in 34 tiles, 5 markers on them, 3 found again, 2 not.
  [WARNING FLW-0976] ECO check: 3 confirmed markers remain after 3 rounds; sign-off's routing check judges them.

The rounds took about 37 minutes. Of the ECO's 50 markers, 26 were corner
spacing (20 on M2), 23 end-of-line rules on M2 to M4, and one a short on M4 between ``u_msg/_00764_`` and
``u_msg/net26781``, which the router's count after the ECO had also missed.
As on run 14's result (run 16), markers came back near spots that an earlier
round had cleared: ``u_msg/net26781`` met a new neighbour on M4 at (159.81,
134.83) um after its short was routed away, and ``net29387`` and
``net26475``, long nets that the rounds routed afresh, met new neighbours on
M2 in each round. Three markers remained for the sign-off, all at one spot:
end-of-line keep-out on M5 at (62.21, 83.12) um between ``net29087`` and the
clock net ``clknet_3_2_0_core_clk_regs``, which the rounds never route again.

Sign-off
--------

``make signoff`` ended "signoff: 25 passed, 1 failed", the one failure
being the sign-off itself, which ended::

  SIGNOFF FAIL nuthatch_mad (not signed off): 24 passed; failed: drc, lvs, parasitics; open: routing, record; not applicable: frozen, antenna, rebuilt, levels, faults

``drc``, ``lvs`` and ``parasitics`` failed only on their pending rows, which
nothing failed under any more: no DRC marker, no open net, every net
annotated. ``routing`` stayed open on its pending row with the three markers
that the last round left::

  fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: clknet_3_2_0_core_clk_regs and net29087 at 62.208 83.135 um, ...

and ``record`` on runs/signoff.csv, which holds release 1.1's figures. Every
project step passed: the views and their read-back, ``clock-slew`` (no tree
pin over 83 ps at any corner or mode; the worst, 77.0 ps at SS, on
``clkbuf_5_11_0_core_clk_regs_split1/A``), ``estimate-correlation``,
``hold-buffers`` and the faults of each.

``signoff run --release`` on the same build, run after ``make signoff``
for the record only, ended "SIGNOFF FAIL nuthatch_mad (not signed off): 24
passed; failed: routing, drc, lvs, parasitics, record" in 21 minutes, on the
same markers, the record and the three pending rows that nothing failed
under.

Figures from the sign-off of run 17, against release 1.1 (run 12) and run 14:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 12)
     - Run 14
     - Run 17
     - Target of release 1.2
   * - Hold-repair cells (``make hold-buffers``)
     - 5,918
     - 2,038
     - 2,206
     - at most 2,959
   * - Their area
     - 431.4 um2
     - 148.6 um2
     - 160.8 um2
     - at most 215.7 um2
   * - Their summed delay at FF
     - 100.9 ns
     - 33.0 ns
     - 35.3 ns
     - at most 50.4 ns
   * - Hold cells within 50 ps of setup at SS
     - 2
     - 0
     - 0
     - 0
   * - Setup at SS, ``func`` and ``msg_off``
     - +30.2 ps
     - +46.1 ps
     - +48.9 ps
     - at least +30.2 ps
   * - Hold at SS, TT, FF (every mode)
     - +32.4, +20.2, +7.5 ps
     - +20.8, +13.4, +9.7 ps
     - +24.4, +15.2, +8.8 ps
     - at least +7.5 ps at FF
   * - Port-register skew
     - 48.6 ps
     - 31.5 ps
     - 31.1 ps
     - at most 45.8 ps
   * - Register clock slew at TT
     - 46.9 ps
     - 19.0 ps
     - 18.5 ps
     - at most 60 ps
   * - Standard-cell area
     - 11,474 um2
     - 11,192 um2
     - 11,205 um2
     - below 11,474 um2
   * - Peak-workload power (clock)
     - 114.2 mW
     - 114.1 mW (10.09)
     - 114.1 mW (10.09)
     - at most 114.2 mW
   * - Static IR drop, VDD, VDD_MSG and VSS
     - 1.69%, 2.20% and 2.15%
     - 1.69%, 2.09% and 2.15%
     - 1.70%, 2.09% and 2.15%
     - at most 2.4%
   * - SLVT share
     - 5.43%
     - 5.81%
     - 5.79%
     - at most release 1.1's, or the reason
   * - Utilization
     - 52.4%
     - 51.7%
     - 51.8%
     - at most release 1.1's
   * - Routing markers, DRC markers, open nets
     - 0, 0, 0
     - 52, 2, 5
     - 3, 0, 0
     - 0

The extraction put ``reg_clk``'s registers 11.3 ps before ``core_clk``'s at
SS (``make estimate-correlation``: 345.3 against 356.6 ps), where the balance
had read 10.7 ps with the flow's latency: the flow's gap is now within 0.6 ps
of the sign-off's. With ``reg_clk`` earlier than in run 14, the hold-repair
cells on ``reg_clk`` to ``core_clk`` paths rose from 161 to 268
(runs/hold_census_run_17.rst), and the ECO added 854 buffers against 783.
The SLVT share stays above release 1.1's by 0.36 points, from the repairs
before routing; hold at SS and TT stays below release 1.1's, since hold is
repaired to 5 ps before routing and to 10 ps by the ECO.

Worst paths
-----------

Setup, ``func`` at SS (``msg_off`` is the same path)::

  Startpoint: u_frontend.u_correlator.chirp[0]$_SDFFE_PP0P_
  Endpoint: u_frontend.u_correlator.g_lane[2].u_lane.u_rom.sin_value[5]$_DFF_P_
                                        0.0489   slack (MET)

Hold at FF, a shift path, the same in every mode::

  Startpoint: u_frontend.u_correlator.g_lane[0].u_lane.lag[0]$_SDFFCE_PN0P_
  Endpoint: u_frontend.u_correlator.job_lag[0][6]$_SDFFCE_PN0P_
                                        0.0088   slack (MET)

Layout
------

.. image:: run_17_layout.png

Drawn from run 17's final database by ``make layout-picture``.

Run 18: more rounds on run 17's result
--------------------------------------

The check's driver of c526e48 on a copy of run 17's ``5_route.odb`` and its
lists, with ``MAD_ECO_DRC_ROUNDS`` at 6 so that the fourth round could
route::

  [INFO FLW-0971] ECO check 3: 14 nets in 34 tiles, 5 markers on them, 3 found again, 2 not.
  [INFO FLW-0973] ECO check 4: 1 nets routed again with 83054 held, 0 violations counted by the router, 55 s.
  [INFO FLW-0971] ECO check 4: 1 nets in 6 tiles, 2 markers on them, 0 found again, 2 not.
  [INFO FLW-0974] ECO check 5: no confirmed marker on the 1 nets of round 4.

The clock net kept its wires and ``net29087`` was routed again. The final
stage and the GDS were then made from that database, and ``signoff run
--only routing,lvs,drc`` read it::

  FAIL  lvs          7 of 8 items passed, 163 s
          fail pending/*: nothing fails under the pending row nuthatch_mad:lvs: remove the row
  FAIL  routing      5 of 6 items passed, 760 s
          fail pending/*: nothing fails under the pending row nuthatch_mad:routing: remove the row

Both fail only on their pending rows, which they no longer need: the routing
check found no marker, open or short, and the LVS no open net. The DRC deck had not ended when this record was first written.
The flow's default is now six rounds (``MAD_ECO_DRC_ROUNDS``).


The record of run 17
--------------------

Release 1.1's record lay more than 2% from this layout (cell area 11,474.2
against 11,204.6 um2, wire length 494,484 against 472,918 um), so ``signoff
run --record -j 14`` read run 17's build once more, with the pending list of
its checkout, in 994 s, and wrote runs/signoff.csv::

  figures: bench_occasion_cycles=3.4078e+05 bench_power_window_start_ns=3.1567e+05 bench_power_window_end_ns=3.4645e+05 synth_cells=75849 die_area_um2=45634 core_area_um2=43768 cell_area_um2=11205 wire_length_um=4.7292e+05 power_mw=114.09 period_ns=1.0172 setup_slack_ns=0.048901 hold_slack_ns=0.008777 timed_endpoints=85196 exceptions=2 excepted_endpoints=0
  SIGNOFF FAIL nuthatch_mad (not signed off): 24 passed; failed: drc, lvs, parasitics, record; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The verdict is that of run 17's sign-off: the same 3 routing markers, and
pending rows of run 14 that nothing failed under (record among them, since a
recording run compares nothing).
