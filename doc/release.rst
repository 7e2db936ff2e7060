Nuthatch-MAD 1.3
================

Nuthatch-MAD 1.3 is the MsgA detector block, hardened flat in ASAP7 at
983.04 MHz, with the switched VDD_MSG domain. It is released at commit
aaf3ac6. The RTL, outline, memories, power grid, bumps and limits are those
of releases 1.1 and 1.2; the RTL is the frozen one of 2e3afaf with one later
change (ae6ed4a, the ``m_axis_tlast`` reset). The testbench is unchanged
since aa9fffe.

Release 1.3 changes the flow and the documents. It moves hold repair ahead
of routing, to its causes, and keeps the ECO after routing small:

* delay stages on the early branches of the ``core_clk`` tree, registers
  left on branch nets moved onto leaf nets, and every cell of the clock
  network dont_touch from the repair after the tree on (specification,
  "Clock skew");
* a fine last stage for the ``reg_clk`` balance, and no flow-only
  ``reg_clk`` latency: the fitted clock wires read the gap within 10 ps of
  the extraction ("Clock-wire estimate");
* scan chains stitched again once the tree is built, in the same regions,
  ports and lengths ("Scan");
* signal-wire resistance and capacitance fitted per layer to the
  extraction, every port held against the other clock's mean, and a 13 ps
  hold margin at global route ("Signal-wire estimate");
* an ECO that swaps cells to SLVT until setup has 52 ps on its own
  extraction, places delay buffers below 10 ps of hold plus 2 ps for its own
  route, and routes only the nets that it changed, every other net held as
  fixed metal ("Setup after routing", "Hold after the ECO's route").

The outline, pins, M7 bands, power grid and bumps are those of release 1.2,
and the integration notes hold for both, with the figures of release 1.3.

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
  ends with ``signoff: N passed, N failed``. In run 27 it took 3 hours 24 minutes on
  a 15-core machine.
* ``make views``: the views alone, from the routed database in ``build/``.
  ``make views-check`` and ``make views-read`` then read them back.

Figures
-------

The figures come from the release run (run 27, runs/run_27.rst): one
``make signoff`` from a clean checkout of aaf3ac6 with an empty build
folder, whose ``signoff run`` ended "SIGNOFF PASS nuthatch_mad: 29 passed",
and ``signoff run --release`` on the same build, which ended
"SIGNOFF PASS nuthatch_mad: 29 passed". ``make signoff`` itself ended "signoff: 25 passed, 1 failed":
``hold-buffers`` fails on its shift-path bar (below). Release 1.2's figures
come from its release run (run 19).

.. list-table:: Main sign-off figures, run 27 against run 19
   :header-rows: 1

   * - Item
     - Limit or bar
     - Release 1.2 (run 19)
     - Release 1.3 (run 27)
   * - Setup at SS, ``func`` and ``msg_off``
     - 0 ps; at least release 1.2's
     - +49.0 ps
     - +52.3 ps
   * - Hold at SS, TT and FF, every mode
     - 0 ps; at FF at least release 1.2's
     - +24.3, +15.1 and +8.9 ps
     - +18.7, +17.7 and +10.8 ps
   * - Hold-repair cells: count, area, summed delay at FF
     - 1,500, 109.35 um2, 24.0 ns
     - 2,206, 160.8 um2, 35.3 ns
     - 1,322, 96.4 um2, 20.3 ns
   * - Of them on scan shift paths
     - 300
     - 1,178
     - 470 (missed)
   * - ECO after routing: cells changed, nets routed again
     - 200 and 500
     - 882 and 1,905
     - 142 and 211
   * - Router's check after the ECO's route
     - no marker, no further round
     - 50 markers, four rounds
     - 4 markers at one spot, one round (missed)
   * - ``core_clk`` registers at SS, first to last
     - 35 ps
     - 52.5 ps
     - 44.7 ps (missed)
   * - Port-register skew, worst corner
     - 45.8 ps
     - 31.1 ps
     - 27.6 ps
   * - Clock slew at the registers, TT
     - 60 ps
     - 18.5 ps
     - 19.8 ps
   * - Worst clock-tree pin at SS
     - 83 ps
     - 77.0 ps
     - 67.3 ps
   * - Data slew at SS
     - 320 ps
     - 269.4 ps
     - 277.7 ps
   * - Standard-cell area
     - 11,205 um2
     - 11,205 um2
     - 11,138 um2
   * - Power in the peak-workload window, of it the clock network
     - 114.1 mW
     - 114.1 and 10.09 mW
     - 113.95 and 9.91 mW
   * - Static IR drop, VDD, VDD_MSG and VSS
     - 2.4%
     - 1.70%, 2.09% and 2.15%
     - 1.67%, 2.10% and 2.15%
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
     - 51.8%
     - 51.6%
   * - SLVT share
     - 32%
     - 5.79%
     - 6.01%
   * - Routing rule violations, DRC and LVS
     - 0; no error beyond a stock block's
     - 0; pass
     - 0; pass
   * - Scan shift, 16 chains
     - every bit
     - 0 wrong
     - 0 wrong

Setup, hold at TT and FF, hold-repair cells, port skew, area, power and
the clock network's power are better than release 1.2's. These moved the
other way, inside their limits:

* Hold at SS is +18.7 ps against +24.3 ps, on the shift link from
  ``scan_in[10]`` into ``g_lane[3].u_lane.prod_im[5]``. Hold is repaired at
  FF, where it binds, and 884 fewer hold-repair cells leave less surplus at
  the slow corner.

* The SLVT share is 0.22 points higher. The layout brings 4,887 SLVT
  cells into the ECO against release 1.2's 4,801 (the repair after the tree
  made 4,619 flavour swaps against 3,725; which paths took them was not
  traced), the ECO's swaps to its
  52 ps setup target add 47, and release 1.2's ECO added 826 cells net
  (854 hold buffers less 28) to the count of cells, against 93 here.
* Register clock slew at TT is 1.3 ps higher, on a leaf of the VDD_MSG
  branch (``u_msg/u_engine.u_lane1.base_re[15]``); data slew at SS is 8.3 ps
  higher, on a scan input in VDD_MSG. Neither was traced further.
* VDD_MSG's static drop is 0.01 point higher.

Three targets of this release are missed. The ``core_clk`` registers
spread 44.7 ps against 35 ps: the late branch under ``clkbuf_5_10_0``, the
ingress port registers at the west edge, sets the late end, and the flow
has no step that speeds up a late branch; the moves tried on the estimate
took at most 3.4 ps off it (specification, "Clock skew"). Hold-repair cells
on shift links are 470 against 300: a shift link's own hold slack sits at
the 13 ps margin of the repair at global route, and three settings of the
re-stitch have not moved enough links off it. Both are listed as pending in
signoff/pending with their best figures. The router's checker confirmed one
spot of end-of-line markers after the ECO's route, and one more round
cleared it; runs 24 and 26 of the same ECO had none.

Known issues
------------

* The ECO holds every net that it does not change as fixed metal, and the
  router does not count every end-of-line rule against that metal: in run
  27 its checker confirmed four markers at one spot, and one more round of
  routing cleared them. The flow allows six rounds, and a marker left after
  them fails the sign-off's routing check.
* ``core_clk`` skew is 44.7 ps at SS against the 35 ps target, and
  hold-repair cells on shift paths 470 against 300 (above).
* ``reg_clk`` is clocked 11.2 ps after ``core_clk`` at SS on the extraction
  (6.7 ps at TT, 1.5 ps at FF). The fitted clock wires read 1.8 ps, within
  the 10 ps inside which the flow carries no latency of its own; the chip
  balances against the views' extracted insertion delays.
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

Release 1.2
-----------

Release 1.2 (commit cdd5057, run 19) changed the flow, the SDC and the
documents of release 1.1: memories clocked through their own buffers, the
clock trees held to the SDC's 83 ps clock-path limit, a clock-wire estimate
fitted to the extraction with a 12.4 ps flow-only ``reg_clk`` latency, a
5 ps hold margin before routing, and an ECO that restored hold to 10 ps on
its own extraction and was followed by the router's own checker in rounds.
Its known issues that release 1.3 closes: 854 hold buffers and 1,905 nets
routed again by the ECO, 50 markers cleared in four rounds of routing after
it, the flow-only ``reg_clk`` latency, and 2,206 hold-repair cells.
Release 1.2 stays buildable from cdd5057.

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
