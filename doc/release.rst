Nuthatch-MAD 1.1
================

Nuthatch-MAD 1.1 is the MsgA detector block, hardened flat in ASAP7 at
983.04 MHz, with the switched VDD_MSG domain. It is released at commit
aa9fffe. The RTL is the frozen one of 2e3afaf with one later change
(ae6ed4a, the ``m_axis_tlast`` reset).

Release 1.1 differs from release 1.0 (commit 6c799ed) in its ECO stage
alone. The full ECO (flow/eco.tcl) now runs on the routed database. It swaps
three cells to SLVT for setup and eleven drivers for slew, adds 28 hold
buffers where any mode keeps less than 8 ps of hold, and routes only the 55
nets that changed. Setup at SS rises from +18.9 to +30.2 ps and hold at FF
from +1.2 to +7.5 ps. Placement, the clock tree and every other wire are
those of release 1.0.

Views
-----

The views are those of the integration notes ("Hand-off views"): GDS,
abstract LEF, netlist with and without the physical-only cells, late and
early Liberty models and SPEF at the slow and fast corners, the SDC of each
mode (``func``, ``msg_off`` and ``scan_shift``) and the UPF. The memories are
empty cells in the GDS, since the kit ships no layout for them.

To build them, link ``build/`` to a folder outside the checkout and run:

* ``make signoff``: the flow to GDS on 12 threads, the views with their
  read-back, the project's checks with their faults and ``signoff run``. It
  ends with ``signoff: N passed, N failed`` and took 2 hours 4 minutes on a
  15-core machine.
* ``make views``: the views alone, from the routed database in ``build/``.
  ``make views-check`` and ``make views-read`` then read them back.

Figures
-------

The figures come from the release run (run 12): one ``make signoff`` from a
clean checkout of aa9fffe with an empty build folder, which ended
"signoff: 24 passed, 0 failed" with "SIGNOFF PASS nuthatch_mad: 29 passed", and ``signoff run --release`` on
the same build, which ended "SIGNOFF PASS nuthatch_mad: 29 passed".

.. list-table:: Main sign-off figures, run 12
   :header-rows: 1

   * - Item
     - Limit
     - Run 12
   * - Setup at SS, ``func`` and ``msg_off``
     - 0 ps
     - +30.2 ps
   * - Hold at SS, TT and FF, every mode
     - 0 ps
     - +32.4, +20.2 and +7.5 ps
   * - Port-register skew at SS
     - 50.9 ps
     - 48.6 ps
   * - Clock slew at the registers, TT
     - 60 ps
     - 46.9 ps
   * - Data slew at SS
     - 320 ps
     - 285.7 ps
   * - Static IR drop, VDD, VDD_MSG and VSS
     - 2.4%
     - 1.69%, 2.20% and 2.15%
   * - Power in the peak-workload window
     -
     - 114.2 mW
   * - Occasion cycles, full workload
     - 491,520
     - 340,782
   * - Outline
     - 1.5:1, 45,640 um2
     - 261.63 x 174.42 um, 45,634 um2
   * - Utilization, cells and macros
     - 53%
     - 52.4%
   * - SLVT share
     - 32%
     - 5.43%
   * - Routing rule violations
     - 0
     - 0
   * - DRC and LVS
     - no error beyond a stock block's
     - pass
   * - Scan shift, 16 chains
     - every bit
     - 0 wrong

Known issues
------------

* Port skew is 48.6 ps of 50.9 ps at SS, with little margin. It rests on
  the flow's 45 ps ``reg_clk`` source latency, which corrects the placement
  and global-route estimates that put ``reg_clk`` 46 to 54 ps early against
  the extraction. The correction was fitted to two passes and needs a new
  fit after any change to the clock tree. Hold at FF keeps 7.5 ps.
* Three leaf buffers of ``core_clk`` read 93 ps of slew at their inputs at
  TT, and the memory clock pins up to 91.8 ps. The leaves sit in the channel
  between RE1 and RE2, about 100 um from the BUFx8 that drives them. Sign-off
  judges only the register clock pins, and the tree builder's settings have
  not been changed for these.
* The memories are the kit's fakeram views with a typical corner only, so
  their timing and power are estimates. Their 10% derate and the block's
  5% derate are not carried in the Liberty models, and the chip's analysis
  must apply them.
* ASAP7 has one set of extraction rules, so the slow and fast SPEF files hold
  the same values.
* The Liberty views are written by ``write_timing_model``, which builds
  every output arc from the latest path. The early (``_min``) models are
  derived by shifting those arcs to the earliest arrival, and their tables
  keep the late path's input slew. The order of some timing groups changes
  between sessions, so the files are not repeatable byte for byte.
* The sign-off counts eight mutants of its draw as survivors. All eight are
  proved equivalent in formal/, the proofs of 95, 96 and 100 on block rules
  that are proved in parts (the verification note, "Coverage and mutants").
* The power-down fault run names no net after "the first of them" in its
  failure message.

After release 1.1
-----------------

Release 1.1 stays the current release. The next one was to recover the
surplus hold buffers and build the clock tree to a clock-path slew limit of
its own on the same RTL, outline, memories and limits. Its release run
(run 14, commit 6e12d2e) left 2,038 hold-repair cells against release 1.1's
5,918, met the new 83 ps clock-path limit at every tree pin, corner and mode,
and kept +46.1 ps of setup at SS and +9.7 ps of hold at FF, but it did not
sign off. The LVS found five nets open, each on a hold cell that the ECO had
taken out and put back, and the routing check found 52 spacing markers on
the 1,869 nets that the ECO routed again. The ECO no longer puts cells back
(commit 6288537), and that flow has not been run yet. The run record is
runs/release_1_2.rst.

Since run 14 the ECO no longer puts cells back, sites its cells through a
grid of bins, and is followed by the router's own checker, which finds the
markers that the sign-off found and routes the nets at them again in rounds
of their own (runs/eco_check.rst). The rounds shrink the markers without
closing them in three rounds: run 17 (runs/run_17.rst) left 3 of its ECO's
50 at one spot, and met every figure target of release 1.2 with the sign-off
open only on those markers and the record. A fourth round on its database
cleared them (run 18), and the flow now allows six. Release 1.1 stays current
until a release run of that flow signs off.
