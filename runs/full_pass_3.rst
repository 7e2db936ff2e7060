Third full pass, one make signoff from a clean checkout (run 4)
===============================================================

We cloned f97b113 into a fresh checkout with an empty build folder and ran
``make signoff`` once, with nothing edited or restarted on the way. The
flow ran on 8 threads, as in the second pass, and the groups after it as
``make signoff`` launches them.

Flow
----

Every stage repeated the second pass exactly. Synthesis wrote the same
netlist (``1_2_yosys.v`` equal byte for byte, 75,859 cells), and the logs
agree line for line on the figures that we compared:

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass
     - Third pass
   * - Clock balance at SS, ``core_clk`` and ``reg_clk``
     - 415.2 and 417.0 ps
     - 415.2 and 417.0 ps
   * - Hold buffers after the tree
     - 4,686
     - 4,686
   * - Detailed-route violations after iterations 1, 2 and 3
     - 24,963, 3,019 and 2,159
     - 24,963, 3,019 and 2,159

The final netlist (``6_final.v``) and DEF (``6_final.def``) are equal byte
for byte to the second pass's, and so is the database after the tree. The
final SDC holds the same lines, two of them in another order. The one M4
spacing violation at the pin edge of ``u_prof1`` remains.

The flow started at 21:39 and ended at 02:01 UTC. Detailed routing took
7,900 s, against 6,998 s in the second pass, since trials of the closure
study shared the machine.

Sign-off
--------

The ``signoff run`` inside ``make signoff`` took 54 minutes and ended::

  SIGNOFF OPEN nuthatch_mad (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every open item is a row of signoff/pending, and every figure equals the
second pass's: setup -129.1 ps at SS (10 endpoints), hold -10.5 ps at FF in
``scan_shift``, port-register skew 127.3 ps, clock slew 130.3 ps at TT, 9 scan
ports without a buffer, IR drop 2.67% on VDD and 2.74% on VSS (VDD_MSG
2.36%), and the one M4 spacing violation. Structure and crossings pass with
the configuration of this checkout. Mutants read 96.7% on all modules (29 of
30) and 75% on control (15 of 20). Power at the peak-workload window is
114.5 mW.

The project's scripts ran in the groups of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - views, views-check, views-check-fault
     - pass
   * - floorplan-final, domain-final
     - 9 of 9 rules, utilization 52.9% of 43,447 um2; 177 nets leave VDD_MSG,
       0 unclamped
   * - slvt-share, residual-latency and their faults
     - 2.18% SLVT (1,909 of 87,392); 6 cycles; both faults fail as they should
   * - grid-model, grid-model-fault
     - fail (VDD_MSG 3.29%, VSS 3.05% against 3%); faults fail as they should
   * - scan-sim, scan-sim-fault, fourstate-sim, fourstate-sim-fault
     - pass
   * - powerdown-sim, powerdown-sim-fault
     - the control run passed (21,891 cycles, done at 02:53); the VDD_MSG-off
       run and the fault run had not finished at landing, since the checkout
       runs the simulations one after the other, about an hour each

The power-down result in the README comes from the same simulations on the
second pass's final netlist, which this pass reproduced byte for byte.

What it decided
---------------

* The flow repeats exactly at a fixed thread count, so a result of the
  second pass stands for this one where the files are equal.
* The misses are those of the second pass. Their causes and the changes since
  f97b113 are in closure_study.rst.
