Release 1.2 run (run 19)
========================

Run 19 is the release run of release 1.2: one ``make signoff`` from a clean
checkout of cdd5057 with an empty build folder and the locked limits beside
it, so that ``lock`` ran, followed on the same build by ``signoff run
--release -j 12`` and then ``signoff run --record -j 12``, one after the
other. The flow ran on 12 threads on a machine with 15 cores and 47 GB.

cdd5057 carries the flow of a63f107 (six rounds of the router's check after
the ECO), the record of run 17's build in runs/signoff.csv, and an empty
pending list. Release 1.1's record lay more than 2% from this layout, so
the record was written again from run 17's build before the run
(runs/run_17.rst, "The record of run 17").

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - synthesis to the routed database (``5_3_fillcell.odb``)
     - 18:12
     - 19:17
     - detailed route 29.5 min, 0 violations, peak 34.8 GB
   * - ECO (``eco.log``, 2,625 s)
     - 19:17
     - 20:01
     - 854 hold buffers added, 28 taken out, 1,905 nets routed again, 0
       violations counted by the router
   * - the router's check (``eco_check.log``)
     - 20:01
     - 20:38
     - 50 confirmed markers after the ECO, then 19, 13, 3 and 0 in four
       routing rounds; a fifth round found none
   * - final stage and GDS
     - 20:38
     - 20:43
     - pass
   * - views, project scripts and faults, ``signoff run`` in seven groups
     - 20:44
     - 21:21
     - ``signoff: 26 passed, 0 failed``; "SIGNOFF PASS nuthatch_mad: 29
       passed"
   * - ``signoff run --release -j 12``
     - 21:21
     - 21:37
     - "SIGNOFF PASS nuthatch_mad: 29 passed" in 954 s
   * - ``signoff run --record -j 12``
     - 21:37
     - 21:53
     - runs/signoff.csv written; "SIGNOFF PASS nuthatch_mad: 28 passed" (a recording run compares no record) in 961 s

``make signoff`` took 3 hours 9 minutes (11,317 s).

Tree and repairs
----------------

The flow repeated run 17 (runs/run_17.rst) to the cell up to the third
round of the router's check: the same balance, with ``reg_clk`` stopping
10.7 ps before ``core_clk`` on the fitted estimate (12.4 ps of it the
flow's latency)::

  [INFO FLW-0932] Clock balance at the slow corner: core_clk 363.4 ps, reg_clk 352.7 ps; fast corner 215.4 and 209.9 ps.

657 hold endpoints and 383 buffers after the tree, 266 endpoints and 174
buffers at global route. The ECO then read its own extraction of the routed
database::

  [INFO FLW-0950] ECO before: setup 49.6 ps (TNS 0.0 ps, 0 endpoints), hold -10.2 ps (TNS -68.3 ps, 22 endpoints).
  [INFO FLW-0915] ECO: 1388 nets of the clock network are left out of the slew swaps.
  [INFO FLW-0917] ECO: 63 hold-repair cells would each keep 20 ps of hold if taken out alone.
  [INFO FLW-0918] ECO: 28 surplus hold-repair cells taken out; after 0 of them a load reads under 20 ps.
  [INFO FLW-0959] ECO: 854 cells new, resized or moved; 1905 nets to route again.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 665 s.
  [INFO FLW-0950] ECO after: setup 49.4 ps (TNS 0.0 ps, 0 endpoints), hold 8.8 ps (TNS 0.0 ps, 0 endpoints).
  [INFO FLW-0965] ECO summary: 0 cells swapped for setup and 0 for slew, 0 sized, 854 hold buffers added, 28 taken out, 657 new or resized cells on clear sites, 219 held nets routed again, 1905 nets routed again in all, 0 violations after detailed routing, 0 modes and corners failing, 2625 s.

The router's check
------------------

Each round ran in a session of its own (5_4_eco_check_round_N.log)::

  [INFO FLW-0971] ECO check 0: 1905 nets in 101 tiles, 94 markers on them, 50 found again, 44 not.
  [INFO FLW-0973] ECO check 1: 60 nets routed again with 82995 held, 0 violations counted by the router, 302 s.
  [INFO FLW-0971] ECO check 1: 60 nets in 53 tiles, 32 markers on them, 19 found again, 13 not.
  [INFO FLW-0973] ECO check 2: 19 nets routed again with 83036 held, 0 violations counted by the router, 146 s.
  [INFO FLW-0971] ECO check 2: 19 nets in 37 tiles, 22 markers on them, 13 found again, 9 not.
  [INFO FLW-0973] ECO check 3: 14 nets routed again with 83041 held, 0 violations counted by the router, 91 s.
  [INFO FLW-0971] ECO check 3: 14 nets in 34 tiles, 5 markers on them, 3 found again, 2 not.
  [INFO FLW-0973] ECO check 4: 1 nets routed again with 83054 held, 0 violations counted by the router, 31 s.
  [INFO FLW-0971] ECO check 4: 1 nets in 6 tiles, 2 markers on them, 0 found again, 2 not.
  [INFO FLW-0974] ECO check 5: no confirmed marker on the 1 nets of round 4.

The fourth round routed ``net29087`` again beside the clock net
``clknet_3_2_0_core_clk_regs``, which kept its wires, as in run 18 on run
17's result.

Sign-off
--------

The sign-off inside ``make signoff`` (build/signoff/full) ended::

  PASS  routing      5 of 5 items passed, 895 s
  PASS  record       17 of 17 items passed, 0 s
  figures: ... cell_area_um2=11205 wire_length_um=4.7292e+05 power_mw=114.09 period_ns=1.0172 setup_slack_ns=0.049016 hold_slack_ns=0.008858
  SIGNOFF PASS nuthatch_mad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routing check found 0 violations, 0 shorts and 0 of 83,183 signal
nets open; the DRC deck found no marker beyond the 120,099 in the 17 rules
that stock blocks break too; the LVS traced every net. Every project step
passed with its fault: the views and their read-back, ``clock-slew``,
``estimate-correlation``, ``hold-buffers``, the simulations of the final
netlist, the floorplan, domain, SLVT, residual-latency and grid steps.

``signoff run --release -j 12`` on the same build, started once ``make
signoff`` had ended, judged the release bars, with nothing allowed open::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nuthatch_mad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run --record -j 12`` after it wrote runs/signoff.csv, which
differs from run 17's record only in setup slack (0.049016 against 0.048901
ns), hold slack (0.008858 against 0.008777 ns) and wire length (472,920
against 472,918 um)::

  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nuthatch_mad: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three sign-off runs gave the same figures.

Against release 1.1
-------------------

Every figure is from the sign-off inside ``make signoff`` (run 12 for
release 1.1) unless the row names another step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 12)
     - Run 19
     - Target of release 1.2
   * - Hold-repair cells, count (``make hold-buffers``)
     - 5,918
     - 2,206
     - at most 2,959
   * - Their area
     - 431.4 um2
     - 160.8 um2
     - at most 215.7 um2
   * - Their summed delay at FF
     - 100,887 ps
     - 35,329 ps
     - at most 50,444 ps
   * - Of them within 50 ps of setup at SS
     - 2
     - 0
     - 0
   * - Their power at the peak workload
     - 207 uW
     - 79 uW
     -
   * - Setup at SS, ``func`` and ``msg_off``
     - +30.2 ps
     - +49.0 ps
     - at least +30.2 ps
   * - Hold at FF, every mode
     - +7.5 ps
     - +8.9 ps
     - at least +7.5 ps
   * - Hold at SS and TT, every mode
     - +32.4 and +20.2 ps
     - +24.3 and +15.1 ps
     - at least release 1.1's, or the reason
   * - Port-register skew, SS, TT and FF
     - 48.6, 41.8 and 38.6 ps
     - 30.4, 29.4 and 31.1 ps
     - at most 45.8 ps
   * - Worst clock-tree pin at SS (``make clock-slew``)
     - 102.0 ps (memory clock pin), 14 pins over 83 ps
     - 77.0 ps (``clkbuf_5_11_0_core_clk_regs_split1/A``), none over 83 ps
       in any corner or mode
     - at most 83 ps
   * - Register clock slew at TT
     - 46.9 ps
     - 18.5 ps
     - at most 60 ps
   * - Data slew at SS
     - 285.7 ps
     - 269.4 ps
     - at most 320 ps
   * - Flow-only ``reg_clk`` latency
     - 45 ps
     - 12.4 ps
     - none once the balance reads within 10 ps, else refitted
   * - ``reg_clk`` less ``core_clk``, mean at SS, balance estimate and extraction
     - -35.2 and +11.3 ps (with the 45 ps)
     - -10.7 and -11.2 ps (with the 12.4 ps)
     -
   * - Standard-cell area
     - 11,474 um2
     - 11,205 um2
     - below 11,474 um2
   * - Placed cells
     - 86,646
     - 82,966
     -
   * - Wire length
     - 494,484 um
     - 472,920 um
     -
   * - Power at the peak workload, of it the clock network
     - 114.2 and 10.05 mW
     - 114.1 and 10.09 mW
     - at most 114.2 mW
   * - Static IR drop, VDD, VDD_MSG and VSS
     - 1.69%, 2.20% and 2.15%
     - 1.70%, 2.09% and 2.15%
     - at most 2.4%, and release 1.1's
   * - IR grid model with the bumps (``make grid-model``)
     - 2.74%, 2.70% and 2.80%
     - 2.74%, 2.70% and 2.80%
     - at most 3%
   * - SLVT share (``make slvt-share``)
     - 5.43%
     - 5.79%
     - at most release 1.1's, or the reason
   * - Utilization, cells and macros
     - 52.4%
     - 51.8%
     - at most release 1.1's
   * - Routing markers, DRC markers, open nets
     - 0, 0 and 0
     - 0, 0 and 0
     - 0

Three figures stay on the wrong side of release 1.1's, as in run 17. Hold
at SS and TT is lower, since hold is repaired to 5 ps before routing and to
10 ps by the ECO, where release 1.1 repaired to 15 ps on estimates that read
it pessimistically; FF is the corner that binds, and it is better. The SLVT
share is 0.36 points higher (4,801 of 82,966 cells against 4,704 of
86,646), from the repairs before routing; the ECO swapped none. The
flow-only ``reg_clk`` latency stays, refitted to 12.4 ps: without it the
balance read the gap 12.4 ps off the extraction on run 14's tree, outside
the 10 ps within which the flow is to carry none. With it the balance's gap
(-10.7 ps) lies 0.5 ps from the extraction's (-11.2 ps), and ``scan_in[11]``
stays held against ``core_clk``'s mean.

Hold-repair cells
-----------------

The census before the work is runs/hold_census_release_1_1.rst (release
1.1's final database), and after it runs/hold_census_run_19.rst, both
written by ``make hold-buffers``. Every hold-repair cell is a BUFx2; 1,178
of the 2,206 are on scan shift paths, 617 at ports, 275 on functional paths
and 136 at memory pins, and 268 on ``reg_clk`` to ``core_clk`` paths
(14 in release 1.1, whose ``reg_clk`` registers were clocked 11.3 ps after
``core_clk``'s at SS, where here they are clocked 11.2 ps before). 396 cells would leave hold below 0 at FF if taken
out alone, and 21 would keep more than 25 ps.

Insertion delay
---------------

``scripts/insertion_delay.tcl`` on the sign-off's final database and
extraction, midway between early and late arrival in ``func``:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - SS mean, min, max (ps)
     - TT mean, min, max (ps)
     - FF mean, min, max (ps)
   * - ``core_clk`` registers
     - 9,992
     - 356.6, 334.5, 387.0
     - 264.5, 248.3, 293.9
     - 212.5, 196.3, 243.6
   * - of them in VDD_MSG
     - 2,677
     - 364.3, 353.5, 374.9
     - 268.2, 259.6, 277.5
     - 214.0, 206.5, 222.6
   * - memories
     - 10
     - 347.0, 334.7, 357.1
     - 258.5, 250.1, 267.1
     - 208.4, 200.5, 216.0
   * - ``reg_clk`` registers
     - 214
     - 345.3, 343.8, 346.9
     - 254.1, 252.8, 255.5
     - 200.1, 198.9, 201.4

Worst paths
-----------

Setup, ``func`` at SS (``msg_off`` is the same path)::

  setup/func/SS: 0.049016 ns (at least 0), u_frontend.u_correlator.chirp[0]$_SDFFE_PP0P_/QN to u_frontend.u_correlator.g_lane[2].u_lane.u_rom.sin_value[5]$_DFF_P_/D

Hold at FF, a shift path, the same in every mode::

  hold/func/FF: 0.008858 ns (at least 0), u_frontend.u_correlator.g_lane[0].u_lane.lag[0]$_SDFFCE_PN0P_/QN to u_frontend.u_correlator.job_lag[0][6]$_SDFFCE_PN0P_/SI

Hold at SS and TT::

  hold/func/SS: 0.024296 ns (at least 0), u_frontend.u_correlator.chirp[0]$_SDFFE_PP0P_/QN to u_frontend.u_correlator.g_lane[2].u_lane.lag_phase[7]$_SDFF_PP0_/SI
  hold/func/TT: 0.015085 ns (at least 0), u_frontend.u_correlator.stage_last[3]$_SDFF_PP0_/QN to u_frontend.u_correlator.g_lane[3].u_lane.y_sum[10]$_DFF_P_/SI

Layout
------

.. image:: run_19_layout.png

Drawn from run 19's final database by ``make layout-picture`` in the
release checkout.
