Closure study on the second full pass
=====================================

We read the misses of the second full pass (run 3) on its databases and
sign-off reports, and tried fixes in copy variants of that run: an ECO on
the routed database, and the clock tree again from its placement. None of
these trials reached a sign-off run. The figures below name the session or
log that made them.

Hold buffers on setup paths
---------------------------

The worst setup path (``u_scale.walk_part[1]`` to ``u_scale.value[6]``,
-129.1 ps at SS) carries seven hold buffers (0.46 ns). In a one-corner FF
session on the sign-off extraction the hold slack through them is +294.6 ps,
so the path needs none of them. All of them are already in ``4_cts.odb``:
they come from the repair after the tree, not from the global-route repair.

That repair times hold on placement estimates. On this path the estimate is
166 ps pessimistic against the sign-off extraction at FF:

.. list-table::
   :header-rows: 1

   * - View, fast corner
     - Launch (ps)
     - Capture (ps)
     - Data (ps)
     - Hold slack (ps)
   * - After the tree, placement estimate, M5 clock wires
     - 226.3
     - 366.4
     - 267.5
     - 128.1
   * - Sign-off extraction of the final database
     - 200.4
     - 305.0
     - 400.0
     - 294.6

Most of the gap is in the data wires. The net from ``u_msg/hold36411`` to
``u_msg/_30303_`` reads 3.0 fF in the estimate and 19.7 fF extracted. The
capture clock reads 61 ps late in the estimate. Loading one corner or both
gives the same numbers on the same parasitics, so the two-corner sessions are
not the cause.

The final database holds 7,086 hold buffers. At the sign-off FF corner 1,512
of them would each keep more than 15 ps of hold slack if removed alone.

A trial that repaired only setup after the tree and left hold to the
global-route repair (variant ``ctsh``) met setup after the tree with 80,271
cells (86,988 in run 3). Its first global route read -40.4 ps of setup
against run 3's -150.4 ps. The hold repair on global-route parasitics then
faced 4,865 endpoints and had added 849 buffers after 410 iterations and
13 minutes, with 4.4 ns of hold TNS left. We stopped it, since at that rate
the stage would take well over an hour.

ECO on the routed database
--------------------------

``flow/eco.tcl`` reads the routed database, extracts it and times both
corners on that extraction, with placement estimates for the nets that it
changes. It then:

* takes out hold buffers on paths within 10 ps of setup, where the hold slack
  through a buffer, less its delay, keeps 25 ps,
* buffers the ports that meet logic directly (the nine scan ports),
* repairs setup and then hold,
* legalises under the fence rule, and removes the wires of every net on a
  new, resized or moved cell.

On run 3's routed database (variant ``eco3``) this gave::

  [INFO FLW-0940] ECO before: setup -129.1 ps, hold -4.3 ps, setup TNS -251.3 ps.
  [INFO FLW-0946] ECO: 29 hold buffers taken out of setup paths.
  [INFO RSZ-0032] Inserted 171 hold buffers.
  [INFO FLW-0940] ECO after: setup 4.8 ps, hold 15.0 ps, setup TNS 0.0 ps.
  [INFO FLW-0942] ECO: 1671 cells new, resized or moved; 2890 nets to route again.

The earlier RSZ-0074 came from timing on global-route parasitics, which a
routed database loads without usable trees. With placement estimates for the
changed nets it does not occur. In incremental mode the global router stopped
with GRT-0703 on the first removed buffer, so the stage routes globally
outside that mode, which takes only the 3,225 nets without wires (36 s).

The detailed route did not finish. Its first iteration reported 889,877
violations at 30%, with markers on nets that the ECO had not touched (such as
``scan_en_leaf_338_out``), and the process grew to 36 GB before it was
stopped. The untouched nets had wires but no guides. A second try read the
global-route stage's guides back for every net that still existed (29 taken
out by the ECO were left out) before the global route. The same markers
appeared at the start of the first iteration, on the same nets at the same
places (``scan_en_leaf_125_out`` on M3 at 25.13, 111.82 um), and the process
was stopped at 14 GB when memory ran out beside the third full pass. A
detailed route of the unchanged routed database, with fill removed in the
same way, read 72 violations at 30% of its first iteration and no such
markers, so they come from the ECO's edits. One suspect, not checked: the
ECO's global route reported 2.1% usage on every layer, as if the wires of the
other 84,000 nets were not there, so the guides of the nets to route again
may cross regions that are already full. The cause is open, and the stage
stays off by default.

Clock buffers outside the fence
-------------------------------

Of the 313 leaf buffers of the VDD_MSG clock tree, 252 sat outside the fence
group in run 3, most of them in a row just outside the fence's south edge
(y = 17 um, x = 190 to 205 um) and along its east and west edges. Each drives
flops inside the fence, over wires up to 72 um long:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Extent of the loads (um)
   * - ``clknet_leaf_109_msg_clk``
     - BUFx8
     - 11
     - 71.9 x 2.2

The fence rule lets a buffer join when its driver or all of its loads are
inside. The tree builder hangs a dummy load (``clkload*``, a buffer that
drives nothing) on many leaf nets. The dummy load's driver was outside and
the leaf buffer had a load outside, so neither ever joined. The rule now
passes over dummy loads when it counts loads, and a dummy load follows its
driver.

This explains three misses at once: the clock slew of 130.3 ps at TT on the
leaf pins, much of the port-register skew in the engine, and the VDD drop hot
spot, where 58 of these buffers stand together in the always-on strip south
of the fence.

We built the tree again from run 3's placement with the new rule (variant
``ctsf``) and read the tree after its repair on placement estimates:

.. list-table::
   :header-rows: 1

   * - After the tree
     - Run 3
     - New fence rule
   * - VDD_MSG leaf buffers outside the fence
     - 252 of 313
     - 0 of 313
   * - Leaf nets whose loads spread over 30 um in x
     - 133
     - 0
   * - Widest leaf net (um)
     - 78.1
     - 21.1
   * - ``core_clk`` setup skew, worst pair (``report_clock_skew``, ps)
     - 398.5
     - 277.9
   * - Mean arrival at SS, ``core_clk`` and ``reg_clk`` (ps)
     - 415.2 and 417.0
     - 424.4 and 417.0
   * - Hold buffers from the repair after the tree
     - 4,686
     - 5,598
   * - Setup and hold after the repair (ps)
     - 0.00 and +15.00
     - +0.08 and +15.00
   * - Cells
     - 86,988
     - 85,850

The worst skew pair with the new rule ends on the clock pin of the VDD_MSG
clock gate, which sits at the root of that branch. The global-route stage of
the same trial then read:

.. list-table::
   :header-rows: 1

   * - Global-route stage
     - Run 3
     - New fence rule
   * - First route: setup and hold WNS (ps)
     - -150.4 and -19.9
     - -163.3 and +1.0
   * - Repair: hold buffers
     - 208
     - 248
   * - Second route: setup WNS (ps), TNS (ns), hold WNS (ps)
     - -58.9, -0.256, -17.1
     - -76.7, -1.414, +11.5
   * - Overflow, usage
     - 0, 16.7%
     - 0, 16.3%

Hold after the second route is met, where run 3 missed by 17.1 ps, but setup
reads worse, with 1.4 ns of TNS. Slew and port-register skew at sign-off need
a routed run to judge.

Static IR drop
--------------

The sign-off drop map of run 3, worst drop per 20 um bin:

* VDD peaks at 16.8 mV (2.67%) at x = 180 to 200 um in the always-on strip
  south of the fence, where the stranded clock buffers stand. The strip has
  no VDD bump, and is fed from the bump at (125, 25) um over two M8 straps.
  Elsewhere VDD stays at or below 8.7 mV, and the east strip reads 9 to
  13 mV.
* VSS peaks at 17.3 mV (2.74%) over the north-east corner of the fence
  (``u_est1`` and the clock buffers at (248.5, 150.1) um). That corner lies
  77 to 87 um from the nearest VSS bumps, and the fence's M8 carries VSS on
  one track in four.

Power at the peak-workload window was 114.5 mW against the plan's 95 mW, so
the grid model's bar at 1.25 times the budget had little room.

A grid change for the next pass adds three M6 pairs in the south strip, M6
pairs over the north of the fence, five M7 pairs in the two free spans east of
x = 194.56 um, and M5 pairs over the VDD_MSG memory columns. M8, M9, the M7
reservation and the bumps stay as they are. In the grid model on run 3's
databases:

.. list-table::
   :header-rows: 1

   * - Model run
     - VDD
     - VDD_MSG
     - VSS
   * - 1.25 times the budget, bar 3%, before
     - 2.664%
     - 3.287%
     - 3.053%
   * - 1.25 times the budget, bar 3%, after
     - 2.593%
     - 2.715%
     - 2.814%
   * - Measured instance power, before
     - 19.94 mV
     - 22.61 mV
     - 23.91 mV
   * - Measured instance power, after
     - 15.95 mV
     - 19.46 mV
     - 20.52 mV

Scaling the sign-off drop of each instance by the model's ratio gives about
2.14% on VDD, 2.04% on VDD_MSG and 2.25% on VSS. That is an estimate, and
the VSS margin is thin. The change takes 184 more M7 tracks in the fence's
eastern spans (49% to 78% of them taken), and doubles the M6 use in the south
strip. It was not built with pdngen or checked by the deck, and the fence
change above moves the VDD hot spot's load into VDD_MSG, so it must be judged
again on the next placement. The change is:

.. code-block:: tcl

   # ALWAYS-ON SOUTH STRIP (core grid)
   add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -spacing 0.096 -pitch 200 -offset 3.4
   add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -spacing 0.096 -pitch 200 -offset 8.8
   add_pdn_stripe -grid core_grid -layer M6 -width 0.544 -spacing 0.096 -pitch 200 -offset 14.5

   # FENCE NORTH AND EAST (fence grid)
   add_pdn_stripe -grid msg_grid -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 105.813
   add_pdn_stripe -grid msg_grid -layer M7 -width 0.544 -spacing 0.1 -pitch 30.72 -offset 64.282
   add_pdn_stripe -grid msg_grid -layer M7 -width 0.544 -spacing 0.1 -pitch 30.72 -offset 67.282
   add_pdn_stripe -grid msg_grid -layer M7 -width 0.544 -spacing 0.1 -pitch 30.72 -offset 70.282
   add_pdn_stripe -grid msg_grid -layer M7 -width 0.544 -spacing 0.1 -pitch 30.72 -offset 73.282
   add_pdn_stripe -grid msg_grid -layer M7 -width 0.544 -spacing 0.1 -pitch 30.72 -offset 76.282
   add_pdn_stripe -grid msg_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 64.8 -offset 3.0
   add_pdn_stripe -grid msg_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 64.8 -offset 8.4
   add_pdn_stripe -grid msg_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 64.8 -offset 13.8
   add_pdn_stripe -grid msg_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 64.8 -offset 30.0
   add_pdn_stripe -grid msg_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 64.8 -offset 35.4
   add_pdn_stripe -grid msg_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 64.8 -offset 40.8

The offsets hold only for the present fence (x = 135 to 245.97 um), memory
positions and M7 reservation.

Power-down simulation
---------------------

The VDD_MSG-off run on run 3's final netlist passed (``scripts/netsim.py
powerdown``, case ``small``)::

  NETSIM FIGURE egress: 5 beats of 5 expected, 0 differ
  NETSIM FIGURE always-on flops unknown at the end: 0 of 7529
  NETSIM FIGURE unknown after reset: outputs in 0 samples (first at edge -1), always-on flops in 0 samples (first at edge -1), nets outside the fence in 0 samples (first at edge -1)
  NETSIM FIGURE cycles: 20151, reset ends at edge 11
  RESULT PASS powerdown

It took 6.7 minutes to compile and 52 to simulate. Its fault run (the
``res_valid`` clamp bypassed) failed at cycle 11 as it should, though its
message names no net after "the first of them". The two power-down runs now
go side by side in ``make powerdown-sim``, and the fault run is a group of
its own in ``make signoff``.
