Second full pass, to GDS (run 3)
================================

We rebuilt the ``base`` variant from synthesis on commit ae6ed4a (RTL frozen
at 2e3afaf plus the ``m_axis_tlast`` reset) on 8 threads, with the
``reg_clk`` balance that corrects an overshoot. The global-route hook of
3495a7f (repair outside incremental mode, then a new route of every net) was
in place before the stage reached it. Synthesis gave 75,859 cells.

Clock tree
----------

The balance loop stepped by half of its estimate and landed within 2 ps::

  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 108.5 ps; fast corner 245.8 and 61.1 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 127.4 ps; fast corner 245.8 and 73.2 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 296.3 ps; fast corner 245.8 and 171.6 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 344.6 ps; fast corner 245.8 and 199.7 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 368.7 ps; fast corner 245.8 and 213.8 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 392.9 ps; fast corner 245.8 and 227.8 ps.
  [INFO FLW-0932] Clock balance at the slow corner: core_clk 415.2 ps, reg_clk 417.0 ps; fast corner 245.8 and 241.9 ps.

Repair after the tree met every path at placement parasitics, the four
``scan_out`` ports included under their new budget::

  [INFO RSZ-0032] Inserted 4686 hold buffers.
  worst slack max 0.00
  worst slack min 15.00
  [INFO FLW-0914] SLVT: 1107 of 86988 cells (1.3%).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Usage
   * - First route (1 min 0 s)
     - -150.4
     - -19.9
     - 0
     - 16.4%
   * - Repair on routed parasitics (1,003 s)
     - +0.018
     - +15.0
     -
     -
   * - Second route of every net (1 min 21 s)
     - -58.9
     - -17.1
     - 0
     - 16.7%

The first route's parasitics left 400 setup endpoints, worst in the
correlator lanes and the engine's partial sums. The repair met them with
1,081 resizes (874 of them to SLVT), 34 buffers and 208 hold buffers. The
second route then moved wires under those paths again. A trial of this hook
on run 2's tree ended its second route with 227 overflows in the west of the
fence; here it had none. TNS after the second route was -255.9 ps.

Detailed route and finish
-------------------------

Detailed routing took 1 h 58 min on 8 threads, with a peak of 34 GB. The
violations fell from 24,963 after the first iteration to 3,019 after the
second, 2,159 after the third and 1 after the 24th. That one stayed to the
64th iteration::

  violation type: Metal Spacing
          srcs: inst:u_frontend.u_prof1.u_macro net:u_frontend.u_prof0.macro_rd\[0\]
          bbox = (115.2000, 130.2240) - (115.2240, 130.2720) on Layer M4

It lies on the pin edge of the profile memory ``u_prof1``, where the read
data of ``u_prof0`` passes. Fill took 6 min 41 s and the final report
14 min 29 s.

ECO
---

The ECO stage (flow/eco.tcl, in a copy variant of this run) read the routed
database and its own extraction::

  [INFO FLW-0940] ECO before: setup -129.1 ps, hold -4.3 ps, setup TNS -251.3 ps.

Its repair stopped twice on the same net, once as written and once with a
global route of every net ahead of the incremental mode::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place24333/Y' and net 'net24331' at grid (255075, 89775): found route to 1 pins, expected 41

The stage is now off by default (``MAD_ECO=1`` runs it), and the final
database of this run is the routed one without an ECO.

Worst path
----------

The one setup miss of note, from ``u_scale.walk_part[1]`` to
``u_scale.value[6]`` (-129.1 ps at SS), carries seven hold buffers in series,
0.46 ns of its 1.11 ns of data delay::

  u_msg/hold36408/Y (BUFx2_ASAP7_75t_R)   0.0771
  u_msg/hold36409/Y (BUFx2_ASAP7_75t_R)   0.0802
  u_msg/hold36410/Y (BUFx2_ASAP7_75t_R)   0.0520
  u_msg/hold30420/Y (BUFx2_ASAP7_75t_R)   0.0262
  u_msg/hold36411/Y (BUFx2_ASAP7_75t_R)   0.0776
  hold36412/Y (BUFx2_ASAP7_75t_R)         0.0820
  hold30421/Y (BUFx2_ASAP7_75t_R)         0.0532

Two came from the repair after the tree and five from the repair at global
route. Both sessions hold the slow and the fast corner at once, and the path
starts and ends behind the VDD_MSG clock gate. We have not yet compared the
hold slack of this path at the fast corner in the flow with the sign-off's.
The other nine setup endpoints miss by 28 ps or less.

What it decided
---------------

* Routes that follow a repair move the parasitics by tens of picoseconds, so
  the last misses are to be mended after detailed routing. The ECO stage
  that does it has not yet run through on a routed database.
* The hold buffers on the worst path point at the two-corner hold repair.
