Release 1.1 runs
================

Release 1.1 makes the full ECO (flow/eco.tcl) the ECO stage of the flow in
place of the swap-only ECO of release 1.0. Everything up to the routed
database is unchanged. Two runs of ``make signoff`` from clean checkouts with
empty build folders made it, each followed by ``signoff run
signoff/nuthatch_mad.toml --release -j 12`` on the same build. The machine
had 15 cores and 47 GB, and the flow ran on 12 threads as in every full pass.
A folder with the locked limits stood beside both checkouts, so the ``lock``
check ran in both.

Run 11, the full ECO in the flow
--------------------------------

Run 11 built 649d5e3, the commit that made ``MAD_ECO=1`` the default.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - flow to the routed database (``5_3_fillcell.odb``)
     - 21:39
     - 22:50
     - the same MD5 sum as run 10's
   * - full ECO (``eco.log``, 773 s)
     - 22:50
     - 23:03
     - 3 setup and 11 slew swaps, 28 hold buffers, 55 nets routed again, 0 violations
   * - final stage and GDS
     - 23:03
     - 23:09
     - pass
   * - views, project scripts and faults, ``signoff run`` in seven groups
     - 23:09
     - 23:39
     - ``signoff: 23 passed, 1 failed`` (``estimate-correlation``)

The ECO's own summary line was::

  [INFO FLW-0965] ECO summary: 3 cells swapped for setup and 11 for slew, 0 sized, 28 hold buffers added, 0 taken out, 27 new or resized cells on clear sites, 1 held nets routed again, 55 nets routed again in all, 0 violations after detailed routing, 0 modes and corners failing, 773 s.

These are the figures of ``eco_4`` on the same routed database
(eco_crash/README.rst), where the stage ran on four threads. One hold buffer
found no site clear of held metal (``FLW-0987``), so the stage routed the
held net beside it (``_06065_``) again, and detailed routing ended with no
violation.

The sign-off inside ``make signoff`` ended::

  SIGNOFF PASS nuthatch_mad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The one failed step was the estimate-correlation report, which stopped
after its placement snapshot::

  [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

Its global route had routed no net. OpenROAD's global router leaves every
net with detailed wiring alone, so on a routed database the script's
global-route snapshot had always come from the guides that the route stage
left in the database. The full ECO keeps guides only on the 55 nets that it
routed again, so 86,680 nets had neither guides nor a new route. The script
now takes every signal and clock wire off in its own session, routes all
nets afresh, and fails unless every net that lost its wire has a route. On
run 11's database it then routed 86,735 nets, and the ratios of extracted to
estimated wire capacitance came within 0.04 of run 10's (0.820 against 0.831
for signal nets, 0.752 against 0.755 for clock nets). The fix is aa9fffe.

Run 12, release 1.1
-------------------

Run 12 built aa9fffe.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - flow to the routed database (``5_3_fillcell.odb``)
     - 23:44
     - 00:59
     - the same MD5 sum as runs 10 and 11
   * - full ECO (``eco.log``, 798 s)
     - 00:59
     - 01:13
     - the same changes as run 11, 0 violations
   * - final stage and GDS
     - 01:13
     - 01:18
     - pass
   * - views, project scripts and faults, ``signoff run`` in seven groups
     - 01:18
     - 01:49
     - ``signoff: 24 passed, 0 failed``
   * - ``signoff run --release``
     - 01:49
     - 02:06
     - SIGNOFF PASS nuthatch_mad: 29 passed

``make signoff`` took 2 hours 4 minutes, with a peak of 35.5 GB. The sign-off
inside it ended::

  SIGNOFF PASS nuthatch_mad: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The kit has no antenna rules, and the block has no frozen database,
hardened level or committed views to rebuild. Its faults are the project's
own scripts, which ``make signoff`` ran. The 3_place, 4_cts, 5_3_fillcell,
5_route and 6_final databases have the MD5 sums of run 11's, and every
sign-off figure is the same. The estimate-correlation report now ran::

  CORR global route of 86735 nets
  CORR global_route core_clk 423.9 ps, reg_clk 381.0 ps, reg - core -42.8 ps, setup -38.2 ps, hold -13.0 ps
  CORR extracted    core_clk 357.7 ps, reg_clk 369.0 ps, reg - core 11.3 ps, setup 30.2 ps, hold 28.0 ps

A separate ``signoff run --record`` on the same build wrote runs/signoff.csv,
since the command refuses ``--release`` and ``--record`` in one run.
It ended "SIGNOFF PASS nuthatch_mad: 28 passed", with ``record`` not
applicable in a run that writes the record, and changed five figures of the
file: setup and hold slack, cell area and wire length, and power, which now
carries one more digit (114.232 mW).

The ECO took 798 s here against 773 s in run 11, while a landing check of
the same commit ran on four cores beside it. Its results were the same.

Against release 1.0
-------------------

The routed database before the ECO is byte for byte run 10's, so placement,
the clock tree and the route are the same. The ECO changes only the figures
below. Every other figure of the README, including IR drop, power, port skew
and clock slew, is the same as release 1.0's to the rounding of the README.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Release 1.1 (run 12)
   * - Setup at SS, ``func`` and ``msg_off``
     - +18.9 ps
     - +30.2 ps
   * - Hold at SS, TT and FF, every mode
     - +12.8, +7.1 and +1.2 ps
     - +32.4, +20.2 and +7.5 ps
   * - Worst hold path at FF
     - ``scan_in[6]`` to ``u_occasion.cand_row[6][82]`` (scan input)
     - ``u_regs.det_thr[0]`` to ``u_ingress.occ_copy[24]`` (``reg_clk`` to ``core_clk``)
   * - Cells placed (fill left out)
     - 86,618
     - 86,646
   * - SLVT share
     - 5.43% (4,701 cells)
     - 5.43% (4,704 cells)
   * - Hold buffers, and those within 50 ps of setup at SS
     - 5,890 and 2
     - 5,918 and 2

Worst paths
-----------

Setup, ``func`` at SS (``msg_off`` is the same path)::

  Startpoint: u_msg/u_engine.y_pick[1]$_DFF_P_
  Endpoint: u_msg/u_engine.u_lane1.acc_im[0][18]$_DFFE_PP_
                                        0.0302   slack (MET)

Hold at FF, the same path in ``func``, ``msg_off`` and ``scan_shift``::

  Startpoint: u_regs.det_thr[0]$_SDFFE_PP0P_
  Endpoint: u_ingress.occ_copy[24]$_DFF_P_
                                        0.0075   slack (MET)

Not covered
-----------

* The full ECO times setup and hold at the slow and fast corners. TT is read
  at sign-off only.
* The estimate-correlation report routes the final netlist afresh with the
  platform's layer adjustments, so its global-route figures are those of a
  new global route on the final netlist, not of the route stage's own.
  Before release 1.1 they came from the route stage's guides.
* Every figure that rests on the memories' typical-only views (their
  timing and power) is an estimate, as in release 1.0.
