Nuthatch-MAD 1.3.1
==================

Nuthatch-MAD 1.3.1 is the MsgA detector block, hardened flat in ASAP7 at
983.04 MHz, with the switched VDD_MSG domain. It is released at commit
654913a. The outline, memories, power grid, bumps, limits and flow are
those of release 1.3. The RTL is the frozen one of 2e3afaf with two later
changes: ae6ed4a (the ``m_axis_tlast`` reset) and 4dfb4c1 with b45f207 (the
memory wrappers' enable check, finished in 654913a). The testbench is unchanged since aa9fffe.

Release 1.3.1 corrects three parts of release 1.3 and builds the layout
again:

* The UPF isolates the 173 data and handshake outputs of ``u_msg`` on the
  isolation register ``u_power/iso_n`` (active low), which is what their
  clamps take, and the four scan outputs on ``pwr_iso_en`` (active high).
  The UPF of the views adds to ``PD_MSG`` the 932 cells that the flow puts
  in the fence under names outside ``u_msg``. scripts/check_upf.tcl holds
  both to the database, and its faults include the UPF of release 1.3
  (specification, "Power domains").
* The grid model loads each instance with the power that the sign-off
  measured on the final layout, at 1.25 times, and takes M8 and M9 from the
  extraction rules ("Power grid"). It misses its 3% on VDD_MSG and VSS.
* The memory wrappers assert that both enables are known, and that a read
  and a write never meet, from the edge after their first reset, where the
  check of release 1.3 excused an unknown enable in every cycle
  ("Memories"). The wrappers take the owning unit's reset on a port for
  this, and synthesis maps the top level differently with that port (76,379
  cells against 75,859). The two netlists were proven equivalent register by
  register (runs/run_29.rst), and the layout was built again from the new
  one.

The outline, pins, M7 bands, power grid and bumps are those of release 1.2,
and the integration notes hold with the figures of release 1.3.1.

Views
-----

The views are those of the integration notes ("Hand-off views"): GDS,
abstract LEF, netlist with and without the physical-only cells, late and
early Liberty models and SPEF at the slow and fast corners, the SDC of each
mode (``func``, ``msg_off`` and ``scan_shift``) and the UPF, which is now
written from the final database. The memories are empty cells in the GDS,
since the kit ships no layout for them.

To build them, link ``build/`` to a folder outside the checkout and run:

* ``make signoff``: the flow to GDS on 12 threads, the views with their
  read-back, the project's checks with their faults and ``signoff run``. It
  ends with ``signoff: N passed, N failed``. In run 29 the flow took 2 hours
  32 minutes and the rest 1 hour 6 minutes on a 15-core machine.
* ``make views``: the views alone, from the routed database in ``build/``.
  ``make views-check`` and ``make views-read`` then read them back.

Figures
-------

The figures come from the release run (run 29, runs/run_29.rst). ``make
flow-final`` built the layout from a clean checkout of b45f207 with an empty
build folder, and ``make signoff`` ran on that build from 184cfa5, whose flow
stages have the same inputs. Its ``signoff run`` passed 28 checks and failed
the record check alone, on a wire length 2.2% from release 1.3's;
``signoff run --record`` then ended "SIGNOFF PASS nuthatch_mad: 28 passed",
and ``signoff run --release`` from 654913a ended "SIGNOFF PASS nuthatch_mad: 29 passed". ``make
signoff`` ended "signoff: 25 passed, 3 failed": the record check above, and
``grid-model`` and ``hold-buffers`` on bars that signoff/pending lists.
Release 1.3's figures come from its release run (run 27).

.. list-table:: Main sign-off figures, run 29 against run 27
   :header-rows: 1

   * - Item
     - Limit or bar
     - Release 1.3 (run 27)
     - Release 1.3.1 (run 29)
   * - Setup at SS, ``func`` and ``msg_off``
     - 0 ps; at least release 1.2's +49.0 ps
     - +52.3 ps
     - +52.2 ps
   * - Hold at SS, TT and FF, every mode
     - 0 ps; at FF at least release 1.2's +8.9 ps
     - +18.7, +17.7 and +10.8 ps
     - +31.0, +19.0 and +9.0 ps
   * - Hold-repair cells: count, area, summed delay at FF
     - 1,500, 109.35 um2, 24.0 ns
     - 1,322, 96.4 um2, 20.3 ns
     - 1,149, 83.8 um2, 18.1 ns
   * - Of them on scan shift paths
     - 300
     - 470 (missed)
     - 510 (missed)
   * - ECO after routing: cells changed, nets routed again
     - 200 and 500
     - 142 and 211
     - 175 and 231
   * - Router's check after the ECO's route
     - no marker, no further round
     - 4 markers at one spot, one round (missed)
     - 9 markers at four spots, two rounds (missed)
   * - ``core_clk`` registers at SS, first to last
     - 35 ps
     - 44.7 ps (missed)
     - 34.8 ps
   * - Port-register skew, SS, TT and FF
     - 45.8 ps
     - 27.6, 22.0 and 21.4 ps
     - 19.9, 18.2 and 22.2 ps
   * - Clock slew at the registers, TT
     - 60 ps
     - 19.8 ps
     - 18.1 ps
   * - Worst clock-tree pin at SS
     - 83 ps
     - 67.3 ps
     - 77.7 ps
   * - Data slew at SS
     - 320 ps
     - 277.7 ps
     - 275.9 ps
   * - Standard-cell area
     - 11,205 um2
     - 11,138 um2
     - 11,115 um2
   * - Power in the peak-workload window, of it the clock network
     - 114.1 mW
     - 113.95 and 9.91 mW
     - 113.71 and 10.02 mW
   * - Static IR drop at the peak, VDD, VDD_MSG and VSS
     - 2.4%
     - 1.67%, 2.10% and 2.15%
     - 1.76%, 2.04% and 2.15%
   * - Grid model at 1.25 times the peak, VDD, VDD_MSG and VSS
     - 3%
     - 2.76%, 2.70% and 2.80% at 1.25 times the 95 mW budget
     - 2.72%, 3.50% and 3.70% at 1.25 times the measured 113.71 mW (missed)
   * - Occasion cycles, full workload
     - 491,520
     - 340,782
     - 340,782
   * - Utilization, cells and macros
     - 53%
     - 51.6%
     - 51.6%
   * - SLVT share
     - 32%
     - 6.01%
     - 3.49%
   * - Routing rule violations, DRC and LVS
     - 0; no error beyond a stock block's
     - 0; pass
     - 0; pass
   * - Scan shift, 16 chains
     - every bit
     - 0 wrong
     - 0 wrong

The new netlist took fewer SLVT cells and hold-repair cells overall, and
its tree met the 35 ps spread with the flow of release 1.3. These moved the
other way against release 1.3, inside their limits:

* Hold at FF is +9.0 ps against +10.8 ps, on the ingress port path
  ``s_axis_tdata[30]`` into ``u_ingress.beat_data[30]``, 0.1 ps above
  release 1.2's +8.9 ps. The ECO buffers hold below 12 ps only.
* Hold-repair cells on shift paths are 510 against 470. The repair at
  global route put in 676 buffers for 689 endpoints under its 13 ps margin,
  against 318 for 673 in run 27; why it needed twice the cells was not
  traced.
* The worst clock-tree pin at SS is 77.7 ps against 67.3 ps, on a split
  buffer of the ``core_clk`` tree, and port skew at FF is 22.2 ps against
  21.4 ps. Neither was traced.
* VDD's static drop is 1.76% against 1.67%, and the clock network draws
  10.02 mW against 9.91 mW (release 1.2: 10.09 mW).
* The router's checker confirmed nine markers at four spots after the ECO's
  route, two of them on held nets that the ECO routed again at the pins of
  new cells, and two more rounds cleared them.

Known issues
------------

* The grid model reads VDD_MSG at 3.50% and VSS at 3.70% at 1.25 times the
  measured peak, against 3%, where the sign-off's ``ir`` check reads 2.04%
  and 2.15% at the peak against 2.4%. Cell by cell the model reads 1.15 to
  1.61 times the sign-off's drop on VDD_MSG, growing with the distance from
  the bumps, and nine tenths of its worst drop lies on M9 and M8, for which
  the kit gives no resistance. The grid has no margin left on those layers.
* The ECO holds every net that it does not change as fixed metal, and the
  router does not count every end-of-line and corner rule against that
  metal: in run 29 its checker confirmed nine markers, and two more rounds
  of routing cleared them. The flow allows six rounds, and a marker left
  after them fails the sign-off's routing check.
* Hold-repair cells on shift paths are 510 against 300 (above).
* ``reg_clk`` is clocked 14.3 ps after ``core_clk`` at SS on the extraction.
  The fitted clock wires read 4.7 ps, within the 10 ps inside which the
  flow carries no latency of its own (9.7 ps to match); the chip balances
  against the views' extracted insertion delays.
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
  On 654913a's RTL every proof passed again, and the fault runs of all but
  mutant 96 failed as they must; those of 96 were stopped unfinished
  (runs/run_29.rst).
* The power-down fault run names no net after "the first of them" in its
  failure message.

Release 1.3
-----------

Release 1.3 (commit aaf3ac6, run 27) changed the flow and the documents of
release 1.2 and moved hold repair ahead of routing: delay stages on the
early branches of the ``core_clk`` tree, registers on branch nets moved onto
leaf nets, a fine last stage for the ``reg_clk`` balance and no flow-only
latency, scan chains stitched again on the built tree, layer resistance and
capacitance fitted to the extraction with a 13 ps hold margin at global
route, and an ECO that swaps to SLVT for 52 ps of setup, buffers hold below
12 ps and routes only the nets that it changes. Its known issues that
release 1.3.1 closes: a UPF whose one isolation strategy named the pin for
every clamp and left the fence's flow cells in ``PD_AON``, a grid model at
1.04 times the measured peak, and a memory-wrapper check that excused an
unknown enable in every cycle. Its ``core_clk`` spread (44.7 ps) is met in
release 1.3.1. Release 1.3 stays buildable from aaf3ac6.

Release 1.2
-----------

Release 1.2 (commit cdd5057, run 19) changed the flow, the SDC and the
documents of release 1.1: memories clocked through their own buffers, the
clock trees held to the SDC's 83 ps clock-path limit, a clock-wire estimate
fitted to the extraction with a 12.4 ps flow-only ``reg_clk`` latency, a
5 ps hold margin before routing, and an ECO that restored hold to 10 ps on
its own extraction and was followed by the router's own checker in rounds.
Its known issues that release 1.3 closed: 854 hold buffers and 1,905 nets
routed again by the ECO, 50 markers cleared in four rounds of routing after
it, the flow-only ``reg_clk`` latency, and 2,206 hold-repair cells.
Release 1.2 stays buildable from cdd5057.

Release 1.1
-----------

Release 1.1 (commit aa9fffe, run 12) differs from release 1.0 (commit
6c799ed) in its ECO stage alone: the full ECO on the routed database swaps
three cells to SLVT for setup and eleven drivers for slew, adds 28 hold
buffers and routes only the 55 nets that changed. Its known issues that
release 1.2 closed: port-register skew of 48.6 ps of 50.9 ps on a 45 ps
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
