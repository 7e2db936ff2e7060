ECO routing check (runs 15 and 16)
==================================

Runs 15 and 16 were trials on the databases of run 14 (commit 6e12d2e,
runs/release_1_2.rst), whose sign-off found 52 spacing markers on the nets
that its ECO had routed again. Each ran in a build of its own on the flow of
main at the time, with the stage's scripts run by hand; none of them wrote a
sign-off result.

Run 15: hold margin at global route
-----------------------------------

The global-route stage from run 14's ``4_cts.odb``, on 8 threads, with the
repair's hold margin raised from 5 to 15 ps at that stage alone, to move the
ECO's hold buffers ahead of routing. The repair's log::

  [INFO RSZ-0046] Found 3914 endpoints with hold violations.

Run 14's own stage, at 5 ps, found 266 and inserted 176 buffers. The trial
had inserted 1,682 buffers after 1,800 iterations when it was stopped by hand.
At that rate the margin would take the hold-repair cells past the release 1.2
target of 2,959 (run 14 had 2,038 with the ECO's 783), so the margin stays at
5 ps and the ECO keeps the rest (doc/plan.rst, Clock tree).

Run 16: the ECO and the router's check
--------------------------------------

The ECO of commit ec40197 on run 14's ``5_3_fillcell.odb``, on 8 threads. Its
search for clear sites and its list of occupied cells go through a 10 um grid
of bins. Before the run, each binned procedure was compared with the old one
on the same database:

.. list-table::
   :header-rows: 1

   * - Procedure
     - Input
     - Result
     - Old (s)
     - Binned (s)
   * - held M1 and M2 metal in the windows
     - 34 windows about hold cells
     - the same 20,860 shapes
     - 18.3
     - 5.1
   * - cells in the windows
     - 91 windows
     - the same 8,137 cells
     - 92.1
     - 2.5
   * - clear site for each cell
     - 91 cells
     - the same 91 sites
     - 50.4
     - 19.6

The ECO read what run 14's had read, and took out 128 hold-repair cells where
run 14 took out 119 and put 9 back (commit 6288537)::

  [INFO FLW-0918] ECO: 128 surplus hold-repair cells taken out; after 9 of them a load reads under 20 ps.
  [INFO FLW-0958] ECO: 783 hold buffers added, 128 hold buffers taken out.
  [INFO FLW-0959] ECO: 783 cells new, resized or moved; 1854 nets to route again.
  [INFO FLW-0967] ECO: 81024 nets held as special wiring.
  [INFO FLW-0964] ECO: detailed route left 0 violations in 1085 s.

The 783 cells were sited in about 18 minutes, about 1.4 s a cell, against
about 4 s in run 14. The router's checker then ran over the 1,854 nets::

  [INFO FLW-0977] ECO check r0_tile: 103 boxes in 2 sessions, 16.7 GB available.
  [INFO FLW-0971] ECO check 0: 1854 nets in 103 tiles, 70 markers on them, 46 found again, 24 not.

The 46 include the spots that the sign-off reported in run 14 (``_04859_``
beside ``net31039`` on M4 at (64.00, 76.27) um, ``_27206_`` beside
``net29990`` on M2 at (124.35, 26.89) um and others). The ECO's session held
30.7 GB after its router, so only two checker sessions fitted, and the tiles
took about 17 minutes. A second detailed route in the same session then
routed the nets at the 46 markers with 0 violations, but left ``_04859_``
with no wires, and the stage stopped::

  Error: eco.tcl, 1120 ECO check 1: net _04859_ has no wires after detailed routing

The check therefore moved to sessions of its own after the ECO
(flow/eco_check.tcl, commit cfd23ce).

Run 16 continued: rounds on run 14's result
-------------------------------------------

flow/eco_check.tcl on run 14's ``5_route.odb``, the database after its ECO,
with the 56 nets named by the sign-off's 52 markers as the ECO's list::

  [INFO FLW-0977] ECO check r0_tile: 56 boxes in 4 sessions, 46.1 GB available.
  [INFO FLW-0971] ECO check 0: 52 nets in 56 tiles, 52 markers on them, 52 found again, 0 not.

The checker confirmed the 52 markers that the sign-off's routing check
reported. Four of the 56 names are bus bits, which the checker writes as
``cfg_occ[19]`` and the database holds as ``cfg_occ\[19\]``; commit 46305df
maps them. The reroute then failed twice before it ran:

* The detailed router routed the marker nets with 0 violations in 4 min 17 s
  and took signal 11 writing back access points
  (``dbITerm::setAccessPoint``), the fill placed after routing having none.
  The catalogue is now cleared before each reroute, as the ECO clears it
  (commit 532a855).
* The global router's incremental mode gave no guides to ``_04859_``, whose
  guides the ECO's hold had cleared, and the detailed router left it without
  wires. A global route after the wires are taken off routes only the nets
  without wires and gave it 22 guides in 5 s (commit ed128a5).

With both fixes the rounds ran, each in a session of its own, first by hand
and then through the driver (flow/eco_check.tcl, commit c526e48), which
repeated them to the marker::

  [INFO FLW-0971] ECO check 0: 52 nets in 56 tiles, 52 markers on them, 52 found again, 0 not.
  [INFO FLW-0973] ECO check 1: 56 nets routed again with 82826 held, 0 violations counted by the router, 455 s.
  [INFO FLW-0971] ECO check 1: 56 nets in 56 tiles, 21 markers on them, 14 found again, 7 not.
  [INFO FLW-0973] ECO check 2: 17 nets routed again with 82870 held, 0 violations counted by the router, 178 s.
  [INFO FLW-0971] ECO check 2: 17 nets in 14 tiles, 7 markers on them, 7 found again, 0 not.
  [INFO FLW-0973] ECO check 3: 11 nets routed again with 82876 held, 0 violations counted by the router, 120 s.
  [INFO FLW-0971] ECO check 3: 11 nets in 11 tiles, 5 markers on them, 5 found again, 0 not.
  [WARNING FLW-0976] ECO check: 5 confirmed markers remain after 3 rounds; sign-off's routing check judges them.

(The times are those of the rounds by hand; the driver's first round waited
while a full run routed beside it.) Every new marker is corner spacing on
M2, bar one end-of-line keep-out on M3 and one corner spacing on M4, and the
router counted none of them. Three pairs came back at a spot that an earlier
round had cleared: ``_42721_`` beside ``net29990`` at (127.48, 26.89) um and
``net29387`` beside ``net30381`` at (147.26, 10.69) um were among the 52, and
``_27037_`` beside ``net29990`` at (133.75, 9.88) um was among the 14. The
rounds therefore shrink the markers but do not close them.

A round that routed the eight nets of the last five markers with a
double-spacing rule on every layer (``create_ndr -spacing *2``) left the
detailed router with 573, 490, 436 and 360 violations after its first four
passes, and was stopped.
