Sixth full pass, closure by class at its cause (run 9)
=====================================================

We cloned e3c442b into a fresh checkout with an empty build folder and ran
``make signoff`` once, on 12 threads for the flow. The RTL is the frozen one
with its one later change (ae6ed4a). The flow ran from 09:31 to 11:11 UTC,
detailed routing taking 2,573 s with a peak of 34.9 GB, and the groups after
it 31 minutes. Every step of ``make signoff`` ran and 18 of 19 passed. The
``signoff run`` inside it failed only on pending rows that no longer matched
a miss and on the record of the fifth pass's figures. With this pass's
pending list, ``make signoff-full SIGNOFF_ARGS=--record`` on the same build
folder ended::

  SIGNOFF OPEN nuthatch_mad (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup, hold, clock slew and the routing rules, which the fifth pass missed,
now pass in every mode and corner. Three data pins missed the slew limit at
SS by up to 3.7 ps, and the ECO stage on the same routed database took them
(last section), after which ``signoff run`` ended "SIGNOFF PASS".

Causes and fixes
----------------

Each change below was made at a cause read from the fifth pass's reports
(full_pass_5.rst) and its sign-off layout.

Estimates against the extraction. scripts/estimate_correlation.tcl reads the
final database three ways (placement estimate, global-route estimate and the
sign-off extraction at SS) and compares mean clock arrivals and the wire
capacitance of every clock net and of one signal net in 37. On the fifth
pass's layout:

.. list-table::
   :header-rows: 1

   * - Reading
     - ``core_clk`` mean
     - ``reg_clk`` mean
     - ``reg_clk`` - ``core_clk``
     - Setup
   * - Placement estimate
     - 404.8 ps
     - 398.5 ps
     - -6.3 ps
     - +6.7 ps
   * - Global-route estimate
     - 420.6 ps
     - 406.6 ps
     - -14.0 ps
     - -26.8 ps
   * - Extraction at sign-off
     - 357.3 ps
     - 393.7 ps
     - +36.4 ps
     - -54.7 ps

The same readings on this pass's layout (``make estimate-correlation``),
where the flow's ``reg_clk`` correction is not applied, since the script reads
the committed SDC: placement 408.7 and 373.6 ps (-35.2 ps apart), global
route 423.3 and 380.6 ps (-42.7 ps), extraction 357.7 and 368.9 ps (+11.3
ps); setup +33.2, +5.4 and +18.9 ps. The estimates still put ``reg_clk`` 46
to 54 ps early, which the 45 ps correction takes up to within 11 ps. Signal
wire capacitance came out at 1.00 (placement) and 0.83 (global route) of the
estimate, and clock wire capacitance at 0.93 and 0.76.

Wire capacitance agreed on average (extracted over estimated 1.02 for signal
nets and 0.93 for clock nets at placement, 0.82 and 0.74 at global route),
but both estimates put ``core_clk``'s registers 47 to 63 ps late and
``reg_clk``'s only 5 to 13 ps, since ``core_clk``'s tree has the long wires.
The balance of the two trees and every repair therefore saw ``reg_clk`` 42 to
50 ps early. That is the cause of both hold misses of the fifth pass: the
``core_clk`` to ``reg_clk`` crossing (``u_regs.event_sample[2]``) and the scan
port of the ``reg_clk`` chain.

* ``reg_clk`` gets a source latency of 45 ps in the flow alone
  (``MAD_REG_CLOCK_OFFSET``, flow/mad.tcl ``mad_flow_constraints``). On the
  fifth pass's layout, the placement estimate with it shows the crossing at
  -0.07 ps, where sign-off read -3.4 ps (TT) and -5.3 ps (FF).
* In ``scan_shift`` one clock drives both trees and ``scan_in[11]`` counts
  from its mean over every register. The flow times ``func`` alone, so that
  port is also held against ``core_clk``'s mean (an added ``-min`` delay in the
  same function). The other modes need nothing of their own: ``msg_off`` only
  adds a case on ``pwr_iso_en``, and ``scan_shift`` differs from ``func`` at the
  ports alone, since ``scan_en`` is left free in the flow's SDC.

Setup. The worst path of the fifth pass runs from ``u_engine.y_pick[1]``
through a ripple carry of MAJx2 cells to ``u_lane1.acc_im[1][17]``. Its data
path read 924.5 ps on the placement estimate and 1,012.5 ps extracted. The
nets of the carry chain span 20 to 27 um, and their extracted capacitance is
1.6 to 3.3 times the estimate (``_16931_``: 3.5 fF estimated, 11.7 fF
extracted). Repair after the tree had stopped at 0 ps on that estimate, and
global route then read -169.6 ps.

* Repair keeps 40 ps of setup in hand after the tree and at global route
  (``SETUP_SLACK_MARGIN``).

Clock slew. The six pins over 60 ps in the fifth pass sat on one leaf net,
``clknet_leaf_223_core_clk_regs``, a BUFx8 driving nine flops and the clock
pins of both RE0 and RE1 (25 fF each), which the memory step of flow/cts.tcl
had put on the same nearest leaf. Those two memory pins read 149.8 ps at TT.

* A leaf takes one memory (flow/cts.tcl).

Routing rules. The M4 spacing violation lay at the lowest west pin of
``u_prof0``, which abutted ``u_prof1``.

* The profile memories stand 2 um apart (``MAD_MACRO_GAP``), placed from the
  upper one's snapped edge. The floorplan check has a new rule, ``stacking``,
  which fails on the fifth pass's database ("u_frontend.u_prof1.u_macro
  stands 0.000 um below u_frontend.u_prof0.u_macro, less than 2.0 um").

Outline. The die becomes 261.63 x 174.42 um (1.5000:1, 45,634 um2, within
the outline goal of 45,640 um2) with the core 2.16 um inside it. The rule
``outline`` fails on the fifth pass's die (1.4892:1).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass (run 8)
     - Sixth pass (run 9)
   * - Mean clock arrival at SS after the tree, ``core_clk`` and ``reg_clk``
     - 404.8 and 392.7 ps
     - 408.7 and 370.2 ps (415.2 with the flow's 45 ps)
   * - Setup and SLVT after the repair that follows the tree
     - +0.05 ps, 1.1%
     - +9.8 ps, 4.7%
   * - Hold buffers from that repair
     - 5,773
     - 5,007
   * - Setup at global route: first route, after repair, after the next route
     - -169.6, -52.6 (after a second repair -26.8) ps
     - -19.4, +40.0, +5.4 ps (no second repair)
   * - Hold buffers at global route
     - 230 and 33
     - 199
   * - Global-route overflow
     - 0
     - 0 (17.06% usage)
   * - Detailed-route violations
     - 1
     - 0

From the logs of the tree and global-route stages::

  [INFO FLW-0931] u_frontend.u_re0.u_macro/clk on clknet_leaf_176_core_clk_regs.
  [INFO FLW-0931] u_frontend.u_re1.u_macro/clk on clknet_leaf_175_core_clk_regs.
  [INFO FLW-0938] reg_clk source latency 45 ps in the flow; scan_in[11] held against core_clk too.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 408.7 ps, reg_clk 415.2 ps; fast corner 240.1 and 259.3 ps.
  worst slack max -19.41
  final |       0 |     780 |       28 |      0 |    41 |    +0.0% |   40.034 | ...
  worst slack max 5.35
  worst slack min 12.19

Sign-off
--------

From the recorded ``signoff run``::

  PASS  slack        54 of 54 items passed, 444 s
  PASS  clocks       21 of 21 items passed, 929 s
  PASS  routing      5 of 5 items passed, 1517 s
  OPEN  electrical   16 of 19 items passed, 433 s
  slew/func/SS fail 3 pins over; worst u_msg/place29576/A 0.3237 ns (at most 0.32)
  setup/func/SS pass 0.018934 ns, u_msg/u_engine.y_pick[1]$_DFF_P_/QN to u_msg/u_engine.u_lane1.acc_im[0][22]$_DFFE_PP_/D
  hold/func/FF pass 0.001156 ns, scan_in[6] to u_occasion.cand_row[6][82]$_SDFFCE_PN0P_/SI


.. list-table::
   :header-rows: 1

   * - Item
     - Fifth pass (run 8)
     - Sixth pass (run 9)
   * - Setup at SS, ``func`` and ``msg_off``
     - -54.7 ps, 38 endpoints
     - +18.9 ps (``y_pick[1]`` to ``u_lane1.acc_im[0][22]``)
   * - Setup, ``scan_shift``
     - met
     - +3,498 ps
   * - Hold, worst of SS, TT and FF
     - -23.2 ps (SS), ``scan_in[11]``
     - +12.8 (SS), +7.1 (TT), +1.2 ps (FF), ``scan_in[6]`` to
       ``u_occasion.cand_row[6][82]`` (SI), the same in every mode
   * - ``reg_clk`` - ``core_clk`` mean arrival at SS, extracted
     - +36.4 ps
     - +11.3 ps
   * - Port-register skew at SS
     - 37.6 ps
     - 48.6 ps (limit 50.9 ps), ``u_ingress.subcarrier[4]``
   * - Clock slew at registers, TT
     - 70.9 ps on 6 pins
     - 46.9 ps (limit 60 ps)
   * - Data slew at SS
     - met
     - 323.7 ps on 3 pins (limit 320 ps)
   * - IR drop, VDD, VDD_MSG and VSS
     - worst 2.20%
     - 1.69%, 2.20%, 2.15%
   * - Grid model at 1.25 times the budget
     - 2.53%, 2.69%, 2.81%
     - 2.74%, 2.70%, 2.80%
   * - Routing rules
     - 1 (M4)
     - 0
   * - SLVT share
     - 2.04%
     - 5.41% (4,690 of 86,618)
   * - Utilization, cells and macros
     - 52.7% of 43,447 um2
     - 52.4% of 43,768 um2
   * - Power at the peak-workload window
     - 113.7 mW
     - 114.2 mW

The project's scripts all passed: 11 of 11 floorplan rules, 177 nets leaving
VDD_MSG with none unclamped, 6 cycles of residual loop, every chain shifted
with 0 wrong bits (11 chains of 665 flops, one of 214, four of 669 or 670),
the four-state run, and both power-down runs (VDD_MSG off at 20,151 cycles
with 5 of 5 report beats, the control run at 21,891 cycles with 17 of 17).
Mutants read 90.0% and 75% and coverage passes, as in the fifth pass.

The floorplan check measured 3,176 um2 of cells in the fence, 24.8% of the
fence without its memories, and 8,296 um2 on the always-on side, 42.1% of
the rest of the core without its memories. doc/plan.rst gives the reasons
for keeping the fence at its size.

Worst clock slew by tree and kind of pin, in ps, from ``make clock-slew`` on
this pass's sign-off extraction (sign-off itself judges the register pins at
TT):

.. list-table::
   :header-rows: 1

   * - Pins
     - SS
     - TT
     - FF
   * - ``core_clk``, registers
     - 70.3
     - 46.9
     - 36.3
   * - ``core_clk``, memory clock pins
     - 102.0
     - 91.8
     - 86.9
   * - ``core_clk``, tree buffers
     - 100.8
     - 93.4
     - 92.3
   * - VDD_MSG, registers
     - 64.1
     - 44.2
     - 34.1
   * - VDD_MSG, memory clock pins
     - 58.2
     - 46.5
     - 40.9
   * - VDD_MSG, tree buffers and the root gate
     - 66.5
     - 56.8
     - 53.6
   * - ``reg_clk``, registers
     - 23.0
     - 16.4
     - 13.3
   * - ``reg_clk``, tree buffers
     - 33.0
     - 23.8
     - 19.4
   * - Correlator lane gates and their registers
     - 42.7 and 21.8
     - 31.6 and 15.5
     - 28.8 and 12.5

The register pins keep 22% of the limit at TT. The tree's own pins do not:
``clknet_6_23__leaf_core_clk_regs``, a BUFx8 at (35, 86) um, drives eight leaf
buffers near it and three more at (70, 155 to 163) um in the channel between
RE1 and RE2, about 100 um away, whose inputs read 93 ps at TT. Two of those
leaves carry the clock pins of RE2 and RE3. The worst memory clock pin,
``u_prof0``'s, reads 91.8 ps at TT. Sign-off does not judge these pins, and
no pass has changed the tree builder's settings for them.

The data slew miss. Each of the three pins is the far load of a
``u_ingress`` ``re_wr_data`` net, an INVx3 near (22, 141) um driving 34 fF over
about 160 um to a buffer in the fence at (157, 165) um before the residual
memories. At TT they read 279 ps. On this layout's SS extraction the SLVT
twin of each INVx3, which has the same outline and pins, brings them to 286
ps, and the LVT twin to 300 ps, with setup and hold unchanged at SS.

What it decided
---------------

* The correlation was the cause of both hold classes and of most of the
  setup gap. With the clock offset, the setup margin and the leaf rule, one
  pass met setup, hold, clock slew and port skew in every mode and corner.
* Hold at FF has 1.2 ps left, on a core chain's scan input, and port skew
  48.6 ps of 50.9 ps. Neither has margin.
* The three slew pins were a case for the ECO stage: a flavour swap of their
  drivers kept every wire, and the block signed off with it.

The ECO stage on this pass's routed database
--------------------------------------------

The three slew pins were taken by the ECO stage, which by default now makes
flavour swaps alone. flow/eco_swap.tcl extracts the routed database, reads
the committed SDC in ``func``, lowers the slew limit by 10%
(``MAD_ECO_SLEW_MARGIN``) and lists the driver of every pin over it.
flow/eco_apply.tcl then gives each its SLVT twin on the routed database, with
the same outline and pins, so no wire changes. We brought the build folder of
this pass up to ba3d6a0 and ran ``make signoff SIGNOFF_ARGS=--record`` again:
only the ECO stage, the final stage and the groups after it ran. The stage
logged::

  [INFO FLW-0970] ECO swap before: setup 18.9 ps, hold -3.6 ps, 3 slew violations.
  [INFO FLW-0972] ECO swap: 11 drivers of pins over 288 ps.
  [INFO FLW-0974] ECO swap: _71119_ INVx3_ASAP7_75t_R -> INVx3_ASAP7_75t_SL.
  [INFO FLW-0970] ECO swap after: setup 18.9 ps, hold -3.6 ps, 0 slew violations.
  [INFO FLW-0985] ECO apply: 11 cells swapped on the routed database.

The stage's own hold figure (-3.6 ps) is the flow's two-corner reading on
the ORFS fast corner, which sign-off, one corner at a time, reads as +1.2 ps.
The swaps did not change it.

A first version wrote the database of the extracting session. The
extraction stays in that database (it grew from 163 to 208 MB), and
``signoff`` lvs then failed on ``gds/wires``: "8 wires, vias or pins of the
database are missing from the GDS", on M2 at flops far from any swapped cell.
We did not find which shapes the extraction changed. Making the swaps in a
session of their own on the routed database, which is ba3d6a0, removed it.

Every step of that second ``make signoff`` passed ("signoff: 21 passed, 0
failed", the clock-slew and correlation reports included), and its
``signoff run`` ended::

  SIGNOFF PASS nuthatch_mad: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst data slew is now 285.7 ps at SS (``u_msg/place29576/A``), the SLVT
share 5.43% (4,701 of 86,618), and every other figure of the tables above is
unchanged. The routed database and every stage before the ECO are those of
the clean run of e3c442b. No single ``make signoff`` from an empty build
folder has run ba3d6a0 end to end.
