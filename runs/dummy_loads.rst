Run 20: the tree without dummy loads, to global route
=====================================================

The tree builder adds dummy loads to balance its leaf nets: 989 cells of
117.4 um2 in run 19, a third of the clock network's 2,375 cells and 363.6
um2 (``scripts/clock_cells.tcl``). Run 20 built the tree of run 19's
placement again with the builder's ``-dont_use_dummy_load`` and judged it
after the tree and at global route only. It is a trial: the flow of
d861a54 (the same as cdd5057's), run 19's ``3_place.odb`` and synthesis
results copied into a variant of their own, 8 threads, and the tree
builder's arguments given through ORFS's ``CTS_ARGS``::

  CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" -dont_use_dummy_load'
  make -f flow/flow.mk run_orfs_target MAD_VARIANT=nd NUM_CORES=8 T="do-4_1_cts do-4_cts"
  make -f flow/flow.mk run_orfs_target MAD_VARIANT=nd NUM_CORES=8 T="do-5_1_grt"

These are the same arguments as run 19's, with the one flag added. The
slacks after the tree were read by a session that loads ``4_cts.odb`` with
the flow's fitted clock wires and calls ``report_worst_slack``. Detailed
routing, the ECO and the sign-off were not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Clock network: cells, area
     - 2,375, 363.6 um2 (989 dummy loads, 117.4 um2)
     - 1,386, 246.2 um2 (none)
   * - Balance at SS: ``core_clk``, ``reg_clk`` (with the 12.4 ps latency)
     - 363.4 and 352.7 ps
     - 361.6 and 351.2 ps
   * - Repair after the tree: setup cells resized (of them Vt swaps)
     - 4,014 (3,725)
     - 4,662 (4,405)
   * - Repair after the tree: hold endpoints, buffers
     - 657, 383
     - 613, 352
   * - After the tree, setup and hold on the estimate
     - +12.6 and +4.7 ps
     - +11.0 and +4.6 ps
   * - Global route, first repair: cells resized (Vt swaps), hold buffers
     - 1,412 (1,215), 174
     - 908 (722), 185
   * - Global route, setup after the second route
     - +13.5 ps, so no second repair
     - -81.1 ps (TNS -1,251 ps); a second repair resized 55 cells and added
       7 hold buffers
   * - Global route, final setup and hold on the estimate
     - +13.5 and +4.2 ps
     - +40.1 and +3.8 ps
   * - Hold buffers before routing, in all
     - 557
     - 544
   * - Global-route overflow, wire length
     - 0, 605,890 um
     - 0, 602,538 um

Without the dummy loads the clock network loses 117.4 um2, about 1% of the
block's cell area, and the balance and the hold repairs before routing
barely move. The second route of the global-route stage read setup 81 ps
short where run 19's read +13.5 ps. The stage's second repair recovered it,
and its check found the overlaps that the repair left and legalised them,
as it is written to do. The repair after the tree swapped the Vt of 680
more cells and the first repair at global route of 493 fewer; the SLVT
share of the result was not read.

Not known: the hold buffers that the ECO adds on the extraction (854 in run
19), port-register skew and every tree pin's slew on the extraction, power,
and whether the router's check closes the markers. The flow keeps the dummy
loads until a full run of this change is signed off.
