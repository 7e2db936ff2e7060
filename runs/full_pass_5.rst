Fifth full pass, the closure changes at sign-off (run 8)
========================================================

We cloned 4f45945 into a fresh checkout with an empty build folder and ran
``make signoff`` once, on 12 threads for the flow. Against the fourth pass
(full_pass_4.rst) the flow buffers the scan ports after stitching, builds
the added grid pairs, repairs a second time at global route where setup
still misses, keeps a 20% slew margin in repair, and sizes the VDD_MSG root
gate to ICGx4 after the tree. The RTL is the frozen one with its one later
change (ae6ed4a). The flow ran from 05:29 to 06:59 UTC, detailed routing
taking 2,367 s with a peak of 35.7 GB, and the groups after it 27 minutes.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass (run 5)
     - Fifth pass (run 8)
   * - Scan port buffers
     - 0
     - 32
   * - Added grid straps found in the database
     - none asked for
     - 68 of 68
   * - Mean clock arrival at SS after the tree, ``core_clk`` and ``reg_clk``
     - 424.4 and 417.0 ps
     - 404.8 and 392.7 ps
   * - Hold buffers from the repair after the tree
     - 5,598
     - 5,773
   * - Setup at global route, first route, after the first repair, after the second
     - -163.3, -76.7, none
     - -169.6, -52.6, -26.8 ps
   * - Setup TNS after the last global route
     - -1.414 ns
     - -1.398 ns
   * - Global-route overflow
     - 0
     - 0 (16.55% usage)
   * - Detailed-route violations
     - 1
     - 1

The second repair took WNS from -52.6 to -26.8 ps but left TNS worse, at
-1.398 ns against -0.518 ns after the first, since the third route moved many
nets that it had not touched.

Sign-off
--------

Every step of ``make signoff`` ran: 18 passed and 1 failed (signoff-full).
The ``signoff run`` inside it ended::

  SIGNOFF FAIL nuthatch_mad (not signed off): 23 passed; failed: ir, clocks, electrical, record; open: routing, slack; not applicable: frozen, antenna, rebuilt, levels, faults

The checkout carried the fourth pass's pending list, and three of its rows
no longer matched a miss (``nothing fails under the pending row ...:
remove the row``): port buffers, port-register skew and IR drop now pass. The
record still held the second pass's figures. We wrote the pending list of
this pass and ran ``make signoff-full SIGNOFF_ARGS=--record`` again on the
same build folder, which renewed runs/signoff.csv and ended::

  SIGNOFF OPEN nuthatch_mad (not signed off): 25 passed; open: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the first run. Mutants read 90.0% on all modules
(27 of 30) and 75% on control (15 of 20), coverage 99.4% of lines and 98.1%
of branches, and power at the peak-workload window 113.7 mW.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass (run 5)
     - Fifth pass (run 8)
   * - Setup at SS, ``func`` and ``msg_off``
     - -76.2 ps, 82 endpoints, -2.661 ns
     - -54.7 ps, 38 endpoints, -0.942 ns
   * - Worst setup path
     - ``u_res1.rd_data[112]`` to ``u_lane1.acc_im[1][14]``
     - ``u_engine.y_pick[1]`` to ``u_lane1.acc_im[1][17]``
   * - Hold, worst
     - -26.8 ps (TT)
     - -23.2 ps (SS), ``scan_in[11]`` to ``u_regs.cfg_roots[26]`` (SI)
   * - Port-register skew at SS
     - 68.7 ps, 1,057 over
     - 37.6 ps (limit 50.9 ps)
   * - Clock slew at TT
     - 68.5 ps on 6 pins
     - 70.9 ps on 6 pins (limit 60 ps)
   * - Data slew at SS
     - 0.370 ns on 4 pins
     - met (limit 0.32 ns)
   * - Scan ports without a buffer
     - 13
     - 0
   * - IR drop, VDD, VDD_MSG and VSS
     - 2.23%, 2.69%, 2.72%
     - worst 2.20%, all three within 2.4%
   * - Grid model at 1.25 times the budget
     - 2.66%, 3.29%, 3.05% (fail)
     - 2.53%, 2.69%, 2.81% (pass)
   * - Routing rules
     - 1 (M4)
     - 1 (M4, same place)

The project's scripts all passed: 9 of 9 floorplan rules at 52.7%
utilization, 177 nets leaving VDD_MSG with none unclamped, 2.04% SLVT (1,765
of 86,407 cells), 6 cycles of residual loop, every chain shifted with 0 wrong
bits (11 chains of 665 flops, one of 214, four of 669 or 670), the four-state
run, and both power-down runs: VDD_MSG off at 20,151 cycles with 5 of 5
report beats and 0 of 7,529 always-on flops unknown, and the control run at
21,891 cycles with 17 of 17 beats.

The hold miss, from the SS report of ``func``::

  scan_in[11] (in)                                    0.3346
  hold32393/Y (BUFx2_ASAP7_75t_R)                     0.3602
  port_buffer_scan_in_11_30273/Y (BUFx2_ASAP7_75t_R)  0.4040
  u_regs.cfg_roots[26]$_SDFFE_PP1P_/SI                0.4119  data arrival
  u_regs.cfg_roots[26]$_SDFFE_PP1P_/CLK (reg_clk)     0.4178
  clock uncertainty                                   0.4278
  library hold time                                   0.4351  data required
  slack (VIOLATED)                                   -0.0232

The external delay starts at ``u_occasion.cand_row[13][36]``, the
``core_clk`` register nearest the mean (0.3326 ns), while the chain on port
11 is clocked by ``reg_clk``, which reaches it at 0.4178 ns.

What it decided
---------------

* The root-gate size closed the port-register skew, and the port buffers and
  the slew margin closed the electrical items. The added grid pairs closed
  the IR drop on all three nets at sign-off and in the grid model.
* The hold miss is a constraint fault: ``scan_in[11]`` and ``scan_out[11]``
  belong to the one ``reg_clk`` chain but counted from ``core_clk``. The SDC
  now gives them ``reg_clk`` (1dfd56e). No pass has been built with it. We
  ran ``signoff run --only slack,sdc,constrained,exceptions`` with it on this
  pass's layout (own output folder): ``func`` and ``msg_off`` then miss hold
  by 3.4 ps (TT) and 5.3 ps (FF) on ``u_events.evs_section_error`` to
  ``u_regs.event_sample[2]``, a ``core_clk`` to ``reg_clk`` path, and
  ``scan_shift`` still misses by 22.4 ps from ``scan_in[11]``. In shift one
  clock drives both trees, so the port counts from their common mean, which
  the ``reg_clk`` chain trails by 60 ps at SS (0.358 against 0.418 ns).
  The flow times ``func`` alone and so adds no hold delay for it.
* Setup misses on the lane accumulators of the engine, whatever the pass
  (run 5 from the residual read data, run 8 from ``y_pick``). The ECO stage,
  meant to repair them on the routed database, read -54.7 ps and -23.0 ps of
  setup and hold on its own extraction, took out no hold buffer (none on the
  63 endpoints within 10 ps of setup), and then crashed in its first setup
  move::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -54.741 |     -783.7 |     -941.5 |     38 | u_msg/u_engine.u_lane1.acc_im\[1\]\[17\]$_DFFE_PP_/D
    Signal 11 received

  Run again with ``-skip_buffer_removal``, it crashed the same way before its
  first move. It stays off, and the crash is not traced.
* The M4 spacing violation is where ``u_prof0`` stands directly on
  ``u_prof1``: the two memories abut, and the lowest pin on ``u_prof0``'s
  west edge lies at its bottom corner. A gap between stacked memories in
  flow/macros.tcl, and the matching floorplan rule, would remove it; neither
  is made yet.
* The six clock pins over 60 ps are always-on registers in ``u_ingress``, on
  heavily loaded leaf nets; we have not yet traced them further.
