Nuthatch-MAD 1.2
================

Nuthatch-MAD 1.2 is the MsgA detector block, hardened flat in ASAP7 at
983.04 MHz, with the switched VDD_MSG domain. It is released at commit
cdd5057. The RTL, outline, memories, power grid, bumps and limits are those
of release 1.1 (commit aa9fffe); the RTL is the frozen one of 2e3afaf with
one later change (ae6ed4a, the ``m_axis_tlast`` reset).

Release 1.2 changes the flow, the SDC and the documents. It recovers the
surplus hold-repair cells of release 1.1 and builds the clock trees to a
clock-path slew limit of their own:

* each memory is clocked through a buffer of its own, fed from the register
  tree two stages above its nearest leaf, and the tree's nets are held to the SDC's 83 ps
  clock-path limit (``set_max_transition -clock_path``, derived in the
  specification, "Clock tree"), which ``make clock-slew`` checks at every
  tree pin, corner and mode;
* the clock-wire estimate is fitted to the extraction (``make
  estimate-correlation`` now reports wire delay and resistance), and the
  flow-only ``reg_clk`` source latency is refitted to 12.4 ps;
* hold is repaired to 5 ps before routing, where the estimates were up to
  166 ps pessimistic at FF, and to 10 ps by the ECO on its own extraction of
  the routed database, which also takes out hold-repair cells that the
  extraction shows are not needed;
* after the ECO, the router's own checker runs over the ECO's routed nets in
  rounds and routes the nets at each confirmed marker again.

Placement, the clock trees and the wiring therefore differ from release
1.1's. The outline, pins, M7 bands, power grid and bumps do not, and the
integration notes hold for both, with the figures of release 1.2.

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
  ends with ``signoff: N passed, N failed`` and took 3 hours 9 minutes on a
  15-core machine in run 19, 37 minutes of it in the router's check
  after the ECO.
* ``make views``: the views alone, from the routed database in ``build/``.
  ``make views-check`` and ``make views-read`` then read them back.

Figures
-------

The figures come from the release run (run 19): one ``make signoff`` from a
clean checkout of cdd5057 with an empty build folder, which ended
"signoff: 26 passed, 0 failed" with "SIGNOFF PASS nuthatch_mad: 29 passed",
and ``signoff run --release`` on the same build, which ended "SIGNOFF PASS
nuthatch_mad: 29 passed". Release 1.1's come from its release run (run 12).

.. list-table:: Main sign-off figures, run 19 against run 12
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.1 (run 12)
     - Release 1.2 (run 19)
   * - Setup at SS, ``func`` and ``msg_off``
     - 0 ps
     - +30.2 ps
     - +49.0 ps
   * - Hold at SS, TT and FF, every mode
     - 0 ps
     - +32.4, +20.2 and +7.5 ps
     - +24.3, +15.1 and +8.9 ps
   * - Hold-repair cells: count, area, summed delay at FF
     - half of release 1.1's
     - 5,918, 431.4 um2, 100.9 ns
     - 2,206, 160.8 um2, 35.3 ns
   * - Port-register skew, worst corner
     - 50.9 ps (45.8 ps for release 1.2)
     - 48.6 ps
     - 31.1 ps
   * - Clock slew at the registers, TT
     - 60 ps
     - 46.9 ps
     - 18.5 ps
   * - Worst clock-tree pin at SS
     - 83 ps (release 1.2's SDC)
     - 102.0 ps, 14 pins over
     - 77.0 ps, none over
   * - Data slew at SS
     - 320 ps
     - 285.7 ps
     - 269.4 ps
   * - Standard-cell area
     - below release 1.1's
     - 11,474 um2
     - 11,205 um2
   * - Power in the peak-workload window, of it the clock network
     - not above release 1.1's
     - 114.2 and 10.05 mW
     - 114.1 and 10.09 mW
   * - Static IR drop, VDD, VDD_MSG and VSS
     - 2.4%
     - 1.69%, 2.20% and 2.15%
     - 1.70%, 2.09% and 2.15%
   * - Occasion cycles, full workload
     - 491,520
     - 340,782
     - 340,782
   * - Outline
     - 1.5:1, 45,640 um2
     - 261.63 x 174.42 um, 45,634 um2
     - the same
   * - Utilization, cells and macros
     - 53%
     - 52.4%
     - 51.8%
   * - SLVT share
     - 32%
     - 5.43%
     - 5.79%
   * - Routing rule violations
     - 0
     - 0
     - 0
   * - DRC and LVS
     - no error beyond a stock block's
     - pass
     - pass
   * - Scan shift, 16 chains
     - every bit
     - 0 wrong
     - 0 wrong

Hold at SS and TT and the SLVT share moved the wrong way. Hold is now
repaired to 5 ps before routing and to 10 ps by the ECO, where release 1.1
repaired to 15 ps on estimates that read it pessimistically; FF binds, and
it is better. The SLVT share is 0.36 points higher, from the repairs before
routing. VDD's static drop rose by 0.01 point. Power is within 0.1 mW of
release 1.1's; the hold-repair cells draw 79 against 207 uW, and the clock
network 0.04 mW more.

Known issues
------------

* The ECO's routes meet held metal where the detailed router counts no
  violation, and the router's own checker then routes the nets at each
  confirmed marker again, in rounds. Run 19 needed four rounds of routing
  and one of checking. The number of rounds that another layout needs is
  not known ahead; the flow allows six, and a marker left after them fails
  the sign-off's routing check.
* ``reg_clk`` carries a flow-only source latency of 12.4 ps, derived in the
  specification ("Clock-wire estimate"). The balance adds whole stages of
  about 24 ps, and it stopped with ``reg_clk`` 10.7 ps before ``core_clk``
  on its estimate, 11.2 ps on the extraction. The latency needs a new fit
  after any change to the clock tree.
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

Release 1.1
-----------

Release 1.1 (commit aa9fffe, run 12) differs from release 1.0 (commit
6c799ed) in its ECO stage alone: the full ECO on the routed database swaps
three cells to SLVT for setup and eleven drivers for slew, adds 28 hold
buffers and routes only the 55 nets that changed. Its known issues that
release 1.2 closes: port-register skew of 48.6 ps of 50.9 ps on a 45 ps
flow-only ``reg_clk`` latency, fitted to two passes; three ``core_clk``
leaf buffers at 93 ps and memory clock pins at 91.8 ps of slew at TT, which
the sign-off did not judge; and 5,918 hold-repair cells.

Release 1.2's first release run (run 14, commit 6e12d2e, runs/release_1_2.rst)
did not sign off: five nets were open on cells that the ECO had put back,
and the routing check found 52 spacing markers on the ECO's routes. The ECO
no longer puts cells back, and the router's check after it was added
(runs/eco_check.rst). Run 17 (runs/run_17.rst), a trial of that flow, left
3 markers after three rounds; a fourth cleared them, and the flow allows
six.
