ECO on the routed database
==========================

The ECO stage (flow/eco.tcl) works on the routed database of a full pass,
5_3_fillcell.odb, and writes 5_route.odb. On the routed database of the fifth
full pass (run 8) its ``repair_timing -setup`` took signal 11 at its first
move, with and without ``-skip_buffer_removal``, so the stage was left off.
This record holds the reduction of that crash, the run of the rewritten
stage on the same database, and a later round on the routed database of the
sixth full pass (run 9). Every run here used OpenROAD 26Q2 as installed
for the flow.

Reproduction
------------

repro.tcl reads a database, the SDC of the route stage and either a SPEF
(``ECO_CRASH_SPEF``) or placement estimates, and runs one iteration of
``repair_timing -setup`` with one move type. cut_wires.tcl writes a copy of
the database in which only the nets of the worst path to one endpoint keep
their wires. Both run with the flow's environment::

  ECO_CRASH_ODB=.../5_3_fillcell.odb ECO_CRASH_SPEF=.../5_4_eco.spef \
    make -f flow/flow.mk run_orfs_target \
    T="run RUN_SCRIPT=runs/eco_crash/repro.tcl RUN_LOG_NAME_STEM=eco_crash"

The smallest failing case is the routed database as it is, with its own
extraction and ``-sequence vt_swap -max_iterations 1``. It fails in 1.5
minutes::

  0* |   0 |   0 |   0 |   0 |   0 | +0.0% | -54.741 | -783.7 | -941.5 | 38 | u_msg/u_engine.u_lane1.acc_im\[1\]\[17\]$_DFFE_PP_/D
  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

Cutting wires out of the database loses the crash, since the fault needs
every net of two pins or more to have a wire (run 8 has 86,465 such nets; its
128 nets without wires have one pin each). Destroying the wire of one net
(``ECO_CRASH_CUT_NET=_00001_``) is enough for the same command to run
through, and so is the database that cut_wires.tcl writes.

.. list-table:: Runs on run 8's 5_3_fillcell.odb
   :header-rows: 1

   * - Wires
     - Parasitics
     - Command
     - Result
   * - all
     - extracted SPEF
     - ``repair_timing -setup`` (default moves)
     - signal 11 in the pin swap: ``SwapPinsMove::swapPins``, ``dbITerm::disconnect``, ``GlobalRouter::addDirtyNet``
   * - all
     - extracted SPEF
     - ``-skip_pin_swap``
     - signal 11 in the rebuffer: ``BufferMove::doMove``, ``Resizer::makeBufferedNetGroute``, ``GlobalRouter::getPinGridPositions``
   * - all
     - placement estimates
     - default moves
     - signal 11 in the VT swap (``swapMaster``, ``addDirtyNet``)
   * - all
     - SPEF, then ``est::set_parasitics_src placement``
     - default moves
     - signal 11 in the pin swap
   * - all
     - SPEF
     - ``-sequence vt_swap``, ``-sequence sizeup``
     - signal 11 in ``swapMaster``
   * - all
     - SPEF
     - ``global_route -start_incremental``, then default moves
     - no crash; 53 iterations, -54.7 to -8.8 ps (17 resized, 2 buffers, 5 pin swaps), then ``RSZ-0074 Failed to build tree from global routes`` on a rebuffer
   * - all but ``_00001_``
     - SPEF
     - ``-sequence vt_swap``
     - no crash; 65 VT swaps, setup +2.4 ps
   * - only the failing path's 33 nets (cut_wires.tcl)
     - SPEF
     - ``-sequence vt_swap``
     - no crash; same 65 swaps
   * - none
     - SPEF
     - ``-sequence vt_swap``
     - no crash
   * - all
     - SPEF
     - ``replace_cell`` to the SLVT twin, no repair_timing
     - no crash; -54.74 to -54.13 ps
   * - all
     - none
     - ``global_route -start_incremental``, ``replace_cell``, ``insert_buffer``
     - no crash

Cause
-----

The faulting instruction in ``GlobalRouter::addDirtyNet`` sets a flag in the
router's record of the net, and the record is a null pointer. The router
fills its table of nets only when it is initialised in the session, by
``global_route`` or ``global_route -start_incremental``. repair_timing treats
a block whose every routable net has a wire as routed, and then follows its
moves with incremental global routing without initialising the router first.
The first move that touches a net therefore reads an empty table: a VT swap
or size-up through ``swapMaster``, a pin swap through ``disconnect``, a
rebuffer through ``getPinGridPositions``. This is a fault in OpenROAD. We
have not built it from source, so the decision to treat the block as routed
is inferred from the runs above (one wire fewer and the repair runs), not
read in the code.

With the router started by hand, repair_timing survives swaps and sizing but
its rebuffer then finds no global route for the routed nets (RSZ-0074).
Two more faults were met on the way. Sourcing the SDC on top of the route
stage's SDC, whose input delays carry reference pins, took signal 11 in
``ArrivalVisitor::enqueueRefPinInputDelays``. ``repair_timing -sequence``
with an unknown move name aborts (signal 6) instead of reporting an error.

Workaround in the flow
----------------------

flow/eco.tcl no longer runs repair_timing on the routed database unless setup
still fails after the flavour swaps. The swaps are its own: a walk of the
worst path to every endpoint below the target at the slow corner, and
``replace_cell`` to the SLVT twin, which keeps every wire. Hold is mended with
``insert_buffer -load_pins``. Only if setup still fails does it size, with
``repair_timing -sequence sizeup`` after ``global_route -start_incremental``.
The design is read without the route stage's SDC, and the committed SDC is
sourced in the mode that ``MAD_ECO_MODE`` names.

Detailed routing on the routed database
---------------------------------------

The detailed router raised a second problem. It reads every routed net's
wires afresh, and on this block its 0th iteration met 980,995 violations on
them by 30% of the die, at 37 GB on four threads. That happened with the
route stage's guides left on every net (track assignment then laid all
613,694 wires out again) and with the guides cleared on the nets that keep
their wires (79 wires assigned). Both runs were stopped. The ECO of the
second full pass failed the same way.

The stage now holds every net that keeps its wires as special wiring: its
shapes are copied into special boxes, its own wire is detached, and it is
marked special, so that the router takes the metal as fixed and routes only
the nets that lost their wires. After routing, the special boxes go and each
net gets its own wire back. Three more problems were met on the way:

* With the swapped and new cells at no pin access and every other cell at
  the route stage's, the router took signal 11 writing its result back
  (``Writer::updateDbAccessPoints``, ``dbITerm::setAccessPoint``). The stage
  clears the pin-access catalogue of every cell first.
* The router rewrites a special net's wiring, so a held net whose wire was
  not detached came back with none (0 of 86,458 in one trial).
* A new net can only be led past a held net's metal, not through it. A hold
  buffer on ``u_regs.event_sample[3]`` met ``clknet_leaf_6_reg_clk`` on M2,
  a short that the router kept through its 64 iterations. We tried a second
  pass that routes the held net again, but neither the route stage's guides
  of that clock net nor those of an incremental global route reached its
  pins (DRT-0218 both times), so the stage runs one pass and reports the
  violation.

The ECO on run 8
----------------

We ran the stage on run 8's 5_3_fillcell.odb with four threads
(``NUM_CORES=4``, the ORFS ``run`` target with the flow's environment) from a
fresh checkout of the repository. It took 15 minutes 59 seconds, 529 s of it
in detailed routing, with a peak of 10.1 GB. Every figure below is the
stage's own, on its own extraction and the committed SDC in ``func``, except
the last three rows, which come from one session for each mode on the
stage's output and its extraction after routing.

A first run of the same stage gave the same figures, but sign-off's routing
check then read corner-spacing violations by the thousand (779 on M2, 5,944
on M3, 1,446 on M4) on wires that the stage had kept. Its extraction had
dropped the routed database's patch wires from the database in memory, which
it then wrote: run 8's DEF has 141,121 ``RECT`` patches, that output's none.
The stage now extracts its SPEF in a session of its own and writes the
database before its last extraction. The output of the second run has
141,127 patches (six on the nets that it routed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup at the slow corner
     - -54.7 ps, 38 endpoints, TNS -941.5 ps
     - +5.1 ps, none failing
   * - Hold (``func``)
     - -5.3 ps, 3 endpoints
     - +5.2 ps (fast), +20.6 ps (slow)
   * - SLVT share of the logic cells
     - 1,765 of 86,407 (2.04%)
     - 1,780 of 86,415 (2.06%)
   * - Cells swapped, sized, hold buffers added
     -
     - 15, 0, 8
   * - Nets routed again, nets held
     -
     - 15, 86,458
   * - Detailed-route violations
     -
     - 1
   * - Setup and hold, ``msg_off``
     - -54.7 ps, -5.3 ps
     - +5.1 ps, +5.2 ps
   * - Hold, ``scan_shift``
     - -25.9 ps (slow), -19.1 ps (fast)
     - +6.9 ps (slow), -2.8 ps (fast)

Thirteen of the fifteen swaps are cells under ``u_msg`` on the paths into the
lane accumulators of ``u_engine.u_lane1``, and two are placement buffers; the
first two (``AO33x2``) took setup from -54.7 to -38.4 ps. The hold buffers went on the three failing endpoints
(``u_regs.event_sample[2]``, ``[3]`` and ``u_regs.cfg_roots[26]``, SI) and on
five that were under the 5 ps margin, among them three memory inputs
(``wd_in[22]``). Setup stayed above the target on all of them. The stage's
log ends::

  [INFO FLW-0965] ECO summary: 15 cells swapped, 0 sized, 8 hold buffers added, 0 taken out, 15 nets routed again, 1 violations after detailed routing, 982 s.
  [WARNING FLW-0966] ECO: 1 routing violations remain

We ran the flow's final stage (``do-finish``, ``do-gds``) on the output and
then ``signoff run signoff/nuthatch_mad.toml --only slack,routing,placement``
with four cores (13 minutes). It ended::

  FAIL  slack        52 of 55 items passed
  FAIL  routing      3 of 6 items passed
  SIGNOFF FAIL nuthatch_mad (not signed off): 1 passed; failed: routing, slack

.. list-table:: Sign-off slack on the ECO's output (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +5.1
     - +107.9
     - +137.3
     - +21.2
     - +14.7
     - +8.8
   * - ``msg_off``
     - +5.1
     - +154.7
     - +222.0
     - +21.2
     - +14.7
     - +8.8
   * - ``scan_shift``
     - +3,484.9
     - +3,534.6
     - +3,564.0
     - +10.4
     - -0.7
     - -2.8

Setup is met in every mode and corner, so the pending row for setup now
matches nothing and sign-off asks for it to be removed. Hold misses only in
``scan_shift``, from ``scan_in[11]`` to ``u_regs.cfg_roots[26]`` (SI), under
the pending row for hold. Routing fails on the M4 spacing at the abutted
memories (pending) and on the short below.

The remaining violation is a short on M2 at (110.551, 5.886) um between the
new net ``hold_eco_net_36504`` and ``clknet_leaf_6_reg_clk``, at the D pin of
``u_regs.event_sample[3]``, whose clock net is held. We compared the metal
of every net before and after the stage: the 86,458 held nets are unchanged
once collinear pieces are merged (the wire encoding differs, since a
detached wire loses its pin references), and only the 15 nets that the ECO
touched differ.

Hold buffers
------------

scripts/hold_buffers.tcl counts the hold buffers of a routed database the way
``mad_trim_hold_buffers`` (flow/mad.tcl) finds them, a BUF cell whose name
starts with ``hold``, and how many of them carry a path within 50 ps of setup
(``HOLD_SETUP_WINDOW``) at the slow corner, the only corner it loads. It
stops when a driver with loads has no parasitics.

.. list-table::
   :header-rows: 1

   * - Database, SDC and SPEF
     - Hold buffers
     - Within 50 ps of setup
   * - run 8's 6_final.odb, 6_final.sdc, sign-off's SS.spef
     - 6,036
     - 1 (``u_msg/hold31910``, 14.1 ps)
   * - the ECO's 5_route.odb, 5_route.sdc, its own extraction
     - 6,044
     - 1 (the same)

Run 8's SS.spef leaves 1,148 drivers without parasitics, all without loads
(clock-tree dummy loads and unread memory outputs). Without ``HOLD_SPEF`` the
script stops with ``HOLD_SPEF must name a file``; with a SPEF that holds only
the first ten nets of SS.spef it stops with ``86273 drivers with loads lack
parasitics, _52738_/Y the first`` instead of counting on bare pins.

What failed or was left unchecked
---------------------------------

* The short above is open. A second pass that routes the held clock net
  again stopped with DRT-0218 (its guides, from the route stage or from an
  incremental global route, did not reach its pins), so the stage runs one
  pass and reports the violation.
* ``scan_shift`` hold still fails at the fast corner: -2.8 ps at
  ``u_regs.cfg_roots[26]`` (SI) and -0.9 ps at ``u_regs.s_axil_rvalid``,
  since the stage times ``func`` alone.
* The sizing step (``repair_timing -sequence sizeup`` after
  ``global_route -start_incremental``) was not reached, because the swaps met
  setup. In that state only the default moves were tried (the trial above,
  stopped by RSZ-0074 at a rebuffer); ``-sequence sizeup`` alone was not run
  there.
* The held nets' wires come back without their pin references in the wire
  encoding. The extraction after routing read them and gave the same setup
  as before routing, but no other tool has read them yet.

The ECO on run 9
----------------

Run 9 signs off without the full stage (setup +18.9 ps at SS, hold +1.2 ps
at FF). We ran the stage on its 5_3_fillcell.odb with targets that make every
step act, to mend the two faults of the run on run 8 and to run the sizing
step for the first time. Each setting that differs from config.mk was given
on the make command line. After each run we ran the flow's final stage
(``do-finish``, ``do-gds``), ``make floorplan-final domain-final`` and
``signoff run signoff/nuthatch_mad.toml --only
slack,routing,placement,electrical`` with four cores.

Hold in every mode
~~~~~~~~~~~~~~~~~~

The stage timed ``func`` alone, and the ``scan_shift`` miss came from a port.
In shift every port counts from the mean clock arrival over the registers of
both trees, in ``func`` from its own clock's mean. One session cannot hold
the three modes. With each mode's SDC read into a mode of its own
(``define_scene -mode``), ``func`` and ``msg_off`` were read, but the timer
aborted as soon as ``scan_shift`` and another mode were both read, in either
order::

  [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
  10# sta::dbNetwork::vertexId(sta::Pin const*) const
  12# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*)

``func`` covers every hold check of the other two modes except at the ports.
``msg_off`` only adds case analysis. In ``scan_shift``, ``scan_en`` held high
only removes paths (``func`` leaves it free, so the scan inputs are timed
there too), the one clock rises at 0 like both functional clocks, and the
hold uncertainty is 10 ps in every mode. The mean over both trees lies
between the two clocks' own means, which on run 9 are 357.7 ps (``core_clk``)
and 368.9 ps (``reg_clk``) at SS, and 213.1 and 213.9 ps at FF. The stage
therefore times ``func`` and holds every port against the other clock's mean
as well (``-add_delay -min 0`` to the register that ``at_mean_arrival``
names), which bounds the shift budget from both sides. ``at_mean_arrival``
names the register nearest the mean rather than the mean, so the bound holds
to within that difference. On run 9's 6_final.odb with sign-off's extraction
the extra budgets lowered the worst hold from a register-port input at FF
from 13.6 to 12.0 ps, and the worst hold of the block stayed at 1.6 ps. The bounds are ``-min`` delays, so setup is still
timed in ``func`` alone, which covers ``msg_off``. ``scan_shift`` has 3.5 ns
of setup slack on a 10 ns clock.

After routing, the stage times each mode on its own output and extraction in
a session of its own and warns if a slack is negative or missing (FLW-0990,
FLW-0992).

Pin access by held metal
~~~~~~~~~~~~~~~~~~~~~~~~

We read the metal around the short in the output of the run on run 8. The
hold buffer ``hold_eco_36517`` had been legalised in the row above the flop,
at (110.376, 5.670) um, and the router gave its output pin one access point,
on the M2 track at y = 5.895 um. The held clock net ``clknet_leaf_6_reg_clk``
already ran on that track over the pin, with a via at x = 110.565 um, in the
route stage's database::

  wire clknet_leaf_6_reg_clk M2 110.556 5.886 110.754 5.904
  wire clknet_leaf_6_reg_clk via:VIA23 110.551 5.881 110.579 5.909
  wire hold_eco_net_36504 via:VIA12 110.551 5.884 110.579 5.906

The router works out pin access for every cell before it routes. An access
point under held metal shows that it took no account of the held wires
there, and it cannot move held metal, so the short stayed through all its
iterations. The buffer had been put at its load pin and legalised to the
nearest free site, which lay under that wire.

The stage now chooses the site of every hold buffer and resized cell itself.
It reads the held M1 and M2 metal near the cell, vias on them included, and
takes the nearest free site within 3 um and about three rows, on the cell's
own side of the fence, whose pins have none within one M2 pitch (36 nm). If
every free site has some, it takes the one whose metal belongs to the fewest
nets, provided that they are all signal nets. After legalisation it checks
every new, resized or moved cell again. A cell at held clock metal moves to a
clear site and is legalised again, at most three times. A held signal net at
a pin loses its wire and is routed again with the changed nets. The global
router only routes nets that its callbacks have marked, so one pin of each
such net is disconnected and connected again before ``global_route
-end_incremental``, which gives the net new guides. No clock net is routed
again, which keeps the stage clear of the DRT-0218 of the second pass above.

Sizing and slew
~~~~~~~~~~~~~~~

Run 9 has 5.41% SLVT cells (4,690 of 86,618) before the stage, above the
default limit of 5%, so with the defaults the swaps stop at once and sizing
acts whenever setup is below the target. Sizing ran only when setup was
negative, with ``-setup_margin 0``, and it saw no dont-use list, since this
session does not load the flow's (the ``*x1p*``, ``*xp*``, ICG and DFFHQx4
cells were free to it). It now runs below the setup target with the target as its
margin, after ``set_dont_use`` of ``DONT_USE_CELLS``, and frees SLVT only
below the share limit.

The first run (``eco_1``) met setup and hold and routed clean, but sign-off's
electrical check failed::

  fail slew/func/SS: 3 pins over; worst u_msg/place29576/A 0.3237 ns (at most 0.32), u_msg/place29571/A 0.3219 ns (at most 0.32)

These are the three far loads that the default stage mends by swapping 11
INVx3 drivers to SLVT. The full stage replaces it and started from the
routed database without those swaps. It now makes the same swaps (drivers of
pins over 320 ps less ``MAD_ECO_SLEW_MARGIN``) after its setup swaps, and the
SLVT limit does not stop them, since they mend an electrical rule.

Runs
~~~~

The three runs below used four threads (``NUM_CORES=4``) and differ from
config.mk only in the settings given. ``eco_1`` ran the stage before the slew
swaps and the siting of resized cells were added, and ``eco_3`` and
``eco_4`` ran its present form. A second run with ``MAD_ECO_SLVT_LIMIT=6`` was
stopped once ``eco_1``'s sign-off showed the slew miss, and ``eco_4`` took
its place. Peak memory is the largest resident size that ``/usr/bin/time``
read.

.. list-table:: Runs on run 9's 5_3_fillcell.odb
   :header-rows: 1

   * - Run
     - Settings
     - Swaps (setup, slew), sized, hold buffers
     - Nets routed again (held nets among them)
     - Stage, detailed route, peak memory
     - Routing violations
     - Sign-off groups run
   * - ``eco_1``
     - ``MAD_ECO_SETUP_TARGET=25 MAD_ECO_HOLD_MARGIN=8 MAD_ECO_SLVT_LIMIT=1``
     - 0 and 0, 2, 26
     - 57 (2)
     - 1,055 s, 171 s, 9.6 GB
     - 0
     - slack, routing and placement pass, electrical fails (3 slew pins)
   * - ``eco_3``
     - as ``eco_1``
     - 0 and 11, 2, 27
     - 59 (2)
     - 951 s, 180 s, 9.7 GB
     - 0
     - all four pass
   * - ``eco_4``
     - ``MAD_ECO_SETUP_TARGET=25 MAD_ECO_HOLD_MARGIN=8 MAD_ECO_SLVT_LIMIT=6``
     - 3 and 11, 0, 28
     - 55 (1)
     - 887 s, 132 s, 8.9 GB
     - 0
     - all four pass

``make floorplan-final`` (11 passed, 0 failed) and ``make domain-final``
(``DOMAIN CHECK PASS``, 177 nets leaving the domain, none unclamped) passed on
every output. In ``eco_3`` the hold buffers went on 14 ``u_ingress`` data
inputs, 12 memory inputs and the scan input of ``u_occasion.cand_row[6][82]``
(1.6 ps at FF). Its sizing took two cells on the worst path,
``u_msg/_37690_`` (INVx2 SLVT to INVx4 LVT, since SLVT was barred) and
``u_msg/place22708`` (BUFx2 to BUFx3), and setup on the stage's estimate from
18.9 to 27.3 ps. In ``eco_4`` three swaps (``u_msg/_39060_``, ``_39117_``,
``_39077_``) took it to 30.2 ps and sizing was not needed.

The stage's log of ``eco_3`` reads, in part::

  [WARNING FLW-0987] ECO: no clear site for hold_eco_36794, placed at (89.478, 12.96) by held signal nets _06065_.
  [WARNING FLW-0987] ECO: every free site near u_msg/_37690_ meets held clock metal, so it is left to the legaliser.
  [INFO FLW-0988] ECO: 2 held signal nets at the pins of changed cells routed again: u_msg/_13862_, _06065_.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 180 s.
  [INFO FLW-0990] ECO scan_shift fast: setup 3599.7 ps at scan_out[14], hold 7.3 ps at u_ingress.occ_copy[24]$_DFF_P_/D.
  [INFO FLW-0965] ECO summary: 0 cells swapped for setup and 11 for slew, 2 sized, 27 hold buffers added, 0 taken out, 27 new or resized cells on clear sites, 2 held nets routed again, 59 nets routed again in all, 0 violations after detailed routing, 0 modes and corners failing, 951 s.

and its sign-off::

  PASS  placement    4 of 4 items passed, 22 s
  PASS  electrical   19 of 19 items passed, 375 s
  PASS  slack        54 of 54 items passed, 375 s
  PASS  routing      5 of 5 items passed, 564 s
  SIGNOFF PARTIAL nuthatch_mad (not signed off): 4 passed; not run: lock, design, ...

The stage's own figures after routing equalled sign-off's to 0.1 ps in every
mode at SS and FF (setup 19.5 and 30.2 ps, hold 7.3 and 7.5 ps in ``eco_3``
and ``eco_4``), except setup in ``msg_off`` at FF, 247.6 ps in the stage
against 239.3 and 239.6 ps at sign-off.

.. list-table:: Sign-off slack (ps), SS / TT / FF
   :header-rows: 1

   * - Check
     - Run 9 (before)
     - ``eco_3``
     - ``eco_4``
   * - Setup, ``func``
     - 18.9 / 136.9 / 173.6
     - 19.5 / 136.3 / 173.0
     - 30.2 / 136.9 / 173.6
   * - Setup, ``msg_off``
     - 18.9 / 173.9 / 239.6
     - 19.5 / 173.9 / 239.3
     - 30.2 / 173.9 / 239.6
   * - Setup, ``scan_shift``
     - 3,498.1 / 3,563.7 / 3,600.3
     - 3,497.0 / 3,563.0 / 3,599.7
     - 3,498.1 / 3,563.7 / 3,600.3
   * - Hold, ``func`` and ``msg_off``
     - 12.8 / 7.1 / 1.2
     - 32.4 / 20.2 / 7.3
     - 32.4 / 20.2 / 7.5
   * - Hold, ``scan_shift``
     - 13.8 / 7.4 / 1.3
     - 32.4 / 20.2 / 7.3
     - 32.4 / 20.2 / 7.5
   * - Routing violations
     - 0
     - 0
     - 0

What failed or was left unchecked in this round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``eco_1`` failed sign-off's slew check, as above. The slew swaps were added
  for ``eco_3`` and ``eco_4``.
* Sizing kept little of its gain. ``u_msg/_37690_``'s larger outline found no
  free site within 3 um whose pins were clear of held clock metal, and the
  legaliser moved it 5.1 um, from (157.788, 93.420) to (157.680, 88.290) um.
  Setup after routing was 19.5 ps against 27.3 ps on the stage's estimate, so
  ``eco_3`` missed its 25 ps target while meeting zero.
* The clear-site rule covers the pins of new, resized and moved cells only.
  Pins of unchanged cells on nets that are routed again (the load pin of a
  hold buffer, for one) get their access afresh too and are not checked
  against held metal. No violation came from them in these runs.
* The held metal is read only for nets whose pins come within 2 um of the
  cell, so a held wire that strays further from its own pins is not seen.
* The move off held clock metal after legalisation acted in ``eco_1`` only
  (``u_msg/place22708``, FLW-0993). A held clock net that still meets a
  changed cell after three moves is reported (FLW-0989) and kept, and that
  path was not reached.
* The port bound in the stage was compared with ``scan_shift`` only through
  the per-mode sessions after routing and sign-off, which agree, and not path
  by path. The stage times the slow and fast corners, and TT is read at
  sign-off only.
* The final stage and sign-off read the held nets' wires, which come back
  without their pin references, and routing passed on all three outputs.
* On ``eco_1`` and ``eco_3`` only the slack, routing, placement and
  electrical groups of sign-off ran. On ``eco_4`` two more runs followed,
  each with its own ``--out``: ``--only drc,lvs,antenna,grid,clocks,equiv,structure``
  (19 minutes) and ``--only power,ir,gatesim,rtl,slack,electrical`` (25
  minutes). Every check passed (antenna not applicable, the kit has no
  antenna rules): IR drop 2.20% at worst, power 114.2 mW, 22 of 22
  gate-level runs, setup +30.2 ps and hold +7.5 ps. The design, bench,
  coverage, mutant, crossing, macro, corner, parasitic, SDC, goal and
  record checks and the project's own scripts other than the floorplan and
  clamp rules were not run on it, and no whole ``make signoff`` has run with
  ``MAD_ECO=1``.

The ECO in the flow
-------------------

From 649d5e3 the full ECO is the flow's ECO stage (``MAD_ECO=0`` keeps the
swap-only ECO). Runs 11 and 12 were whole ``make signoff`` runs with it, on
12 threads from clean checkouts (release_1_1.rst). Their routed databases
before the ECO were run 10's, and the stage made the changes of ``eco_4``
with 0 violations after detailed routing, in 773 and 798 s. Every sign-off check
then passed, with setup +30.2 ps and hold +7.5 ps at FF in every mode.
