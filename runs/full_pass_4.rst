Fourth full pass, the fence rule at sign-off (run 5)
====================================================

We cloned 71e82b5 into a fresh checkout with an empty build folder and ran
``make signoff`` once. Against the third pass, the flow differs in the fence
rule (7b1a5aa), which now takes in the VDD_MSG leaf buffers of the clock tree,
and in its thread count, 12 in place of 8. The RTL is the frozen one with its
one later change (ae6ed4a). This machine is faster than the one of the
earlier passes: the flow took 1 h 20 min (03:33 to 04:53 UTC), detailed
routing 2,128 s with a peak of 35 GB, and the groups after it 27 minutes.

Flow
----

The tree and its repair match the ``ctsf`` trial of closure_study.rst exactly
(5,598 hold buffers, 85,850 cells after the tree), so that trial's figures
at global route carry over: -76.7 ps and -1.414 ns of setup after the second
route, hold +11.5 ps, no overflow (16.3% usage). The detailed router ended
with the one M4 spacing violation at the pin edge of ``u_prof1`` that every
pass has left.

.. code-block:: text

   [INFO FLW-0932] Clock balance at the slow corner: core_clk 424.4 ps, reg_clk 417.0 ps; fast corner 244.9 and 241.9 ps.
   [INFO DRT-0199]   Number of violations = 1.

Sign-off
--------

Every step of ``make signoff`` ran: 17 passed and 2 failed (grid-model and
signoff-full). The ``signoff run`` ended::

  SIGNOFF FAIL nuthatch_mad (not signed off): 23 passed; failed: electrical, record; open: routing, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

It fails rather than stays open for two reasons. Four pins break the slew
limit at SS, a miss that the pending list did not yet hold, and the main
figures moved by more than 2% from runs/signoff.csv, which still held the
second pass's.

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass (run 4)
     - Fourth pass (run 5)
   * - Setup at SS, ``func`` and ``msg_off``
     - -129.1 ps, 10 endpoints
     - -76.2 ps, 82 endpoints, -2.661 ns in all
   * - Worst setup path
     - ``u_scale.walk_part[1]`` to ``u_scale.value[6]``
     - ``u_res1.rd_data[112]`` to ``u_engine.u_lane1.acc_im[1][14]``
   * - Hold, worst
     - -10.5 ps (FF, ``scan_shift``)
     - -26.8 ps (TT, ``func``), ``scan_in[11]`` to a scan input
   * - Port-register skew at SS
     - 127.3 ps, 773 registers over
     - 68.7 ps, 1,057 over (limit 50.9 ps)
   * - Clock slew at TT
     - 130.3 ps on 161 pins
     - 68.5 ps on 6 pins (limit 60 ps)
   * - Data slew at SS
     - met
     - 0.370 ns on 4 pins (limit 0.32 ns)
   * - Scan ports without a buffer
     - 9
     - 13
   * - IR drop, VDD / VDD_MSG / VSS
     - 2.67% / 2.36% / 2.74%
     - 2.23% (met) / 2.69% / 2.72% (limit 2.4%)
   * - Routing rules
     - 1 (M4)
     - 1 (M4, same place)
   * - Power at the peak-workload window
     - 114.5 mW
     - 113.5 mW
   * - Mutants, all and control
     - 96.7% and 75%
     - 90.0% and 75%

The project's scripts all passed except the grid model, which read VDD_MSG
3.29% and VSS 3.05% against 3% on this placement: 9 of 9 floorplan rules
with 52.6% utilization, 177 clamped nets and none unclamped, 1.96% SLVT
(1,690 of 86,138 cells), 6 cycles of residual loop, every chain shifted with
0 wrong bits, the four-state run, and the power-down runs, whose VDD_MSG-off
run passed at 20,151 cycles with 5 of 5 report beats and 0 of 7,529
always-on flops unknown.

What it decided
---------------

* The fence rule did what the trial promised for the clock tree. Slew and
  skew fell to within 9 and 18 ps of their limits, and the VDD hot spot
  south of the fence went with the stranded buffers: VDD now passes. Their
  load moved into VDD_MSG, which now misses at a leaf buffer in the fence
  (``clkbuf_leaf_104_msg_clk``, 16.9 mV).
* The remaining skew is the VDD_MSG branch as a whole. From sign-off's clock
  arrivals at SS (``timing/func/SS/sta.tsv``):

  .. list-table::
     :header-rows: 1

     * - Registers
       - Count
       - Mean arrival
       - Range
       - Over the mean by more than 50.9 ps
     * - ``core_clk``, always-on
       - 7,315
       - 353.0 ps
       - 334.1 to 391.8 ps
       - 0
     * - ``core_clk``, VDD_MSG
       - 2,677
       - 420.9 ps
       - 409.3 to 439.9 ps
       - 1,053
     * - ``reg_clk``
       - 214
       - 416.6 ps
       - 414.2 to 418.2 ps
       - 0

  The branch's root gate is the ICGx1 of the clock-gate wrapper. On the
  worst setup path it adds 70.4 ps and hands the first buffer of the branch
  a 132.5 ps edge, which costs that buffer another 62.8 ps. On this pass's
  tree with placement parasitics, the lag of the VDD_MSG registers behind
  the always-on ones was 75.1 ps with ICGx1, 22.1 with ICGx2, 12.9 with
  ICGx3 and 9.5 with ICGx4. The flow now sizes that gate to ICGx4 after the
  tree (4f45945).
* The hold misses are on paths from ``scan_in`` ports straight into a scan
  input. The chains are stitched after the flow buffers its ports, so each
  such port drives its flop directly, and the repair left these paths as they
  were; we have not traced why. The same order leaves the ports without the
  buffer that sign-off asks for. The flow now buffers every scan port right after
  stitching (7836dcd and feba30c).
* The slew misses are the output net of one scan flop (``u_ingress.
  snap_act_thr[15]``, SDFHx1, the only scan flop) and the buffer that repair
  put at its far end. Repair now keeps a 20% slew margin.
* Setup now ends in the engine's lane accumulators, after the residual
  memory's read data. At global route the repair had ended at -25 ps on its
  own estimate, and the route of the nets that it changed brought -76.7 ps.
  The flow now repairs a second time on the new routes where setup still
  misses. None of the 446 endpoints within 10 ps of setup at global route
  carried a hold buffer, so removing hold buffers there (the study's idea)
  would find nothing; it stays in the ECO stage only.

Trials beside the pass
----------------------

* Run 6 took 7836dcd to global route. Its placement stopped at once with
  ``[ERROR EST-0104] inconsistent parasitics state`` from ``insert_buffer``
  inside the global-placement step. With the parasitics estimated first
  (feba30c) it placed 32 port buffers, passed the placement checks, and ended
  global route at -23.0 ps and -0.137 ns of setup, hold +14.6 ps. Its hold
  buffer trim found 1,000 endpoints within 10 ps of setup and no hold buffer
  on them.
* The grid change of closure_study.rst, built with pdngen by query: built as
  written there, pdngen dropped all ten M7 pairs without a message, since
  they came within 0.104 um of the wide pairs (0.154 um was kept), so the
  new M7 pairs are 0.416 um wide. ``pdn_post.tcl`` now looks up every added
  strap in the database. The grid model reads the grid script as the flow
  resolves it on the placement (``scripts/resolve_pdn.tcl``). On this pass's
  placement:

  .. list-table::
     :header-rows: 1

     * - Grid model at 1.25 times the budget
       - VDD
       - VDD_MSG
       - VSS
     * - Before
       - 2.664%
       - 3.287%
       - 3.053%
     * - After
       - 2.530%
       - 2.686%
       - 2.811%

  The new pairs take 174 more M7 tracks in the fence's eastern spans (48.4%
  to 75.6%), and M6 use in the south strip goes from 16.8% to 41.2%. No
  design-rule deck and no global route judged them here; the next pass does.

A third trial (run 7, dccb99c) was stopped in placement when the skew
analysis above gave the root-gate change, so that the next pass carries all
of them.
